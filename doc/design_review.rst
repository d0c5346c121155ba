Marrakech-JC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and
had only the requirements and the plan. Each finding below is a failing case
that they worked through, with its severity, the fix now in the specification
or the reason for none, and the testbench run or report that covers it.
Findings DR-15 to DR-19 come from a second review of the later changes to the
estimator, the gearbox, the configuration handshake and the budgets. The
testbench runs are those of the top-level testbench, and the results are kept
with the runs.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - The divider's output looped through the top and back into a ``clk_d2``
       input port of the partition, outside the fan-out of ``clk_core``. Timed
       alone, a clock generated there had no insertion. The word-to-lane pairs
       would be timed about 230 ps early at SS (130 ps at FF) against a 60 ps
       pair limit.
     - serious
     - The divider drives only ``clk_d2_out``. The lane registers are at the
       top's east edge on ``clk_d2``, and the partition's words leave on
       ``clk_core``. Since release 1.2 the top drives each lane strip from
       ``clk_d2_out`` through four BUFx24 buffers in parallel instead of a
       built tree, and the partition holds ``clk_d2_out`` to a window around
       its mean register clock. In run 25 the worst word-to-lane pair is
       25.1 ps at SS and 17.7 ps at FF.
     - Partition and top sign-off timing runs. Clock skew and insertion report
       at every word-to-lane pair, SS and FF, with each divider's mean pair
       skew within 20 ps.
   * - DR-02
     - Neither the stages from ``div_sync`` to the dividers nor the parity of
       ``clk_d2`` were fixed. One core cycle of difference from the equalizer's
       phase leaves the lane path 70 ps instead of 1.07 ns.
     - serious
     - The interface fixes the first ``clk_d2`` rising edge at the third core
       edge after the one that registers ``div_sync``. The dividers are not
       reset by ``rst_core_n``.
     - sync_phase
   * - DR-03
     - The walk-off range left out the interpolator's look-ahead of 4 core
       cycles to the next phase word. It promised about 92 cycles where about
       88 were left at the latency limit.
     - minor
     - The alignment is taken at the rotator input, and the specification
       derives the aligned offset (34) and the range from it.
     - offsets
   * - DR-04
     - With a toggle handshake, ``rst_ring_n`` alone cleared the toggle, the
       core took it for an apply and loaded the reset shadows. An offset of 0
       then put an SRAM's read and write on one address.
     - serious
     - Four-phase request and acknowledge, and the core acts only on a new
       request. Offsets are clamped to [2, 127].
     - ring_reset
   * - DR-05
     - After ``rst_core_n`` alone, traffic ran on the reset offset until a
       reload about 30 cycles later moved it from 2 to 60, and 28 core cycles
       of samples left twice, marked valid. A reload during a ring write could
       capture any value.
     - serious
     - The reload is a core request through the apply handshake and sends the
       held set. The lanes stay invalid until it has landed.
     - core_reset
   * - DR-06
     - The dividers restarted at an asynchronous reset release. After a core
       reset ``clk_d2`` could come back one core cycle off the equalizer's,
       with nothing to send ``div_sync`` again.
     - serious
     - The dividers have no reset and are phased only by ``div_sync``. A pulse
       is required during the power-on reset.
     - core_reset, sync_phase, the four-state simulation
   * - DR-07
     - A one-cycle gap in ``sample_valid`` put undefined samples into the
       Farrow window of valid neighbours. Traffic that started on an odd cycle
       left lane words with one valid half.
     - serious
     - A Farrow output whose window holds an invalid sample is invalid. The
       gearbox packs only valid halves, in order, with one word of buffer.
     - sample_gaps
   * - DR-08
     - One invalid pilot period read as phase 0 gave two unwrap steps of -0.45
       turn instead of +0.55, a one-turn slip that reached every phase word.
     - serious
     - A decimated sample is valid only if its four inputs were. The loop
       coasts on invalid periods, reports loss of pilot after a set count, and
       starts from a preset frequency.
     - pilot_gaps
   * - DR-09
     - A phase move of d core cycles shifted later pilot groups by d ns while
       the loop advanced one nominal step.
     - minor
     - A move of the top divider invalidates its group, restarts the estimator
       and is reported in ``acquiring`` and ``restart_count``.
     - phase_move
   * - DR-10
     - An upright SRAM is 33.6 um tall, more than one partition's pitch, and a
       column of four needed 134 um against 120 um of core.
     - serious
     - A 2 x 2 upright block with a shared pin channel, about 30 x 75 um, in a
       top strip about 50 um wide.
     - Floorplan check
   * - DR-11
     - The top's own registers, balanced to the partition pins, would be
       clocked about 300 ps before the partitions' registers, against 100 ps of
       skew per domain, and the 384 bits into the partitions would need about
       175 ps of hold delay each at FF.
     - serious
     - The top's own ``clk_core`` sinks, SRAM clock pins included, are balanced
       to the partitions' registers, about 550 ps.
     - Clock skew and insertion report, SS and FF
   * - DR-12
     - A source latency in the partition's constraints stays in all arcs of its
       timing model, and the top adds the same delay through ``clk_d2_out``, so
       the loop delay would be counted twice.
     - serious
     - No loop (DR-01). Views are written one corner to a session from
       constraints with only ``clk_core`` and no driving cell, and no clock
       latency is set anywhere.
     - Flat timing script, against the views at SS and FF. Hand-off Liberty
       checks against the routed netlists (run 25, within 0.2 ps)
   * - DR-13
     - The size ceiling could be read as the estimate or as the locked setting.
     - minor
     - The specification states the locked ``cells`` setting (twice the
       estimate) and the 1.5 times allowance of the size check.
     - Size check
   * - DR-14
     - The Farrow order was said to be chosen for a cell count.
     - minor
     - Not adopted. The requirements name the Farrow order, linear to cubic, as
       the parameter that moves size, and a higher order is a more accurate
       interpolator, not logic added to reach a size.
     - Size check, with the order recorded
   * - DR-15
     - With unwrap held while the loop coasted, a pilot at 0.3 turn per period
       came back from a short gap several tenths of a turn from the held
       reference and unwrapped a whole turn wrong.
     - serious
     - Unwrap compares each phase with the loop's prediction, which advances by
       the loop frequency in invalid periods as well.
     - pilot_gaps
   * - DR-16
     - An IR analysis of the top that left out the partitions' current would
       understate the drop on the top's M6 and M7 grid.
     - minor
     - None needed in the design. The sign-off IR check loads each hardened
       block with the power of its own run by default, and the top's IR figures
       state that they include it.
     - Top IR analysis
   * - DR-17
     - Each ``clk_d2`` phase move holds back the gearbox's output for a core
       cycle while halves keep arriving. Repeated moves under continuous
       traffic overflowed its one word of buffer.
     - serious
     - A partition phase move flushes the gearbox: the pending half, the
       buffered word and the incoming half are discarded, and the word in the
       lane registers is kept.
     - phase_move, with four moves
   * - DR-18
     - Sending the live shadows on a core-requested reload let values that had
       never been applied go active, and a ring write during the reload could
       be lost or captured half-written.
     - serious
     - Only the held set is sent. It is copied from the shadows when an apply
       starts, and a reload sends it unchanged.
     - config_change
   * - DR-19
     - Partition port delays counted from the clock pin would leave out the
       clock latency of about 300 ps inside the partition, so paths that pass
       at both levels could fail flat.
     - serious
     - None needed in the budgets. They count from the mean clock arrival at
       the registers and therefore include the latency. The first flat timing
       run found the minimum port delays of 0 too loose on the hold side, with
       a flat hold miss of 2.7 ps at a lane register at FF, so the minimum
       delays became -20 ps on the inputs and -65 ps on the outputs from
       run 9. Release 1.2 takes -35 ps on the inputs, derived in the
       specification's clock plan. Run 24 missed the 350 ps input budget at
       ``u_sc3/div_sync`` (354.0 ps at SS), and the top now places that path
       by script. In run 25 the partition inputs arrive 275.7 to 294.5 ps
       after the mean register clock at SS (``div_sync`` 255.8 to 267.7 ps)
       and no earlier than -10.4 ps at FF, the lane hold need is at most
       37.0 ps, and flat timing passes at SS and FF in both modes with
       +38.7 ps of setup and +8.5 ps of hold.
     - Partition and top sign-off timing runs, flat timing script

