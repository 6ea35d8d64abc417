export DESIGN_NAME = nairn_lce
export DESIGN_NICKNAME = nairn_lce
export PLATFORM = asap7
NAIRN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export NAIRN_ROOT

# SOURCES
# The lane RTL is read only to resolve its ports, since the lane is a black box here.
export VERILOG_FILES = $(NAIRN_ROOT)/rtl/nairn_pkg.sv \
  $(sort $(wildcard $(NAIRN_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(NAIRN_ROOT)/rtl/lane/*.sv)) \
  $(sort $(wildcard $(NAIRN_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = nairn_lane
export SDC_FILE = $(NAIRN_ROOT)/flow/nairn_lce/flow.sdc

# MACROS
# Synthesis runs without the lane abstract (NAIRN_LANE_ABSTRACT=0), so that it
# works from a clean checkout before the lane is placed.
LANE_LEF = $(NAIRN_ROOT)/build/flow/nairn_lane/results/asap7/nairn_lane/base/nairn_lane.lef
LANE_VIEWS = $(NAIRN_ROOT)/build/flow/nairn_lane/views
LANE_SLOW_LIB = $(LANE_VIEWS)/nairn_lane_slow.lib
LANE_CORNER_LIB = $(LANE_VIEWS)/nairn_lane_$(if $(filter BC,$(CORNER)),fast,$(if $(filter TC,$(CORNER)),typical,slow)).lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib
ifneq ($(NAIRN_LANE_ABSTRACT),0)
export ADDITIONAL_LEFS += $(LANE_LEF)
export ADDITIONAL_LIBS += $(LANE_CORNER_LIB)
export ADDITIONAL_GDS = $(NAIRN_ROOT)/build/flow/nairn_lane/results/asap7/nairn_lane/base/6_final.gds
endif

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_SCRIPT = $(NAIRN_ROOT)/flow/synth.tcl
# Clock gates are inferred only on enables of 512 flops or more: the twelve
# write-queue entries and the host input register. About 180 gates on every
# enable made as many small gated branches, which the tree spread over
# 143.6 ps at SS (run top-20). Without any, each of some 20,000 enable flops
# took a mux, mostly SLVT, and the top had 53,496 cells and 42.4% SLVT (run
# top-24). With these 13, 38,673 cells and 2,974 SLVT (run top-25).
export NAIRN_CLOCK_GATES ?= 1
export NAIRN_CLOCK_GATE_MIN_FLOPS ?= 512

# FLOORPLAN
export DIE_AREA = 0 0 577.968 288.984
export CORE_AREA = 1.08 1.08 576.888 287.904
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(NAIRN_ROOT)/flow/nairn_lce/layer_rc.tcl
export POST_FLOORPLAN_TCL = $(NAIRN_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(NAIRN_ROOT)/flow/nairn_lce/macros.tcl
# Pins follow the lane pins, so they are placed once the lanes stand.
export POST_MACRO_PLACE_TCL = $(NAIRN_ROOT)/flow/nairn_lce/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(NAIRN_ROOT)/flow/nairn_lce/pdn.tcl

# PLACEMENT
# Timing-driven global placement stops in its rebuffering pass on the
# test_mode net (RSZ-2008, wire step options empty), so the placement is
# wirelength-driven and timing is left to the repair steps.
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.55
export PRE_DETAIL_PLACE_TCL = $(NAIRN_ROOT)/flow/nairn_lce/release_fences.tcl
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(NAIRN_ROOT)/flow/supplies.tcl
export POST_GLOBAL_PLACE_TCL = $(NAIRN_ROOT)/flow/scan_stitch.tcl
export NAIRN_SCAN_CHAINS = clk 21 aclk 1
export NAIRN_SCAN_FIRST_PORT = 84
export NAIRN_SCAN_NOT_LAST = reset_n_meta
export NAIRN_SCAN_BY_CLOCK_NET = 1

# CLOCK TREE
# The tree balances the top's registers and banks against the lanes' own
# insertion delay, which the lane views carry as clock tree path arcs.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(NAIRN_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(NAIRN_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export NAIRN_TREE_SDC = $(SDC_FILE)
export NAIRN_DELAYED_CLOCK = aclk
export NAIRN_BALANCE_VIEWS = nairn_lane $(LANE_SLOW_LIB)
export NAIRN_BALANCE_PERCENTILE = 99.5
# The lanes hang on a branch of their own from the port, and every tree of
# the top's registers below one trunk buffer, whose delay chain is then
# common to all of them.
export NAIRN_LANE_BRANCH = 1
export NAIRN_LANE_BRANCH_CELL = BUFx12_ASAP7_75t_L
# scan_en reaches its 13,424 SE pins and the lanes' pins through a buffered
# tree built from its west pin (flow/scan_enable_tree.tcl) instead of the
# string of buffers that repair made along one net (run top-24).
export NAIRN_SCAN_EN_TREE = 1
# The root gates stay where placement put them, beside their enable flops.
export NAIRN_GATES_TO_SINKS = 0
export NAIRN_DIRECT_GATE_SINKS = 24
export NAIRN_GATES_BELOW_DELAY = 3
export NAIRN_SPLIT_GATED_SLEW = 50
# Every tree net is held to 35 ps at SS on placement estimates, as in the
# lane. The top's sign-off read 153.8 ps at TT on a balance buffer input and
# 122.5 ps on five host register clock pins (run top-24), where the limit on
# tree pins is 60 ps.
export NAIRN_SPREAD_LEAF_SLEW = 35

# REPAIR CORNERS
LANE_FAST_LIB = $(LANE_VIEWS)/nairn_lane_fast.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib $(LANE_FAST_LIB)
export HOLD_SLACK_MARGIN = 10
# Hold is fixed with delay cells (flow/post_cts.tcl).
export NAIRN_HOLD_CELLS = */HB*xp67_ASAP7_75t_R

# ROUTING AND FINISH
# The top's global route step is the project's own (flow/global_route.tcl).
# It repairs slew, capacitance, setup and hold on the routed estimates.
# Without that (runs top-12 to top-19) the final layout had 888 pins over the
# slew limit, most on clock-gate test enables that the tree step added, and
# 628 hold misses at FF.
export PRE_GLOBAL_ROUTE_TCL = $(NAIRN_ROOT)/flow/nairn_lce/route_layers.tcl
# The tree's double-spacing rules come off the clock nets before routing
# (route_layers.tcl). With them, the tag FIFO beside the east end of the bank
# row kept about 1,500 overflows (run top-16), and the router dropped the
# rules one net a round (run top-17). Without them it routed with none (run
# top-18). Overflow that is left goes to the detailed router, whose
# violations then show it.

# Registers on host and DRAM port paths are aligned to the mean register
# arrival on the global routes (flow/balance_tree.tcl).
export NAIRN_PORT_REGISTERS = host_* dram*
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 30
export POST_FINAL_REPORT_TCL = $(NAIRN_ROOT)/flow/final_timing.tcl
export GDS_ALLOW_EMPTY = fake.*
