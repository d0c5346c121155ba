Divider clock path
==================

Each partition's divider flop (``u_scN/u_divider/d2_q``) hangs on an early tap
of ``clk_core`` so that ``clk_d2`` reaches the top's lane registers when
``clk_core`` reaches the partition's lane word registers. In release 1.1 the
flat clock report put the flop 41 to 42 ps later than that at SS and 29 to
30 ps at FF. That mean skew made up most of the worst ``clk_core`` to
``clk_d2`` pair (57.1 ps at SS, limit 60) and of the lane hold need (69.7 ps
at SS against the 65 ps of the partition's minimum output delay).

Trace
-----

Release 1.1 (commit ``e7e5368``) was built again in this session. Its
sign-off timing repeated run 22 at both levels (partition +78.8 ps setup and
+8.7 ps hold, top +32.4 ps and +12.4 ps), so its figures are run 22's. The
stages below are the late arrivals on the capture side of the worst lane hold
path of ``u_sc0`` (``make divider-paths``, flat, extracted, 5% late derate),
from the partition's ``clk_core`` pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS, run 22
     - FF, run 22
   * - Early tap: two BUFx24 and their wires, pin to divider flop
     - 106.4 ps
     - 84.1 ps
   * - Divider flop, clock to QN (SDFHx4)
     - 49.3 ps
     - 29.1 ps
   * - Inverter, clock multiplexer and port buffer to ``clk_d2_out``
     - 57.0 ps
     - 33.1 ps
   * - Top's tree from ``clk_d2_out`` to the lane register (two levels)
     - 78.4 ps
     - 49.0 ps
   * - Partition pin to lane register
     - 291.1 ps
     - 195.3 ps

The partition's part of the path ended at ``clk_d2_out`` about 29 ps ahead of
the lane word registers at SS (partition alone, extracted), close to the
36 ps of the first routed partition, for which the partition backend record
expected a top delay of about 35 ps. The top's tree took 78 ps. The tree
builder treats each ``clk_d2_out`` net as a root of its own and builds a
balanced two-level tree over the 131 registers of a lane strip that is 8 um
wide, with a root net of 40 fF. The divider flops themselves sit where the tap
puts them. Their offset from the partition's mean register clock is -113.3 ps
at SS and -68.4 ps at FF in run 22 and again in run 23 below, so the mean
skew is made at the top.

Of the earlier runs only totals are recorded. The partition's mean register
arrival after its pin stayed at 233.5, 234.2 and 232.6 ps at SS in runs 6, 15
and 22, while the top's mean ``clk_d2`` arrival at its lane registers grew
from 458.0 ps (run 8) to 460.8 ps (run 15) and 467.5 ps (run 22) at SS, with
the top's ``clk_core`` mean at 422.9, 415.8 and 415.0 ps. The growth of the
pair skew (46.3, 49.7 and 57.1 ps in runs 7, 15 and 22) is therefore on the
``clk_d2`` side. The stage figures of the tap, the chain and the top's tree
were not recorded in runs 7 and 15, so the growth cannot be split among them.

The ``clk_d2_out`` budget of release 1.1 (output delays of 700 and 200 ps) let
the port leave anywhere from 190 ps before to 270 ps after the partition's
mean register clock. Neither level was held to the crossing: the partition's
part could move by 460 ps, and the top's tree could take any depth, since its
balancing step only adds delay to lanes that arrive early.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Run 23: one BUFx24 per lane strip in place of the tree
     - Top's stage 51 ps at SS (extracted, before the ECO). Mean pair skew
       +15.7 to +19.6 ps at SS and +17.4 to +23.8 ps at FF. The single leaf
       net spread the lane registers' arrivals over 25 ps, the lane hold need
       stayed at 57.0 to 72.3 ps, and the clock slew reached 114 ps at TT
       (limit 60). Rejected.
   * - Tap wires at double width and spacing (partition to detailed route)
     - The extracted tap did not get faster (pin to divider flop 103.9 ps
       against 100.2 ps at SS). Not kept.
   * - Four and two BUFx24 per lane strip (top to the tree, global route
       estimate)
     - Lane registers at 489.2 ps and 488.3 ps at SS against 520.8 ps for the
       tree, spread 3 ps and 12 ps. Four kept.
   * - Port buffer of ``clk_d2_out`` as BUFx12f instead of BUFx4f, at the four
       buffers' 15 fF (partition alone, extracted)
     - 7.9 ps earlier at SS, 3.4 ps at FF. Kept.

Fix
---

The top now drives each lane strip from its ``clk_d2_out`` net through four
BUFx24 buffers in parallel, each at the centre of a quarter of the strip's
registers, and the tree builder no longer builds these nets. The balancing
step still delays a lane that arrives early, now ahead of all four buffers.
The partition's ``clk_d2_out`` port buffer is a BUFx12f, and the partition's
constraints load the port with the 15 fF of the four buffers and their wire.
The tap and the divider chain are unchanged, because neither could be made
faster.

Release run 24
--------------

Run 24 built both levels from a clean checkout of commit ``609717f`` with
``make signoff handoff THREADS=14 SIGNOFF_FLAGS=--record`` (09:12 to 10:44
UTC; partition flow 28 minutes, top flow 43 minutes). Both sign-off runs ended
in SIGNOFF PASS and are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
   * - Mean pair skew of the partition dividers, SS
     - +40.7 to +42.1 ps
     - +7.4 to +7.9 ps
   * - Mean pair skew of the partition dividers, FF
     - +29.2 to +30.3 ps
     - +10.2 to +11.1 ps
   * - Worst ``clk_core`` to ``clk_d2`` pair, SS and FF
     - 57.1 and 35.2 ps
     - 25.0 and 17.6 ps
   * - Lane hold need, SS and FF
     - 68.6 to 69.7 and 45.8 to 47.1 ps
     - 33.4 to 37.9 and 27.3 to 31.2 ps
   * - Earliest partition input, FF
     - -16.9 ps
     - -10.9 ps
   * - Latest partition input, SS (budget 350 ps)
     - 333.7 ps
     - 354.0 ps at ``u_sc3/div_sync`` (missed)
   * - Sign-off setup and hold, partition
     - +78.8 and +8.7 ps
     - +24.4 and +8.5 ps
   * - Sign-off setup and hold, top
     - +32.4 and +12.4 ps
     - +37.3 and +10.8 ps

The clock report, floorplan figures, four-state check, scan shift on all 4
and 20 chains and every bad case passed. The own flat timing failed: flat
setup and hold pass (+37.3 ps and +8.5 ps), but the top's ``div_sync`` path
reaches ``u_sc3`` 354.0 ps after its mean register clock at SS, 4 ps over the
partition's 350 ps input budget (330.5 and 348.2 ps at ``u_sc1`` and
``u_sc2``). In run 22 it arrived at 333.7 ps. The cause was not traced in this
session. Because the make stopped at the failing check, ``make handoff`` was
run by hand on the same build afterwards, and every LEF, Liberty and resolved
SDC check passed with their bad cases. ``signoff run --release`` was not run.
``make pictures`` drew the routed, placement and congestion pictures in
``runs/`` from this build.