Change CR-1
-----------

The pilot level qualifier of change CR-1 was taken as an ECO on release 1.2's
routed top, with spare cells added in the same step. The plan was reviewed
against the released sources, the requirements and the sign-off command's ECO
checks before work began.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR1-1
     - The testbench fills the bits that read 0 with random data on every
       configuration write, and LOP_LIMIT's mask covered [15:8]. After the
       change that byte is ``pilot_min``, and most writes would set it above
       the bench pilot, so every group would be invalid and the runs would no
       longer test tracking.
     - serious
     - The mask is now [31:16] with the same random draw, so the existing
       runs write ``pilot_min`` = 0. The integration notes state that
       LOP_LIMIT[15:8] must be written 0 to keep release 1.2's behaviour.
     - ``make vectors-release``: the expected outputs of the eleven earlier
       runs equal release 1.2's
   * - CR1-2
     - The release's routed ECO rounds remove fill over the whole die, resize
       start cells and route every net again, so cells would move and
       untouched nets would change.
     - serious
     - The change is a stage of its own in one OpenROAD session. Start cells
       and nets are marked do-not-touch, new cells go into free sites and
       replace only the fill under them, repair adds cells only, and global
       routing runs incrementally in the same session. Detailed routing with
       the other wires left in place stopped at 229 violations, so the
       session's detailed router routes every signal net again on the
       incremental guides. Untouched nets' wires therefore change; the
       placement does not.
     - ``frozen`` check of release run 27: added 430, removed 0, resized 0,
       moved 0, nets_rerouted 10,963, figures in the README
   * - CR1-3
     - Only z leaves the CORDIC's last stage, so synthesis removed the final
       x. Comparing the final x would copy ten 16-bit add and subtract stages
       into the patch.
     - serious
     - The level is ``stage_2_x[14:7]``, the x register after iteration 8,
       compared in the third stage. The specification gives its scale, gain
       and bound, and the model uses the same bits.
     - pilot_fade run, ``equiv`` and ``rtl`` on the patched netlist
   * - CR1-4
     - A scan flop on no chain fails the scan shift check, and a flop with a
       tied clock pin may be an unclocked register to sign-off's constrained
       check.
     - serious
     - The spare flops are DFFHQNx1 with every input tied low. Sign-off's
       timing, structure, ``equiv`` and ``rtl`` were run on the spare stage
       alone and passed, the constrained check among them, so the tied clock
       stands and no entry is needed.
     - sign-off run on the spare stage (run record "Change CR-1 as an ECO")
   * - CR1-5
     - The start could be built differently from release 1.2: at another
       thread count the placement differs, a checkout without the release
       commit cannot build it, and the partition's stamps named the top's RTL.
     - serious
     - ``make start`` builds the top from release 1.2's commit at 14 threads
       whatever THREADS says and fails clearly without the commit. The
       partition's stamps name only what it reads, and one partition serves
       the start and the ECO.
     - ``make start-check`` in release run 27: the start's 11 and the
       partition's 15 layout figures equal run 25's

