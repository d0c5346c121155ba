# top stages after placement, each with a stamp over the same inputs as the stages before it and
# the partition's routed views and GDS

.PHONY: place-top cts-top grt-top route-top spares-top divider-top eco-top final-top signoff-top

TOP_STAGE_INPUTS := $(TOP_INPUTS) $(PART_DIR)/views
TOP_DIVIDER_INPUTS := $(TOP_STAGE_INPUTS) flow/scripts/top/divider_balance.tcl $(ECO_SCRIPTS)
TOP_ECO_INPUTS := $(TOP_DIVIDER_INPUTS)
SPARE_RESULTS := $(TOP_DIR)/results/asap7/jc_top/spares
DIVIDER_RESULTS := $(TOP_DIR)/results/asap7/jc_top/divider
TOP_FINAL_INPUTS := $(TOP_ECO_INPUTS) $(PART_FINAL)/6_final.gds flow/scripts/top/gds_partition.py

# the tree and slow-corner repair, then hold for each other corner and mode in a session of its
# own, each checked for its end mark. The FF passes repair to 30 ps, because routing takes some of
# the hold margin and the routed ECO should rarely have to route again.
# top_hold(mode, corner, other settings)
top_hold = rm -f $(TOP_RESULTS)/4_cts_$(1)_$(2).done && \
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/top/hold_repair.tcl) RUN_LOG_NAME_STEM=4_hold_$(1)_$(2) \
	  CORNERS=$(2) HOLD_SDC=$(abspath constraints/jc_top.$(1).sdc) HOLD_STAGE=$(1)_$(2) $(3) >/dev/null && \
	test -f $(TOP_RESULTS)/4_cts_$(1)_$(2).done

place-top: synth-top views-part
	$(STAMP) check $(TOP_DIR)/place.stamp $(TOP_STAGE_INPUTS) || \
	  { $(TOP_FLOW) place && $(STAMP) write $(TOP_DIR)/place.stamp $(TOP_STAGE_INPUTS); }

cts-top: place-top
	$(STAMP) check $(TOP_DIR)/cts.stamp $(TOP_STAGE_INPUTS) || \
	  { $(TOP_FLOW) do-cts && \
	    $(call top_hold,func,fast,HOLD_SLACK_MARGIN=30) && \
	    $(call top_hold,shift,fast,FREE_PORTS=scan_en HOLD_SLACK_MARGIN=30) && \
	    $(call top_hold,shift,slow,FREE_PORTS=scan_en) && \
	    $(STAMP) write $(TOP_DIR)/cts.stamp $(TOP_STAGE_INPUTS); }

grt-top: cts-top
	$(STAMP) check $(TOP_DIR)/grt.stamp $(TOP_STAGE_INPUTS) || \
	  { $(TOP_FLOW) do-grt && $(STAMP) write $(TOP_DIR)/grt.stamp $(TOP_STAGE_INPUTS); }

