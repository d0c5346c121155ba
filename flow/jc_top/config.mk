PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(PROJECT_DIR)/flow/scripts/top

export DESIGN_NAME = jc_top
export DESIGN_NICKNAME = jc_top
export PLATFORM = asap7
export NUM_CORES ?= 6

# partition views written by the partition flow
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/jc_subcarrier/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/jc_subcarrier.lef
export PARTITION_LIB_SLOW ?= $(PARTITION_VIEWS)/jc_subcarrier_slow.lib
PARTITION_LIB_FAST ?= $(PARTITION_VIEWS)/jc_subcarrier_fast.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis, with the partition and the SRAM as black boxes from their Liberty views
# The partition's RTL stays out, because the black box that slang makes of it carries parameters
# that the Liberty cell lacks, which stops elaboration.
export VERILOG_FILES ?= $(filter-out $(PROJECT_DIR)/rtl/jc_subcarrier.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/jc_top.func.sdc
export TOP_SDC = $(SDC_FILE)
export TOP_SCRIPTS
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ADDITIONAL_LEFS = $(SRAM_LEF) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PARTITION_LIB_SLOW)
# The partition's GDS is read into its cell after the flow's merge (gds_partition.py), because
# that merge joins cells and vias by name, and a top via that shares its name with a partition via
# of other metal puts rule markers inside the partition.
export GDS_ALLOW_EMPTY = fake.*|jc_subcarrier
export ADDITIONAL_GDS =

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# overridden here. DFFHQx4 is kept out because it has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# timing corners for repair, each with the macro views of its corner
# The flow repairs at the slow corner alone, because with both corners in one session the divided
# clocks take the slow corner's latency at the fast corner too and show false hold misses.
# Fast-corner hold and shift-mode hold are repaired after the tree (hold_repair.tcl).
export CORNERS = slow
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_LIB_FAST)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# floorplan
export TOP_UTILIZATION = 50
export CORE_MARGIN = 1.08
export DIE_ASPECT = 2.0
export PARTITION_CHANNEL = 4
export LANE_STRIP_WIDTH = 8
export SRAM_PIN_CHANNEL = 12
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/die_size.tcl
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/common/clock_layers.tcl
export MAX_ROUTING_LAYER = M7

# placement and its timing repair
# Every repair_design of the flow works to 80% of the slew limit. At the limit itself, nets that
# global routing had buffered came out of detailed routing up to 9% over it.
export SLEW_MARGIN = 20
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/post_global_place.tcl
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/place_repair.tcl

# clock tree
# LVT buffers, as the partitions use. pre_cts.tcl adds the nets to build to these arguments.
export TOP_CLOCK_BUFFER = BUFx24_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf $(TOP_CLOCK_BUFFER) \
  -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export TOP_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export TOP_LANE_CLOCK_BUFFER = BUFx24_ASAP7_75t_SL
export TOP_LANE_CLOCK_LEAVES = 4
export TOP_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_SYNC_BUFFER = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts.tcl

# routing
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/post_grt.tcl
export SKIP_REPORT_METRICS ?= 0
