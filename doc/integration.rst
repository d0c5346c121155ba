Marrakech-JC integration notes
==============================

``jc_top`` is delivered as one hardened block of 261.47 x 130.68 um that
holds four hardened ``jc_subcarrier`` partitions and four SRAMs. The chip
feeds it one core clock at the south-west corner, the ring clock on the north
edge and both supplies on its M7 straps. The block routes on M1 to M7. These notes give what the
chip must provide, what it receives and what the hand-off views contain. The
port timing at cycle level and the register map are those of the interface
document.

The notes describe release 1.5, which is release 1.4 with the ring node's
reset mended in the top's RTL and the top laid out again from that RTL.
Release 1.5 is built by run 34 with ``make release THREADS=14`` from a clean
clone of commit ``858f55f``. Both levels pass their whole sign-off runs with
records and ``signoff run --release`` on that build, and the project's flat
timing, its clock report and every hand-off check pass as well. Each figure
below names the run that gave it.

Changes from release 1.4
------------------------

Release 1.5 changes no port, register or field. Its mend (design review, Reset
defects of release 1.4) is seen at the ports only around a ring reset, with the
exact cycles given in the interface document, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Case
     - Release 1.4
     - Release 1.5
   * - Ring reset, ring node
     - ``req``, the held set and the status handshake take a two-stage
       register of the ring reset, but the shadows, the pending apply, the
       write strobe, the forwarding stage and the status copy take the
       asynchronously asserted ring reset itself. A reset that reaches the
       shadows before the edge that registers an APPLY and the pending apply
       after it sends the core reset or torn shadows. The first transaction
       taken after a release is the one at ring edge q+2.
     - Every ring node register takes the two-stage register of the ring
       reset, so a ring reset acts on the whole node at one ring edge, the
       third after ``rst_ring_n`` is asserted. An APPLY that meets it is
       either dropped or started with the whole set written before it. With
       ``rst_ring_n`` high before ring edge q, the first transaction taken is
       the one at q+4, and those at the first two ring edges after the
       assertion are still taken and forwarded.
   * - Power-on sequence
     - ``rst_core_n`` is released no earlier than the fifth core edge after
       the ``div_sync`` pulse is registered.
     - ``rst_core_n`` is also held until the fourth ``clk_ring`` edge after
       ``rst_ring_n`` is asserted, so that the core cannot load a power-up
       held set (Reset sequence).

The wait before STATUS is polled after a core reset alone is given under Reset
sequence.

The partition is not rebuilt. Its layout and its GDS, LEF and Liberty views
are those of release 1.2, and the release run compares them with run 25's by
script (``make partition-check``, 15 figures, none differ).

The top keeps its ports, outline and pin places, and is laid out again from
its RTL. Its netlist, SPEF and GDS, its own LEF and Liberty views and its
resolved constraints are therefore new. It carries 304 spare cells in 19
clusters for a metal-only fix (specification, Spare cells).

Earlier releases are built from their own commits, release 1.4 from
``eb72c5d``, release 1.3 from ``85e1589`` and release 1.2 from ``3e6cb39``,
for example::

   git checkout 85e1589
   make release THREADS=14

The thread count must be 14, because a placement repeats only at the count
that built it. The ``make release`` of release 1.3 builds release 1.2's top
from ``3e6cb39`` itself as the start of its ECO, so that commit must be
present in the checkout.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - Setup, SS
     - Hold, FF
   * - ``jc_top``, release 1.2 (run 25)
     - +35.5 ps
     - +18.2 ps
   * - ``jc_top``, release 1.5 (run 34)
     - +45.4 ps
     - +15.2 ps
   * - ``jc_subcarrier``, releases 1.2 to 1.5 (runs 25 and 34)
     - +26.1 ps
     - +8.5 ps

In release 1.5 (run 34) the top's worst setup path at SS runs from the
``div_sync`` port to ``u_divider.sync_1``, and its worst hold path at FF, in
``shift``, from ``ring_in_data[6]`` to ``u_ring_node.ring_out_data[6]`` (+20.3
ps in ``func``, from ``u_config.restart_req`` to
``u_estimator_config.restart_d4``). Paths that end on an SRAM rest on its
typical-only model, so their slacks are estimates. The partition's figures are
those of the layout that every release since 1.2 keeps, and its worst setup
path at SS is its ``clk_d2_out`` window (see Clocks). The project's flat
timing, which times both routed levels together, gives +63.0 ps of setup at SS
and +8.5 ps of hold at FF in run 34, against +38.7 ps and +8.5 ps for release
1.2 (run 25).

