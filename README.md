# Marrakech-JC

Marrakech-JC is the receive-side subcarrier jitter corrector of a coherent DSP.
A pilot tone that shares the data's sampling clock is decimated, measured by a
CORDIC and tracked by a second-order loop at the top level (`jc_top`). The loop
error is scaled into one phase word per subcarrier and a common timing offset.
Four hardened partitions (`jc_subcarrier`, instances `u_sc0` to `u_sc3`) take
the samples of one subcarrier each from an SRAM delay line, interpolate the
phase word to every sample, rotate by a sine and cosine table, correct the
residual timing with a Farrow interpolator and gear the result to 128-bit
lanes at 500 MHz. The block carries 16 complex samples per 1.0 GHz core cycle
and is built in ASAP7 for the SS corner (0.63 V, 100 C).

![jc_top placement](runs/jc_top_placement.png)

The routed top: SRAM block and estimator in the west strip, the four
partitions stacked on the east side, lane registers along the east edge. The
routed pictures are `runs/*_routed.png`, the placement pictures with the units
told apart `runs/*_placement.png` (keys in `runs/*_placement.txt`) and the
global-route congestion `runs/*_congestion.png`. `runs/jc_top_cr1.png` marks
the cells of change CR-1 and the spare clusters. All are by `make pictures` on
run 27's build; the top's congestion picture is of the start's global route and
the partition's pictures are of its release 1.2 layout, which both are byte for
byte the pictures of run 25.

## Status

Release 1.3 is signed off. It is release 1.2 with change CR-1 (the pilot level
qualifier, `LOP_LIMIT[15:8]` `pilot_min` and `STATUS[4]` `pilot_low`) taken as
an ECO on release 1.2's routed top, and with 304 spare cells at the top. It is
run 27, a clean checkout of commit `c5d7cd5` built with `make release
THREADS=14` from 23:31:47 to 01:50:32 UTC, exit status 0 (run record "Change
CR-1 as an ECO", section "Release run 27"). `make start-check` found the start,
release 1.2's routed top built from its commit `3e6cb39`, and the partition
equal to run 25's layouts in every figure, the partition's GDS, LEF and Liberty
views among them. Both levels end their whole sign-off runs with records and
`signoff run --release` in SIGNOFF PASS, and the own flat timing, clock report,
floorplan figures, four-state check, scan shift of every chain, every bad case
and every hand-off check pass. `signoff/pending` is empty.
Run 28, a second clean `make release THREADS=14` of commit `513bcbc` (whose
hand-off manifest also lists the sign-off record that the run writes), ran
from 01:52:17 to 04:08:00 UTC with exit status 0 and the same verdicts. Every
sign-off figure but the simulator's own run time, the flat timing and clock
reports and the routed top database are identical to run 27's, and its
manifest lists 40 files, all of commit `513bcbc`, `runs/signoff.csv` among
them as written by the run and equal to the commit's.

The patch (`eco/cr1_patch.tcl`) adds 113 cells, 28 of them scan flops placed in
the chains, and its repair 13 buffers. The `frozen` check holds placement,
pins, pin order, outline and ports to the start:

| cells_added | cells_removed | cells_resized | cells_moved | nets_rerouted |
|---|---|---|---|---|
| 430 | 0 | 0 | 0 | 10,963 |

No start cell moved and none was removed. The check counts neither fill nor
decap cells, so the fill under new cells needs no entry. nets_rerouted is not
0, because OpenROAD's detailed router, with the wires of the other nets left in
place, stopped at 229 violations beside the new cells. The ECO session
therefore routes every signal net again on the guides of its incremental global
route, and 10,963 of the top's nets come out with other wires than release
1.2's. Every sign-off check passes on those wires. The partition keeps release
1.2's layout and views, and the partition carries no spare cells, which would
need a partition rebuild. That stays open.

| Target | Limit | Measured (run 27) | Source |
|---|---|---|---|
| Throughput | 16 samples per core cycle | 16 | sign-off bench, workload test |
| Pilot pin to partition port | at most 9 clk_d4 cycles | 8.25 (33 core cycles) | specification, Latency |
| Partition cells (estimate 24,000) | at most 72,000 | 21,135 synthesized, 20,090 without buffers and ties | sign-off size |
| Top's own cells (estimate 14,000) | at most 42,000 | 18,849 synthesized, 17,895 without buffers and ties (resynthesized with CR-1) | sign-off size |
| Setup at SS, TT and FF, extracted | 0 ps | partition +24.4 ps (TT, the `clk_d2_out` window), top +30.5 ps (SS) | sign-off slack |
| Hold at SS, TT and FF, extracted | 0 ps | partition +8.5 ps (FF), top +8.1 ps (FF, `u_ring_node.held_pilot_min[7]`) | sign-off slack |
| Flat timing, SS and FF, both modes | 0 ps | setup +30.5 ps, hold +8.1 ps | own flat timing |
| Partition port budgets in flat timing | input 350 ps, input min -35 ps, output hold 65 ps | input 298.6 ps (SS), input min -9.9 ps (FF), output hold 37.0 ps (SS) | own flat timing |
| clk_core insertion from the corner pin | 595 ps | 481.3 ps SS, 314.8 ps FF | own clock report |
| Divided clock insertion | 714 ps | clk_d4 433.6 ps, clk_d2 476.2 ps (SS) | own clock report |
| Skew per domain across the hierarchy | 100 ps | clk_core 51.7 ps, clk_d4 27.0 ps, clk_d2 10.2 ps (SS) | own clock report |
| Skew at ratio-crossing pairs, SS and FF | 60 ps | 52.3 ps (clk_d4 to clk_core, FF, the new `low_group` to `pilot_low`), 25.1 ps (clk_core to clk_d2, SS) | own clock report |
| Mean pair skew of each divider, SS and FF | 20 ps either way | -14.4 to +10.9 ps | own clock report |
| Die area (goals) | partition 5,200 um2, top 34,250 um2 | 5,187.3 and 34,169 um2 | sign-off goals |
| Partition utilization | 58% | 58.3% of the core at the floorplan, 63.0% routed | floorplan figures |
| Channels between partitions | at most 12 um | 4.0 um | floorplan figures |
| SLVT share | at most 35% | partition 27.9%, top 8.4% | floorplan figures |
| Static IR drop | partition 1.0%, top 1.5%, sum 2.5% per rail | partition 0.38% VDD, 0.41% VSS; top 1.30% VDD, 1.25% VSS; sums 1.68% and 1.65% | sign-off ir |
| Power, workload at TT | none | top 91.0 mW (estimate), partition 12.4 mW | sign-off power |
| DRC, LVS | none beyond a stock block's markers | none at either level | sign-off drc and lvs |
| Coverage | 90% lines and branches | partition 99.4% and 99.6%, top 99.6% and 99.7% | sign-off coverage |
| Mutants | 85% of all, 70% of control | top 29 of 30 and 20 of 20, partition 30 of 30 and 20 of 20 | sign-off mutants |
| Scan chains shift | every chain | 4 partition and 20 top chains pass, the 28 new registers among them | own scan shift simulation |
| Hand-off views | each checked | every LEF, Liberty and resolved SDC check passes | make handoff |

The top's IR drop and power include each partition's power from its own
sign-off run and, for each SRAM, the Liberty view's power plus the 3 mW that
the specification assumes, so they are estimates. The mutants that survive
are explained in the design review's section on surviving mutants.

## Building and testing

The test command is

    make ci

It checks the locked limits, runs the reference model's tests, generates the
testbench vectors from the model, runs the four-state Icarus check, runs
`signoff run --only lock,design,bench` on both levels and coverage and mutants
on the top, takes the partition through global placement with the flow gate
and the floorplan check, writes early partition views from that placement,
synthesizes the top on them, and runs `signoff run --early` on the placed
partition and on the top's synthesized netlist. It also runs the scan shift
simulation on the partition's chains with its broken-chain case, and the
partition GDS merge case. It takes about ten minutes on eight threads.
`.ci/run` installs what it needs and calls it.

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout and Python 3.11 with pytest.

Other targets: `make signoff` builds both levels to GDS, runs the whole
sign-off on each and the project's own checks (flat timing, clock report,
floorplan figures, scan shift simulation, four-state check, and each own
check's bad case). `make own-checks` runs those checks alone (each is also a
target of its own) on the outputs of the last sign-off runs.
`SIGNOFF_FLAGS=--record` makes the sign-off runs write the record. `make
handoff` collects GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into
`build/handoff` and checks each view. `make release` runs, in order, `make
start-check`, `make vectors-release`, `make signoff` with the records written,
the spare-cell report, `make handoff`, and `signoff run --release` at both
levels into `build/signoff/part_release` and `top_release`.

