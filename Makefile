SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
BUILD := build
THREADS ?= 6
# extra flags of the whole sign-off runs, for example --record
SIGNOFF_FLAGS ?=
STAMP := $(PYTHON) scripts/stamp.py
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS)

RTL := $(wildcard rtl/*.sv) sim/fakeregfile_128x64.sv
PART_DIR := $(BUILD)/flow/jc_subcarrier
TOP_DIR := $(BUILD)/flow/jc_top
PART_RESULTS := $(PART_DIR)/results/asap7/jc_subcarrier/base
TOP_RESULTS := $(TOP_DIR)/results/asap7/jc_top/base
PART_FINAL := $(PART_DIR)/results/asap7/jc_subcarrier/eco
TOP_FINAL := $(TOP_DIR)/results/asap7/jc_top/eco
# hold margin of the routed ECO at both levels: routing the whole design again after it took up
# to 8 ps of hold at FF from the SRAM write data paths of the top (run record "Routed ECO in
# rounds", trial 2, repaired to 5 ps)
PART_ECO_HOLD_MARGIN ?= 10
TOP_ECO_HOLD_MARGIN ?= 10
PART_CONFIG := flow/jc_subcarrier/config.mk
TOP_CONFIG := flow/jc_top/config.mk

.PHONY: ci test lock vectors model-test xcheck farrow-orders bench bench-part bench-top mutants \
	synth-part place-part gpl-part views-part views-part-early floorplan-check early-part reset-spread \
	scan-part scan-top scan-case synth-top early-top partition-check clean \
	flat-timing clock-report floorplan-figures own-inputs own-cases own-checks gds-case pictures signoff handoff \
	flat-timing-case clock-report-case floorplan-figures-case scan-part-final divider-paths release

# the test command
ci: lock model-test vectors xcheck farrow-orders reset-spread bench mutants gpl-part floorplan-check scan-part scan-case early-part views-part-early synth-top early-top gds-case

gds-case:
	sh tests/run_gds_partition_case.sh

test: ci

lock:
	signoff lock

# reference model and vectors
model-test:
	$(PYTHON) -m pytest -q tests/model

vectors:
	$(STAMP) check $(BUILD)/vectors/.stamp model tests/cases tests/stimulus.py tests/gen_vectors.py || \
	  { $(PYTHON) tests/gen_vectors.py --out $(BUILD)/vectors && \
	    $(STAMP) write $(BUILD)/vectors/.stamp model tests/cases tests/stimulus.py tests/gen_vectors.py; }

xcheck:
	bash tests/xcheck/run_xcheck.sh

# the partition at its ports at FARROW_ORDER 1, 2 and 3 against the model built at each order,
# and the one-line faults of tests/cases/partition/farrow_bad, each of which must make it fail
farrow-orders:
	$(PYTHON) tests/run_farrow_orders.py --out $(BUILD)/bench/farrow_orders

# asynchronous reset assertion reaching the ring node's and the core's registers at different edges
reset-spread:
	bash tests/reset_spread/run_reset_spread.sh

# testbench on the RTL, both levels
bench: bench-top bench-part

bench-top: vectors
	signoff run signoff/jc_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

bench-part: vectors
	signoff run signoff/jc_subcarrier.toml --only lock,design,bench --out $(BUILD)/signoff/bench_part

mutants: vectors
	signoff run signoff/jc_top.toml --only coverage,mutants --out $(BUILD)/signoff/mutants_top

# partition flow
# placement and routing repeat exactly only at a fixed thread count, and release 1.2 was built at 14
PART_THREADS := 14
PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(PART_THREADS) \
	DESIGN_CONFIG=$(abspath $(PART_CONFIG)) WORK_HOME=$(abspath $(PART_DIR))
FLOW_COMMON := flow/scripts/common/flow_gate.tcl flow/scripts/common/clock_layers.tcl flow/scripts/common/driver_behind.tcl
ECO_SCRIPTS := flow/scripts/common/eco.mk flow/scripts/common/eco_extract.tcl flow/scripts/common/eco_repair.tcl \
	flow/scripts/common/eco_route.tcl
# the partition's own RTL, as its flow configuration lists it
PART_RTL := $(patsubst $(CURDIR)/%,%,$(shell MAKEFLAGS= $(MAKE) -s -f $(PART_CONFIG) \
	--eval '.PHONY: verilog-files' --eval 'verilog-files: ; @echo $$(VERILOG_FILES)' verilog-files))
$(if $(filter rtl/jc_subcarrier.sv,$(PART_RTL)),,$(error the partition's RTL list could not be read from $(PART_CONFIG)))
PART_INPUTS := $(PART_RTL) $(PART_CONFIG) constraints/jc_subcarrier.func.sdc constraints/jc_subcarrier.shift.sdc \
	$(filter-out flow/scripts/partition_views.tcl,$(wildcard flow/scripts/partition_*.tcl)) \
	$(wildcard flow/scripts/scan_*.tcl) $(FLOW_COMMON)

synth-part:
	$(STAMP) check $(PART_DIR)/synth.stamp $(PART_INPUTS) || \
	  { $(PART_FLOW) synth && $(STAMP) write $(PART_DIR)/synth.stamp $(PART_INPUTS); }

gpl-part: synth-part
	$(STAMP) check $(PART_DIR)/gpl.stamp $(PART_INPUTS) || \
	  { $(PART_FLOW) 3_3_place_gp && $(STAMP) write $(PART_DIR)/gpl.stamp $(PART_INPUTS); }

place-part: gpl-part
	$(STAMP) check $(PART_DIR)/place.stamp $(PART_INPUTS) || \
	  { $(PART_FLOW) place do-3_6_place_repair_timing && $(STAMP) write $(PART_DIR)/place.stamp $(PART_INPUTS); }

# each corner's timing view in a session of its own, checked for its end mark
# The views are written aside and copied over only where they changed, so that the top's flow,
# which follows file dates, does not start again from its floorplan on identical views.
part_views = rm -rf $(PART_DIR)/views_new && mkdir -p $(PART_DIR)/views $(PART_DIR)/views_new && \
	for corner in slow fast typ; do \
	  $(PART_FLOW) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(abspath flow/scripts/partition_views.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_SOURCE=$(1) \
	    VIEWS_DIR=$(abspath $(PART_DIR)/views_new) >/dev/null && \
	  grep -q "^}" $(PART_DIR)/views_new/jc_subcarrier_$$corner.lib || exit 1; \
	done && \
	for view in $(PART_DIR)/views_new/*; do \
	  cmp -s $$view $(PART_DIR)/views/$$(basename $$view) || cp $$view $(PART_DIR)/views/; \
	done

# views from the globally placed partition, enough for the top's synthesis in CI
views-part-early: gpl-part
	$(call part_views,3_3_place_gp,base)

floorplan-check: gpl-part
	openroad -python -no_splash -exit scripts/check_floorplan.py --config $(PART_CONFIG) \
	  --synth $(PART_RESULTS)/1_synth.odb --placed $(PART_RESULTS)/3_3_place_gp.odb
	sh tests/run_floorplan_case.sh

# scan shift through every chain, and the broken-chain case that must fail
SCAN_PART_DB ?= $(PART_RESULTS)/3_3_place_gp.odb

scan-part: gpl-part
	$(PYTHON) scripts/scan_shift.py $(SCAN_PART_DB) --out $(BUILD)/scan_sim/jc_subcarrier

scan-case: gpl-part
	sh tests/run_scan_shift_case.sh

early-part: gpl-part
	signoff run signoff/jc_subcarrier.toml --early $(PART_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early_part

# top flow
TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_DIR))
TOP_INPUTS := $(RTL) $(TOP_CONFIG) constraints/jc_top.func.sdc constraints/jc_top.shift.sdc \
	$(filter-out flow/scripts/top/gds_partition.py flow/scripts/top/divider_balance.tcl,$(wildcard flow/scripts/top/*)) \
	$(FLOW_COMMON)

synth-top:
	test -f $(PART_DIR)/views/jc_subcarrier_slow.lib || { echo "the partition's views are missing: make views-part"; exit 1; }
	$(STAMP) check $(TOP_DIR)/synth.stamp $(TOP_INPUTS) || \
	  { $(TOP_FLOW) synth && $(STAMP) write $(TOP_DIR)/synth.stamp $(TOP_INPUTS); }


early-top: synth-top
	signoff run signoff/jc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/early_top

include flow/scripts/common/eco.mk
include flow/jc_subcarrier/stages.mk
include flow/jc_top/stages.mk

# the partition against run 25's layouts, which releases 1.2 and 1.3 share
PART_LAYOUT := runs/release_1_2_layout.json

partition-check: views-part
	openroad -python -no_splash -exit scripts/layout_digest.py check $(PART_LAYOUT) \
	  --level jc_subcarrier $(addprefix $(PART_FINAL)/,6_final.odb 6_final.gds 6_final.v 6_final.sdc) \
	  $(addprefix $(PART_DIR)/views/,jc_subcarrier.lef jc_subcarrier_slow.lib jc_subcarrier_fast.lib jc_subcarrier_typ.lib)

# the project's own checks on the signed-off layouts
PART_SIGNOFF := $(BUILD)/signoff/part_full
TOP_SIGNOFF := $(BUILD)/signoff/top_full
FLAT_INPUTS = --top-netlist $(TOP_SIGNOFF)/layout/final.v --partition-netlist $(PART_SIGNOFF)/layout/final.v \
	--top-spef '$(TOP_SIGNOFF)/parasitics/{corner}.spef' --partition-spef '$(PART_SIGNOFF)/parasitics/{corner}.spef'

# the own checks read the sign-off runs' layouts and parasitics, and need not run them again
signoff_outputs = test -s $(PART_SIGNOFF)/layout/final.v && test -s $(TOP_SIGNOFF)/layout/final.v || \
	{ echo "the sign-off runs' outputs are missing: make signoff-part signoff-top"; exit 1; }

flat-timing:
	$(signoff_outputs)
	$(PYTHON) scripts/flat_run.py timing $(FLAT_INPUTS) \
	  --partition-lib '$(PART_DIR)/views/jc_subcarrier_{role}.lib' --report $(BUILD)/own/flat_timing.txt

clock-report:
	$(signoff_outputs)
	$(PYTHON) scripts/flat_run.py clocks $(FLAT_INPUTS) --report $(BUILD)/own/clock_report.txt

# the clk_d2 paths stage by stage, a report for the run records
divider-paths:
	$(signoff_outputs)
	$(PYTHON) scripts/flat_run.py paths $(FLAT_INPUTS) --report $(BUILD)/own/divider_paths.txt

floorplan-figures: final-top
	openroad -python -no_splash -exit scripts/floorplan_figures.py \
	  --partition $(PART_FINAL)/6_final.odb --partition-floorplan $(PART_RESULTS)/2_floorplan.odb \
	  --top $(TOP_FINAL)/6_final.odb

# scan shift through every chain of the routed top with its routed partitions
scan-top: final-part final-top
	$(PYTHON) scripts/scan_shift.py $(TOP_FINAL)/6_final.odb --block jc_subcarrier=$(PART_FINAL)/6_final.odb \
	  --out $(BUILD)/scan_sim/jc_top_final

# layout pictures of both levels for runs/: routed, units by colour, global route congestion
# The unit and congestion pictures highlight and set display controls, which needs -gui.
pictures: final-part final-top
	LAYOUT_ODB=$(PART_FINAL)/6_final.odb LAYOUT_PNG=runs/jc_subcarrier_routed.png LAYOUT_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_image.tcl
	LAYOUT_ODB=$(TOP_FINAL)/6_final.odb LAYOUT_PNG=runs/jc_top_routed.png LAYOUT_WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_image.tcl
	LAYOUT_ODB=$(PART_FINAL)/6_final.odb LAYOUT_PNG=runs/jc_subcarrier_placement.png \
	  LAYOUT_KEY=runs/jc_subcarrier_placement.txt LAYOUT_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(THREADS) -exit scripts/placement_image.tcl
	LAYOUT_ODB=$(TOP_FINAL)/6_final.odb LAYOUT_PNG=runs/jc_top_placement.png \
	  LAYOUT_KEY=runs/jc_top_placement.txt LAYOUT_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(THREADS) -exit scripts/placement_image.tcl
	LAYOUT_ODB=$(PART_RESULTS)/5_1_grt.odb LAYOUT_PNG=runs/jc_subcarrier_congestion.png LAYOUT_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) -exit scripts/congestion_image.tcl
	LAYOUT_ODB=$(TOP_FINAL)/6_final.odb LAYOUT_PNG=runs/jc_top_spares.png LAYOUT_UNITS=jc_top_spares \
	  LAYOUT_KEY=runs/jc_top_spares.txt LAYOUT_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(THREADS) -exit scripts/placement_image.tcl
	LAYOUT_ODB=$(TOP_RESULTS)/5_1_grt.odb LAYOUT_PNG=runs/jc_top_congestion.png LAYOUT_WIDTH=1000 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) -exit scripts/congestion_image.tcl

# placed netlists and estimated parasitics of both levels, the default inputs of the flat cases
OWN_INPUTS := $(BUILD)/own_scripts

own-inputs: final-part final-top
	mkdir -p $(OWN_INPUTS)
	PLACED_DB=$(PART_RESULTS)/3_place.odb PLACED_OUTPUT=$(OWN_INPUTS)/jc_subcarrier \
	  openroad -no_init -no_splash -exit scripts/placed_inputs.tcl > $(OWN_INPUTS)/placed_jc_subcarrier.log 2>&1
	PLACED_DB=$(TOP_RESULTS)/3_place.odb PLACED_OUTPUT=$(OWN_INPUTS)/jc_top \
	  openroad -no_init -no_splash -exit scripts/placed_inputs.tcl > $(OWN_INPUTS)/placed_jc_top.log 2>&1
	test -s $(OWN_INPUTS)/jc_subcarrier.placed.spef && test -s $(OWN_INPUTS)/jc_top.placed.spef

flat-timing-case: own-inputs
	sh tests/run_flat_timing_case.sh

clock-report-case: own-inputs
	sh tests/run_clock_report_case.sh

floorplan-figures-case: own-inputs
	sh tests/run_floorplan_figures_case.sh

scan-part-final: final-part
	$(MAKE) --no-print-directory scan-part SCAN_PART_DB=$(PART_FINAL)/6_final.odb

own-cases: gds-case flat-timing-case clock-report-case floorplan-figures-case scan-case

OWN_CHECKS := flat-timing clock-report floorplan-figures xcheck reset-spread scan-part-final scan-top own-cases

own-checks: $(OWN_CHECKS)

# Both sign-off runs and every own check run even where one of them fails, and the make fails at
# the end if any did.
signoff:
	status=0; \
	  $(MAKE) --no-print-directory -k signoff-part signoff-top || status=1; \
	  $(MAKE) --no-print-directory -k own-checks || status=1; \
	  exit $$status

include flow/handoff.mk

# A release: the partition checked against run 25's layouts, both levels built and signed off with
# their records written, every own check and the hand-off, then the release bars at both levels on
# the same build. Nothing may stand in signoff/pending.
release:
	$(MAKE) --no-print-directory partition-check
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record
	openroad -python -no_splash -exit scripts/spare_distance.py $(SPARE_RESULTS)/spares.odb
	$(MAKE) --no-print-directory handoff
	signoff run signoff/jc_subcarrier.toml --release --out $(BUILD)/signoff/part_release -j $(THREADS)
	signoff run signoff/jc_top.toml --release --out $(BUILD)/signoff/top_release -j $(THREADS)

clean:
	rm -rf $(BUILD)/vectors $(BUILD)/signoff $(BUILD)/flow
