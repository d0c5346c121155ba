Ring node reset of release 1.4
==============================

In release 1.4 the ring node's shadows, its pending apply and its write strobe
still took ``ring_rst``, which the ring's reset synchronizer asserts
asynchronously. A ring reset that reached the shadows before the ring edge W
that registers an APPLY, and the pending apply after it, started an apply of
reset or partly reset shadows at W+1, and the core loaded it (design review,
row RD-5). The same held one edge before the channel turns idle with an apply
pending. Release 1.5 mends it in the RTL, and the top was laid out again from
its RTL. The partition is not affected.

Cause and mend
--------------

``jc_ring_node`` had moved ``req``, the held set and the status handshake onto
a two-stage register of ``ring_rst`` (release 1.4), but kept ``ring_rst`` as
the reset of the forwarding stage, the shadows, the pending apply and the
status copy and as a term of the write strobe and of the shadows' clock gate
enables. Each of these was a path on which an asynchronous assertion could
land at a different edge than on the held set's inputs.

The register is now the node reset (``u_node_rst_sync``, output ``node_rst``)
and is the only load of ``ring_rst``. Every register of the node takes its
reset, and the write strobe its gate, from it. The node is reset at one ring
edge, the third after ``rst_ring_n`` is asserted, so an APPLY that meets a
ring reset is either dropped or started with the whole set written before it.
The first transaction that the node takes after a release moves from ring edge
q+2 to q+4, and transactions at the first two ring edges after the assertion
are still taken and forwarded. The interface, Resets, states both.

Tests
-----

The reset spread simulation mixes the registers of an early-reset and a
late-reset copy of ``jc_top`` at three ring edges of an apply, each at four
positions against the core clock with 26 patterns: W+1, where the apply starts
(as in release 1.4), W, where the APPLY sets the pending apply, and the edge at
which the channel turns idle with a second APPLY pending from W+1. With the
core status transfer and load runs that makes 364 runs (``make reset-spread``,
4 jobs, 43 s):

.. code-block:: text

   release 1.4:  RESET SPREAD FAIL: 112 of 364 runs left copy B with a torn or stale state
                 ring start 0 of 104, ring apply 56 of 104, ring pending 56 of 104,
                 core status 0 of 26, core load 0 of 26 failing
                 ring apply shift 0 pattern 2: FAIL, torn set, previous: none; second: ratio1
                 offset0 offset1 offset2 kp pilot_min; neither: ratio0=0x1000 ... lanes_enabled=0x0
   this RTL:     RESET SPREAD PASS: 364 runs, every active set whole and every STATUS current

The model, the stimulus and the model tests take their first ring access at
q+4. The ring_reset run's one-edge ring resets now apply at q+4 and q+5 and add
an APPLY at q+3 that must be dropped with the lanes running on; the
scan_capture run and the four-state check move their first access likewise.
The bench passes at both levels (``make bench``). The top's mutant draws on
commit ``dcc4d07`` give 29 of 30 and 20 of 20 (default) and 26 of 30 and 19 of
20 (``--seed 2``), with the survivors of release 1.4.

The power-on sequence of the integration notes releases ``rst_core_n`` no
earlier than the fourth ``clk_ring`` edge after ``rst_ring_n`` is asserted
(design review, row RD-6). The node reset still reaches ``req`` and the held
set at the third ring edge, so that edge is unchanged by the mend.

Run 31: the first layout
------------------------

The working build (commit ``dcc4d07``, 14 threads) laid the top out again from
its RTL and ran ``make signoff``. The partition was not rebuilt. The top's
stages came out as in release 1.4 (global route clk_core +28.1 ps against
+19.0 ps, 304 spare cells in 19 clusters, two ECO rounds), and both whole
sign-off runs passed except the top's record, which only a run with
``--record`` writes:

.. code-block:: text

   SIGNOFF PASS jc_subcarrier: 28 passed
   jc_top: 29 passed; failed: record
   setup/func/SS  +46.1 ps, div_sync to u_divider.sync_1
   hold/shift/FF  +9.4 ps, pilot_data[7] to u_decimator.pilot_data_q[7]
   flat timing: PASS (setup +63.3 ps, hold +8.5 ps)
   XCHECK PASS, RESET SPREAD PASS: 364 runs, scan shift: PASS (4 and 20 chains)
   clock report: FAIL
     divider u_divider.d4_q SS: mean pair skew -33.3 ps (within 20 either way)
     divider u_divider.d4_q FF: mean pair skew -24.0 ps (within 20 either way)
     crossing clk_core to clk_d4 worst 57.4 ps (at most 60)

The tree stage delays the early tap of the divide-by-4 flop until the clk_d4
registers' mean arrival meets the mean of all 7,700 clk_core registers of the
top, in whole delay buffers of about 25 ps. The check takes the 243 register
pairs that clk_d4 crosses with instead, and the clk_core registers among them
lie late in the tree. Measured on the tree stage's database with placement
parasitics, that pair gap was -6.9 ps in run 29 (+17.8 ps at sign-off) and
-45.6 ps here (-33.3 ps at sign-off): one delay buffer fewer at the tap and one
more at the register root moved it by 40 ps. An aim for the pair gap inside
the tree stage was tried on the same placement and stopped: the gap it
measured during the stage (-29.6 ps after three buffers) was 40 ps later than
that of the database the stage wrote (-70.2 ps), because the stage's later
repair and legalization move it.