The partition's stages are `place-part`, `cts-part`, `grt-part`, `route-part`,
`eco-part` (timing repair on the routed database), `final-part` and
`views-part` (LEF and Liberty at each corner, each written in its own session),
always at 14 threads. The top is built as release 1.2 plus change CR-1:
`make start` builds release 1.2's routed top from its own commit `3e6cb39` at
14 threads, whatever THREADS says, with the partition built here, and fails
with a message when that commit is not in the checkout. `make start-check`
compares the start and the partition with run 25's layouts
(`runs/release_1_2_layout.json`, written by `scripts/layout_digest.py`).
`spares-top` adds the spare cells, `cr1-top` applies the patch
`eco/cr1_patch.tcl` with its repair and routing in one session, and
`final-top` writes the final report and the merged GDS. `make vectors-release`
shows that the eleven earlier bench runs expect what release 1.2's expected.
`make pictures` draws both routed layouts into `runs/`, and `make pin-maps`
writes the pin tables of the integration notes. `build/` holds every result and
is never committed.

Release 1.2 itself is still built from its commit: `git checkout 3e6cb39` and
`make release THREADS=14`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| sim/ | simulation model of the SRAM macro on its real ports |
| model/ | bit- and cycle-accurate Python reference model |
| tb/, tests/ | testbench, vector generator and run definitions, model tests, four-state check, own checks' bad inputs |
| constraints/ | SDC for each level and mode, and the partition's views SDC |
| flow/ | flow configuration and hook scripts for each level |
| scripts/ | own checks, measurement scripts and build utilities |
| designs/, signoff/ | design descriptions and sign-off configurations with the locked limits |
| doc/ | specification, interface, review table, integration notes |
| runs/ | table of runs, run records and layout pictures |