Divider phase input
-------------------

Run 24's miss is the top's ``div_sync`` path. ``make divider-paths`` now also
reports the latest ``div_sync`` path into each partition; on run 24's
sign-off layouts and parasitics (flat, SS) it runs, for ``u_sc3``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 24, SS
   * - Top register clock at ``u_divider.sync_1``
     - 455.5 ps
   * - ``sync_1`` clock to QN (14.2 fF, 144.6 ps slew)
     - 123.9 ps
   * - Wire and INVx3
     - 53.6 ps
   * - One BUFx2 (``place2118``) for all four ports (30.3 fF, 201.3 ps slew)
     - 85.9 ps
   * - Wire to the ``u_sc3/div_sync`` port
     - 50.7 ps
   * - Arrival at the port
     - 769.6 ps
   * - ``u_sc3``'s mean register clock
     - 415.6 ps
   * - Against the 350 ps input budget
     - 354.0 ps

In the routed top, ``sync_1`` sits beside the ``div_sync`` pin at
(1.5, 14.3) um, while the placer put its inverter at (4.4, 97.5) um and the
BUFx2 at (13.5, 97.7) um, beside the top's ``sync_2`` at (14.0, 98.3) um. The
four ports lie on the partitions' west edge at x = 67.4 um, from y = 4.6 to
100.9 um. So the flop drove an 83 um wire, and the weakest buffer of the
allowed list drove the whole column. The other inputs of ``u_sc3`` stay below
296 ps (``est_strobe`` 295.6 ps, ``sample_valid`` 266.8 ps). Run 22 placed the
same path 20 ps faster, but its database was not kept, so the difference
between the two placements was not traced.

