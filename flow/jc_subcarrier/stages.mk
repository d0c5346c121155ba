# partition stages after placement, each with a stamp over the same inputs as
# the stages before it

.PHONY: cts-part grt-part route-part eco-part final-part signoff-part

cts-part: place-part
	$(STAMP) check $(PART_DIR)/cts.stamp $(PART_INPUTS) || \
	  { $(PART_FLOW) do-cts && $(STAMP) write $(PART_DIR)/cts.stamp $(PART_INPUTS); }

grt-part: cts-part
	$(STAMP) check $(PART_DIR)/grt.stamp $(PART_INPUTS) || \
	  { $(PART_FLOW) do-grt && $(STAMP) write $(PART_DIR)/grt.stamp $(PART_INPUTS); }

route-part: grt-part
	$(STAMP) check $(PART_DIR)/route.stamp $(PART_INPUTS) || \
	  { $(PART_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	    $(STAMP) write $(PART_DIR)/route.stamp $(PART_INPUTS); }

# hold and setup repair on the routed database, then fill, final report and GDS from it
PART_ECO_INPUTS := $(PART_INPUTS) $(ECO_SCRIPTS)

eco-part: route-part
	$(STAMP) check $(PART_DIR)/eco.stamp $(PART_ECO_INPUTS) || \
	  { $(call eco_flow,$(PART_FLOW),$(PART_RESULTS),$(PART_FINAL),constraints/jc_subcarrier,$(PART_ECO_HOLD_MARGIN),) && \
	    $(STAMP) write $(PART_DIR)/eco.stamp $(PART_ECO_INPUTS); }

final-part: eco-part
	$(STAMP) check $(PART_FINAL)/final.stamp $(PART_ECO_INPUTS) || \
	  { $(PART_FLOW) FLOW_VARIANT=eco do-finish && $(PART_FLOW) FLOW_VARIANT=eco do-gds && \
	    $(STAMP) write $(PART_FINAL)/final.stamp $(PART_ECO_INPUTS); }

# the views are written from the routed database
PART_VIEW_INPUTS := $(PART_ECO_INPUTS) flow/scripts/partition_views.tcl constraints/jc_subcarrier.views.sdc

views-part: final-part
	$(STAMP) check $(PART_DIR)/views.stamp $(PART_VIEW_INPUTS) || \
	  { $(call part_views,6_final,eco) && $(STAMP) write $(PART_DIR)/views.stamp $(PART_VIEW_INPUTS); }

signoff-part: final-part views-part vectors
	signoff run signoff/jc_subcarrier.toml --out $(BUILD)/signoff/part_full -j $(THREADS) $(SIGNOFF_FLAGS)
