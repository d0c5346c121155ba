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

![jc_top routed](runs/jc_top_routed.png)

The routed top: SRAM block and estimator in the west strip, the four
partitions stacked on the east side, lane registers along the east edge. The
routed partition is in `runs/jc_subcarrier_routed.png`.

## Status

Release 1.1 is run 22. Both levels end their whole sign-off runs in
SIGNOFF PASS, but the design is not signed off, because one of the
project's own checks fails on the same build (below); it stands in
`signoff/pending` under the key `flat_timing`. Run 22 built both levels
from a clean checkout of commit `a11a2a7` with `make signoff handoff
THREADS=10 SIGNOFF_FLAGS=--record`. The partition's whole sign-off run
passed. The top's first one failed only on three rows of `signoff/pending`
left from run 21, whose misses no longer occurred ("nothing fails under the
pending row"); commit `0700485` emptied the list and changed nothing else,
and the top's whole sign-off run on the same build then passed. Both runs
are recorded in `runs/signoff.csv`. `signoff run --release` passed at each level
on the same build (30 checks at the top, 28 at the partition), run although
the row below is open, which signoff does not judge. The table below gives run 22's figures.

The failing check is the port budget part of the own flat timing. Flat
timing of both levels passes at SS and FF in both modes, but the top's lane
registers need the lane words held 68.6 to 69.7 ps after the partition's
mean clock arrival at SS, while the partition's minimum output delay covers
65 ps (45.8 to 47.1 ps at FF). The partition's own hold check at SS is
therefore up to 4.7 ps optimistic at the lane outputs, where its hold slack
at SS is at least +119.9 ps; flat hold passes with +36.5 ps at SS and
+9.8 ps at FF. Widening the minimum output delay needs both levels to be
built again and is not done in this release. Every other own check and
every hand-off check passed on run 22's build, including the partition's
Liberty views at the lane pins, which failed in release 1.0. After the make
stopped at the flat timing report, the remaining own checks and `make
handoff` were run one by one on the same build.

Run 22 differs from release 1.0 (run 15, commit `dc1a640`) in two ways: the
partition's tree stage fixes each lane output buffer and the cells behind it
at the pin edge (run record "Partition views at the lane pins"), and the
routed ECO runs in rounds, with hold repaired last and the top's weakest
delay cells turned into buffers, until a routing of the whole design leaves
nothing to repair (run record "Routed ECO in rounds"). The release run is
recorded in "Release run 22". RTL is frozen at commit `9060ca5`; the one
change since is a simulation-only qualifier of an assertion. No constraint
has changed since release 1.0.

The top's setup and hold figures at the SRAM ports rest on the SRAM's
typical-only timing view and are estimates.

| Target | Limit | Measured in run 22 | Source |
|---|---|---|---|
| Throughput | 16 samples per core cycle | 16 | sign-off bench, workload test |
| Pilot pin to partition port | at most 9 clk_d4 cycles | 8.25 (33 core cycles) | specification, Latency |
| Partition cells (estimate 24,000) | at most 72,000 | 21,135 synthesized, 20,090 without buffers and ties | sign-off size |
| Top's own cells (estimate 14,000) | at most 42,000 | 18,910 synthesized, 17,961 without buffers and ties | sign-off size |
| Setup at SS, extracted | 0 ps | partition +78.8 ps, top +32.4 ps | sign-off slack |
| Hold at SS, TT and FF, extracted | 0 ps | partition +8.7 ps, top +12.4 ps (both at FF) | sign-off slack |
| Flat timing, SS and FF, both modes | 0 ps | setup +29.4 ps, hold +9.8 ps | own flat timing |
| Partition port budgets in flat timing | output hold at most 65 ps | 69.7 ps at SS (missed), 47.1 ps at FF | own flat timing |
| clk_core insertion from the corner pin | 595 ps | 489.0 ps SS, 321.5 ps FF | own clock report |
| Divided clock insertion | 714 ps | clk_d4 446.9 ps, clk_d2 512.4 ps (SS) | own clock report |
| Skew per domain across the hierarchy | 100 ps | clk_core 60.9 ps, clk_d4 23.6 ps, clk_d2 8.7 ps | own clock report |
| Skew at ratio-crossing pairs, SS and FF | 60 ps | 57.1 ps (clk_core to clk_d2, SS) | own clock report |
| Die area (goals) | partition 5,200 um2, top 34,250 um2 | 5,187.3 and 34,169 um2 | sign-off goals |
| Partition utilization | 58% | 58.3% of the core at the floorplan, 62.8% routed | floorplan figures |
| Channels between partitions | at most 12 um | 4.0 um | floorplan figures |
| SLVT share | at most 35% | partition 28.1%, top 8.5% | floorplan figures |
| Static IR drop | partition 1.0%, top 1.5%, sum 2.5% per rail | partition 0.38% VDD, 0.41% VSS; top 1.24% VDD, 1.26% VSS; sums 1.62% and 1.67% | sign-off ir |
| Power, workload at TT | none | top 91.2 mW (estimate), partition 12.4 mW | sign-off power |
| DRC, LVS | none beyond a stock block's markers | none at either level | sign-off drc and lvs |
| Coverage | 90% lines and branches | partition 99.4% and 99.6%, top 99.6% and 99.7% | sign-off coverage |
| Mutants | 85% of all, 70% of control | top 29 of 30 and 19 of 20, partition 30 of 30 and 20 of 20 | sign-off mutants |
| Scan chains shift | every chain | 4 partition and 20 top chains pass | own scan shift simulation |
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

Other targets: `make signoff` rebuilds both levels to GDS, runs the whole
sign-off on each and the project's own checks (flat timing, clock report,
floorplan figures, scan shift simulation, four-state check, and each own
check's bad case). `make own-checks` runs those checks alone on the outputs
of the last sign-off runs. `SIGNOFF_FLAGS=--record` makes the sign-off runs
write the record. `make handoff` collects GDS, LEF, Liberty, netlist, SPEF and SDC of
both levels into `build/handoff` and checks each view. Stage targets:
`place-part`, `cts-part`, `grt-part`, `route-part`, `eco-part` (timing repair
on the routed database), `final-part`, `views-part` (LEF and Liberty at each
corner, each written in its own session), and `place-top` to `final-top` in
the same steps. `make pictures` draws both routed layouts into `runs/`, and
`make pin-maps` writes the pin tables of the integration notes.
`build/` holds every result and is never committed.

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