Fix. ``flow/scripts/top/pre_cts.tcl`` now places the path before the tree is
built. It removes the buffers that placement left between the inverter and the
four ports, moves the inverter to the flop, and adds two BUFx12f
(``TOP_SYNC_BUFFER``). ``div_sync_drive`` beside the flop drives ``sync_2`` and
the channel west of the partitions. ``div_sync_fanout`` in that channel, level
with the middle of the column, drives the four ports. The flow fails with an
error if the path does not run from a flop through one inverter and buffers to
the ports.

Trial. Run 24's placed top was taken through the tree step again with the new
script (tree step only, placement parasitics, SS, partition view at SS). The
port arrivals went from 805.4 to 836.3 ps to 693.6 to 705.0 ps, and
``u_sc3``'s from 836.3 to 705.0 ps. The BUFx2's 78.1 ps at 214.5 ps slew gave
way to 24.3 ps and 86.8 ps for the two BUFx12f, the second of which includes
its 100 um input wire.

Release run 25
--------------

A clean checkout of ``3e6cb39`` was built with ``make release THREADS=14``
from 13:07:36 to 14:35:22 UTC. The target runs both sign-off runs with
``--record``, every own check and the hand-off, then ``signoff run --release``
at both levels on the same build. The partition's inputs are those of run 24,
and its flow gave the same database and the same figures. At SS the top's
``div_sync`` path now runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 24, SS
     - Run 25, SS
   * - Top register clock at ``u_divider.sync_1``
     - 455.5 ps
     - 455.9 ps
   * - ``sync_1`` clock to QN
     - 123.9 ps
     - 73.9 ps
   * - Inverter, with its input wire
     - 53.6 ps
     - 21.9 ps
   * - Buffers, with their wires, to the ``u_sc3`` port
     - 136.6 ps
     - 126.1 ps (two BUFx12f)
   * - Rising arrival at the ``u_sc3`` port
     - 769.6 ps
     - 677.8 ps
   * - ``div_sync`` after the mean register clock, ``u_sc0`` to ``u_sc3``
       (budget 350 ps)
     - 323.4 to 354.0 ps
     - 267.7 ps at most (``u_sc3``)

The second BUFx12f's 88.1 ps includes its 100 um input wire from the flop's
corner. The latest partition input at SS is now ``est_strobe`` of ``u_sc3``
at 294.5 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 25
   * - Sign-off, partition (whole run, then ``--release``)
     - SIGNOFF PASS, 27 checks; SIGNOFF PASS, 28 checks
   * - Sign-off, top (whole run, then ``--release``)
     - SIGNOFF PASS, 29 checks; SIGNOFF PASS, 30 checks
   * - Setup and hold, partition
     - +24.4 ps (TT) and +8.5 ps (FF)
   * - Setup and hold, top
     - +35.5 ps (SS) and +17.0 ps (shift, TT)
   * - Flat setup and hold
     - +38.7 ps and +8.5 ps
   * - Partition inputs, latest at SS and earliest at FF
     - 294.5 ps (budget 350) and -10.4 ps (minimum -35)
   * - Lane hold need, SS and FF
     - 33.4 to 37.0 ps and 27.3 to 30.3 ps (budget 65)
   * - Divider mean pair skew, SS and FF
     - +7.2 to +7.8 ps and +10.1 to +10.9 ps
   * - Worst ``clk_core`` to ``clk_d2`` pair, SS and FF
     - 25.1 and 17.7 ps
   * - Static IR drop, top
     - 1.30% VDD, 1.25% VSS
   * - Power, workload at TT
     - top 90.96 mW (estimate), partition 12.41 mW

The clock report, floorplan figures, four-state check, scan shift on all 4
and 20 chains, every bad case and every hand-off check passed.

The partition's setup figure of +24.4 ps, down from +78.8 ps in run 22, is the
late bound of the ``clk_d2_out`` window (950 ps maximum output delay) at TT
and FF. Its worst register path is ``lane_data[19]`` at +78.4 ps at SS, as in
run 22.