Pins
----

The top's signal pins are on M4 on the west and east edges and on M5 on the
north edge. Samples, the pilot, ``div_sync``, ``rst_core_n``, the test pins
and the scan pins are on the west edge, the lanes on the east edge beside their
partitions with lane 0 at the north, and the ring pins on the north edge above
the west strip. The partition has its inputs and its scan outputs on the west
edge and drives its lane word and ``clk_d2_out`` on the east edge, all on M4.

The tables are written by ``make pin-maps`` from the routed databases of
release 1.5 (run 34). They equal those of releases 1.2 to 1.4, because the top
keeps its ports, outline and pin places and the partition keeps its layout.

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

The pin places are those of the hand-off LEF of release 1.5 (run 34).

The block makes ``clk_d4`` and ``clk_d2`` itself and drives no clock out.
Inside, each partition receives ``clk_core`` on its west pin and returns its
own ``clk_d2`` on ``clk_d2_out`` through a BUFx12f port buffer. The top drives
the lane registers of that partition from this net through four BUFx24
buffers in parallel, each beside a quarter of the lane strip's registers, and
builds no tree behind them. The partition's constraints load ``clk_d2_out``
with 15 fF for these buffers and their wire, and hold it between 40 ps before
and 20 ps after the partition's mean register clock (output delays of 950 ps
and 50 ps).

Every port budget counts from the mean clock arrival at the block's own
registers of that clock, not from the pin. The chip's launching and capturing
registers must therefore be timed against these arrivals:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean arrival at the top's registers, release 1.5 (run 34, sign-off)
     - SS
     - TT
     - FF
   * - ``clk_core``, ``func``
     - 438.3 ps
     - 336.3 ps
     - 276.8 ps
   * - ``clk_core``, ``shift``
     - 430.3 ps
     - 327.5 ps
     - 267.7 ps
   * - ``clk_d4``
     - 426.7 ps
     - 321.5 ps
     - 261.4 ps
   * - ``clk_d2`` (lane registers)
     - 432.4 ps
     - 339.6 ps
     - 289.4 ps
   * - ``clk_ring``
     - 267.4 ps
     - 193.1 ps
     - 151.8 ps

The insertion across the hierarchy, from the corner pin to every register of
the top and of the four partitions, is that of the flat clock report of release
1.5 (run 34):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Flat insertion, release 1.5 (run 34)
     - SS
     - FF
     - Limit
   * - ``clk_core``, latest register or SRAM clock pin
     - 487.1 ps
     - 316.3 ps
     - 595 ps
   * - ``clk_core``, register arrivals from earliest to latest
     - 400.4 to 454.0 ps
     - 260.4 to 294.8 ps
     - 100 ps apart
   * - ``clk_d4``, latest register
     - 468.5 ps
     - 290.9 ps
     - 714 ps
   * - ``clk_d2``, latest lane register
     - 475.7 ps
     - 319.7 ps
     - 714 ps
   * - ``clk_ring``, latest register, from its north pin
     - 328.0 ps
     - 187.7 ps
     -

The partition expects one ``clk_core`` arrival at the four partition pins and
adds its own tree behind the pin. In its own sign-off (run 25) the mean
register arrival is 233.0 ps after the pin at SS and 146.9 ps at FF. Its timing
views of run 25, which release 1.5 ships unchanged, carry clock tree paths from
79.1 to 231.9 ps at SS and from 62.9 to 157.9 ps at FF.

Each divider flop is clocked from an early tap of the ``clk_core`` tree, so
that the divided clock reaches its registers when ``clk_core`` reaches the
registers it crosses with. The flat clock report of release 1.5 (run 34)
gives each flop's offset from the mean ``clk_core`` arrival at the registers of
its level, and the mean skew of its crossing pairs, which must stay within
20 ps either way:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Divider flop, release 1.5 (run 34)
     - Offset, SS and FF
     - Mean pair skew, SS and FF
     - Worst pair, SS and FF
   * - ``u_divider.d4_q`` (top, ``clk_d4``)
     - -221.1 and -143.8 ps
     - -3.1 and -4.1 ps
     - 28.2 and 32.8 ps
   * - ``u_scN/u_divider/d2_q`` (``clk_d2``)
     - -113.3 to -113.5 and -68.1 to -68.5 ps
     - +6.2 to +7.6 and +9.9 to +10.4 ps
     - 22.4 and 15.2 ps

