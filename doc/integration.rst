Marrakech-JC integration notes
==============================

``jc_top`` is delivered as one hardened block of 261.47 x 130.68 um that
holds four hardened ``jc_subcarrier`` partitions and four SRAMs. The chip
feeds it one core clock at the south-west corner, the ring clock on the north
edge and both supplies on its M7 straps. The block routes on M1 to M7. These notes give what the
chip must provide, what it receives and what the hand-off views contain. The
port timing at cycle level and the register map are those of the interface
document. Both levels passed their whole sign-off runs in run 15 of the table
of runs, which built them from a clean checkout, and each figure below names
the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off (run 15)
     - Setup, SS
     - Hold, FF
   * - ``jc_top``
     - +5.0 ps (estimate)
     - +8.2 ps
   * - ``jc_subcarrier``
     - +56.4 ps
     - +10.3 ps

The top's worst setup path runs from ``u_config.offset[7]`` to the read
address of ``u_sram1`` (``raddr_in[6]``) and ends on the SRAM's typical-only
model, so its slack is an estimate.

Pins
----

The top's signal pins are on M4 on the west and east edges and on M5 on the
north edge. Samples, the pilot, ``div_sync``, ``rst_core_n``, the test pins
and the scan pins are on the west edge, the lanes on the east edge beside their
partitions with lane 0 at the north, and the ring pins on the north edge above
the west strip. The partition has its inputs and its scan outputs on the west
edge and drives its lane word and ``clk_d2_out`` on the east edge, all on M4.

The tables are written by ``make pin-maps`` from the routed databases. Those
below come from the routed databases of both levels of run 15.

.. include:: pins_jc_top.rst

.. include:: pins_jc_subcarrier.rst

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - Clock
     - Pin
     - Frequency
     - Requirement
   * - ``clk_core``
     - west edge, M4, y = 1.308 um
     - 1.0 GHz
     - From the chip clock spine. 100 MHz in ``shift`` mode.
   * - ``clk_ring``
     - north edge, M5, x = 3.420 um
     - 100 MHz
     - The chip control clock, asynchronous to ``clk_core``. Replaced inside
       the block by ``clk_core`` in ``shift`` mode.

The block makes ``clk_d4`` and ``clk_d2`` itself and drives no clock out.
Inside, each partition receives ``clk_core`` on its west pin and returns its
own ``clk_d2`` on ``clk_d2_out``, which clocks the top's lane registers of
that partition.

Every port budget counts from the mean clock arrival at the block's own
registers of that clock, not from the pin. The chip's launching and capturing
registers must therefore be timed against these arrivals:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean arrival at the top's registers (run 15, sign-off)
     - SS
     - TT
     - FF
   * - ``clk_core``, ``func``
     - 415.8 ps
     - 321.2 ps
     - 266.3 ps
   * - ``clk_core``, ``shift``
     - 401.0 ps
     - 306.1 ps
     - 251.2 ps
   * - ``clk_d4``
     - 401.6 ps
     - 301.3 ps
     - 243.8 ps
   * - ``clk_d2`` (lane registers)
     - 460.8 ps
     - 359.0 ps
     - 303.4 ps
   * - ``clk_ring``
     - 243.1 ps
     - 174.3 ps
     - 136.5 ps

The insertion across the hierarchy, from the corner pin to every register of
the top and of the four partitions, is that of the flat clock report of
run 15:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Flat insertion (run 15)
     - SS
     - FF
     - Limit
   * - ``clk_core``, latest register or SRAM clock pin
     - 488.0 ps
     - 324.2 ps
     - 595 ps
   * - ``clk_core``, register arrivals from earliest to latest
     - 396.0 to 454.6 ps
     - 244.2 to 301.3 ps
     - 100 ps apart
   * - ``clk_d4``, latest register
     - 446.7 ps
     - 277.2 ps
     - 714 ps
   * - ``clk_d2``, latest lane register
     - 505.2 ps
     - 333.5 ps
     - 714 ps
   * - ``clk_ring``, latest register, from its north pin
     - 286.9 ps
     - 163.4 ps
     -

The partition expects one ``clk_core`` arrival at the four partition pins and
adds its own tree behind the pin. In its own sign-off (run 15) the mean
register arrival is 234.2 ps after the pin at SS and 148.4 ps at FF. Its timing
views of run 15 carry clock tree paths from 72.8 to 232.0 ps at SS and from
57.3 to 160.5 ps at FF.

Equalizer phase
---------------

