Partition hold budgets and the routed ECO stage
===============================================

Run 9 rebuilt ``jc_subcarrier`` from synthesis with the hold side of its port
budgets, added the ECO stage on the routed database, and ended with a whole
sign-off run.

Port budgets, hold side
-----------------------

Run 7's flat timing missed hold by 2.7 ps at FF at a top lane register, because
the partition's minimum port delays were 0:

::

    FF     u_sc1       180.4    350      -14.8     42.1    600         37.3  div_sync, est_phase[2], lane_data[77], lane_data[18]  MISSED

The inputs now take a minimum delay of -20 ps and the outputs -65 ps, in both
modes, in the constraints and in the port entries of the sign-off
configuration. The derivation is in the specification (Clock plan, partition
port budgets). The partition's own repair meets them: the lane words now leave
through hold buffers, which cost setup on the lane outputs.

.. list-table::
   :header-rows: 1

   * - Figure (whole sign-off run)
     - Run 6
     - Run 9
   * - Setup, SS
     - +90.0 ps
     - +56.4 ps, at ``lane_data[38]`` (four hold buffers on the path)
   * - Hold, FF
     - +8.6 ps
     - +10.3 ps
   * - Placed cells, cell area
     - 22,780, 2,914 um2
     - 23,350, 2,956 um2 (62.8%)
   * - Wire
     - 81,471 um
     - 86,423 um
   * - Power, IR drop
     - 12.21 mW, 0.40%
     - 12.38 mW, 0.40%

Whether the new budgets close flat hold is in the top's record.

ECO stage
---------

``make eco-part`` and ``make eco-top`` repair the routed database on extracted
parasitics (``flow/scripts/common/eco.mk``). Each mode and corner has a session
of its own (func and shift at FF, then at SS), which extracts in a first
session and repairs in a second. The parasitics are read before the
constraints, so that ``at_mean_arrival`` takes the routed tree's arrivals, and
in shift mode ``scan_en`` is left free (see below). Unchanged cells are locked
during legalisation. If any net changed, a last session reroutes the changed
nets globally, removes every signal wire and routes the design again on the
guides, because a detailed router started in a new session does not keep the
wires that it finds: on a first trial it routed every net a second time over
its old wires and stopped with 482,307 violations. Fill and the GDS are then
made from the ``eco`` flow variant.

Extraction reorders a database's wires. Written back after extraction, the
first ECO database lost shapes, and sign-off's routing check reported 8,919
M2 minimum-area markers and lvs two missing M2 wires, so extraction now runs in
a session that writes only the SPEF.

On run 9 the ECO found nothing to repair at a hold margin of 10 ps, so it
changed no net. On run 6's routed partition, which had been built to the old
budgets, the same stage inserted 227 hold buffers at FF and took hold from
-27.2 to +10.5 ps before routing.

Shift mode and clock gates
--------------------------

With ``scan_en`` held at 1 by case analysis, OpenSTA passes no rising edge
through the kit's clock gate, so the 2,112 top registers behind clock gates
had no clock in the flow's shift-mode timing and got no hold repair there,
while sign-off times them. Every shift-mode repair session of both levels now
leaves ``scan_en`` free, as sign-off's modes then hold it by case analysis.

Clock wiring
------------

The partition's clock nets were read by layer on the routed database:

.. list-table::
   :header-rows: 1

   * - Layer
     - Clock wire
     - Segments, median length
     - Length in segments over 2 um
   * - M2
     - 1,384 um
     - 1,937, 0.40 um
     - 464 um
   * - M3
     - 888 um
     - 2,323, 0.27 um
     - 102 um
   * - M4
     - 1,128 um
     - 325, 1.09 um
     - 1,001 um
   * - M5
     - 249 um
     - 98, 2.14 um
     - 209 um

Most of the M2 and M3 clock wire is the descent to 2,029 clock pins on M1, in
stubs of well under a micron, and the tree's runs are on M4 and M5, whose RC
the tree is built with. A global route of the clock-tree database gave the same
clock guides with and without ``set_routing_layers -clock`` in the session, so
the floorplan's setting is kept in the database. About 0.57 mm of M2 and M3 runs
longer than 2 um, 16% of the clock wire, where the detailed router left the
guides' layers next to dense pin rows. The skew that sign-off measures on the
routed tree stays within its limit, so this is left as it is.

Gearbox assertion
-----------------

The gearbox's buffer-overflow assertion was qualified only by the reset level
itself, so a simulation started from random state could fire it at its first
clock edge, before any reset, when the arbitrary state holds a full buffer and
a completing word. It is now armed by the first reset, in simulation only
(``ifndef SYNTHESIS``), so the synthesized netlist does not change. This is the
only RTL change since the freeze, and it touches no synthesized logic.

Not run or open
---------------

- The sign-off ``record`` check failed on run 9's first whole run because
  runs/signoff.csv held run 6's figures. The whole run with ``--record`` that
  follows writes the new row.