The worst pair of ``clk_d4`` is on its crossing from ``clk_core`` at both
corners (24.0 ps and 27.9 ps the other way). The top's flow measures the
divide-by-4 flop's mean pair skew on the routed wires and adds delay ahead of
its early tap (``make divider-top``), which put one delay buffer there in run
33. Every ratio-crossing pair is within the 60 ps limit at both
corners.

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
   registers the pulse and no earlier than the fourth ``clk_ring`` edge after
   ``rst_ring_n`` is asserted, so that both divided clocks are running in
   phase before any logic on them leaves reset.
3. Release ``rst_ring_n`` and ``rst_core_n`` in either order. After the core
   reset the block asks the ring side for the held configuration by itself. Its
   reset values leave the lanes disabled.
4. From ring edge q+4, with ``rst_ring_n`` high before ring edge q (interface,
   Resets), write the ratios, offsets, loop gains, preset frequency, timing
   scale, loss-of-pilot limit, ``pilot_min`` and CONTROL enable, then write
   APPLY.
5. Poll STATUS until apply_busy is 0 and config_valid is 1. The lanes carry
   data from then on, and the phase words follow once acquiring is 0.

Each reset may also be used alone. ``rst_ring_n`` alone keeps the active
configuration and all traffic, but returns the shadows and the held set to
their reset values. The configuration must then be written and applied again
before the next core reset, which would otherwise load the reset values. After
``rst_core_n`` alone the block reloads the held set, the estimator restarts
with its PRESET_FREQ, and the lanes come back with the configuration that was
last applied. STATUS keeps the word taken before such a reset until the core
sends its next word, so software waits 12 ring cycles and 12 core cycles after
the release before it polls config_valid. Both resets are asserted
asynchronously and are bounded to 1.0 ns from the pin, ignoring clock latency,
with no hold check. A reset pulse needs no clock edge inside it.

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
are those of the specification, Clock plan: inputs 350 ps and -35 ps, lane
outputs 600 ps and -65 ps.

The project's flat timing compares every partition port with its budget on
the flat paths, counting from the partition's mean register clock. In release
1.5 (run 34) every port is within its budget at both corners (``u_sc0`` to
``u_sc3``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Flat timing, ``func``, release 1.5 (run 34)
     - SS
     - FF
     - Budget
   * - Latest input
     - 271.0 to 305.4 ps
     - 163.3 to 181.3 ps
     - at most 350 ps
   * - Earliest input
     - 47.0 to 60.1 ps
     - 0.2 to 11.8 ps
     - at least -35 ps
   * - Lane hold need
     - 32.2 to 33.5 ps
     - 26.6 to 27.3 ps
     - at most 65 ps

The lane hold need is how long the top's lane registers need a lane word held
after the partition's mean register clock. In run 34 the latest input is
``sample_valid`` at SS (``div_sync`` for ``u_sc0``) and ``div_sync`` at FF, and
the earliest is a bit of ``est_phase``, at both corners. The flat timing report names only the worst ports, so ``make
divider-paths`` reports the latest ``div_sync`` path into each partition.

``div_sync`` is registered once at the top in ``u_divider.sync_1`` and
reaches the four partition pins through an inverter at the flop, a BUFx12f
(``div_sync_drive``) beside it and a BUFx12f (``div_sync_fanout``) in the
channel west of the partitions. At SS in release 1.5 (run 34) the flop's clock
arrives at 487.1 ps, and the path to ``u_sc3`` takes 74.9 ps from clock to
output, 21.4 ps in the inverter, 22.2 ps in ``div_sync_drive`` and 72.9 ps in
``div_sync_fanout`` with its input wire. ``u_sc3`` is the latest of the four,
with 440.0 ps of setup slack at its ``u_divider/sync_2`` at SS and 650.3 ps at
FF.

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
     - Length, release 1.5 (run 34)
     - Notes
   * - 0 to 15
     - partition k on ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]``
     - 421 or 422
     - chains 0, 4, 8 and 12 invert
   * - 16
     - the top's ``clk_core`` flops
     - 990
     -
   * - 17
     - the estimator's ``clk_d4`` flops
     - 444
     -
   * - 18
     - the ring node's ``clk_ring`` flops
     - 387
     - inverts
   * - 19
     - the lane registers of lanes 0 to 3
     - 516
     - three lockup latches between the lanes