``div_sync`` is a one-cycle pulse on ``clk_core`` that the block shares with
the equalizer, with 500 ps of input delay. If the block registers it at edge n,
its ``clk_d2`` rises at edges n+3, n+5 and so on, and its ``clk_d4`` at n+5,
n+9 and so on. The equalizer must derive its own ``clk_d2`` from the same pulse
so that it rises at the same edges. Each lane word is launched at one of these
edges and is captured at the next. The block's share of that path is at most
1.07 ns, the 2.0 ns period less the 900 ps output delay and 30 ps of
uncertainty. A single core cycle of phase difference would leave the lane path
about 70 ps instead, so the equalizer's phase must be checked against these
edges.

A later pulse that finds the dividers in phase changes nothing. One that moves
the phase stretches the divided clocks, drops at most four halves per lane,
invalidates one pilot group and restarts the estimator, which then reads as
acquiring in STATUS.

Reset sequence
--------------

A ``div_sync`` pulse is required during the power-on reset, because the
dividers have no reset and are phased only by ``div_sync``.

1. Start ``clk_core`` and ``clk_ring`` with ``rst_core_n`` and ``rst_ring_n``
   low.
2. Pulse ``div_sync`` for one core cycle while ``rst_core_n`` is low. Release
   ``rst_core_n`` no earlier than the fifth core edge after the edge that
   registers the pulse, so that both divided clocks are running in phase before
   any logic on them leaves reset.
3. Release ``rst_ring_n`` and ``rst_core_n`` in either order. After the core
   reset the block asks the ring side for the held configuration by itself. Its
   reset values leave the lanes disabled.
4. Write the ratios, offsets, loop gains, preset frequency, timing scale,
   loss-of-pilot limit and CONTROL enable, then write APPLY.
5. Poll STATUS until apply_busy is 0 and config_valid is 1. The lanes carry
   data from then on, and the phase words follow once acquiring is 0.

Each reset may also be used alone. ``rst_ring_n`` alone keeps the active
configuration and all traffic, but returns the shadows and the held set to
their reset values. The configuration must then be written and applied again
before the next core reset, which would otherwise load the reset values. After
``rst_core_n`` alone the block reloads the held set, and the lanes come back
with the configuration that was last applied. Both resets are asserted
asynchronously and are bounded to 1.0 ns from the pin, ignoring clock latency,
with no hold check.

Port budgets
------------

The budgets below are those of the top's ``func`` and ``shift`` constraints.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
4 fF. Setup uncertainty is 30 ps on the core-derived clocks and 200 ps on
``clk_ring``, and hold uncertainty is 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock
     - ``func`` (max, min)
     - ``shift`` (max, min)
   * - ``sample_valid``, ``sample_data``, ``pilot_valid``, ``pilot_data``
     - ``clk_core``
     - input 450 ps, 0
     - input 4.0 ns, 0
   * - ``div_sync``
     - ``clk_core``
     - input 500 ps, 0
     - input 4.0 ns, 0
   * - ``laneK_valid``, ``laneK_data``
     - ``clk_d2`` in ``func``, ``clk_core`` in ``shift``
     - output 900 ps, 0
     - output 4.0 ns, 0
   * - ``ring_in_*``
     - ``clk_ring`` in ``func``, ``clk_core`` in ``shift``
     - input 4.0 ns, 0
     - input 4.0 ns, 0
   * - ``ring_out_*``
     - ``clk_ring`` in ``func``, ``clk_core`` in ``shift``
     - output 4.0 ns, 0
     - output 4.0 ns, 0
   * - ``scan_in``, ``scan_out``
     - none in ``func``, ``clk_core`` in ``shift``
     - 1.0 ns, no hold check
     - 4.0 ns, 0
   * - ``rst_core_n``, ``rst_ring_n``
     - none
     - 1.0 ns, no hold check
     - 1.0 ns, no hold check
   * - ``test_mode``, ``scan_en``
     - static
     - held at 0
     - held at 1

The lane words are launched on ``clk_core`` inside the partitions and leave
the top from its ``clk_d2`` lane registers. The partitions' own port budgets
are those of the specification, Clock plan.

Scan
----

In ``shift`` mode ``test_mode`` and ``scan_en`` are both 1, ``clk_core`` runs
at 100 MHz and clock multiplexers replace ``clk_d4``, each ``clk_d2`` and
``clk_ring`` by ``clk_core``, so every flop shifts on the ``clk_core`` pin.
Both pins are 0 in ``func`` mode, and neither may change while the block is in
use. A chain changes clock tree only through a lockup latch, and the scan flop
has only an inverted output, so some chains invert.

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 34

   * - Chains
     - Flops
     - Length
     - Notes
   * - 0 to 15
     - partition k on ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]``
     - 421 or 422
     - chains 0, 4, 8 and 12 invert
   * - 16
     - the top's ``clk_core`` flops
     - 978
     -
   * - 17
     - the estimator's ``clk_d4`` flops
     - 443
     - inverts
   * - 18
     - the ring node's ``clk_ring`` flops
     - 368
     -
   * - 19
     - the lane registers of lanes 0 to 3
     - 516
     - three lockup latches between the lanes

