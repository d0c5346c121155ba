Partition views at the lane pins
================================

The partition's Liberty views of release run 15 gave a clock-to-output at the
lane outputs up to 10.5 ps (SS) earlier than timing of the routed netlist,
against the hand-off check's tolerance of 1 ps (run record "Release run 15",
section Hand-off). ``write_timing_model`` leaves out the wire between a
block's last cell and its pin, and in run 15 that cell was a hold buffer up
to about 23 um of wire from its pin. Run 16 held the output port nets before
the tree stage's repair, so that hold delay went ahead of the port buffers,
but the placer had left the port buffers themselves about 15 um from their
pins. This record follows the fix through runs 17 to 19. Each run built the
partition from a clean checkout with ``make signoff handoff THREADS=10
SIGNOFF_FLAGS=--record``; the view figures come from
``scripts/check_liberty.py`` on that run's views, sign-off netlist and
sign-off parasitics of the same corner.

Run 17: port buffers moved onto their pins
------------------------------------------

Commit ``9d421c7``. Before the tree stage's repair, every port buffer that
drives its output pin alone was moved onto its pin (``setLocation``) and its
output net held. The legalizer then moved the buffers of the lane edge, where
128 pins share 26 um, back into the core: ``output196`` (``lane_data[6]``)
stood at x = 171.4 um for its pin at x = 184.5 um, the same 13 um as before.
The region east of x = 175 um held 94 to 96% cell area after the tree stage,
against 34 to 48% between x = 140 and 175 um.

::

    SIGNOFF PASS jc_subcarrier   setup +50.0 ps (SS), hold +9.6 ps (FF)
    liberty check jc_subcarrier_slow: FAIL   worst -11.468 ps at lane_data[6]
    liberty check jc_subcarrier_fast: FAIL   worst -5.368 ps at lane_data[6]
    liberty check jc_subcarrier_typ: FAIL    worst -7.490 ps at lane_data[6]

The run was stopped in the top's flow.

Run 18: port buffers fixed at their pins
----------------------------------------

Commit ``0fbfd6d``. Each port buffer that drives its pin alone takes the
free site nearest its pin (within four rows) and is fixed (FIRM) before the
other cells are legalized around it; a trial of the tree stage put all 133
within 1.64 um of their pins. The partition then failed its sign-off on
setup:

::

    SIGNOFF FAIL jc_subcarrier   setup -12.5 ps (SS) at lane_data[28], one endpoint; hold +12.0 ps (FF)

The lane path from ``u_gearbox/lane_data[28]`` passes three hold buffers,
the lane inverter ``u_gearbox/_0721_``, a fourth hold buffer ``hold1418`` and
the port buffer ``output150``. With the port buffer at the edge, the
legalizer had put ``hold1418`` at x = 171.7 um, the inverter at x = 180.7 um
and y = 1.9 um, and the port buffer at x = 183.3 um and y = 7.0 um: the
inverter drove 5.7 fF and ``hold1418`` 4.3 fF, against 0.8 fF each in run 17,
and the path from the inverter to the pin took 156 ps against 69 ps. The
ECO's setup repair at SS saw +1.9 ps before the final routing and changed
nothing. The run was stopped after the partition's sign-off.

Run 19: the chains behind the port buffers fixed beside them
------------------------------------------------------------

Commit ``32e48fb``. After the tree stage's repair, every buffer or inverter
behind a port buffer that drives nothing else is fixed at the free site
nearest its load, back to the first cell that drives more than one load (on
the lane paths, the hold buffer that also feeds the scan chain) or is a
register. The other cells are then legalized around them, and all of these
cells are set to PLACED again so that later repairs may resize and move
them. A trial of the tree stage on run 18's placement fixed 419 cells behind
133 port buffers and estimated the worst setup at +94 ps against +63 ps.

::

    SIGNOFF PASS jc_subcarrier   setup +7.9 ps (SS) at lane_data[11], hold +8.9 ps (FF)
    liberty check jc_subcarrier_slow: FAIL   worst -5.689 ps at lane_data[2], 11 of 1876 points beyond 1 ps
    liberty check jc_subcarrier_fast: FAIL   worst -2.693 ps at lane_data[2], 6 points beyond 1 ps
    liberty check jc_subcarrier_typ: FAIL    worst -3.691 ps at lane_data[2], 7 points beyond 1 ps