Reset defects of release 1.3
----------------------------

Four defects of the top's reset handling were found at the ports and by reading
the crossings after release 1.3. Each mend was checked against every other
register that a reset synchronizer's output feeds and whose state crosses to
another domain. The top was then laid out again from its RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RD-1
     - A reload with the held CONTROL restart set lands before the ``clk_d4``
       domain leaves a core reset. The ``clk_d4`` restart copy was cleared in
       that reset, so the request was dropped and the loop ran from the reset
       preset 0. A pilot of 0.2 turn per ``clk_d4`` period was never locked.
     - serious
     - The restart copy has no reset and takes every request.
     - core_reset run, four 200 ns core resets released after each phase of
       ``ph4``; fails on release 1.3 after the releases at phases 0 and 1
   * - RD-2
     - After a core reset with CONTROL restart 0, nothing restarted the loop
       once the reload had landed, so the held PRESET_FREQ was never used.
     - serious
     - The load that ends a reload request raises a restart whatever CONTROL
       restart is. Only restarts that CONTROL restart or a phase move asks for
       are counted.
     - core_reset run, two core resets after an apply with CONTROL restart
       0; fails on release 1.3 after both
   * - RD-3
     - A core reset cleared the status request and the status word register
       whatever the ring was doing. STATUS then showed 0x000, a word the core
       never held, and a short reset left STATUS at a stale word with the
       core's word never sent again.
     - serious
     - The status word register has no reset and loads only from an idle
       channel. A core reset neither clears the request nor starts a transfer.
       The request is cleared only when the core reset and the ring node's
       reset are both seen, as at power-on, and no transfer starts while the
       ring node's reset is seen.
     - core_reset run, ten 40 ns core resets from 1 to 19 core cycles after
       a status request and one one-cycle reset; the four-state check's STATUS
       reads; the reset spread simulation's core runs
   * - RD-4
     - ``ring_rst`` is asserted asynchronously and was the synchronous reset of
       ``req`` and the held set. Reaching the held set before the edge that
       starts an apply and ``req`` after it, it sent the core a torn held set.
     - serious
     - ``req`` and the held set take their reset from a two-stage register
       of ``ring_rst`` in the ring domain and act at one edge, as every other
       ring node register does since RD-5. On the core side
       a reset that reaches ``ack``, the reload request, the status request or
       the status word register at different edges leaves a state that the
       reload, which follows every core reset, or the next status transfer
       repairs, and the ring never changes the held set while ``req`` or the
       synchronized ``ack`` is high. That side needs no change.
     - reset spread simulation (``make reset-spread``), its runs at the edge
       that starts an apply fail on release 1.3 in 60 of 156 runs; ring_reset
       run, one-edge ring resets with status requests raised in the ring
       node's reset

