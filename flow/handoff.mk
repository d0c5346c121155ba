# hand-off views of both levels, from the signed-off layouts

.PHONY: handoff handoff-views-top handoff-check handoff-sdc handoff-cases pin-maps

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_THREADS ?= 4
HANDOFF_SOURCES = --out $(HANDOFF) --part-results $(PART_FINAL) --part-views $(PART_DIR)/views \
	--part-signoff $(PART_SIGNOFF) --top-results $(TOP_FINAL) --top-signoff $(TOP_SIGNOFF) \
	--clock-report $(BUILD)/own/clock_report.txt

# The manifest is written even when a check fails, so that the failing view can be traced.
handoff: views-part
	$(signoff_outputs)
	test -s $(BUILD)/own/clock_report.txt || { echo "the clock report is missing: make clock-report"; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	$(PYTHON) scripts/handoff_manifest.py collect $(HANDOFF_SOURCES)
	$(MAKE) --no-print-directory handoff-views-top
	status=0; $(MAKE) --no-print-directory handoff-check || status=$$?; \
	  $(MAKE) --no-print-directory handoff-sdc || status=$$?; \
	  $(MAKE) --no-print-directory handoff-cases || status=$$?; \
	  $(PYTHON) scripts/handoff_manifest.py manifest $(HANDOFF_SOURCES); exit $$status

# the top's LEF and Liberty, one corner to a session, with the partition's view of that corner
define top_view
	mkdir -p $(HANDOFF_LOGS)
	VIEW_CORNER=$(1) VIEWS_DIR=$(abspath $(HANDOFF)/jc_top) VIEWS_SDC=$(abspath constraints/jc_top.views.sdc) \
	  PARTITION_LIB=$(abspath $(HANDOFF)/jc_subcarrier/jc_subcarrier_$(1).lib) \
	  VIEW_DB=$(abspath $(TOP_FINAL)/6_final.odb) VIEW_SPEF=$(abspath $(TOP_SIGNOFF)/parasitics/$(2).spef) \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/scripts/top_views.tcl \
	  > $(HANDOFF_LOGS)/top_views_$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/top_views_$(1).log; exit 1; }
	test -s $(HANDOFF)/jc_top/jc_top_$(1).lib
endef

handoff-views-top:
	$(call top_view,slow,SS)
	$(call top_view,fast,FF)

# each LEF against its GDS and routed database, each Liberty against its routed netlist and
# parasitics of the same corner, one report each under checks/
LEF_CHECK = openroad -python -no_splash -exit scripts/check_lef.py
LIBERTY_CHECK = $(PYTHON) scripts/check_liberty.py --out $(HANDOFF_LOGS)/liberty --threads $(HANDOFF_THREADS)

define lef_check
	$(LEF_CHECK) --macro $(1) --lef $(HANDOFF)/$(1)/$(1).lef --gds $(HANDOFF)/$(1)/$(1).gds --odb $(2) \
	  > $(HANDOFF)/checks/lef_$(1).txt 2>&1 || status=1;
endef

define liberty_check
	$(LIBERTY_CHECK) --design $(1) --liberty $(HANDOFF)/$(1)/$(1)_$(2).lib --corner $(3) \
	  --netlist $(HANDOFF)/$(1)/$(1).v --spef $(HANDOFF)/$(1)/$(1)_$(3).spef --sdc constraints/$(1).views.sdc \
	  $(if $(filter jc_top,$(1)),--macro-lib $(HANDOFF)/jc_subcarrier/jc_subcarrier_$(2).lib) \
	  > $(HANDOFF)/checks/liberty_$(1)_$(2).txt 2>&1 || status=1;
endef

