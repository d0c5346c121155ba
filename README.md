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
told apart `runs/*_placement.png` (keys in `runs/*_placement.txt`), the
global-route congestion `runs/*_congestion.png`, and `runs/jc_top_spares.png`
marks the spare clusters. All are by `make pictures` on the build of run 34;
the partition's pictures are of its release 1.2 layout, byte for byte those of
run 25.

## Status

Release 1.5 is release 1.4 with the ring node's reset mended in the top's RTL,
and the top laid out again from that RTL. Every register of the ring node now
takes the ring reset through one two-stage register, so a ring reset acts on
the whole node at one ring edge and an APPLY that meets it is either dropped
or started with the whole set written before it (design review, row RD-5). The
node takes its first ring transaction at ring edge q+4 after a release instead
of q+2 (interface, Resets). The power-on sequence of the integration notes
holds `rst_core_n` until the fourth `clk_ring` edge after `rst_ring_n` is
asserted (row RD-6). The partition is unchanged, and `make partition-check`
finds its layout, GDS, LEF and Liberty views equal to run 25's in all 15
figures.

Release 1.5 is signed off by run 34, `make release THREADS=14` from a clean
clone of commit `858f55f`, from 05:10:24 to 08:06:15 UTC with exit status 0
(run record "Ring node reset of release 1.4", section "Run 34"). Both levels
end their whole sign-off runs with records and `signoff run --release` in
SIGNOFF PASS, and the own flat timing, clock report, floorplan figures,
four-state check, reset spread simulation, scan shift of every chain, every
bad case and every hand-off check pass. The hand-off manifest names commit
`858f55f` for all 40 files, with no file changed in the checkout.
`signoff/pending` is empty.

The change CR-1 ECO flow that built release 1.3 on release 1.2's routed top
(`flow/start.mk`, `flow/cr1.mk`, `flow/scripts/top/cr1_eco.tcl`,
`eco/cr1_patch.tcl`, `tests/release_vectors.py`) is kept in the tree outside
the build and CI. It runs at commit `85e1589`, whose `make release
THREADS=14` builds release 1.3.