route-top: grt-top
	$(STAMP) check $(TOP_DIR)/route.stamp $(TOP_STAGE_INPUTS) || \
	  { $(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	    $(STAMP) write $(TOP_DIR)/route.stamp $(TOP_STAGE_INPUTS); }

# spare cells in free sites of the routed top, ahead of the routed ECO, which repairs around them
spares-top: route-top
	$(STAMP) check $(SPARE_RESULTS)/spares.stamp $(TOP_STAGE_INPUTS) || \
	  { mkdir -p $(SPARE_RESULTS) && rm -f $(SPARE_RESULTS)/spares.done && \
	    $(TOP_FLOW) FLOW_VARIANT=spares run RUN_SCRIPT=$(abspath flow/scripts/top/spare_cells.tcl) \
	      RUN_LOG_NAME_STEM=5_4_spares SPARE_START_DB=$(abspath $(TOP_RESULTS))/5_route.odb >/dev/null && \
	    test -f $(SPARE_RESULTS)/spares.done && \
	    cp $(SPARE_RESULTS)/spares.odb $(SPARE_RESULTS)/5_route.odb && \
	    cp $(TOP_RESULTS)/5_route.sdc $(SPARE_RESULTS)/5_route.sdc && \
	    $(STAMP) write $(SPARE_RESULTS)/spares.stamp $(TOP_STAGE_INPUTS); }

# the divide-by-4 flop's clock against its crossings, measured on the routed wires at SS, with the
# design routed again if a delay buffer went in (flow/scripts/top/divider_balance.tcl)
divider-top: spares-top
	$(STAMP) check $(DIVIDER_RESULTS)/divider.stamp $(TOP_DIVIDER_INPUTS) || \
	  { rm -rf $(DIVIDER_RESULTS) && mkdir -p $(DIVIDER_RESULTS) && \
	    cp $(SPARE_RESULTS)/5_route.odb $(DIVIDER_RESULTS)/5_4_eco.odb && \
	    cp $(SPARE_RESULTS)/5_route.sdc $(DIVIDER_RESULTS)/5_route.sdc && \
	    $(TOP_FLOW) FLOW_VARIANT=divider run RUN_SCRIPT=$(abspath flow/scripts/common/eco_extract.tcl) \
	      RUN_LOG_NAME_STEM=5_4_divider_rcx ECO_STAGE=func_slow ECO_DB=$(abspath $(DIVIDER_RESULTS))/5_4_eco.odb \
	      >/dev/null && \
	    test -f $(DIVIDER_RESULTS)/eco_func_slow.spef.done && \
	    $(TOP_FLOW) FLOW_VARIANT=divider run RUN_SCRIPT=$(abspath flow/scripts/top/divider_balance.tcl) \
	      RUN_LOG_NAME_STEM=5_4_divider CORNERS=slow ECO_STAGE=func_slow \
	      ECO_SDC=$(abspath constraints/jc_top.func.sdc) ECO_DB=$(abspath $(DIVIDER_RESULTS))/5_4_eco.odb >/dev/null && \
	    test -f $(DIVIDER_RESULTS)/divider.done && \
	    $(TOP_FLOW) FLOW_VARIANT=divider run RUN_SCRIPT=$(abspath flow/scripts/common/eco_route.tcl) \
	      RUN_LOG_NAME_STEM=5_5_divider_route CORNERS=slow ECO_DB=$(abspath $(DIVIDER_RESULTS))/5_4_eco.odb \
	      FLOW_SCRIPTS_COMMON=$(abspath flow/scripts/common) >/dev/null && \
	    test -f $(DIVIDER_RESULTS)/eco_route.done && \
	    $(STAMP) write $(DIVIDER_RESULTS)/divider.stamp $(TOP_DIVIDER_INPUTS); }

# hold and setup repair on the routed database, then fill, final report and the GDS with the
# partition's layout merged
eco-top: divider-top
	$(STAMP) check $(TOP_DIR)/eco.stamp $(TOP_ECO_INPUTS) || \
	  { $(call eco_flow,$(TOP_FLOW),$(DIVIDER_RESULTS),$(TOP_FINAL),constraints/jc_top,$(TOP_ECO_HOLD_MARGIN),ECO_REPAIR_DESIGN=10 ECO_DELAY_CELL_SLEW=213) && \
	    $(STAMP) write $(TOP_DIR)/eco.stamp $(TOP_ECO_INPUTS); }

final-top: eco-top
	$(STAMP) check $(TOP_FINAL)/final.stamp $(TOP_FINAL_INPUTS) || \
	  { $(TOP_FLOW) FLOW_VARIANT=eco do-finish && $(TOP_FLOW) FLOW_VARIANT=eco do-gds && \
	    $(PYTHON) flow/scripts/top/gds_partition.py --merged $(TOP_FINAL)/6_1_merged.gds \
	      --macro jc_subcarrier=$(PART_FINAL)/6_final.gds --out $(TOP_FINAL)/6_final.gds && \
	    $(STAMP) write $(TOP_FINAL)/final.stamp $(TOP_FINAL_INPUTS); }

# the partition's whole run must have passed first, which the check levels reads
signoff-top: final-top synth-top vectors
	signoff run signoff/jc_top.toml --out $(BUILD)/signoff/top_full -j $(THREADS) $(SIGNOFF_FLAGS)