Reset defects of release 1.4
----------------------------

After release 1.4 a ring reset that reaches the ring node's registers at
different edges was found to reach the core one edge earlier than RD-4 covers,
and the power-on sequence of the integration notes did not wait for the ring
node's reset. Every register of the ring node was then checked for a path from
``ring_rst`` to its reset, its enable or its data, and the top was laid out
again from its RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RD-5
     - The shadows, the pending apply and the write strobe took ``ring_rst``
       itself. A ring reset that reached the shadows before the edge W that
       registers an APPLY, and the pending apply and the write strobe after
       it, started an apply of reset or partly reset shadows at W+1, which the
       core loaded. The same held for an apply pending when the channel turns
       idle. The lanes stopped, or ran with a torn set, and STATUS showed
       nothing wrong.
     - serious
     - Every ring node register takes its reset and its write strobe from the
       node reset, a two-stage register of ``ring_rst`` in the ring domain
       (``u_node_rst_sync``), which is the only load of ``ring_rst``. The
       node's first transaction after a release moves from ring edge q+2 to
       q+4, and the interface states it.
     - reset spread simulation, runs at the APPLY edge and at the edge where
       the channel turns idle with an apply pending, which fail on release
       1.4 in 112 of 364 runs; ring_reset run, APPLY at q+3 dropped and at q+4
       and q+5 taken
   * - RD-6
     - The power-on sequence let ``rst_core_n`` go before the ring node's
       reset had reached ``req`` and the held set. The core could leave reset,
       see a power-up ``req`` and load a power-up held set.
     - serious
     - The sequence releases ``rst_core_n`` no earlier than the fourth
       ``clk_ring`` edge after ``rst_ring_n`` is asserted (integration notes,
       Reset sequence).
     - a document change alone; the four-state check and the bench power on
       with ``rst_core_n`` held past that edge