The lengths are those of the scan shift simulation on the routed top of run 15
with its routed partitions, which shifted every chain and passed. The top's
14 reset synchronizer flops have an asynchronous reset and are on no chain.

Ring addressing
---------------

The block has one ring node. It takes one ``clk_ring`` cycle from ``ring_in_*``
to ``ring_out_*`` and answers only the addresses 0x000 to 0x00F
(``ring_in_addr[11:4]`` equal to 0). It forwards every other transaction
unchanged. The node address is fixed. Two blocks on one ring would both take
every write to these addresses, and a read would return the value of the last
of them.

The four blocks of the receiver can share one ring if the chip translates the
address around each block. Block b (0 to 3) is given the addresses 0x010 x b
to 0x010 x b + 0x00F. The chip inverts ``ring_in_addr[5:4]`` where b has a 1
on its way into block b, and inverts the same bits of ``ring_out_addr`` on its
way out. Block b then sees its own addresses as 0x000 to 0x00F, and every
transaction leaves it with the address it came with.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Block
     - Chip addresses
     - ``ring_in_addr[5:4]`` into the block
     - ``ring_out_addr[5:4]`` out of it
   * - 0
     - 0x000 to 0x00F
     - unchanged
     - unchanged
   * - 1
     - 0x010 to 0x01F
     - bit 4 inverted
     - bit 4 inverted
   * - 2
     - 0x020 to 0x02F
     - bit 5 inverted
     - bit 5 inverted
   * - 3
     - 0x030 to 0x03F
     - bits 5 and 4 inverted
     - bits 5 and 4 inverted

The ring budgets leave each block 6.0 ns of the 10 ns ``clk_ring`` period
behind its input and ahead of its output, and the hand-off views do not time
the ring ports. The two budgets therefore do not add up when a ring output is
joined straight to the next block's ring input. The translation should sit in
a ``clk_ring`` register stage between the blocks, which keeps each side within
its 4.0 ns and adds one ring cycle for each block.

Reads return the shadow registers, not the active configuration. The active
configuration changes only at an apply, and STATUS apply_busy shows when the
handshake is in progress.

Power
-----

The chip feeds the block's M7 straps, which are 0.544 um wide, one of each
supply every 2.7 um. The IR analysis models the chip's bumps as 16 um pads on a
25 um checkerboard, so that the pads of one supply are 50 um apart along rows
and columns. Every M7 strap of that supply under a pad is fed at the pad's
centre. This gives 155 feed points on VDD and 154 on VSS.

The static IR drop limit of 2.5% per rail is shared between the levels,
because their drops add. At the top each partition is loaded with the power of
its own sign-off run. Each SRAM is loaded with the power of its typical
Liberty view plus 3 mW, which the top's sign-off limits add to every instance
of the SRAM (``macro_mw.fakeregfile_128x64`` in their ``[power]`` table). Both
rest on models that are not drawn from the layout, the SRAM's typical-only view
and the partition's abstract, so the top's power and IR figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Level
     - Share
     - VDD
     - VSS
   * - Top (run 15, estimate)
     - 1.5%
     - 1.26%
     - 1.25%
   * - Partition (run 15)
     - 1.0%
     - 0.38%
     - 0.40%
   * - Sum (estimate)
     - 2.5%
     - 1.64%
     - 1.65%

The top's worst drops are 8.81 mV on VDD at ``clock_u_sram2`` and 8.76 mV on
VSS at ``u_sram0``. Under the sustained workload the sign-off power check of
run 15 gives 91.19 mW at TT (estimate). Of this, 83.70 mW is counted in the
macros and 7.49 mW in the top's own cells. In the macros each of the four
partitions counts with the 12.38 mW of the partition's own sign-off in run 15,
and the four SRAMs count with 34.18 mW, which is 22.18 mW of Liberty power and
the 3 mW added for each SRAM.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff``,
writes the top's LEF and Liberty and the resolved constraints of both levels,
checks every view with one report each under ``checks``, and writes a manifest
(``manifest.csv``) with the source, run, commit and checksum of each file. The
manifest is written even when a check fails.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - ``jc_subcarrier``
     - ``jc_top``
   * - GDS
     - Layout
     - Layout with the partition's layout merged
   * - LEF
     - Abstract
     - Abstract
   * - Liberty
     - Timing model at SS, FF and TT
     - Timing model at SS and FF
   * - Netlist
     - Routed netlist
     - Routed netlist
   * - SPEF
     - Parasitics at SS, FF and TT
     - Parasitics at SS, FF and TT
   * - SDC
     - ``func``, ``shift`` and views constraints, and ``func`` and ``shift``
       resolved
     - ``func``, ``shift`` and views constraints, and ``func`` and ``shift``
       resolved
   * - Reports
     -
     - Crossing skew at every ratio-crossing register pair and clock insertion
       at SS and FF

