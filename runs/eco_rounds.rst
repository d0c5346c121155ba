Routed ECO in rounds
====================

Run 21 (run record "Partition views at the lane pins") signed off the
partition, but the top built on it missed hold by 2.5 ps at FF at three SRAM
write data endpoints and the slew limit (320 ps) at six pins at SS. This
record gives the cause of both, read from run 21's databases, the change to
the routed ECO (``flow/scripts/common/eco.mk`` and ``eco_repair.tcl``), the
two trials of it on run 21's routed top, and the release run that followed.

Cause
-----

The routed ECO of run 21 ran one session per mode and corner in the order
``func`` FF, ``shift`` FF, ``func`` SS, ``shift`` SS, and then routed the
whole design again once. Two things went wrong:

* The hold passes at FF came first. The slow pass after them ran
  ``repair_design`` at 90% of the slew limit, which resized the hold cell
  ``hold4137`` from HB4xp67 to BUFx2. That took the delay off the path from
  ``u_sample_input.sample_data_q[189]`` to ``u_sram2`` ``wdata_in[61]``, and
  no hold pass ran after it.
* Routing the whole design again moved the wires of nets that no session had
  touched. ``net4284``, driven by the tree stage's hold cell ``hold4288``
  (HB4xp67 at x = 17.0 um) to a scan input at x = 2.2 um and an SRAM data
  inverter at x = 37.3 um, had 912 ohm and 8.9 fF on the routed database
  and 1,385 ohm and 13.2 fF on the final one. Its slew at SS went from
  237 ps to 334 ps. The other five pins over the limit are on the nets of
  the same kind of hold cell. Sign-off's parasitics and the flow's final
  parasitics gave the same slews to 0.01 ps, so the ECO's own extraction
  is not the cause: the ECO judged wires that were then replaced.

On run 21's routed database before the ECO, 44 of the top's 3,170 delay cells
(HB4xp67) had an output slew above 213 ps at SS, and every pin over the
limit after the final routing is on one of their nets.

Change
------

The ECO now runs in rounds (at most three). Each round repairs slew,
capacitance and setup at SS first and hold at FF last, each mode in a session
of its own on parasitics extracted just before it, then routes the whole
design again if any net changed. A later round repairs to no margin what the
new wires broke; a round that changes no net ends the ECO. The first round
at the top also turns every delay cell whose output slew is above 213 ps, two
thirds of the limit, into a BUFx2 of the same threshold voltage, since a wire
half as long again would take such a cell over the limit; the hold passes of
the round put the delay back.

Trial 1: rounds without the delay cell step
-------------------------------------------

Commit ``bb451f8``'s ECO on run 21's routed top (``build/flow/jc_top/results/
asap7/jc_top/base/5_route.odb`` of that run), 12 threads. Figures are the
sessions' own, on their own extraction:

::

    round 1  func SS   slew 0 over the limit, 1 over 90% resized; setup +24.1 ps
             func FF   hold -29.2 ps, 16 hold buffers; shift FF hold -24.2 ps, 16 hold buffers
             48 nets changed, whole design routed again (14 minutes)
    round 2  func SS   slew 3 pins over the limit (one net), resized; setup +34.0 ps
             func FF   hold -38.9 ps, 5 hold buffers; shift SS hold +0.8 ps
             8 nets changed, routed again
    round 3  func SS   slew 3 pins over the limit (hold4778's net, 321.5 ps), resized
             shift SS  hold -6.2 ps, 1 hold buffer; func FF hold -35.2 ps, 4 hold buffers
             8 nets changed; stopped during the third routing

Each routing put another net of the same delay cells over the limit, so
rounds without margin do not converge on this design; the trial was stopped
and the delay cell step added.

Trial 2: delay cells made buffers in the first round
----------------------------------------------------

Commit ``fd33e0d``'s ECO on the same database, 6 threads. Later rounds still
repaired to no margin, and the top's hold margin was 5 ps.

::

    round 1  func SS   1 pin over 90% resized, 43 delay cells over 213 ps made BUFx2 (88 nets)
             shift SS  hold -6.8 ps at u_sram1 wdata_in[52], 28 hold buffers
             func FF   hold -35.6 ps, 51 endpoints (SRAM write data), 202 hold buffers, then +5.2 ps
             shift FF  hold -23.7 ps, 10 endpoints, 18 hold buffers, then +5.2 ps
             389 nets changed, whole design routed again (22 minutes at 6 threads)
    round 2  func SS   no slew or capacitance miss, setup +34.2 ps
             shift SS  hold +42.3 ps
             func FF   hold -3.0 ps at u_sram3 wdata_in[29], 2 hold buffers
             shift FF  hold -3.2 ps at the same pin, 2 hold buffers
             4 nets changed; stopped during the second routing

The delay cell step removed the slew misses: after the routing, no pin was
over the limit at SS. Hold then moved instead: the
routing took about 8 ps from the SRAM write data paths that the first round
had repaired to +5.2 ps at FF on wires that it had not yet routed. A round
repairing to no margin would leave such paths at 0 ps for the next routing to
move again. The ECO was changed so that a later round repairs only a check
that fails, and then to the first round's margins, and the top's hold margin
was raised from 5 to 10 ps, the partition's.

Trial 3: later rounds repair only what fails
--------------------------------------------

Commit ``a11a2a7``'s ECO on the same database, 6 threads, while the release
run's partition was built beside it (51 minutes for the ECO).

::

    round 1  func SS   1 pin over 90% resized, 43 delay cells over 213 ps made BUFx2
             shift SS  hold -6.8 ps, 31 hold buffers, then +10.0 ps
             func FF   hold -35.6 ps, 51 endpoints, 217 hold buffers, then +10.3 ps
             shift FF  hold -16.3 ps, 8 endpoints, 17 hold buffers, then +10.1 ps
             411 nets changed, whole design routed again
    round 2  func SS, shift SS   no miss, timing repair left out (setup +32.6 ps)
             func FF   hold -4.5 ps at u_sram3 wdata_in[29], 6 hold buffers
             shift FF  hold -8.2 ps at the same pin, 7 hold buffers
             19 nets changed, routed again
    round 3  no miss in any session, nothing changed:
             setup +32.4 ps (func SS), hold +12.4 ps (func and shift FF), +45.2 ps (shift SS),
             no pin over the slew or capacitance limit

The one endpoint that routing took below zero again is on a path whose
wires moved both ways between routings: from ``sample_data_q[221]`` through
``hold4392`` (BUFx2) and an inverter to ``u_sram3`` ``wdata_in[29]``, the
net of ``hold4392`` had 10.1 fF and 7.0 ps of wire delay on the flow's
routed database, where the path's hold slack was +12.9 ps at FF, and 7.5 fF
and 1.4 ps on run 21's final one, where it was -0.6 ps. Routing the whole
design again is what moves such wires; an ECO that routed only the changed
nets would not, and was not tried to the end in this session: in a short
trial, a new session's global route took up only the ten nets whose wires had
been removed, but the detailed router then worked over the whole design.

Release run 22
--------------

The release run (run record "Release run 22") built both levels from a clean
checkout of ``a11a2a7``. The partition's ECO inserted two hold buffers in its
first round, routed the design again and found nothing in the second; the
partition repeated run 21's slacks. The top's ECO repeated trial 3 round by
round, and its whole sign-off run passed with setup +32.4 ps at SS, hold
+12.4 ps at FF and no pin over the slew or capacitance limit, the same
figures as the ECO's own extraction after its last round.
