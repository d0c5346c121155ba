Release run 22
==============

Run 22 built both levels from a clean clone of commit ``a11a2a7`` with an
empty build folder::

    make signoff handoff THREADS=10 SIGNOFF_FLAGS=--record

It started at 00:51:11 UTC on 2026-12-23. The partition's whole sign-off run
ended in SIGNOFF PASS at 01:31. The top's ended at 02:36 in SIGNOFF FAIL on
its slack and electrical checks, each failing only because a row of
``signoff/pending`` from run 21 had nothing left under it::

    fail pending/hold/func/FF: nothing fails under the pending row jc_top:slack:hold/func/FF: remove the row
    fail pending/hold/shift/FF: nothing fails under the pending row jc_top:slack:hold/shift/FF: remove the row
    fail pending/slew/*: nothing fails under the pending row jc_top:electrical:slew/*: remove the row

Commit ``0700485`` emptied ``signoff/pending`` and changed no flow input, so
no stage was built again when the clone was moved to it. ``make signoff-top
own-checks handoff THREADS=10 SIGNOFF_FLAGS=--record`` then ran the top's
whole sign-off on the same build, which passed at 02:49. That make stopped at
the flat timing report (below), and the other own checks, their bad cases
and ``make handoff`` were run on the same build one after the other, from
02:56 to 03:11.

Stage times
-----------

From the flow's logs (``scripts/stage_times.py``); steps run through the
flow's ``run`` target are timed by the gap since the step before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - ``jc_subcarrier``
     - ``jc_top``
   * - Synthesis
     - 1.2 min
     - 1.3 min
   * - Floorplan and placement
     - 4.1 min
     - 4.0 min
   * - Clock tree and hold passes
     - 1.2 min
     - 2.5 min
   * - Global route with repair
     - 1.8 min
     - 1.5 min
   * - Detailed route and fill
     - 9.8 min
     - 15.1 min
   * - Routed ECO
     - 14.4 min, two rounds: 2 hold buffers, whole design routed again, then nothing to repair
     - 33.1 min, three rounds: 43 delay cells made buffers and 265 hold buffers, routed again; 13 hold buffers, routed again; then nothing to repair
   * - Final report, GDS, views
     - 2.0 min
     - 1.1 min
   * - Flow in all
     - 34.5 min
     - 58.6 min

Run 22's partition repeated run 21's slacks (+78.8 ps setup, +8.7 ps
hold), and the top's ECO repeated, round by round, the third trial of the
run record "Routed ECO in rounds", which ran on run 21's top.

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
     - SIGNOFF PASS, 29 checks passed (after the pending list was emptied)
   * - ``signoff run --release`` (same build, pending list empty)
     - SIGNOFF PASS, 28 checks passed, record matched (18 items)
     - SIGNOFF PASS, 30 checks passed, record matched (19 items)
   * - Setup, SS
     - +78.8 ps at ``lane_data[18]``
     - +32.4 ps
   * - Hold, worst corner and mode
     - +8.7 ps (FF)
     - +12.4 ps (FF)
   * - Static IR drop, VDD and VSS
     - 0.38% and 0.41%
     - 1.24% and 1.26%
   * - Power, workload at TT
     - 12.37 mW
     - 91.22 mW (estimate)
   * - Die area, goal
     - 5,187.3 um2 (5,200)
     - 34,169 um2 (34,250)

Own checks
----------

::

    flat timing: FAIL        setup +29.4 ps (func, SS), hold +9.8 ps (func, FF); port budgets missed at SS
    clock report: PASS       clk_core 489.0 ps at SS (321.5 ps at FF), skew 60.9 ps, crossing pairs 57.1 ps
    floorplan figures: PASS  utilization 58.3%, channels 4.032 um, SLVT 28.1% and 8.5%
    XCHECK PASS              known after reset with div_sync, unknown without it as expected
    scan shift: PASS         4 partition chains, 20 top chains
    flat timing case: PASS, clock report case: PASS, floorplan figures case: PASS,
    GDS partition case: PASS, scan shift case: PASS

Every flat slack is positive. The failure is the port budget part of the
report::

    corner partition   input budget  input min   output budget  output hold  worst ports
    SS     u_sc1       300.1    350       21.0      3.0    600         69.7  sample_valid, est_phase[0], lane_valid, lane_data[4]  MISSED
    FF     u_sc1       164.1    350      -15.1     -4.0    600         47.1  sample_valid, est_phase[0], lane_valid, lane_data[4]
    input min must be at least -20 and output hold at most 65 (the partition's minimum port delays)

The top's lane registers need the lane words held up to 69.7 ps after the
partition's mean clock arrival at SS, and the partition's constraints
promise 65 ps (minimum output delay of -65 ps). At SS the partition's own
hold slack at the lane outputs is at least +119.9 ps (sign-off, ``func``), so
the 4.7 ps are covered, and the binding corner, FF, needs 47.1 ps. The miss
stands in ``signoff/pending`` under the key ``flat_timing``, and with it the
design is not signed off although both levels pass their sign-off runs. In release 1.0 the need was 59.6 ps. The cause
was not traced in this run; the top's lane registers and the partition's
lane buffers both moved between the two releases. The fix is a wider
minimum output delay in the partition's constraints, which needs both
levels to be built again.

Hand-off
--------

``make handoff`` collected the views of both levels into ``build/handoff``
with their manifest, and every check passed::

    lef check jc_subcarrier: PASS (0 failed)
    lef check jc_top: PASS (0 failed)
    liberty check jc_subcarrier_fast: PASS (0 failed)
    liberty check jc_subcarrier_slow: PASS (0 failed)
    liberty check jc_subcarrier_typ: PASS (0 failed)
    liberty check jc_top_fast: PASS (0 failed)
    liberty check jc_top_slow: PASS (0 failed)
    resolved sdc jc_subcarrier.func.resolved: PASS (0 failed)
    resolved sdc jc_subcarrier.shift.resolved: PASS (0 failed)
    resolved sdc jc_top.func.resolved: PASS (0 failed)
    resolved sdc jc_top.shift.resolved: PASS (0 failed)
    lef check case: PASS
    liberty check case: PASS

The partition's lane clock-to-output, release 1.0's miss, now agrees with
timing of the routed netlist.
