Release run 15
==============

Run 15 built both levels from a clean clone of commit ``dc1a640`` with an
empty build folder::

    make signoff handoff THREADS=10 SIGNOFF_FLAGS=--record

It started at 15:01:51 UTC on 2026-12-22. Both whole sign-off runs ended in
SIGNOFF PASS. The make then stopped at the flat timing report, whose folder
did not exist, after the flat timing itself had passed. Commit ``b4deef6``
made the report folder and split the own checks from the sign-off runs
(``make own-checks``), so that they run on the sign-off outputs without
running sign-off again. The clone was moved to that commit, which changes
neither a flow input nor a constraint, and ``make own-checks handoff
THREADS=10`` finished the run on the same build. Runs 13 and 14 are the two
attempts before it (record "Top closure by class of miss").

Stage times
-----------

The times come from the flow's logs (``scripts/stage_times.py``). Steps that
the flow runs through its generic ``run`` target print no time, and for
them the gap since the step before is given.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - ``jc_subcarrier``
     - ``jc_top``
   * - Synthesis
     - 1.0 min
     - 1.0 min
   * - Floorplan and placement
     - 3.7 min
     - 2.2 min
   * - Clock tree and hold passes
     - 1.1 min
     - 2.3 min
   * - Global route with repair
     - 1.5 min
     - 1.5 min
   * - Detailed route and fill
     - 8.7 min
     - 17.0 min
   * - Routed ECO (four repair sessions, route)
     - 1.6 min, nothing repaired
     - 18.2 min, 49 hold buffers, one repeater and one Vt swap, whole design routed again
   * - Final report, GDS, views
     - 1.9 min
     - 1.1 min
   * - Flow in all
     - 19.4 min
     - 43.2 min
   * - Whole sign-off run
     - about 3 min
     - about 7 min

The partition's sign-off ended at 15:25:32 and the top's at 16:15:56.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - ``jc_subcarrier``
     - ``jc_top``
   * - Whole sign-off run, ``--record``
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 checks passed, record within 2%
     - SIGNOFF PASS, 30 checks passed, record within 2%
   * - Setup, SS
     - +56.4 ps
     - +5.0 ps
   * - Hold, worst corner and mode
     - +10.3 ps (FF)
     - +8.2 ps (FF)
   * - Static IR drop, VDD and VSS
     - 0.38% and 0.40%
     - 1.26% and 1.25%
   * - Power, workload at TT
     - 12.38 mW
     - 91.19 mW (estimate)
   * - Die area, goal
     - 5,187.3 um2 (5,200)
     - 34,169 um2 (34,250)

Own checks
----------

::

    flat timing: PASS        setup +5.0 ps (func, SS), hold +8.2 ps (func, FF)
    clock report: PASS       clk_core 488.0 ps at SS, skew 58.6 ps, crossing pairs 49.7 ps
    floorplan figures: PASS  utilization 58.3%, channels 4.032 um, SLVT 28.1% and 8.6%
    XCHECK PASS              known after reset with div_sync, unknown without it as expected
    scan shift: PASS         4 partition chains, 20 top chains
    flat timing case: PASS, clock report case: PASS, floorplan figures case: PASS,
    GDS partition case: PASS, scan shift case: PASS

The partition's input budgets in flat timing reach at most 307.3 ps of 350 at
SS, and the earliest input arrives 14.3 ps before the partition's mean clock
arrival at FF against the -20 ps minimum delay. Lane words need at most
59.6 ps of hold after it, against the -65 ps minimum output delay.

Hand-off
--------

``make handoff`` wrote 39 files and their manifest into ``build/handoff``
and ended with an error, because one class of its checks fails::

    lef check jc_subcarrier: PASS (0 failed)
    lef check jc_top: PASS (0 failed)
    liberty check jc_subcarrier_fast: FAIL (1 failed)   clock to output, worst -4.517 ps at lane_data[39]
    liberty check jc_subcarrier_slow: FAIL (1 failed)   clock to output, worst -10.508 ps at lane_data[39]
    liberty check jc_subcarrier_typ: FAIL (1 failed)    clock to output, worst -6.571 ps at lane_data[39]
    liberty check jc_top_fast: PASS (0 failed)
    liberty check jc_top_slow: PASS (0 failed)
    resolved sdc jc_subcarrier.func.resolved: PASS (0 failed)
    resolved sdc jc_subcarrier.shift.resolved: PASS (0 failed)
    resolved sdc jc_top.func.resolved: PASS (0 failed)
    resolved sdc jc_top.shift.resolved: PASS (0 failed)
    lef check case: PASS
    liberty check case: FAIL (the unedited view does not pass, so the case shows nothing)

The partition's views give a clock-to-output at the lane outputs up to
10.5 ps earlier at SS (4.5 ps at FF, 6.6 ps at TT) than timing of the routed
netlist with sign-off's parasitics, against a tolerance of 1 ps. Setup,
hold and the clock tree values agree exactly. The cause is in the layout,
not in the parasitics: a view written from sign-off's own SPEF gave the same
-10.508 ps. Since run 9, the partition's hold repair for the -65 ps minimum
output delay puts BUFx2 cells between the lane output buffers and their
pins. For ``lane_data[39]`` the output buffer is at x = 182.5 um, the hold
buffer that drives the pin at x = 169.8 um and y = 1.1 um, and the pin at
x = 184.5 um and y = 9.2 um, about 23 um of wire away (the same was seen at
``lane_data[0]`` and ``lane_data[115]``; the other lanes were not listed).
``write_timing_model`` leaves out the wire between a block's last cell and
its pin, so the view misses that wire's delay. The top's timing through
these views is then up to 10.5 ps optimistic for setup at its lane
registers and pessimistic for hold; the flat timing, which reads both
netlists and parasitics, passed with +5.0 ps of setup on another path. The
fix needs both levels to be built again and is not made in this release.

Run 16 tried the first half of a fix on a copy of commit ``dc1a640``. Before
the tree stage's repair, every output port net driven by a port buffer was
held (``dbNet::setDoNotTouch``), so that hold repair put its delay cells
ahead of the port buffers. The partition passed its whole sign-off run, with
setup at SS down from +56.4 to +16.6 ps because the lane paths now carry
their hold delay in front of the port buffer, but its view still missed by
11.4 ps at SS (``lane_data[31]``). The port buffers now drive the pins, yet
the placer had left some of them about 15 um from their pins (``output154``
at x = 169.9 um for a pin at x = 184.5 um). A working fix must also place
each lane port buffer at its pin, as the top's tree stage does for its own
outputs. Run 16 was stopped there and its change was not kept.

The liberty check's bad-input case needs an unedited view that passes, so
it showed nothing here. The resolved SDC case, which the make left out after
that, was run by hand on the same hand-off files and passed.

Against the README
------------------

Every figure in the README's table is taken from this run. The partition's
figures equal those of run 9 and run 14 to the last digit, and the top's
equal those of a trial build of the same commit at four threads, so the
flow repeats at different thread counts here.
