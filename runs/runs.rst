Runs
====

Each row is one run of the flow or of a unit synthesis that decided something.
Timing is setup at the SS corner with 5% OCV and 30 ps of setup uncertainty,
and hold at the FF corner, before any clock tree (ideal clocks, placement
wire estimates) unless the stage says otherwise. Area is the standard-cell area.
The records named in the last column give the reports and the diagnosis.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 9 8 9 9 7 16 10

   * - Run
     - Level and change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - jc_subcarrier, FARROW_ORDER 2
     - placement
     - +24.6
     - 0
     - +0.5
     - not run
     - not run
     - 4,529 um2, 57.3%
     - Partition size and FARROW_ORDER
   * - 2
     - jc_subcarrier, FARROW_ORDER 1
     - placement
     - +125.1
     - 0
     - +0.2
     - not run
     - not run
     - 2,717 um2, 57%
     - Partition size and FARROW_ORDER
   * - 3
     - jc_top, settings read by clk_d4 straight from the core domain
     - floorplan
     - -131
     - 
     - 
     - not run
     - not run
     - 
     - Estimator settings crossing into clk_d4
   * - 4
     - jc_top on run 1's partition views
     - placement
     - +269.6
     - 0
     - -2.3
     - 0 (trial route)
     - not run
     - 2,648 um2, 25.4% of rows
     - Top placement
   * - 5
     - jc_top on run 2's partition views (order 1)
     - placement
     - +260.0
     - 0
     - not repaired
     - not run
     - not run
     - 2,648 um2, 19,523 cells, 10.4% SLVT
     - Top placement
   * - 6
     - jc_subcarrier, own clock tree, routed, whole sign-off run
     - sign-off
     - +90 (SS, extracted)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 2,914 um2, 61.9%
     - Partition clock tree, routing and sign-off
   * - 7
     - flat jc_top (run 8) with four routed partitions (run 6), own scripts
     - flat timing
     - +90.0 (SS)
     - 0
     - -2.7 (FF)
     - 
     - 
     - 
     - Flat timing and clock report
   * - 8
     - jc_top, own clock tree, routed, whole sign-off run, then its layout merged again with the partition's GDS read into the empty partition cell (lvs passed, drc not run)
     - sign-off
     - +87.7 (SS, extracted)
     - 0
     - -81.5 (shift, SS), -1.7 (func, FF)
     - 0
     - 371 (doubled partition cell)
     - 25,151 um2 with macros, die 34,169 um2
     - | Top clock tree, routing and sign-off
       | Top GDS: the partition cell drawn twice
   * - 9
     - jc_subcarrier, minimum port delays -20 ps in and -65 ps out, ECO stage, whole sign-off run
     - sign-off
     - +56.4 (SS, extracted)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 2,956 um2, 62.8%
     - Partition hold budgets and the routed ECO stage
   * - 10
     - jc_top on run 9, denser M5 in the SRAM pin channel, hold passes after parasitics with scan_en free, divider leaf buffer, scan_en slew target, output buffers at pins
     - ECO stage, stopped
     - +59.7 (global route)
     - 0
     - +1.8 (func, FF), -6.2 (shift, FF) after routing
     - 0
     - 
     - 
     - Top closure by class of miss
   * - 11
     - jc_top on run 9, as run 10 with SRAM M5 at 1.08 um pitch and FF hold passes to 30 ps, whole sign-off run
     - sign-off
     - +31.2 (SS, extracted)
     - 0
     - +19.7 (shift, FF)
     - 0
     - 0
     - die 34,169 um2
     - Top closure by class of miss
   * - 12
     - jc_top on run 9, as run 11 with the output buffer keeping the port on its own net and slew repair to 80% of the limit
     - ECO stage, stopped
     - +5.5 (global route)
     - 0
     - -22.9 (func, FF) after routing, repaired by the ECO
     - 0
     -
     -
     - Top closure by class of miss
   * - 13
     - both levels from a clean checkout, make signoff handoff, 12 threads
     - partition sign-off, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - Top closure by class of miss
   * - 14
     - as run 13, with the testbench vectors made first
     - top ECO route, stopped (50 nets unrouted)
     - partition +56.4 (SS, extracted), top +5.5 (global route)
     - 0
     - partition +10.3 (FF)
     - 0
     - 0
     - partition 2,955.9 um2
     - Top closure by class of miss
   * - 15
     - both levels from a clean checkout of dc1a640 (ECO routes the whole design globally first), make signoff handoff, 10 threads; release run
     - sign-off, both levels SIGNOFF PASS, release
     - partition +56.4, top +5.0 (SS, extracted); flat +5.0
     - 0
     - partition +10.3, top +8.2 (FF); flat +8.2
     - 0
     - 0
     - partition 2,955.9 um2, top die 34,169 um2
     - Release run 15
   * - 16
     - trial on run 15's commit: partition output port nets held before the tree stage's hold repair (not kept)
     - partition sign-off, stopped
     - partition +16.6 (SS, extracted)
     - 0
     - partition +11.9 (FF)
     - 0
     - 0
     - partition 2,955.7 um2
     - Release run 15
   * - 17
     - clean checkout of 9d421c7, 10 threads: partition output port nets held and each port buffer moved onto its pin before the tree stage's repair (stopped in the top flow)
     - partition sign-off SIGNOFF PASS; views checked
     - partition +50.0 (SS, extracted)
     - 0
     - partition +9.6 (FF)
     - 0
     - 0
     - partition 2,955.9 um2
     - Partition views at the lane pins
   * - 18
     - clean checkout of 0fbfd6d, 10 threads: each port buffer fixed at the free site nearest its pin before legalization (stopped)
     - partition sign-off SIGNOFF FAIL (slack)
     - partition -12.5 (SS, extracted) at lane_data[28]
     - -12.5 (one endpoint)
     - partition +12.0 (FF)
     - 0
     - 0
     - partition 2,955.8 um2
     - Partition views at the lane pins
   * - 19
     - clean checkout of 32e48fb, 10 threads: also the single-load buffers and inverters behind each port buffer fixed beside it, then set free (stopped in the top flow)
     - partition sign-off SIGNOFF PASS; views checked
     - partition +7.9 (SS, extracted) at lane_data[11]
     - 0
     - partition +8.9 (FF)
     - 0
     - 0
     - partition 2,955.8 um2
     - Partition views at the lane pins
   * - 20
     - clean checkout of 1da1686, 12 threads: the fixed port buffers and chains kept FIRM and do-not-touch to the end
     - partition sign-off SIGNOFF FAIL (grid, ir: 290 hold buffers without supply pins)
     - partition +78.8 (SS, extracted)
     - 0
     - partition +8.7 (FF)
     - 0
     - 0
     - partition 2,955.9 um2
     - Partition views at the lane pins
   * - 21
     - clean checkout of 28fd402, make signoff handoff, 12 threads: supply pins of the new hold buffers connected before the fixed cells are marked do-not-touch
     - partition SIGNOFF PASS, views pass; top SIGNOFF FAIL (slack, electrical); make stopped before the own checks
     - partition +78.8, top +34.3 (SS, extracted)
     - 0
     - partition +8.7, top -2.5 (FF, 3 endpoints)
     - 0
     - 0
     - partition 2,955.9 um2
     - Partition views at the lane pins
   * - 21a
     - jc_top, ECO trial on run 21's routed database, commit bb451f8: ECO in rounds, slow sessions before hold, later rounds without margin
     - routed ECO, stopped in its third round
     - top +33.9 (SS, ECO's extraction)
     - 0
     - top -35.2 before the third round's repair (FF)
     - 0
     - not run
     - not measured
     - Routed ECO in rounds
   * - 21b
     - jc_top, ECO trial, commit fd33e0d: delay cells over 213 ps made buffers in the first round
     - routed ECO, stopped in its second round
     - top +34.2 (SS, ECO's extraction)
     - 0
     - top -3.0 after the first round's routing (FF)
     - 0
     - not run
     - not measured
     - Routed ECO in rounds
   * - 21c
     - jc_top, ECO trial, commit a11a2a7: later rounds repair only what fails, top hold margin 10 ps
     - routed ECO, converged in three rounds
     - top +32.4 (SS, ECO's extraction)
     - 0
     - top +12.4 (FF, ECO's extraction)
     - 0
     - 0 (detailed route)
     - not measured
     - Routed ECO in rounds
   * - 22
     - clean checkout of a11a2a7, make signoff handoff, 10 threads: routed ECO in rounds (release 1.1)
     - both levels SIGNOFF PASS (the top after the stale pending rows were removed); own flat timing's port budget check missed at SS; hand-off checks pass
     - partition +78.8, top +32.4 (SS, extracted)
     - 0
     - partition +8.7, top +12.4 (FF)
     - 0
     - 0
     - partition 2,955.9 um2, top 3,284.3 um2
     - Release run 22
   * - 22r
     - both, release 1.1 (``e7e5368``) built again for the clock path trace
     - sign-off timing
     - partition +78.8, top +32.4
     - 0
     - partition +8.7, top +12.4 (FF)
     -
     -
     -
     - Divider clock path
   * - 23
     - jc_top with one BUFx24 per lane strip, on run 22r's partition
     - sign-off timing
     - +33.0
     - 0
     - +17.1
     -
     -
     -
     - Divider clock path
   * - 24
     - both, release 1.2 from a clean checkout of ``609717f``
     - whole sign-off
     - partition +24.4, top +37.3
     - 0
     - partition +8.5, top +10.8 (FF)
     -
     - 0
     -
     - Divider clock path, "Release run 24"
   * - 24t
     - jc_top, run 24's placement through the tree step again with the ``div_sync`` fanout placed by script
     - tree, placement parasitics
     - -
     - -
     - -
     -
     -
     -
     - Divider clock path, "Divider phase input"
   * - 25
     - both, release 1.2 from a clean checkout of ``3e6cb39`` by ``make release``
     - whole sign-off and ``--release``
     - partition +24.4, top +35.5
     - 0
     - partition +8.5, top +17.0
     -
     - 0
     -
     - Divider clock path, "Release run 25"
   * - 26t
     - jc_top, change CR-1 and spare cells on run 25's routed top, patch routed with the other wires in place
     - detailed route
     - -
     - -
     - -
     -
     - 229 router violations left
     -
     - Change CR-1 as an ECO, "Routing the patch"
   * - 26
     - both, release 1.3: change CR-1 and 304 spare cells on release 1.2's routed top by ``make release``
     - whole sign-off; machine stopped during ``--release``
     - partition +24.4, top +30.5
     - 0
     - partition +8.5, top +8.1
     -
     - 0
     - top 3,290 um2
     - Change CR-1 as an ECO, "Release run 26"
   * - 27
     - both, release 1.3: clean ``make release`` of ``c5d7cd5``
     - whole sign-off and ``--release``
     - partition +24.4, top +30.5
     - 0
     - partition +8.5, top +8.1
     -
     - 0
     - top 3,290 um2
     - Change CR-1 as an ECO, "Release run 27"
   * - 28
     - both, release 1.3: clean ``make release`` of ``513bcbc`` (manifest lists the record)
     - whole sign-off and ``--release``
     - partition +24.4, top +30.5
     - 0
     - partition +8.5, top +8.1
     -
     - 0
     - top 3,290 um2
     - Change CR-1 as an ECO, "Release run 28"
   * - 29
     - both, release 1.4: reset defects mended, top laid out again from RTL with 304 spare cells (working build, 14 threads)
     - whole sign-off without ``--record`` and own checks
     - partition +24.4, top +9.8
     - 0
     - partition +8.5, top +11.1
     - 0
     - 0
     - top 3,307 um2
     - Reset defects of release 1.3, "Run 29: the layout"
   * - 30
     - both, release 1.4: clean ``make release`` of ``eb72c5d``
     - whole sign-off and ``--release``
     - partition +24.4, top +9.8
     - 0
     - partition +8.5, top +11.1
     - 0
     - 0
     - top 3,307 um2
     - Reset defects of release 1.3, "Release run 30"
   * - 31
     - both, release 1.5: ring node reset mended, top laid out again from RTL (working build of ``dcc4d07``, 14 threads)
     - whole sign-off without ``--record`` and own checks; clock report failed
     - partition +24.4, top +46.1
     - 0
     - partition +8.5, top +9.4
     - 0
     - 0
     - top 3,261 um2
     - Ring node reset of release 1.4, "Run 31: the first layout"
   * - 32
     - both, release 1.5: clean ``make release`` of ``dcc4d07``
     - stopped in the top's routed ECO after run 31's clock report failed
     - partition +24.4
     - 0
     - partition +8.5
     - 0
     -
     -
     - Ring node reset of release 1.4, "Run 31: the first layout"
   * - 33
     - both, release 1.5: ``make release`` of ``fe20421`` in the working folder, with the new ``divider-top`` stage on run 32's spares database
     - whole sign-off and ``--release``
     - partition +24.4, top +45.4
     - 0
     - partition +8.5, top +15.2
     - 0
     - 0
     - top 3,259 um2
     - Ring node reset of release 1.4, "Run 33: the release"
   * - 34
     - both, release 1.5: clean ``make release`` of ``858f55f``
     - whole sign-off and ``--release``
     - partition +24.4, top +45.4
     - 0
     - partition +8.5, top +15.2
     - 0
     - 0
     - top 3,259 um2
     - Ring node reset of release 1.4, "Run 34: the release from a clean clone"
