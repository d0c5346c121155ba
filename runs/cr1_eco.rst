Change CR-1 as an ECO
=====================

Change CR-1 (the pilot level qualifier) and the top's spare cells were taken
onto release 1.2's routed top. The trials below ran on run 25's layouts, copied
into a working build, and decided the stages of ``flow/cr1.mk``. Release run 26
is the clean ``make release`` of the result.

Spare stage alone
-----------------

``spare_cells.tcl`` placed 304 spare cells in 19 clusters into free sites of
run 25's top and removed 330 fill and decap cells under them. The tie nets were
routed incrementally in the same session (0 violations after 4 iterations of
the detailed router). Sign-off's timing, structure, ``equiv``, ``rtl`` and
``frozen`` checks were then run on that layout alone, with release 1.2's RTL
and synthesized netlist:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  frozen       5 of 6 items passed
         fail listed: 330 frozen.except names that match no change: FILLER_137_599, ...
   figures: setup_slack_ns=0.035575 hold_slack_ns=0.017279

The spare flops, with their clock pins tied low, pass the constrained and
structure checks without an entry. The one failure was the trial's own
``except`` list of the removed fill cells. The check counts neither added cells
nor fill as placement changes, so the release configuration has no ``except``.
Its figures were cells_added 304, cells_removed 0, cells_moved 0 and
nets_rerouted 130.

Routing the patch
-----------------

The patch adds 113 cells, and repair added 22 more (10 buffers for slew on new
nets and 12 hold buffers on new nets). Three ways of routing them were tried in
the session:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Wires removed before the detailed router
     - Violations by iteration
     - Outcome
   * - Nets on new cells (237 nets)
     - 1016, 434, 420, 249, then 229 for 60 iterations
     - stopped at 229 (shorts to the M2 rails and between rerouted scan enable and clock leaf nets)
   * - None
     - 1255, 529, 499
     - stopped by hand, no better
   * - Every signal net (25,978 nets), on the incremental global route's guides
     - 5235, 782, 463, 15, 0
     - clean

The first two also stopped once on ``DRT-1231`` (no access point at
``u_ring_node.status_copy[4]/SE``, a start pin beside none of the new cells)
and needed a second pass. With wires left in place the router rips up too few
of them to make room around the new pins in the dense west strip. The session
therefore removes every signal wire and routes the whole top again on the
guides of its incremental global route. Placement is untouched, but the
wires of other nets change: the ``frozen`` check counts them (nets_rerouted).

Sign-off of the trial
---------------------

