Top clock tree, routing and sign-off
====================================

The top was rebuilt from its synthesized netlist on the routed partition's
views (run 6) and taken to GDS with the project's own clock-tree script and a
whole sign-off run (``signoff run signoff/jc_top.toml``). It is not signed off.

Clock tree
----------

The trunk starts at the south-west ``clk_core`` pin. The four partition clock
pins are balanced to one arrival, and the top's own registers and the SRAM
clock pins to the partitions' registers (pin arrival plus the partition's
internal latency from its view). The SRAM clock pins are taken off the net
before the tree is built and hung on the register tree after it, because the
tree builder otherwise puts them on one macro tree with the partitions. The top
divider is fed from an early tap. With both corners loaded in one session the
divided clocks took the slow corner's latency at the fast corner, which showed
about 160 ps of false hold misses and stopped the repair at its buffer limit,
so hold at FF and hold in shift mode are repaired in separate one-corner
sessions.

The flat clock report (run record "Flat timing and clock report") on this
layout gave clk_core insertion 486 ps at SS and 328 ps at FF (limit 595),
divided clocks at most 503 ps (limit 714), skew per domain at most 59 ps and
ratio-crossing pairs at most 46 ps (limit 60, word to lane register at SS).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (6 threads)
     - clk_core setup / hold at SS (ps)
     - Other
   * - placement
     - 1:32
     - +266 / +9.8
     - ideal clocks
   * - tree and repair
     - 1:56, hold passes 0:51
     - +180 / +0.7
     - FF hold pass +14.7
   * - global route
     - 2:03
     - +89 / +28
     - no overflow, 9.6% of the resources used
   * - detailed route
     - 37:39
     - +92
     - 0 violations, 120 mm of wire
   * - whole sign-off run
     - 14:00
     - +87.7 / -81.5 (shift, SS)
     - drc 829 s of it

Sign-off
--------

The first routed top read 7.6% and 11.2% of static IR drop and had three
shorts from top wires into the partitions. A stronger grid (M5 0.408 um, M6
0.544 um, M7 every 2.7 um), feed points that model 16 um bumps on a 25 um
checkerboard and the routed partition's LEF cleared the shorts and cut the
drop. The second run passes 23 checks, bench, gatesim, equivalence, crossings,
routing, macros, power and levels among them, and fails these::

    FAIL  slack        38 of 42 items passed
            fail hold/func/FF: -0.001691 ns (at least 0), u_delay_line.u_valid_line.vline[119]$_SDFF_PN0_/QN to u_delay_line.u_valid_line.vline[120]$_SDFF_PN0_/D
            fail hold/shift/SS: -0.081548 ns (at least 0), scan_in[18] to u_ring_node.held_offset[5]$_SDFF_PN1_/SI
    FAIL  clocks       17 of 19 items passed
            fail slew/func/TT: 66.814 ps (at most 60), u_divider.d4_q$_DFF_P_/CLK; 1 of 2322 pins over
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 9 pins over; worst wire2315/A 0.3413 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[16]
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.7369 % (at most 1.5), 12.2 mV at clock_u_sram2 (30.834, 61.83)
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 1 cells differ between the GDS and the database: jc_subcarrier is not drawn as in its library

Causes, each entered in ``signoff/pending``:

* IR drop (1.74% on VDD, 2.06% on VSS): the cells in the pin channel between
  the SRAM columns reach the grid over the one or two M5 straps that the SRAM
  grid's 2 um halos leave there.
* DRC and LVS: the ``jc_subcarrier`` cell in the merged top GDS holds twice the
  shapes of the partition's own GDS on every layer (counted with KLayout), so
  371 M4 markers appear inside ``u_sc1`` and LVS is not traced. The first routed
  top passed the same item. The cause in the merge was found later (run record
  "Top GDS: the partition cell drawn twice").
* Hold in shift mode (-82 ps at a scan input): the shift-mode hold pass reads the
  constraints before any parasitics, so ``at_mean_arrival`` picks a later
  reference register than sign-off does and the path is left unrepaired.
* Hold at FF (-1.7 ps): repaired on placement parasitics with a 15 ps margin
  that routing used up.
* Clock slew at the divider flop (66.8 ps at TT): the flop joins its clock mux
  after the tree, about 60 um from its early-tap buffer.
* Slew on the ``scan_en`` tree (341 ps, limit 320) and the unbuffered
  ``scan_out[16]``: a fanout limit of 32 on the tree, and output ports left out
  of the port buffering.

None of these needs an RTL change. The fixes planned for the next run are to
estimate parasitics before the constraints are read in the hold passes, to
move the divider's tap buffer beside its flop, to tighten the ``scan_en``
fanout and slew margin, to buffer output ports, to narrow the SRAM grid's halo
and to find the doubled cell in the GDS merge.