The lengths are those of the scan shift simulation on the routed top of
release 1.5 (run 34) with its routed partitions, which shifted every chain and
passed. Chains 0 to 15 are those of the partition, unchanged since release
1.2. The top's 14 reset synchronizer flops have an asynchronous reset and are
on no chain, and neither are the spare flops, which have no scan input.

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
   * - Top, release 1.5 (run 34, estimate)
     - 1.5%
     - 1.28%
     - 1.24%
   * - Partition (run 34)
     - 1.0%
     - 0.37%
     - 0.40%
   * - Sum, release 1.5 (estimate)
     - 2.5%
     - 1.66%
     - 1.65%

The sums are those of the unrounded drops. The top's worst drops in release
1.5 (run 34) are 8.98 mV on VDD, at the clock buffer of ``u_sram2`` at
(30.8, 61.8) um, and 8.71 mV on VSS, at ``u_sram0`` at (24.1, 83.9) um. Under
the sustained workload the sign-off power check of run 34 gives 90.77 mW at TT
(estimate). Of this, 83.73 mW is counted in the macros and 7.05 mW in the
top's own cells. In the macros each of the four partitions counts with the
12.39 mW of the partition's own sign-off in run 34, and the four SRAMs count
with the remaining 34.15 mW, which includes the 3 mW added for each SRAM.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff``,
writes the top's LEF and Liberty and the resolved constraints of both levels,
checks every view with one report each under ``checks``, and writes a manifest
(``manifest.csv``) with the source, run, commit and checksum of each file. The
manifest is written even when a check fails. It also lists each file that the
run's sign-off runs wrote into the tree with ``--record``, marked as equal to
or different from the commit's, and its commit column names any other tracked
file that differs from the commit. Release 1.5's manifest (run 34) lists 40
files, each of commit ``858f55f`` with no file changed in the checkout. The
last is ``runs/signoff.csv``, which the run wrote and which equals that
commit's.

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

In the hand-off of release 1.5 (run 34) every check passes: both LEF checks,
the five Liberty checks (the partition at SS, FF and TT, the top at SS and FF)
and the four resolved constraint checks. The largest difference between a view
and its routed netlist is 0.030 ps on the partition, at the clock-to-output of
``clk_d2_out``, and 0.155 ps on the top, at the clock-to-output of
``scan_out[10]``. Setup, hold and clock tree paths agree to within
0.001 ps.

The partition's lane clock-to-output, which the views of release 1.0 gave up
to 10.5 ps early at SS, now agrees with the routed netlist. The partition's
tree stage fixes each port buffer at the free site nearest its pin, and each
single-load buffer or inverter behind it next to its load, so that the wire
behind the last cell, which a view leaves out, stays short (run record
"Partition views at the lane pins").

Resolved constraints
~~~~~~~~~~~~~~~~~~~~

The ``func`` and ``shift`` constraints refer each port delay to the register
nearest the mean clock arrival through a sign-off SDC procedure that the chip
does not have. The resolved files (``LEVEL.MODE.resolved.sdc``) hold the same
constraints with each of these references written out as a
``-reference_pin`` on that register's clock pin and the clocks set
propagated. The register is chosen at SS, while sign-off chooses one at every
corner, so at FF the resolved file refers the port delays to the register that
is nearest the mean at SS. How far this moves the port slacks at FF is not
measured. The pin names are those of the routed netlist, and the files must be
written again after any change to it.

On the routed netlists of release 1.5 (run 34) all four resolved files pass
their check, with every port slack unchanged to 0.0001 ps.

Left out of the views
~~~~~~~~~~~~~~~~~~~~~

* Arcs on clocks generated inside a block: the lane outputs on ``clk_d2`` and
  the ``clk_d4`` logic. The lane budget is the 900 ps output delay on
  ``clk_d2`` in the ``func`` constraints.
* The ``clk_ring`` ports (``ring_in_*``, ``ring_out_*``, ``rst_ring_n``),
  whose budget is 4.0 ns in the ``func`` constraints.
* The earliest clock-to-output. Each output keeps only its latest path. On the
  partition's views of run 25 the earliest path at ``lane_data`` is up to
  26.7 ps (SS) and 14.4 ps (FF) earlier, so a hold check through the view is
  optimistic by that much. The flat timing covers it.
* ``shift`` mode, because the views are written for ``func`` only.
* Recovery and removal of ``rst_core_n``, which appear as setup and hold arcs.
* The block's own wire behind each output buffer.

``write_timing_model`` writes ``area : N`` without a semicolon, which a strict
Liberty reader may reject.