The whole top sign-off on the trial's layout (28 checks passed):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 21 ports meet logic with no buffer or pad between: ring_in_addr[0], ...
   PASS  slack        42 of 42 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  levels       (the partition's run was copied from run 25, before the RTL change)
   FAIL  record       excepted_endpoints 504, recorded as 486; wire_length_um 1.2988e+05, recorded as 1.2661e+05
   figures: setup_slack_ns=0.033305 hold_slack_ns=0.007946 power_mw=90.97

frozen: cells_added 439, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 11071. The patch had tied its gates straight to the ring ports.
It now reads each port behind the buffer that drives the port's logic in the
start (``eco_port_net``), and stops if a port has no such buffer. The record
figures move with the change and are written again by the release run.

Release run 26
--------------

A clean clone of commit ``e744527`` was built with ``make release THREADS=14``
from 20:40:12 UTC (in ``/var/cache/jc_release14``). A
second ``make release THREADS=6`` ran from 21:57 UTC in the working build,
whose partition and start had been copied from run 25's build and whose
spare and patch stages had been built there by the same scripts. ``make
start-check`` then showed both equal to run 25 in every figure, so the
working build holds exactly the layouts that the clean build makes.

.. code-block:: text

   jc_top: 11 figures, 0 differ
   jc_subcarrier: 15 figures, 0 differ
   layout check against runs/release_1_2_layout.json: PASS
   all 11 runs of release 3e6cb39 equal
   SIGNOFF PASS jc_subcarrier: 27 passed
   SIGNOFF PASS jc_top: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 25 (release 1.2)
     - Run 26 (release 1.3)
   * - Top setup, SS
     - +35.5 ps
     - +30.5 ps (``u_sram1.u_macro/raddr_in[5]``)
   * - Top hold
     - +17.0 ps (shift, TT)
     - +8.1 ps (FF, ``u_ring_node.held_pilot_min[7]``)
   * - Partition setup and hold
     - +24.4 ps, +8.5 ps
     - +24.4 ps, +8.5 ps (same layout, twelve-run bench)
   * - Top power, IR VDD and VSS
     - 90.96 mW, 1.30%, 1.25%
     - 90.97 mW, 1.30%, 1.25%
   * - frozen
     - not run
     - added 430, removed 0, resized 0, moved 0, rerouted 10,963 nets
   * - Worst clk_d4 to clk_core pair, FF
     - 45.1 ps
     - 52.3 ps (``u_cordic.low_group`` to ``u_config.pilot_low``)

The new worst top hold endpoint and the new worst crossing pair are both
registers of the change. ``held_pilot_min`` takes ``shadow_pilot_min`` across
two gated ring clocks, repaired to the session's 10 ps target, which read
pessimistically with both corners loaded. ``pilot_low`` sits on the latest
``clk_core`` leaf of the configuration unit. Both pass, and neither was moved
to gain margin.

At 23:03 UTC the clean build had passed everything above, the own checks and
the hand-off checks, and was running the release bars. The working build had
passed the partition's ``signoff run --release`` (SIGNOFF PASS, 28 checks) and
was running the top's. The machine then stopped, and both builds and their
logs under ``/var/cache`` were lost, so neither run has an end time or release
verdicts for the top. Run 27 repeats the clean ``make release``.

The hand-off manifest of run 26 named its commit as "e744527 with uncommitted
changes to uns/signoff.csv": the script stripped the leading space of git's
first status line and then cut three characters from it, so the record file
that the run writes was not known as the run's own. The script now reads git's
status lines unstripped.

Release run 27
--------------

A clean clone of commit ``c5d7cd5`` (``/var/cache/jc_release27``, build
folder empty) was built with ``make release THREADS=14`` from 23:31:47 to
01:50:32 UTC, 2 h 19 min, and the make ended with exit status 0. The stage
times below are the times at which each stage's last output was written, read
from the files' modification times in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 55 15

   * - Stage
     - Done (UTC)
   * - partition synthesis
     - 23:33:14
   * - partition to its routed ECO rounds and GDS
     - 00:04:25
   * - partition timing views (SS, FF, TT)
     - 00:06:41
   * - start: release 1.2's top from ``3e6cb39``, synthesis
     - 00:07:49
   * - start: clock tree
     - 00:13:05
   * - start: detailed route
     - 00:26:00
   * - start: routed ECO rounds, fill and GDS; ``make start-check``
     - 00:43:48
   * - ``make vectors-release``
     - 00:44:00
   * - partition sign-off with ``--record``
     - 00:47:33
   * - spare stage (304 cells)
     - 00:57:26
   * - CR-1 ECO stage (patch, repair, routing)
     - 01:10:11
   * - fill and merged GDS of the ECO top
     - 01:11:49
   * - top resynthesis (``files.synth``)
     - 01:13:11
   * - top sign-off with ``--record``
     - 01:19:39
   * - own checks (flat timing to clock report; floorplan, four-state, scan and bad cases follow)
     - 01:26:05
   * - hand-off and its manifest
     - 01:41:02
   * - ``signoff run --release``, partition
     - 01:44:20
   * - ``signoff run --release``, top
     - 01:50:29

.. code-block:: text

   jc_top: 11 figures, 0 differ
   jc_subcarrier: 15 figures, 0 differ
   layout check against runs/release_1_2_layout.json: PASS
   SIGNOFF PASS jc_subcarrier: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jc_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat timing: PASS
   clock report: PASS
   floorplan figures: PASS
   XCHECK PASS: known after reset with div_sync, unknown without it as expected
   scan shift: PASS   (jc_subcarrier, 4 chains)
   scan shift: PASS   (jc_top, 20 chains)
   spare cells: 304 in 19 clusters, 1.23% of the top cells
   manifest of 39 files: build/handoff/manifest.csv
   SIGNOFF PASS jc_subcarrier: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jc_top: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of run 26 that the table above gives came out the same in run
27: the sign-off slacks, power and IR of both levels, the frozen counts (added
430, removed 0, resized 0, moved 0, nets_rerouted 10,963), the flat timing and
the clock report. ``make pictures`` on run 27's build wrote the committed
pictures again byte for byte. The record that the sign-off runs wrote
(``runs/signoff.csv``) equals the committed one, so the clone had no changed
file and the manifest names the commit ``c5d7cd5`` alone. For the same reason
the manifest did not list the record as written by the run: the script listed
only changed record files. It now reads the files that each sign-off run
wrote from the record notes of the run's report and lists them, each marked
as equal to or different from the commit's (commit ``513bcbc``); run on run
27's sign-off reports it lists ``runs/signoff.csv`` as equal to the commit's.

Release run 28
--------------

A clean clone of commit ``513bcbc``, which differs from ``c5d7cd5`` in the
hand-off manifest script alone, was built with ``make release THREADS=14``
from 01:52:17 to 04:08:00 UTC (``/var/cache/jc_release28``), and the make
ended with exit status 0. Its verdicts are run 27's: start-check PASS with 11
and 15 figures equal, ``jc_subcarrier`` SIGNOFF PASS (27 checks) and ``jc_top``
SIGNOFF PASS (30 checks) with records, flat timing, clock report, floorplan
figures, the four-state check and scan shift of both levels PASS, every bad
case PASS, the hand-off checks PASS, and ``signoff run --release`` SIGNOFF
PASS at both levels (28 and 31 checks). Compared by script with run 27's
reports, every sign-off figure of the four sign-off runs is equal except
``rtl_simulation_s``, the simulator's run time; the own flat timing and clock
reports and the routed top database (``cr1/6_final.odb``) are byte-identical.
The manifest lists 40 files, all of commit ``513bcbc``, the last of them
``runs/signoff.csv``, "written into the tree by the run, equals the commit's".
