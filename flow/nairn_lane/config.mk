export DESIGN_NAME = nairn_lane
export DESIGN_NICKNAME = nairn_lane
export PLATFORM = asap7
NAIRN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export NAIRN_ROOT

# SOURCES
export VERILOG_FILES ?= $(NAIRN_ROOT)/rtl/nairn_pkg.sv \
  $(sort $(wildcard $(NAIRN_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(NAIRN_ROOT)/rtl/lane/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(NAIRN_ROOT)/flow/nairn_lane/flow.sdc

# BANKS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_SCRIPT = $(NAIRN_ROOT)/flow/synth.tcl
export NAIRN_CLOCK_GATES ?= 1
export NAIRN_CLOCK_GATE_MIN_FLOPS = 8

# FLOORPLAN
export DIE_AREA = 0 0 135.216 183.60
export CORE_AREA = 2.16 2.16 133.056 181.44
export MAX_ROUTING_LAYER = M6
export IO_CONSTRAINTS = $(NAIRN_ROOT)/flow/nairn_lane/pins.tcl
export POST_FLOORPLAN_TCL = $(NAIRN_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(NAIRN_ROOT)/flow/nairn_lane/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(NAIRN_ROOT)/flow/nairn_lane/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(NAIRN_ROOT)/flow/scan_stitch.tcl
export NAIRN_SCAN_CHAINS = clk 21
export NAIRN_SCAN_FIRST_PORT = 0
export NAIRN_SCAN_NOT_LAST = reset_n_meta
export POST_DETAIL_PLACE_TCL = $(NAIRN_ROOT)/flow/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(NAIRN_ROOT)/flow/post_place.tcl

# CLOCK TREE
# LVT buffers keep the insertion below the root gate short, because the gate's
# enable loses all of it (about 370 ps at SS).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(NAIRN_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(NAIRN_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export NAIRN_TREE_SDC = $(SDC_FILE)

# REPAIR CORNERS
# Used once the lane targets set CORNERS = slow fast. The banks have a typical
# view only, which joins both corners. The hold margin covers the 4 to 6 ps
# that flat timing at the top reads worse than the lane alone.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib
export HOLD_SLACK_MARGIN = 10

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(NAIRN_ROOT)/flow/nairn_lane/global_route.tcl
export POST_FINAL_REPORT_TCL = $(NAIRN_ROOT)/flow/final_timing.tcl
export GDS_ALLOW_EMPTY = fake.*