The remaining misses are all at ``lane_data[0]`` to ``lane_data[2]``, in the
lowest rows. Their port buffers stood at x = 183.3 um after the tree stage,
and at x = 171.9 to 172.1 um after the global route's repair, whose
legalization had moved them and their inverters with the hold buffers it
added there. ``lane_data[11]``, the worst setup path, shows the same: its
inverter drove 5.9 fF. The run was stopped in the top's flow.

Run 20: the fixed cells kept to the end
---------------------------------------

Commit ``1da1686``. The port buffers and the cells behind them stay fixed
(FIRM) and are marked do-not-touch, so that no later repair resizes them
and no later legalization moves them; the hold buffers that later repairs
add go around them. A trial of the global route stage on run 19's tree
stage kept ``output102``, ``output141``, ``output152`` and the inverter
``u_gearbox/_0747_`` in place, with 63 hold buffers added there.

::

    SIGNOFF FAIL jc_subcarrier   25 passed; failed: grid, ir
    grid pins: 580 supply pins are on no net of their kind (hold1339/VDD, hold1339/VSS, ...)
    setup +78.8 ps (SS) at lane_data[18], hold +8.7 ps (FF)
    liberty check jc_subcarrier_slow: PASS   clock to output worst +0.031 ps at clk_d2_out
    liberty check jc_subcarrier_fast: PASS   clock to output worst +0.031 ps at clk_d2_out
    liberty check jc_subcarrier_typ: PASS

The placement now does what it should: the views pass, and the lane paths
gained about 70 ps of setup. ``global_connect`` passes over cells marked
do-not-touch, and 290 of the fixed cells were hold buffers that the tree
stage's repair had just added, so their supply pins were never connected.
The make stopped after the partition's sign-off.

Run 21: supply pins connected first
-----------------------------------

Commit ``28fd402``, 12 threads. The tree stage runs ``global_connect`` before
it marks the fixed cells do-not-touch. The partition's flow took 29 minutes,
of which the routed ECO took 11 (two hold buffers, then the whole design
routed again). The partition repeated run 20's timing exactly and passed:

::

    SIGNOFF PASS jc_subcarrier   27 passed
    setup +78.8 ps (SS) at lane_data[18], hold +8.7 ps (FF)
    ir 0.376% VDD, 0.408% VSS (at most 1%), power 12.37 mW at TT
    liberty check jc_subcarrier_slow: PASS   clock to output worst +0.031 ps at clk_d2_out fall
    liberty check jc_subcarrier_fast: PASS   clock to output worst +0.031 ps at clk_d2_out fall
    liberty check jc_subcarrier_typ: PASS    clock to output worst +0.031 ps at clk_d2_out fall

The Liberty checks were run by hand (``scripts/check_liberty.py`` with the
run's views, sign-off netlist and sign-off parasitics of each corner), because
the make stopped before ``make handoff``. The top, built on these views,
failed its sign-off:

::

    SIGNOFF FAIL jc_top   27 passed; failed: slack, electrical
    setup +34.3 ps (SS)
    hold -2.5 ps (FF, func and shift) u_sample_input.sample_data_q[189] to u_sram2.u_macro/wdata_in[61];
        3 of 5328 endpoints miss, by 3.2 ps in all
    slew 6 pins over 320 ps at SS; worst _29044_/A 334.4 ps, u_sample_input.sample_data_q[68]/SI 333.9 ps

The top's routed ECO ended its hold passes at FF at +5.1 ps (func) and
+8.4 ps (shift) on its own extraction. Its slew repair at SS, which runs
after them, then found one slew violation and resized one instance: the
hold cell ``hold4137`` on the missing path went from HB4xp67 in the routed
database to BUFx2 in the final one, and the hold passes, which had already
run, did not see the loss. The slew misses are at the loads of other HB4xp67
hold cells from the tree stage, such as ``hold4288`` at x = 17.0 um driving
the sample registers' inverters near x = 37 um, which the ECO's extraction
before the whole design was routed again did not show over the limit. A
next run would repair slew at SS before the hold passes at FF. Both misses
stood in ``signoff/pending``, and the top's own checks and the hand-off did
not run on this build. The run record "Routed ECO in rounds" follows the
fix, and release run 22 signed off both levels with it.