Each timing view is written in a session with one corner loaded, from
constraints that define only ``clk_core`` and set no driving cell, so that the
chip counts no delay twice. The top's timing covers its paths to the
partitions through these views, and the project's flat timing covers the paths
across the hierarchy.

Checks
~~~~~~

Every LEF must match its GDS and routed database exactly in outline, pin
names, pin layers and pin shapes, and must obstruct every metal layer that the
GDS draws on.

Every Liberty view is compared in OpenSTA with the routed netlist and the
sign-off parasitics of its corner, under the views constraints. The setup and
hold of each input at an input slew of 0, the clock-to-output at every load
point of each output table and the clock tree paths must agree within 1 ps.

Every resolved SDC is read again in a fresh session on the routed netlist with
its SS parasitics. It must name none of the sign-off SDC procedures
(``at_mean_arrival``), and its worst setup and hold slack and the setup and hold
slack at every port must agree with the original constraints within 0.1 ps.
``tests/run_resolved_sdc_case.sh`` shows the check failing on a changed input
delay and on a file that sources the sign-off SDC procedures.

In the hand-off of run 15 both LEF checks, both Liberty checks of the top and
all four resolved constraint checks pass. The three Liberty views of the
partition fail the clock-to-output comparison. Of their 1876 table points,
214 (SS), 164 (FF) and 187 (TT) differ from the routed netlist by more than
1 ps, nearly all at ``lane_data`` and a few at ``lane_valid`` and
``scan_out``. The view is lower by up to 10.5 ps (SS), 4.5 ps (FF) and 6.6 ps
(TT), at the lightest load of ``lane_data[39]``, and higher by at most 1.6 ps.
Timing through these views therefore sees the lane words up to that much
early, which is optimistic for setup at the top's lane registers. The flat
timing of run 15, which times the routed partitions instead of their views,
passes, and the top's worst setup slack there is the same +5.0 ps at SS
(estimate). The cause is in the partition's layout. Its hold repair for the
-65 ps minimum output delay puts delay buffers between the lane output
buffers and the pins, some of them about 23 um of wire from their pin, the
port buffers themselves are not all placed at their pins, and the timing
model leaves out the wire between a block's last cell and its pin.
Until the partition keeps a buffer at every lane pin, add up to 10.5 ps (SS)
to the view's lane clock-to-output where setup at the lane registers is
judged from the view.

The partition's flow after release 1.0 fixes each port buffer and the
single-load cells behind it at the pin edge. Its views from run 21 pass the
comparison at SS, FF and TT, with a worst clock-to-output difference of
0.031 ps, but the top built on them in that run is not signed off (run record
"Partition views at the lane pins"), so the figures in these notes remain
those of run 15.

Resolved constraints
~~~~~~~~~~~~~~~~~~~~

The ``func`` and ``shift`` constraints refer each port delay to the register
nearest the mean clock arrival through a sign-off SDC procedure that the chip
does not have. The resolved files (``LEVEL.MODE.resolved.sdc``) hold the same
constraints with each of these references written out as a
``-reference_pin`` on that register's clock pin and the clocks set
propagated. The register is chosen at SS, while sign-off chooses one at every
corner, so at FF the resolved file refers the port delays to the register that
is nearest the mean at SS. Read at FF on the routed netlists of run 15, the
resolved ``func`` files move the port slacks by at most 2.6 ps on the partition
and 2.1 ps on the top against the original constraints. The pin
names are those of the routed netlist, and the files must be written again
after any change to it.

On the routed netlists of run 15 all four resolved files pass their check,
with no slack changed by more than 0.0001 ps.

Left out of the views
~~~~~~~~~~~~~~~~~~~~~

* Arcs on clocks generated inside a block: the lane outputs on ``clk_d2`` and
  the ``clk_d4`` logic. The lane budget is the 900 ps output delay on
  ``clk_d2`` in the ``func`` constraints.
* The ``clk_ring`` ports (``ring_in_*``, ``ring_out_*``, ``rst_ring_n``),
  whose budget is 4.0 ns in the ``func`` constraints.
* The earliest clock-to-output. Each output keeps only its latest path. On the
  partition's views of run 15 the earliest path at ``lane_data`` is up to
  26.9 ps (SS) and 14.3 ps (FF) earlier, so a hold check through the view is
  optimistic by that much. The flat timing covers it.
* ``shift`` mode, because the views are written for ``func`` only.
* Recovery and removal of ``rst_core_n``, which appear as setup and hold arcs.
* The block's own wire behind each output buffer.

``write_timing_model`` writes ``area : N`` without a semicolon, which a strict
Liberty reader may reject.