Surviving mutants
-----------------

The mutant run on the top (``signoff run --only coverage,mutants``, at commit
``609717f``) catches 29 of 30 mutants over all modules and 20 of 20 in control
logic. The same run on the bench of release 1.1 caught 19 of 20 in control
logic. One survives and
is listed below with the reason that no test at the ports can catch it. In the
control draw, a mutant of the gearbox's buffer load is proved equivalent and one
of its pending-register load enable is set aside by the mutant run's own rules,
and both are redrawn.

For change CR-1 the mutant run was repeated at both levels on the twelve-run
bench, with the same draws (top 29 of 30 and 20 of 20, partition 30 of 30 and
20 of 20), and once more on the top with ``--seed 2``, a draw of its own. That
draw first let a mutant of the new logic survive (the ring reset not reaching
the shadow ``pilot_min``), and the pilot_fade run now ends with a ring reset and
LOP_LIMIT reads that catch it.

With the mends of the reset defects of release 1.3 the default draw first let
the reset's gate on the ring's status take survive (``!node_rst`` stuck at 1).
The ring_reset run now raises status requests while the ring node is in reset,
and its STATUS reads catch it. On commit ``dcc4d07``, with the ring node's
reset of RD-5, the top's default draw catches 29 of 30 and 20 of 20, the SRAM
write clock being the survivor, and the ``--seed 2`` draw 26 of 30 and 19 of
20. That draw's survivors are in logic
older than the reset mends: a valid-line constant, the CORDIC's ``phase[0]``, a
phase interpolator reset and the gearbox, which have no better test yet, and
the status edge detect of ``jc_ring_node`` (``sreq_s_d`` stuck at 0), answered
below.

Two mutants are caught only by the scan_capture run, which runs the block with
the test clock multiplexers passing ``clk_core``. The test select of
``jc_clock_mux`` stuck at 0 survives the ten functional runs. The lane reset
synchronizer's first stage stuck at 1 releases the lane reset one ``clk_d2``
edge early, while the partition behind it is still in reset, so no functional
run shows it. The testbench keeps to the ports, as sign-off requires, and
therefore ends every run with a core reset pulse shorter than a core cycle. In
scan capture the lane register then leaves reset one core edge early and shows
a valid word at edge r+1, where r is the first edge after the pulse. An
assertion on each reset synchronizer's release latency inside the design
passed the bench runs at both levels, but sign-off's design check rejects a
bench that refers inside the design, so it was not kept. The release latency of the core,
``clk_d4`` and ring synchronizers is not checked on its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Answer
   * - SRAM write clock inverted
     - Writes at the falling edge store the same address and data, because
       both come from registers that change only at rising edges and the read
       address stays at least two entries away. No cycle-level test can tell
       the two apart.
   * - Ring status edge detect stuck at 0
     - The ring then copies the status word at every ring edge of a request
       instead of the first. The core holds the word stable from its request
       until it sees the acknowledge, and the acknowledge is raised at the
       first copy either way, so every copy is the same word and STATUS cannot
       differ.

The sign-off bench and the mutant runs of both levels elaborate the partition
at its built ``FARROW_ORDER``, 1, so they never reach the order-2 and order-3
forms of the Farrow interpolator (specification, Farrow interpolator). The
Farrow order bench of the test command runs ``jc_subcarrier`` at its ports at
each of the three orders against the reference model built at the same order.
Two one-line faults of those forms are its bad cases, and each must make it
fail: the order-2 output register never loaded, and the order-3 coefficient C3
weighing x[n] - x[n+1] by 4 instead of 3.
