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

Release 1.0 is signed off; the current head is not. Run 15 built both levels
from a clean checkout at commit `dc1a640` with `make signoff handoff
THREADS=10 SIGNOFF_FLAGS=--record`, and the whole sign-off runs of
`jc_subcarrier` and then `jc_top` ended in SIGNOFF PASS in the `func` and
`shift` modes, with the die area goals met. Both are recorded in
`runs/signoff.csv`, and `signoff run --release` passed at each level on the
same build. The project's own checks passed on it: flat timing of both levels
at SS and FF in both modes, the clock report, the floorplan figures, the scan
shift simulation of every chain of both routed levels, the four-state check,
and each own check's bad case. The release run is recorded in the run record
"Release run 15", and the closure that led to it in "Top closure by class of
miss". The table below gives its figures.

In release 1.0 one class of hand-off checks fails: the partition's Liberty
views give a lane clock-to-output up to 10.5 ps (SS) earlier than timing of
the routed netlist, against a tolerance of 1 ps, because the last cell before
a lane pin stood up to about 15 um from it and the timing model leaves out
that wire. The head fixes this in the partition's tree stage
(`flow/scripts/partition_post_cts.tcl`): each output port buffer and the
single-load buffers and inverters behind it are fixed at the free sites
nearest the pin before the other cells are legalized, and kept there. Run 21,
from a clean checkout of commit `28fd402` with `make signoff handoff
THREADS=12 SIGNOFF_FLAGS=--record`, gave:

- `jc_subcarrier`: SIGNOFF PASS (27 checks), setup +78.8 ps at SS, hold
  +8.7 ps at FF, IR 0.38% VDD and 0.41% VSS, 12.37 mW. Its Liberty views at
  SS, FF and TT pass the hand-off check, worst clock-to-output difference
  0.031 ps (the check run by hand on the run's views, sign-off netlist and
  parasitics).
- `jc_top`, built on those views: SIGNOFF FAIL, 27 checks passed, setup
  +34.3 ps at SS. Hold misses by 2.5 ps at FF in both modes at three
  endpoints, the worst at write data input `wdata_in[61]` of `u_sram2`, and six pins exceed the 320 ps slew limit by
  up to 14 ps. The hold miss comes from the routed ECO's slew repair at SS,
  which runs after its hold passes at FF and resized a hold cell on that path.
  The make stopped there, so the own checks and `make handoff` did not run on
  this build.

These misses stand in `signoff/pending`. The runs that led to the fix are in
the run record "Partition views at the lane pins" (runs 16 to 21). RTL is
frozen at commit `9060ca5`; the one change since is a simulation-only
qualifier of an assertion (run record "Partition hold budgets and the routed
ECO stage"). No constraint has changed since release 1.0.

In release 1.0 the top's setup margin is thin: +5.0 ps at SS, on a path from a configuration
register through a hold delay cell to an SRAM read address, which rests on
the SRAM's typical-only timing view and is therefore an estimate.

| Target | Limit | Measured in run 15 | Source |
|---|---|---|---|
| Throughput | 16 samples per core cycle | 16 | sign-off bench, workload test |
| Pilot pin to partition port | at most 9 clk_d4 cycles | 8.25 (33 core cycles) | specification, Latency |
| Partition cells (estimate 24,000) | at most 72,000 | 21,135 synthesized, 20,090 without buffers and ties | sign-off size |
| Top's own cells (estimate 14,000) | at most 42,000 | 18,910 synthesized, 17,961 without buffers and ties | sign-off size |
| Setup at SS, extracted | 0 ps | partition +56.4 ps, top +5.0 ps | sign-off slack |
| Hold at SS, TT and FF, extracted | 0 ps | partition +10.3 ps, top +8.2 ps (both at FF) | sign-off slack |
| Flat timing, SS and FF, both modes | 0 ps | setup +5.0 ps, hold +8.2 ps | own flat timing |
| clk_core insertion from the corner pin | 595 ps | 488.0 ps SS, 324.2 ps FF | own clock report |
| Divided clock insertion | 714 ps | clk_d4 446.7 ps, clk_d2 505.2 ps (SS) | own clock report |
| Skew per domain across the hierarchy | 100 ps | clk_core 58.6 ps, clk_d4 26.2 ps, clk_d2 9.0 ps | own clock report |
| Skew at ratio-crossing pairs, SS and FF | 60 ps | 49.7 ps | own clock report |
| Die area (goals) | partition 5,200 um2, top 34,250 um2 | 5,187.3 and 34,169 um2 | sign-off goals |
| Partition utilization | 58% | 58.3% of the core at the floorplan, 62.8% routed | floorplan figures |
| Channels between partitions | at most 12 um | 4.0 um | floorplan figures |
| SLVT share | at most 35% | partition 28.1%, top 8.6% | floorplan figures |
| Static IR drop | partition 1.0%, top 1.5%, sum 2.5% per rail | partition 0.38% VDD, 0.40% VSS; top 1.26% VDD, 1.25% VSS; sums 1.64% and 1.65% | sign-off ir |
| Power, workload at TT | none | top 91.2 mW (estimate), partition 12.4 mW | sign-off power |
| DRC, LVS | none beyond a stock block's markers | none at either level | sign-off drc and lvs |
| Coverage | 90% lines and branches | partition 99.4% and 99.6%, top 99.6% and 99.7% | sign-off coverage |
| Mutants | 85% of all, 70% of control | top 29 of 30 and 19 of 20, partition 30 of 30 and 20 of 20 | sign-off mutants |
| Scan chains shift | every chain | 4 partition and 20 top chains pass | own scan shift simulation |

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
