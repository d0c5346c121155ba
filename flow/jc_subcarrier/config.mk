PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = jc_subcarrier
export DESIGN_NICKNAME = jc_subcarrier
export PLATFORM = asap7
export NUM_CORES ?= 6

# synthesis
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/rtl/, \
  jc_clock_gate.sv \
  jc_clock_mux.sv \
  jc_sincos_table.sv \
  jc_rotator.sv \
  jc_phase_interp.sv \
  jc_farrow.sv \
  jc_gearbox.sv \
  jc_divider2.sv \
  jc_subcarrier.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/jc_subcarrier.func.sdc
export PARTITION_SDC = $(SDC_FILE)
export GATE_SDC_FILES = $(SDC_FILE) $(PROJECT_DIR)/constraints/jc_subcarrier.shift.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL ?= 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# the platform assigns DONT_USE_CELLS after this file is read, so the list is
# overridden here. DFFHQx4 is kept out because it has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# floorplan
export CORE_UTILIZATION = 58
export PARTITION_ASPECT_RATIO = 7
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/partition_pre_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/partition_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
# clock nets on M4 and M5, whose RC the tree is built with; global routing
# sets these layers again in each session
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/common/clock_layers.tcl

# placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/partition_post_global_place.tcl

# clock tree
# LVT clock buffers, BUFx24 at the root
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/partition_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/partition_post_cts.tcl

# views for the top, written by partition_views.tcl one corner at a time
export VIEWS_SDC = $(PROJECT_DIR)/constraints/jc_subcarrier.views.sdc
export VIEWS_DIR ?= $(PROJECT_DIR)/build/flow/jc_subcarrier/views
export VIEW_SOURCE ?= 6_final
