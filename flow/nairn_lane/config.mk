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
# Tree nets over 35 ps at SS on placement estimates are split, leaves, bank
# nets and the nets above them alike. Line-FIFO entry 52 was estimated at
# 37.8 ps and reached 67.9 ps at TT once routed, against the 60 ps limit (run
# lane-route-3), and the bank and split buffer inputs reached 88 ps at SS
# (lane-route-4).
export NAIRN_SPREAD_LEAF_SLEW = 35
# Banks hang above the long-wire buffers of the tree, on buffers of a faster
# cell. Bank 2 hung behind two long-wire buffers and was clocked 63.6 ps after
# the register mean at SS, 13 ps after the latest register. On placement
# estimates for this run's placement, bank 2 came to 52.3 ps after the mean
# once hung above the long-wire buffers, and to 36.5 ps with this cell and
# the wire buffer cell below.
export NAIRN_BANKS_AFTER_LONG_WIRES = 1
export NAIRN_BANK_BUFFER_CELL = BUFx12f_ASAP7_75t_SL
export NAIRN_BANK_BUFFER_MIDWAY = 1
# Long-wire buffers of the tree. On the lane-route-3 layout with its sign-off
# parasitics, the decoder port registers behind three of them moved from
# 50.5 to 36.0 ps after the register mean at SS with this cell (41.7 ps with
# BUFx16f). The port window is 47.2 ps.
export NAIRN_WIRE_BUFFER_CELL = BUFx12f_ASAP7_75t_SL
# Runs of long-wire buffers fed from higher up. In this run's first tree, ten
# registers with stat_wr_size among them sat behind four such buffers at
# 75.7 ps after the register mean at SS, and the decoder port registers
# behind three at 52 to 56 ps, on placement estimates. Fed two levels higher,
# they came to 8.1 and -15.2 to -11.4 ps.
export NAIRN_LONG_BRANCH_BUFFERS = 3
# Branches more than 15 ps early are delayed to the 90th percentile of the
# register arrivals. On lane-route-4's arrivals, that raises the mean by about
# 13 ps and brings every port register within about 36 ps of it, where the
# window is 47.2 ps.
export NAIRN_BALANCE_PERCENTILE = 90

# REPAIR CORNERS
# Used once the lane targets set CORNERS = slow fast. The banks have a typical
# view only, which joins both corners. The hold margin covers the 4 to 6 ps
# that flat timing at the top reads worse than the lane alone.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib
export HOLD_SLACK_MARGIN = 10

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(NAIRN_ROOT)/flow/nairn_lane/global_route.tcl
# Tree nets are held to 55 ps at SS again on the global routes, which read
# closer to the routed slews than placement estimates (flow/clock_slew.tcl).
# Lane-route-6 had four tree pins over 60 ps at SS once routed.
export POST_GLOBAL_ROUTE_TCL = $(NAIRN_ROOT)/flow/nairn_lane/global_route_post.tcl
export NAIRN_CLOCK_SLEW_GRT = 55
export POST_FINAL_REPORT_TCL = $(NAIRN_ROOT)/flow/final_timing.tcl
export GDS_ALLOW_EMPTY = fake.*
