# PHYSICAL FLOW
NAIRN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ORFS_FLOW ?= $(or $(FLOW_HOME),/opt/orfs/flow)
FLOW_BUILD ?= $(NAIRN_ROOT)/build/flow
FLOW_THREADS ?= 6

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The variant that holds each level's final layout. The lane's is the base
# run's. The top's is the post-route ECO's (flow/eco.mk).
FINAL_VARIANT_nairn_lane := base
FINAL_VARIANT_nairn_lce := eco

# ORFS runs from the root so that the SDCs can source their shared parts.
orfs = cd $(NAIRN_ROOT) && $(MAKE) --no-print-directory -f $(ORFS_FLOW)/Makefile \
  DESIGN_CONFIG=$(NAIRN_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a touched but unchanged file reruns nothing. A config file
# given as the second argument counts only above the section named by the
# third (CLOCK TREE by default), so that later settings rerun no earlier stage.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(FLOW_DONT_USE) $(FLOW_ARGS)'; for file in $(1); do \
	  if [ "$$file" = "$(2)" ]; then \
	    awk '/^# $(or $(3),CLOCK TREE)/ { exit } NR > 1 { print line } { line = $$0 } END { if (line != "") print line }' "$$file" \
	      | sha256sum | sed 's|-$$|'"$$file"'|'; \
	  else sha256sum "$$file"; fi; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: flow-always
flow-always:

# LANE
LANE_WORK := $(FLOW_BUILD)/nairn_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/nairn_lane/base
LANE_STAMPS := $(LANE_WORK)/stamps
LANE_RTL = $(NAIRN_ROOT)/rtl/nairn_pkg.sv $(sort $(wildcard $(NAIRN_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(NAIRN_ROOT)/rtl/lane/*.sv))
LANE_CONFIG = $(NAIRN_ROOT)/flow/nairn_lane/config.mk
LANE_SDC = $(wildcard $(NAIRN_ROOT)/constraints/nairn_lane/*.sdc) $(NAIRN_ROOT)/constraints/environment.sdc \
  $(NAIRN_ROOT)/flow/nairn_lane/flow.sdc
LANE_FLOORPLAN_TCL = $(addprefix $(NAIRN_ROOT)/flow/nairn_lane/,macros.tcl pdn.tcl pins.tcl)

$(LANE_STAMPS)/synth.sha: flow-always
	$(call stamp,$(LANE_RTL) $(LANE_CONFIG) $(NAIRN_ROOT)/flow/synth.tcl,$(LANE_CONFIG))

$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth.sha
	$(call orfs,nairn_lane) do-yosys-canonicalize do-yosys do-1_synth

$(LANE_STAMPS)/floorplan.sha: $(LANE_RESULTS)/1_synth.odb flow-always
	$(call stamp,$(LANE_RESULTS)/1_2_yosys.v $(LANE_SDC) $(LANE_CONFIG) \
	  $(NAIRN_ROOT)/flow/scan_swap.tcl $(LANE_FLOORPLAN_TCL),$(LANE_CONFIG))

# The constraints are read again into the netlist database first, so that a
# change to them alone costs no synthesis.
$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan.sha
	$(call orfs,nairn_lane) do-1_synth do-floorplan

$(LANE_STAMPS)/place.sha: $(LANE_RESULTS)/2_floorplan.odb flow-always
	$(call stamp,$(LANE_RESULTS)/2_floorplan.odb $(LANE_CONFIG) \
	  $(NAIRN_ROOT)/flow/scan_stitch.tcl $(NAIRN_ROOT)/flow/supplies.tcl \
	  $(NAIRN_ROOT)/flow/post_place.tcl,$(LANE_CONFIG))

$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/place.sha
	$(call orfs,nairn_lane) do-place do-3_6_place_repair_timing

# From the tree on, the flow repairs at both corners, while placement and the
# top's lane views keep one corner a session. The stock metrics stay off there
# because report_checks -from an input never ends once the port delays refer
# to a register behind the root gate, whose enable the inputs drive.
LANE_TREE_ARGS := CORNERS='slow fast' SKIP_REPORT_METRICS=1

$(LANE_STAMPS)/cts.sha: $(LANE_RESULTS)/3_place.odb flow-always
	$(call stamp,$(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_SDC) $(LANE_CONFIG) \
	  $(NAIRN_ROOT)/flow/pre_cts.tcl $(NAIRN_ROOT)/flow/post_cts.tcl)

# The tree starts from the placement after its timing repair, which ORFS
# itself would leave out of 3_place.odb.
$(LANE_RESULTS)/4_cts.odb: $(LANE_STAMPS)/cts.sha
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb
	$(call orfs,nairn_lane) $(LANE_TREE_ARGS) do-cts

$(LANE_STAMPS)/route.sha: $(LANE_RESULTS)/4_cts.odb flow-always
	$(call stamp,$(LANE_RESULTS)/4_cts.odb $(LANE_CONFIG) $(NAIRN_ROOT)/flow/nairn_lane/global_route.tcl \
	  $(NAIRN_ROOT)/flow/nairn_lane/global_route_post.tcl $(NAIRN_ROOT)/flow/clock_slew.tcl)

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_STAMPS)/route.sha
	$(call orfs,nairn_lane) $(LANE_TREE_ARGS) do-grt

$(LANE_RESULTS)/5_3_fillcell.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(call orfs,nairn_lane) $(LANE_TREE_ARGS) do-5_2_route do-5_3_fillcell

# The threshold swap of flow/eco.mk stands between the router and the finish.
# Its stamp holds flow/eco_vt.tcl alone, so that a change to the swap reruns
# neither the router nor an earlier stage.
$(LANE_STAMPS)/eco_vt.sha: flow-always
	$(call stamp,$(NAIRN_ROOT)/flow/eco_vt.tcl)

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_3_fillcell.odb $(LANE_STAMPS)/eco_vt.sha
	$(call eco_vt_run,nairn_lane,$(LANE_TREE_ARGS))

# The finish's timing report is stamped by content, like every other input
# taken from the checkout, so that a checkout laid anew over a kept build
# folder does not run the finish again.
$(LANE_STAMPS)/final.sha: flow-always
	$(call stamp,$(NAIRN_ROOT)/flow/final_timing.tcl)

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb $(LANE_STAMPS)/final.sha
	$(call orfs,nairn_lane) $(LANE_TREE_ARGS) do-finish do-gds

.PHONY: lane-synth lane-floorplan lane-place lane-check lane-floorplan-check lane-picture
.PHONY: lane-cts lane-global-route lane-route lane-final lane-pictures lane-timing
lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-global-route: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.gds

lane-check: $(LANE_RESULTS)/3_place.odb
	for mode in func shift mbist; do \
	  $(call orfs,nairn_lane) run RUN_SCRIPT=$(NAIRN_ROOT)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_$$mode \
	    NAIRN_DATABASE=$(LANE_RESULTS)/3_6_place_repair_timing.odb NAIRN_SDC=constraints/nairn_lane/$$mode.sdc || exit 1; \
	done

lane-floorplan-check: $(LANE_RESULTS)/3_place.odb
	cd $(NAIRN_ROOT) && python3 scripts/check_floorplan.py --level nairn_lane \
	  --def $(LANE_RESULTS)/3_place.def --config $(LANE_CONFIG)

# Tree and slack of each stage built so far, at the repair corners and at the
# typical corner, where the clock slew limit is set.
LANE_TIMING_STAGES = $(basename $(notdir $(wildcard $(addprefix $(LANE_RESULTS)/,4_cts.odb 5_1_grt.odb 6_final.odb))))

lane-timing: $(LANE_RESULTS)/4_cts.odb
	for stage in $(LANE_TIMING_STAGES); do \
	  $(call orfs,nairn_lane) $(LANE_TREE_ARGS) run RUN_SCRIPT=$(NAIRN_ROOT)/flow/stage_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$$stage NAIRN_TIMING_STAGE=$$stage NAIRN_TIMING_NAME=corners || exit 1; \
	  $(call orfs,nairn_lane) CORNER=TC run RUN_SCRIPT=$(NAIRN_ROOT)/flow/stage_timing.tcl \
	    RUN_LOG_NAME_STEM=typical_$$stage NAIRN_TIMING_STAGE=$$stage NAIRN_TIMING_NAME=typical || exit 1; \
	done

# Layout with the clock nets at the tree, global route and final stages, and
# the congestion map of the global route.
lane-pictures: $(LANE_RESULTS)/5_1_grt.odb
	export QT_QPA_PLATFORM=offscreen; \
	for stage in 4_cts 5_1_grt $(if $(wildcard $(LANE_RESULTS)/6_final.odb),6_final); do \
	  $(call orfs,nairn_lane) run OPENROAD_CMD="openroad -gui" \
	    RUN_SCRIPT=$(NAIRN_ROOT)/flow/nairn_lane/pictures.tcl RUN_LOG_NAME_STEM=pictures_$$stage \
	    NAIRN_PICTURE_STAGE=$$stage || exit 1; \
	done

lane-picture: $(LANE_RESULTS)/3_place.odb
	klayout -zz -rd def_file=$(LANE_RESULTS)/3_place.def -rd png_file=$(LANE_WORK)/3_place.png \
	  -rd width=480 -rd height=760 -r $(NAIRN_ROOT)/flow/layout_image.py