| Target | Limit | Measured (run 34) | Source |
|---|---|---|---|
| Throughput | 16 samples per core cycle | 16 | sign-off bench, workload test |
| Pilot pin to partition port | at most 9 clk_d4 cycles | 8.25 (33 core cycles) | specification, Latency |
| Partition cells (estimate 24,000) | at most 72,000 | 21,135 synthesized, 20,090 without buffers and ties | sign-off size |
| Top's own cells (estimate 14,000) | at most 42,000 | 18,738 synthesized, 17,797 without buffers and ties | sign-off size |
| Setup at SS, TT and FF, extracted | 0 ps | partition +24.4 ps (TT, the `clk_d2_out` window), top +45.4 ps (SS, `div_sync` to `u_divider.sync_1`) | sign-off slack |
| Hold at SS, TT and FF, extracted | 0 ps | partition +8.5 ps (FF), top +15.2 ps (FF, `shift`, `ring_in_data[6]` to `u_ring_node.ring_out_data[6]`; `func` +20.3 ps) | sign-off slack |
| Flat timing, SS and FF, both modes | 0 ps | setup +63.0 ps, hold +8.5 ps | own flat timing |
| Partition port budgets in flat timing | input 350 ps, input min -35 ps, output hold 65 ps | input 305.4 ps (SS, `u_sc3`), input min 0.2 ps (FF, `u_sc1`), output hold 33.5 ps (SS) | own flat timing |
| clk_core insertion from the corner pin | 595 ps | 487.1 ps SS, 316.3 ps FF | own clock report |
| Divided clock insertion | 714 ps | clk_d4 468.5 ps, clk_d2 475.7 ps (SS) | own clock report |
| Skew per domain across the hierarchy | 100 ps | clk_core 53.6 ps, clk_d4 23.3 ps, clk_d2 9.7 ps (SS) | own clock report |
| Skew at ratio-crossing pairs, SS and FF | 60 ps | 32.8 ps (clk_core to clk_d4, FF), 22.4 ps (clk_core to clk_d2, SS) | own clock report |
| Mean pair skew of each divider, SS and FF | 20 ps either way | -4.1 to +10.4 ps (the top's divide-by-4: -3.1 ps SS, -4.1 ps FF) | own clock report |
| Die area (goals) | partition 5,200 um2, top 34,250 um2 | 5,187.3 and 34,169 um2 | sign-off goals |
| Partition utilization | 58% | 58.3% of the core at the floorplan, 63.0% routed | floorplan figures |
| Channels between partitions | at most 12 um | 4.0 um | floorplan figures |
| SLVT share | at most 35% | partition 27.9%, top 8.7% | floorplan figures |
| Static IR drop | partition 1.0%, top 1.5%, sum 2.5% per rail | partition 0.37% VDD, 0.40% VSS; top 1.28% VDD, 1.24% VSS; sums 1.66% and 1.65% | sign-off ir |
| Power, workload at TT | none | top 90.8 mW (estimate), partition 12.4 mW | sign-off power |
| DRC, LVS | none beyond a stock block's markers | none at either level | sign-off drc and lvs |
| Coverage | 90% lines and branches | partition 99.4% and 99.6%, top 99.6% and 99.7% | sign-off coverage |
| Mutants | 85% of all, 70% of control | top 29 of 30 and 20 of 20, partition 30 of 30 and 20 of 20 | sign-off mutants |
| Scan chains shift | every chain | 4 partition and 20 top chains pass | own scan shift simulation |
| Reset arrival spread | every mix whole | 364 of 364 runs at three ring edges of an apply and two core edges (release 1.4's RTL: 112 of 364 torn) | own reset spread simulation |
| Hand-off views | each checked | every LEF, Liberty and resolved SDC check passes | make handoff |

The top's IR drop and power include each partition's power from its own
sign-off run and, for each SRAM, the Liberty view's power plus the 3 mW that
the specification assumes, so they are estimates. The mutants that survive
are explained in the design review's section on surviving mutants. The top
carries 304 spare cells in 19 clusters (specification, Spare cells); the
partition carries none, which would need a partition rebuild, and that stays
open.

## Building and testing

The test command is

    make ci

It checks the locked limits, runs the reference model's tests, generates the
testbench vectors from the model, runs the four-state Icarus check, the Farrow
order bench and the reset spread simulation, runs `signoff run --only
lock,design,bench` on both levels and coverage and mutants on the top, takes
the partition through global placement with the flow gate and the floorplan
check, writes early partition views from that placement, synthesizes the top
on them, and runs `signoff run --early` on the placed partition and on the
top's synthesized netlist. It also runs the scan shift simulation on the
partition's chains with its broken-chain case, and the partition GDS merge
case. It takes 11 to 17 minutes on eight threads (919 s in the CI run of
commit `858f55f`; 676 s and 1,007 s for `.ci/run` in clean clones of `633012f`
and `ebd56bb` with an empty HOME). `.ci/run` installs what it needs and calls
it.

The Farrow order bench (`make farrow-orders`, `tests/run_farrow_orders.py`)
builds `jc_subcarrier` at `FARROW_ORDER` 1, 2 and 3 with Icarus and runs it
at its ports (`tb/jc_subcarrier_tb.sv`) against the reference model built at
the same order, on the stimulus of `tests/cases/partition/farrow_orders.py`.
The sign-off bench and its mutant runs elaborate the partition only at its
built order, 1. Each bad case in `tests/cases/partition/farrow_bad/` changes
one line of `jc_farrow` in a copy of the RTL and must make the bench fail:
the order-2 output register never loaded, and the order-3 coefficient C3
weighing x[n] - x[n+1] by 4 instead of 3. In the `.ci/run` of `ebd56bb` all
3,188 compared cycles matched at each order, 3,022 of them with a valid lane
word, and the two bad cases failed in 3,022 and 1,711 of those cycles.

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout and Python 3.11 with pytest.

Other targets: `make signoff` builds both levels to GDS, runs the whole
sign-off on each and the project's own checks (flat timing, clock report,
floorplan figures, scan shift simulation, four-state check, reset spread
simulation, and each own check's bad case). `make own-checks` runs those checks
alone (each is also a target of its own) on the outputs of the last sign-off
runs. `SIGNOFF_FLAGS=--record` makes the sign-off runs write the record. `make
handoff` collects GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into
`build/handoff` and checks each view. `make release` runs, in order, `make
partition-check`, `make signoff` with the records written, the spare-cell
report, `make handoff`, and `signoff run --release` at both levels into
`build/signoff/part_release` and `top_release`.

The partition's stages are `place-part`, `cts-part`, `grt-part`, `route-part`,
`eco-part` (timing repair on the routed database), `final-part` and
`views-part` (LEF and Liberty at each corner, each written in its own session),
always at 14 threads. `make partition-check` compares the partition with run
25's layouts (`runs/release_1_2_layout.json`, written by
`scripts/layout_digest.py`). The top's stages are `synth-top`, `place-top`,
`cts-top` (tree and hold repair), `grt-top`, `route-top`, `spares-top` (the
spare cells on the routed top), `divider-top` (the divide-by-4 flop's clock
against its crossings, measured on the routed wires), `eco-top` (repair on the
routed database in rounds) and `final-top` (final report and the GDS with the
partition merged). Release 1.5 was built at 14 threads, and its placement
repeats only at that count. `make pictures` draws both routed layouts into `runs/`, and `make
pin-maps` writes the pin tables of the integration notes. `build/` holds every
result and is never committed.

Release 1.4 is built from commit `eb72c5d`, release 1.3 from commit `85e1589`
and release 1.2 from commit `3e6cb39`, each with `git checkout` and `make
release THREADS=14`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| sim/ | simulation model of the SRAM macro on its real ports |
| model/ | bit- and cycle-accurate Python reference model |
| tb/, tests/ | top and partition testbenches, vector generators and run definitions, model tests, four-state check, own checks' bad inputs |
| constraints/ | SDC for each level and mode, and the partition's views SDC |
| flow/ | flow configuration and hook scripts for each level |
| scripts/ | own checks, measurement scripts and build utilities |
| designs/, signoff/ | design descriptions and sign-off configurations with the locked limits |
| doc/ | specification, interface, review table, integration notes |
| runs/ | table of runs, run records and layout pictures |