The new stage ``divider-top`` (``flow/scripts/top/divider_balance.tcl``)
therefore works on the routed top with spares, extracted at SS, where the
pair gap read -33.6 ps against sign-off's -33.3 ps. It adds whole delay
buffers ahead of the early tap, the step being the delay of the tree stage's
last buffer there (26.6 ps), until the gap is within half a step of 0, and the
design is then routed again ahead of the routed ECO rounds. Here it added one
buffer, for an expected -7.0 ps.

Run 32, a clean clone of ``dcc4d07`` started with ``make release THREADS=14``
at the same time, built the partition equal to run 25 (15 figures, none
differ, SIGNOFF PASS) and the top through its spares stage, with the global
route database byte for byte that of run 31, and was stopped in the routed ECO
once run 31's clock report had failed. Its top databases up to the spares
stage, whose stamps name the same inputs as this tree's, are the start of run
33, because run 31's own had been overwritten by the tree-stage trial.

Run 33: the release
-------------------

``make release THREADS=14`` ran in the working folder at commit ``fe20421``
(the documents of ``1540086`` and later changed alongside, which the manifest
names) from 02:46:49 to 03:35:42 UTC and ended with exit status 0. The top's
stages through the spare cells are run 32's; ``divider-top`` then measured the
pair gap at -33.6 ps, added one delay buffer of 26.6 ps ahead of the early tap
and routed the design again, and the routed ECO took two rounds, the second
changing no net.

.. code-block:: text

   jc_subcarrier: 15 figures, 0 differ
   layout check against runs/release_1_2_layout.json: PASS
   SIGNOFF PASS jc_subcarrier: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: PASS   clock report: PASS   floorplan figures: PASS
     divider u_divider.d4_q SS: mean pair skew -3.1 ps; FF: -4.1 ps
   XCHECK PASS: known after reset with div_sync, unknown without it, STATUS unknown without it and a ring reset, as expected
   RESET SPREAD PASS: 364 runs, every active set whole and every STATUS current
   scan shift: PASS (4 partition chains), scan shift: PASS (20 top chains)
   spare cells: 304 in 19 clusters, 1.23% of the top cells
   farthest top cell from its nearest cluster: 16.6 um (u_delay_line.partition_data[213] at (44.1, 26.9) um)
   manifest of 40 files: build/handoff/manifest.csv
   SIGNOFF PASS jc_subcarrier: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top figure
     - Release 1.4 (run 30)
     - Release 1.5 (run 33)
   * - Setup, SS
     - +9.8 ps
     - +45.4 ps (``div_sync`` to ``u_divider.sync_1``)
   * - Hold, FF
     - +11.1 ps
     - +15.2 ps (``shift``), +20.3 ps (``func``)
   * - Synthesized cells
     - 18,869
     - 18,738
   * - Worst ratio-crossing pair
     - 36.1 ps
     - 32.8 ps
   * - Divide-by-4 mean pair skew, SS and FF
     - +17.8 and +5.2 ps
     - -3.1 and -4.1 ps
   * - Partition's latest input (flat, SS)
     - 334.5 ps
     - 305.4 ps
   * - IR drop VDD, VSS
     - 1.36%, 1.30%
     - 1.28%, 1.24%
   * - SLVT share
     - 9.0%
     - 8.7%

The partition's power in its own sign-off moved from 12.41 to 12.39 mW with
the same layout, because the bench's vectors moved its first ring write from
q+2 to q+4. Run 33 is not a clean clone; run 34 below is.

Run 34: the release from a clean clone
--------------------------------------

``make release THREADS=14`` ran in a fresh clone of commit ``858f55f`` with
an empty ``build/``, from 05:10:24 to 08:06:15 UTC (2 h 56 min), and ended
with exit status 0. No flow change was needed. The top's placement, tree,
global route, detailed route, spares and ``divider-top`` databases are byte
for byte those of runs 32 and 33, the GDS of both levels differs from run
33's only in its time stamps and the SPEF only in its date line, and the own
flat timing and clock reports are equal to run 33's. The run rewrote
``runs/signoff.csv`` equal to the committed record, and ``make pictures`` and
``make pin-maps`` on its build rewrote the committed pictures and pin tables
unchanged. Every figure of the table above is therefore also run 34's; only
the sign-off checks' times and which test first caught a mutant differ.

.. code-block:: text

   jc_subcarrier: 15 figures, 0 differ
   layout check against runs/release_1_2_layout.json: PASS
   SIGNOFF PASS jc_subcarrier: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: PASS   clock report: PASS   floorplan figures: PASS
   XCHECK PASS: known after reset with div_sync, unknown without it, STATUS unknown without it and a ring reset, as expected
   RESET SPREAD PASS: 364 runs, every active set whole and every STATUS current
   scan shift: PASS (4 partition chains), scan shift: PASS (20 top chains)
   spare cells: 304 in 19 clusters, 1.23% of the top cells
   manifest of 40 files: build/handoff/manifest.csv (commit 858f55f, no file changed)
   SIGNOFF PASS jc_subcarrier: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