handoff-check:
	mkdir -p $(HANDOFF)/checks $(HANDOFF_LOGS)
	status=0; \
	$(call lef_check,jc_subcarrier,$(PART_FINAL)/6_final.odb) \
	$(call lef_check,jc_top,$(TOP_FINAL)/6_final.odb) \
	$(call liberty_check,jc_subcarrier,slow,SS) \
	$(call liberty_check,jc_subcarrier,fast,FF) \
	$(call liberty_check,jc_subcarrier,typ,TT) \
	$(call liberty_check,jc_top,slow,SS) \
	$(call liberty_check,jc_top,fast,FF) \
	grep -h "^FAIL\|^lef check\|^liberty check [^ ]*: " $(HANDOFF)/checks/*.txt || true; exit $$status

# resolved constraints
# The hand-off SDCs source the sign-off SDC procedures, which chip integration does not have. Each level's
# func and shift SDC is read on the routed netlist with its SS parasitics and written out again with
# every port reference resolved to a register pin. A fresh session then reads the written file, which
# must name none of them and give every worst slack and port slack of the original within 0.1 ps.
RESOLVE = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/resolve_sdc.tcl

# resolve_sdc(level, mode, Liberty of the blocks inside)
resolve_inputs = RESOLVE_DESIGN=$(1) RESOLVE_NETLIST=$(HANDOFF)/$(1)/$(1).v RESOLVE_SPEF=$(HANDOFF)/$(1)/$(1)_SS.spef \
	RESOLVE_LIBERTY="$(3)" RESOLVE_SDC=constraints/$(1).$(2).sdc \
	RESOLVE_RESOLVED=$(HANDOFF)/$(1)/$(1).$(2).resolved.sdc RESOLVE_RECORD=$(HANDOFF_LOGS)/resolve/$(1).$(2).slack

define resolve_sdc
	$(call resolve_inputs,$(1),$(2),$(3)) RESOLVE_STEP=write $(RESOLVE) \
	  > $(HANDOFF_LOGS)/resolve/$(1).$(2).log 2>&1 || status=1; \
	$(call resolve_inputs,$(1),$(2),$(3)) RESOLVE_STEP=check $(RESOLVE) \
	  > $(HANDOFF_LOGS)/resolve/$(1).$(2).check.log 2>&1 || status=1; \
	grep -v "^Warning 1212" $(HANDOFF_LOGS)/resolve/$(1).$(2).check.log > $(HANDOFF)/checks/resolved_$(1)_$(2).txt || true; \
	grep -q "^resolved sdc $(1).$(2).resolved: PASS" $(HANDOFF)/checks/resolved_$(1)_$(2).txt || status=1;
endef

handoff-sdc:
	mkdir -p $(HANDOFF)/checks $(HANDOFF_LOGS)/resolve
	status=0; \
	$(call resolve_sdc,jc_subcarrier,func,) \
	$(call resolve_sdc,jc_subcarrier,shift,) \
	$(call resolve_sdc,jc_top,func,$(HANDOFF)/jc_subcarrier/jc_subcarrier_slow.lib) \
	$(call resolve_sdc,jc_top,shift,$(HANDOFF)/jc_subcarrier/jc_subcarrier_slow.lib) \
	grep -h "^FAIL\|^resolved sdc [^ ]*: " $(HANDOFF)/checks/resolved_*.txt || true; exit $$status

# the checks against their bad inputs, made from the hand-off's own files
handoff-cases:
	sh tests/run_lef_check_case.sh $(HANDOFF)/jc_subcarrier/jc_subcarrier.lef \
	  $(HANDOFF)/jc_subcarrier/jc_subcarrier.gds $(PART_FINAL)/6_final.odb
	sh tests/run_liberty_check_case.sh $(HANDOFF)/jc_subcarrier/jc_subcarrier_slow.lib \
	  $(HANDOFF)/jc_subcarrier/jc_subcarrier.v $(HANDOFF)/jc_subcarrier/jc_subcarrier_SS.spef
	sh tests/run_resolved_sdc_case.sh $(HANDOFF)/jc_subcarrier/jc_subcarrier.v \
	  $(HANDOFF)/jc_subcarrier/jc_subcarrier_SS.spef

# pin tables of both levels for the integration notes
pin-maps: final-part final-top
	openroad -python -no_splash -exit scripts/pin_map.py $(TOP_FINAL)/6_final.odb --out doc/pins_jc_top.rst
	openroad -python -no_splash -exit scripts/pin_map.py $(PART_FINAL)/6_final.odb --out doc/pins_jc_subcarrier.rst
