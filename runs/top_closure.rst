Top closure by class of miss
============================

Run 8's whole sign-off run of ``jc_top`` failed on IR drop, on DRC and LVS of
the merged partition cell, on hold in shift mode at SS and in func mode at FF,
on one clock slew, on the ``scan_en`` tree's slew and on one unbuffered scan
output. Run 11 rebuilt the top from synthesis on run 9's partition with a fix
for each class. The GDS merge has a record of its own, "Top GDS: the partition cell drawn twice".
Run 10, the same flow before the SRAM grid and the FF hold margin were
changed, was stopped in its ECO stage and only its global route and ECO
figures are used here.

IR drop
-------

::

    fail drop/VDD: 1.7369 % (at most 1.5), 12.2 mV at clock_u_sram2 (30.834, 61.83)
    fail drop/VSS: 2.055 % (at most 1.5), 14.4 mV at _28951_ (30.429, 44.82)

Sign-off's voltage map of run 8 put every point above 8 mV in the SRAM pin
channel (x = 30 to 36 um). The channel's rows are 8 um wide between the
placement halos of the two SRAM columns, and with M5 every 5.4 um they reached
one strap pair, at x = 34.6 and 35.1 um, so a cell at the west edge of the
channel drew its current over 4.3 um of M1 and M2 rail. The tree's clock
buffers for the SRAMs and the register tree stand there, and they draw the
most. Both rails have the same straps and vias in the channel (129 and 130
M2-to-M5 via stacks): VSS reads worse because the bump checkerboard puts the
VSS pads at y = 15, 65 and 115 um and the VDD pads at y = 40 and 90 um, and the
hottest cells sit at y = 45 and 92 um, beside a VDD pad and 20 um from the
nearest VSS pad.

The top grid's M5 now runs every 2.7 um at 0.216 um (the same metal as 0.408 um
every 5.4 um), which gives the channel three strap pairs. On a routed trial of
the top on run 6's partition views this read 1.47% on VDD and 1.48% on VSS,
with the worst points moved onto the SRAMs' own supply pins. The SRAMs' M5
straps then went from 0.12 um every 2.16 um to 0.216 um every 1.08 um, and the
same trial, its grid rebuilt, read 1.27% on VDD and 1.25% on VSS, back at the
channel's cells. M6 and M7 already ran over the SRAMs, whose obstructions stop
at M4. The SRAM halo stays at 2 um: the rows stop 2 um from the SRAMs, so no
cell and no rail sits in the halo, and the pins keep an M4 escape free of via
stacks.

Hold
----

