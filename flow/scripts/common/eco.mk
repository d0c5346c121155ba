# routed ECO
#
# The ECO runs in rounds. A round repairs slew, capacitance and setup at the slow corner, then
# hold at the fast corner, each mode in a session of its own on parasitics extracted just before
# it, and, if any net changed, routes the whole design again (eco_route.tcl). Hold comes last, so
# that no later resize takes back the delay that it adds (run 21: the slow pass resized a hold
# cell after the hold passes and the top missed hold by 2.5 ps at FF).
# Routing again moves the wires of nets that no session touched (run 21: one net went from
# 8.9 to 13.2 fF and its slew from 237 to 334 ps at SS), so each further round repairs what
# the new wires broke. The first round repairs everything to the level's margins (at the top, it
# also turns the delay cells whose slew the new wires could take over the limit into buffers,
# eco_repair.tcl). A later round repairs only a check that fails, then to the same margins (slew
# and capacitance to 90% of the limits at both levels): with zero margin, every routing put
# another net over the limit (trial 1 of the run record "Routed ECO in rounds"), and a margin
# used as the trigger would find new nets in it after every routing. A round that changes no net
# ends the ECO; after the last round allowed, the design stands as routed and sign-off judges it.
ECO_ROUNDS := 3

# eco_stage(flow, eco results, sdc prefix, mode, corner, hold margin, other settings)
# The shell variable round names the logs.
eco_stage = rm -f $(2)/eco_$(4)_$(5).done $(2)/eco_$(4)_$(5).spef.done && \
	$(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/common/eco_extract.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_r$${round}_$(4)_$(5)_rcx ECO_STAGE=$(4)_$(5) ECO_DB=$(abspath $(2))/5_4_eco.odb >/dev/null && \
	test -f $(2)/eco_$(4)_$(5).spef.done && \
	$(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/common/eco_repair.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_r$${round}_$(4)_$(5) CORNERS=$(5) ECO_STAGE=$(4)_$(5) ECO_HOLD_MARGIN=$(6) \
	  ECO_SDC=$(abspath $(3).$(4).sdc) ECO_DB=$(abspath $(2))/5_4_eco.odb $(7) >/dev/null && \
	test -f $(2)/eco_$(4)_$(5).done

# eco_flow(flow, base results, eco results, sdc prefix, hold margin, settings of the first round's
#          slow sessions, settings of every session)
# The first round's slow sessions repair slew and capacitance only where the level asks for it.
eco_flow = mkdir -p $(3) && rm -f $(3)/eco_nets.txt $(3)/*.done && \
	cp $(2)/5_route.odb $(3)/5_4_eco.odb && cp $(2)/5_route.sdc $(3)/5_route.sdc && \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  if [ $$round = 1 ]; then slow="$(6)"; each=; \
	  else slow=ECO_REPAIR_DESIGN=10; each=ECO_ONLY_VIOLATED=1; fi; \
	  rm -f $(3)/eco_nets.txt $(3)/eco_*.done && touch $(3)/eco_nets.txt && \
	  $(call eco_stage,$(1),$(3),$(4),func,slow,$(5),$$slow $$each $(7)) && \
	  $(call eco_stage,$(1),$(3),$(4),shift,slow,$(5),$$slow $$each FREE_PORTS=scan_en $(7)) && \
	  $(call eco_stage,$(1),$(3),$(4),func,fast,$(5),$$each $(7)) && \
	  $(call eco_stage,$(1),$(3),$(4),shift,fast,$(5),$$each FREE_PORTS=scan_en $(7)) && \
	  $(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/common/eco_route.tcl) \
	    RUN_LOG_NAME_STEM=5_5_eco_r$${round}_route CORNERS=slow ECO_DB=$(abspath $(3))/5_4_eco.odb \
	    FLOW_SCRIPTS_COMMON=$(abspath flow/scripts/common) >/dev/null && \
	  test -f $(3)/eco_route.done || exit 1; \
	  if ! grep -q . $(3)/eco_nets.txt; then echo "eco $(3): round $$round changed no net"; break; fi; \
	  echo "eco $(3): round $$round changed $$(sort -u $(3)/eco_nets.txt | grep -c .) nets, routed again"; \
	  cp $(3)/5_route.odb $(3)/5_4_eco.odb; \
	done
