# TOP LEVEL
# Recipes use the orfs and stamp macros and ORFS_FLOW of flow.mk, which is
# included beside this file.
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK := $(FLOW_BUILD)/nairn_lce
TOP_RESULTS := $(TOP_WORK)/results/asap7/nairn_lce/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_FINAL_RESULTS := $(TOP_WORK)/results/asap7/nairn_lce/$(FINAL_VARIANT_nairn_lce)
TOP_CONFIG = $(TOP_ROOT)/flow/nairn_lce/config.mk
TOP_RTL = $(TOP_ROOT)/rtl/nairn_pkg.sv $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(TOP_ROOT)/rtl/lane/*.sv)) $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
TOP_SDC = $(wildcard $(TOP_ROOT)/constraints/nairn_lce/*.sdc) $(TOP_ROOT)/constraints/environment.sdc \
  $(TOP_ROOT)/flow/nairn_lce/flow.sdc
# Hooks of the routing stages and pictures count only where they are read.
TOP_HOOKS = $(filter-out %/route_layers.tcl %/global_route.tcl %/pictures.tcl, \
  $(wildcard $(TOP_ROOT)/flow/nairn_lce/*.tcl)) $(TOP_ROOT)/flow/scan_swap.tcl \
  $(TOP_ROOT)/flow/scan_stitch.tcl $(TOP_ROOT)/flow/supplies.tcl

# SYNTHESIS
# The lane stays a black box, so the netlist needs no lane views. The
# constraints are read again at the floorplan, so a change to them or to the
# floorplan settings costs no synthesis.
$(TOP_STAMPS)/synth.sha: flow-always
	$(call stamp,$(TOP_RTL) $(TOP_CONFIG) $(TOP_ROOT)/flow/synth.tcl,$(TOP_CONFIG),FLOORPLAN)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.sha
	$(call orfs,nairn_lce) NAIRN_LANE_ABSTRACT=0 do-yosys-canonicalize do-yosys

# LANE ABSTRACT
# Views come from the lane's latest database, one OpenROAD session a corner.
# The paths are those that signoff/nairn_lce.toml names.
LANE_RESULTS_DIR := $(TOP_ROOT)/build/flow/nairn_lane/results/asap7/nairn_lane/base
LANE_VIEWS := $(TOP_ROOT)/build/flow/nairn_lane/views
LANE_LEF := $(LANE_RESULTS_DIR)/nairn_lane.lef
LANE_DATABASE ?= $(firstword $(wildcard $(addprefix $(LANE_RESULTS_DIR)/, \
  6_final.odb 5_route.odb 4_cts.odb 3_6_place_repair_timing.odb 3_place.odb)))

lane_view = cd $(TOP_ROOT) && $(MAKE) --no-print-directory -f $(ORFS_FLOW)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/nairn_lane/config.mk WORK_HOME=$(TOP_ROOT)/build/topflow/lane_views \
  NUM_CORES=1 CORNER=$(1) run RUN_SCRIPT=$(TOP_ROOT)/flow/block_views.tcl RUN_LOG_NAME_STEM=views_$(2) \
  NAIRN_VIEW_DATABASE=$(LANE_DATABASE) NAIRN_VIEW_SDC=$(TOP_ROOT)/flow/lane_views.sdc \
  NAIRN_VIEW_LIB=$(LANE_VIEWS)/nairn_lane_$(2).lib $(3)

$(TOP_STAMPS)/lane_views.sha: flow-always
	@test -n "$(LANE_DATABASE)" || { echo "no placed lane database in $(LANE_RESULTS_DIR)"; exit 1; }
	$(call stamp,$(LANE_DATABASE) $(TOP_ROOT)/flow/block_views.tcl $(TOP_ROOT)/flow/lane_views.sdc)

$(LANE_LEF) $(LANE_VIEWS)/nairn_lane_slow.lib $(LANE_VIEWS)/nairn_lane_fast.lib \
  $(LANE_VIEWS)/nairn_lane_typical.lib &: $(TOP_STAMPS)/lane_views.sha
	$(call lane_view,WC,slow,NAIRN_VIEW_LEF=$(LANE_LEF))
	$(call lane_view,BC,fast)
	$(call lane_view,TC,typical)

# FLOORPLAN AND PLACEMENT
$(TOP_STAMPS)/floorplan.sha: $(TOP_RESULTS)/1_2_yosys.v $(LANE_LEF) flow-always
	$(call stamp,$(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS) \
	  $(LANE_LEF) $(LANE_VIEWS)/nairn_lane_slow.lib,$(TOP_CONFIG))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(call orfs,nairn_lce) do-1_synth do-floorplan

$(TOP_STAMPS)/place.sha: $(TOP_RESULTS)/2_floorplan.odb flow-always
	$(call stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) \
	  $(TOP_ROOT)/flow/scan_stitch.tcl,$(TOP_CONFIG))

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_STAMPS)/place.sha
	$(call orfs,nairn_lce) do-place do-3_6_place_repair_timing

# FIRST GLOBAL ROUTE
# Routed from the placed database without a clock tree, to judge the strip.
$(TOP_RESULTS)/3_7_global_route.odb: $(TOP_RESULTS)/3_6_place_repair_timing.odb \
  $(TOP_ROOT)/flow/nairn_lce/global_route.tcl
	$(call orfs,nairn_lce) run RUN_SCRIPT=$(TOP_ROOT)/flow/nairn_lce/global_route.tcl \
	  RUN_LOG_NAME_STEM=3_7_global_route

.PHONY: top-synth lane-views top-floorplan top-place top-global-route top-pictures
top-synth: $(TOP_RESULTS)/1_2_yosys.v
lane-views: $(LANE_LEF)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_6_place_repair_timing.odb
top-global-route: $(TOP_RESULTS)/3_7_global_route.odb

top-pictures: $(TOP_RESULTS)/3_7_global_route.odb
	cd $(TOP_ROOT) && QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(ORFS_FLOW)/Makefile \
	  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=1 OR_ARGS=-gui run \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/nairn_lce/pictures.tcl RUN_LOG_NAME_STEM=pictures

# CLOCK TREE, ROUTING AND FINISH
# As in the lane, repair runs at both corners from the tree on, with the lane's
# slow and fast views.
TOP_TREE_ARGS := CORNERS='slow fast' SKIP_REPORT_METRICS=1

$(TOP_STAMPS)/cts.sha: $(TOP_RESULTS)/3_6_place_repair_timing.odb flow-always
	$(call stamp,$(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_SDC) $(TOP_CONFIG) \
	  $(LANE_VIEWS)/nairn_lane_slow.lib $(LANE_VIEWS)/nairn_lane_fast.lib \
	  $(TOP_ROOT)/flow/pre_cts.tcl $(TOP_ROOT)/flow/post_cts.tcl \
	  $(TOP_ROOT)/flow/balance_tree.tcl $(TOP_ROOT)/flow/scan_enable_tree.tcl,$(TOP_CONFIG),ROUTING AND FINISH)

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(call orfs,nairn_lce) $(TOP_TREE_ARGS) do-cts

$(TOP_STAMPS)/route.sha: $(TOP_RESULTS)/4_cts.odb flow-always
	$(call stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) $(TOP_ROOT)/flow/nairn_lce/route_layers.tcl \
	  $(TOP_ROOT)/flow/global_route.tcl $(TOP_ROOT)/flow/balance_tree.tcl)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/route.sha
	$(call orfs,nairn_lce) $(TOP_TREE_ARGS) run RUN_SCRIPT=$(TOP_ROOT)/flow/global_route.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call orfs,nairn_lce) $(TOP_TREE_ARGS) do-5_2_route do-5_3_fillcell

# As in the lane, the threshold swap runs on the routed database before the
# finish, here with the lanes' slow and fast views.
$(TOP_STAMPS)/eco_vt.sha: flow-always
	$(call stamp,$(TOP_ROOT)/flow/eco_vt.tcl)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_STAMPS)/eco_vt.sha
	$(call eco_vt_run,nairn_lce,$(TOP_TREE_ARGS))

$(TOP_STAMPS)/final.sha: flow-always
	$(call stamp,$(TOP_ROOT)/flow/final_timing.tcl)

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final.sha
	$(call orfs,nairn_lce) $(TOP_TREE_ARGS) do-finish do-gds

.PHONY: top-cts top-route-global top-route top-final
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route-global: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_FINAL_RESULTS)/6_final.gds
