# routed ECO
# eco_stage(flow, eco results, sdc prefix, mode, corner, hold margin, other settings)
eco_stage = rm -f $(2)/eco_$(4)_$(5).done $(2)/eco_$(4)_$(5).spef.done && \
	$(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/common/eco_extract.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_$(4)_$(5)_rcx ECO_STAGE=$(4)_$(5) ECO_DB=$(abspath $(2))/5_4_eco.odb >/dev/null && \
	test -f $(2)/eco_$(4)_$(5).spef.done && \
	$(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/common/eco_repair.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_$(4)_$(5) CORNERS=$(5) ECO_STAGE=$(4)_$(5) ECO_HOLD_MARGIN=$(6) \
	  ECO_SDC=$(abspath $(3).$(4).sdc) ECO_DB=$(abspath $(2))/5_4_eco.odb $(7) >/dev/null && \
	test -f $(2)/eco_$(4)_$(5).done

# eco_flow(flow, base results, eco results, sdc prefix, hold margin, settings of every session)
eco_flow = mkdir -p $(3) && rm -f $(3)/eco_nets.txt $(3)/*.done && \
	cp $(2)/5_route.odb $(3)/5_4_eco.odb && cp $(2)/5_route.sdc $(3)/5_route.sdc && \
	$(call eco_stage,$(1),$(3),$(4),func,fast,$(5),$(6)) && \
	$(call eco_stage,$(1),$(3),$(4),shift,fast,$(5),FREE_PORTS=scan_en $(6)) && \
	$(call eco_stage,$(1),$(3),$(4),func,slow,$(5),$(6)) && \
	$(call eco_stage,$(1),$(3),$(4),shift,slow,$(5),FREE_PORTS=scan_en $(6)) && \
	$(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/common/eco_route.tcl) \
	  RUN_LOG_NAME_STEM=5_5_eco_route CORNERS=slow ECO_DB=$(abspath $(3))/5_4_eco.odb \
	  FLOW_SCRIPTS_COMMON=$(abspath flow/scripts/common) >/dev/null && \
	test -f $(3)/eco_route.done
