# change CR-1 on release 1.2's routed top: spare cells, then the pilot level qualifier as a patch
# Both stages run at the start's fixed thread count, so that they repeat exactly.

.PHONY: spares-top cr1-top final-top signoff-top

CR1_RESULTS := $(TOP_DIR)/results/asap7/jc_top/cr1
CR1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(START_THREADS) \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_DIR)) FLOW_VARIANT=cr1
START_RESULTS := $(dir $(START_ODB))
SPARE_INPUTS := $(START_ODB) $(TOP_CONFIG) flow/scripts/top/spare_cells.tcl flow/scripts/top/free_sites.tcl
CR1_INPUTS := $(SPARE_INPUTS) eco/cr1_patch.tcl flow/scripts/top/cr1_eco.tcl constraints/jc_top.func.sdc
CR1_FINAL_INPUTS := $(CR1_INPUTS) $(PART_FINAL)/6_final.gds flow/scripts/top/gds_partition.py
# hold margin of the patch's own paths at FF, as the release's routed ECO kept
CR1_HOLD_MARGIN ?= 10

# spare cells in free sites of the routed start, inputs tied low, outputs open
spares-top: start
	$(STAMP) check $(CR1_RESULTS)/spares.stamp $(SPARE_INPUTS) || \
	  { mkdir -p $(CR1_RESULTS) && rm -f $(CR1_RESULTS)/spares.done && \
	    $(CR1_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/top/spare_cells.tcl) RUN_LOG_NAME_STEM=6_0_spares \
	      SPARE_START_DB=$(abspath $(START_ODB)) >/dev/null && \
	    test -f $(CR1_RESULTS)/spares.done && \
	    $(STAMP) write $(CR1_RESULTS)/spares.stamp $(SPARE_INPUTS); }

# the patch, its repair with new cells and its routing in one session
cr1-top: spares-top
	$(STAMP) check $(CR1_RESULTS)/cr1.stamp $(CR1_INPUTS) || \
	  { rm -f $(CR1_RESULTS)/cr1_eco.done && \
	    cp $(START_RESULTS)/5_route.sdc $(CR1_RESULTS)/5_route.sdc && \
	    $(CR1_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/top/cr1_eco.tcl) RUN_LOG_NAME_STEM=6_0_cr1 \
	      CORNERS="slow fast" ECO_START_DB=$(abspath $(CR1_RESULTS))/spares.odb \
	      ECO_PATCH=$(abspath eco/cr1_patch.tcl) ECO_SDC=$(abspath constraints/jc_top.func.sdc) \
	      ECO_HOLD_MARGIN=$(CR1_HOLD_MARGIN) >/dev/null && \
	    test -f $(CR1_RESULTS)/cr1_eco.done && \
	    $(STAMP) write $(CR1_RESULTS)/cr1.stamp $(CR1_INPUTS); }

# final report and the GDS with the partition's layout merged
final-top: cr1-top
	$(STAMP) check $(CR1_RESULTS)/final.stamp $(CR1_FINAL_INPUTS) || \
	  { $(CR1_FLOW) do-6_final.sdc do-6_report && $(CR1_FLOW) do-gds && \
	    $(PYTHON) flow/scripts/top/gds_partition.py --merged $(CR1_RESULTS)/6_1_merged.gds \
	      --macro jc_subcarrier=$(PART_FINAL)/6_final.gds --out $(CR1_RESULTS)/6_final.gds && \
	    $(STAMP) write $(CR1_RESULTS)/final.stamp $(CR1_FINAL_INPUTS); }

# the partition's whole run must have passed first, which the check levels reads
signoff-top: final-top synth-top vectors
	signoff run signoff/jc_top.toml --out $(BUILD)/signoff/top_full -j $(THREADS) $(SIGNOFF_FLAGS)
