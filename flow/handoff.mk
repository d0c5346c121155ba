# hand-off views of both levels, from the signed-off layouts

.PHONY: handoff handoff-views-top handoff-check handoff-cases

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_THREADS ?= 4
HANDOFF_SOURCES = --out $(HANDOFF) --part-results $(PART_RESULTS) --part-views $(PART_DIR)/views \
	--part-signoff $(PART_SIGNOFF) --top-results $(TOP_RESULTS) --top-signoff $(TOP_SIGNOFF) \
	--clock-report $(BUILD)/own/clock_report.txt

# The manifest is written even when a check fails, so that the failing view can be traced.
handoff: signoff-part signoff-top views-part clock-report
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	$(PYTHON) scripts/handoff_manifest.py collect $(HANDOFF_SOURCES)
	$(MAKE) --no-print-directory handoff-views-top
	status=0; $(MAKE) --no-print-directory handoff-check || status=$$?; \
	  $(PYTHON) scripts/handoff_manifest.py manifest $(HANDOFF_SOURCES); exit $$status

# the top's LEF and Liberty, one corner to a session, with the partition's view of that corner
define top_view
	mkdir -p $(HANDOFF_LOGS)
	VIEW_CORNER=$(1) VIEWS_DIR=$(abspath $(HANDOFF)/jc_top) VIEWS_SDC=$(abspath constraints/jc_top.views.sdc) \
	  PARTITION_LIB=$(abspath $(HANDOFF)/jc_subcarrier/jc_subcarrier_$(1).lib) \
	  VIEW_DB=$(abspath $(TOP_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(TOP_SIGNOFF)/parasitics/$(2).spef) \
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
	$(call lef_check,jc_subcarrier,$(PART_RESULTS)/6_final.odb) \
	$(call lef_check,jc_top,$(TOP_RESULTS)/6_final.odb) \
	$(call liberty_check,jc_subcarrier,slow,SS) \
	$(call liberty_check,jc_subcarrier,fast,FF) \
	$(call liberty_check,jc_subcarrier,typ,TT) \
	$(call liberty_check,jc_top,slow,SS) \
	$(call liberty_check,jc_top,fast,FF) \
	grep -h "^FAIL\|^lef check\|^liberty check [^ ]*: " $(HANDOFF)/checks/*.txt || true; exit $$status

# the two checks against their bad inputs, made from the hand-off's own files
handoff-cases:
	sh tests/run_lef_check_case.sh $(HANDOFF)/jc_subcarrier/jc_subcarrier.lef \
	  $(HANDOFF)/jc_subcarrier/jc_subcarrier.gds $(PART_RESULTS)/6_final.odb
	sh tests/run_liberty_check_case.sh $(HANDOFF)/jc_subcarrier/jc_subcarrier_slow.lib \
	  $(HANDOFF)/jc_subcarrier/jc_subcarrier.v $(HANDOFF)/jc_subcarrier/jc_subcarrier_SS.spef