::

    jc_top:slack:hold/shift/*   -82 ps at SS from scan_in[18] to u_ring_node.held_offset[5]/SI
    jc_top:slack:hold/func/FF   -1.7 ps from u_valid_line.vline[119] to vline[120]

The shift-mode miss had two causes. The hold pass read the constraints before
any parasitics, so ``at_mean_arrival`` took another reference register than
sign-off. And with ``scan_en`` held at 1, OpenSTA passes no rising edge through
the kit's clock gate, so the 2,112 registers behind clock gates, the ring
node's held settings among them, had no clock in the flow's shift timing and
got no repair at all, while sign-off times them. The hold passes now estimate
parasitics first and leave ``scan_en`` free in shift; run 10's shift pass at FF
then found 204 endpoints to repair, where run 8's had found none of these.

The FF miss came from routing, which used the 15 ps margin of the tree stage's
hold pass. On run 10 the ECO stage found func hold at FF at +1.8 ps and shift
hold at FF at -6.2 ps after routing, so about 13 to 21 ps go in routing. The FF
passes of run 11 repair to 30 ps. The ECO stage repairs whatever routing still
leaves below 5 ps.

Clock and electrical
--------------------

::

    jc_top:clocks:slew/*          66.8 ps at TT (limit 60) at u_divider.d4_q/CLK
    jc_top:electrical:slew/*      341 ps (limit 320) at wire2315/A, 9 pins at SS
    jc_top:electrical:port_buffers scan_out[16] is driven straight by the last flop of chain 16

The divide-by-4 flop sits at its clock mux in the middle of the ``clk_d4``
sinks, while its early tap stays at the corner so that the port net stays
short. The tap drove the flop's clock pin over about 60 um of wire. A leaf
buffer now stands beside the flop and takes the tap's loads, so the long wire
hangs on the tap.

The ``scan_en`` tree was built to a fanout of 32 alone. It is now built to a
fanout of 16 and to 75% of the slew limit (``repair_design -slew_margin 25``),
which added 319 buffers on 14 nets in run 11.

``buffer_ports`` runs before the scan chains are stitched, so the chains' last
flops could drive a scan output straight. The tree stage now adds a buffer
ahead of every output that lacks one (three scan outputs in run 11) and puts
every output buffer at its pin. Placed by the tool, the scan output buffers had
driven up to 10 fF of wire, which the top's timing view leaves out: its
clock-to-output came out 93 ps earlier than timing of the routed netlist.

Run 11 and the causes it showed
-------------------------------

Run 11's whole sign-off run passed IR drop (1.37%), DRC, LVS, setup (+31.2 ps
at SS) and hold in both modes at every corner (worst +19.7 ps, ``shift`` at
FF), and failed on two new classes::

    jc_top:structure   combinational loop through scan_out[18]
    jc_top:slew/*      349.5 ps at wire2528/A, 320.6 ps at wire7097/A (limit 320)

The loop came from the new output buffer ahead of ``scan_out[18]``. The
buffer step moved the port onto a new net and left the port's name on the
internal net, and the written netlist joined that net to the port again, so
the buffer's output drove its own input. Structure, equivalence, the RTL
comparison and gate simulation failed on it. The step now keeps the port on
its own net and puts the new net between the flop and the buffer.

The two repeaters sit on long nets that global routing had buffered. They
came out of detailed routing 0.6 and 29.5 ps over the limit, because the
flow's ``repair_design`` worked to the limit itself. Every ``repair_design``
of the top now works to 80% of it (``SLEW_MARGIN = 20``), and the top's
routed ECO repairs slew and capacitance on the extracted wires, to 90% of the
limits, before it repairs timing.

Run 12 and the routed ECO
-------------------------

Run 12 carried both fixes from the floorplan on. At global route its setup
slack was +5.5 ps at SS, against +59.7 ps on run 10. The slew margin and
the output buffer step were the only changes since run 11, and the drop was
not traced further.
The ECO stage found hold at -22.9 ps in ``func`` at FF and setup at -10.6 ps
at SS after routing, and repaired both, but its detailed routing then ended
with unrouted nets: HB4xp67 delay cells that the ECO had placed next to
routed wires got no pin access. The ECO now leaves HB4xp67 barred (the
tree stage's hold repair, before routing, still uses it) and lists any net
without wires before it stops. Run 12 was not continued, since its build folder did not survive the
session.

Release runs 13 to 15 and the ECO's global route
------------------------------------------------

With the build folder gone, both levels were built again from clean
checkouts with ``make signoff handoff THREADS=12 SIGNOFF_FLAGS=--record``.
Run 13 stopped at the partition's sign-off, whose bench, power and IR checks
found no testbench vectors: ``make signoff`` did not make them. The sign-off
targets now depend on ``vectors``. Run 14 rebuilt the partition with exactly
run 9's figures (setup +56.368 ps, hold +10.344 ps, 21,135 synthesized cells,
2,955.9 um2; SIGNOFF PASS, and SIGNOFF PASS again with ``--release``). Its
top reached +5.53 ps of setup at global route, and its ECO repaired hold at
FF with 49 buffers, but the ECO's detailed route again ended with 50 nets
without wires::

    eco route: 50 nets without wires: {net7079 (SIGNAL, 2 pins)} {net7080 (SIGNAL, 2 pins)} ...
    Error: eco_route.tcl, 56 the ECO left unrouted nets

Every one of them was a net that a repair session had made, at a new buffer's
output. Incremental global routing in a new session starts from an empty
router, and the new nets got no guides (a session on the ECO database showed
0 guides on them after ``global_route -end_incremental``), so the detailed
router left them alone. Run 12's unrouted nets were also at delay cells that
its ECO had made, so the same cause is likely there, and barring HB4xp67 did
not prevent it on run 14. Since the ECO's detailed route rips up
every signal wire anyway, it now routes the whole design globally first with
the flow's settings; the same session on run 14's ECO database then left no
net without guides and no overflow. Run 15 is the release run on that flow.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class, sign-off item
     - Run 8
     - Run 11
     - Run 15
   * - IR drop, VDD and VSS (limit 1.5%)
     - 1.74% and 2.06%
     - 1.37% (worst rail)
     - 1.26% and 1.25%
   * - DRC and LVS of the merged GDS
     - 371 markers, LVS fail
     - pass
     - pass
   * - Hold, shift at SS
     - -81.5 ps
     - pass
     - +44.5 ps
   * - Hold, func at FF
     - -1.7 ps
     - pass
     - +8.2 ps
   * - Clock slew at the divide-by-4 flop (limit 60 ps)
     - 66.8 ps
     - pass
     - 25.4 ps worst clock pin
   * - ``scan_en`` and repeater slew (limit 320 ps)
     - 341 ps
     - 349.5 ps
     - 310.5 ps worst pin
   * - Unbuffered or looped scan output
     - ``scan_out[16]``
     - loop at ``scan_out[18]``
     - pass
   * - Setup at SS
     - +87.7 ps
     - +31.2 ps
     - +5.0 ps
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - SIGNOFF PASS

Run 15's setup margin is the smallest of the three. Its worst path runs from
``u_config.offset[7]`` through an HB4xp67 delay cell (126 ps at global
route) and a repeater with 66 loads to an SRAM read address. A hold pass
before routing placed the delay cell at the register's output, ahead of the
whole fanout, most likely for the SRAM pins' hold need, so every load pays
its delay. This was not traced further and the margin was left as it is; a
later run could put that hold repair on the branch that needs it alone. The release run has its own record, "Release run 15".

