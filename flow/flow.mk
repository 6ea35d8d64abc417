# PHYSICAL FLOW
NAIRN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ORFS_FLOW ?= $(or $(FLOW_HOME),/opt/orfs/flow)
FLOW_BUILD ?= $(NAIRN_ROOT)/build/flow
FLOW_THREADS ?= 6

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS runs from the root so that the SDCs can source their shared parts.
orfs = cd $(NAIRN_ROOT) && $(MAKE) --no-print-directory -f $(ORFS_FLOW)/Makefile \
  DESIGN_CONFIG=$(NAIRN_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a touched but unchanged file reruns nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(FLOW_DONT_USE) $(FLOW_ARGS)'; sha256sum $(1); } | sha256sum > $@.new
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
LANE_SDC = $(wildcard $(NAIRN_ROOT)/constraints/nairn_lane/*.sdc) $(NAIRN_ROOT)/constraints/environment.sdc

$(LANE_STAMPS)/synth.sha: flow-always
	$(call stamp,$(LANE_RTL) $(LANE_CONFIG) $(NAIRN_ROOT)/flow/synth.tcl)

$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth.sha
	$(call orfs,nairn_lane) do-yosys-canonicalize do-yosys do-1_synth

$(LANE_STAMPS)/floorplan.sha: $(LANE_RESULTS)/1_synth.odb flow-always
	$(call stamp,$(LANE_RESULTS)/1_2_yosys.v $(LANE_SDC) $(LANE_CONFIG) \
	  $(NAIRN_ROOT)/flow/scan_swap.tcl $(wildcard $(NAIRN_ROOT)/flow/nairn_lane/*.tcl))

# The constraints are read again into the netlist database first, so that a
# change to them alone costs no synthesis.
$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan.sha
	$(call orfs,nairn_lane) do-1_synth do-floorplan

$(LANE_STAMPS)/place.sha: $(LANE_RESULTS)/2_floorplan.odb flow-always
	$(call stamp,$(LANE_RESULTS)/2_floorplan.odb $(LANE_CONFIG) \
	  $(NAIRN_ROOT)/flow/supplies.tcl $(NAIRN_ROOT)/flow/post_place.tcl)

$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/place.sha
	$(call orfs,nairn_lane) do-place do-3_6_place_repair_timing

.PHONY: lane-synth lane-floorplan lane-place lane-check lane-floorplan-check lane-picture
lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb

lane-check: $(LANE_RESULTS)/3_place.odb
	for mode in func shift mbist; do \
	  $(call orfs,nairn_lane) run RUN_SCRIPT=$(NAIRN_ROOT)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_$$mode \
	    NAIRN_DATABASE=$(LANE_RESULTS)/3_6_place_repair_timing.odb NAIRN_SDC=constraints/nairn_lane/$$mode.sdc || exit 1; \
	done

lane-floorplan-check: $(LANE_RESULTS)/3_place.odb
	cd $(NAIRN_ROOT) && python3 scripts/check_floorplan.py --level nairn_lane \
	  --def $(LANE_RESULTS)/3_place.def --config $(LANE_CONFIG)

lane-picture: $(LANE_RESULTS)/3_place.odb
	klayout -zz -rd def_file=$(LANE_RESULTS)/3_place.def -rd png_file=$(LANE_WORK)/3_place.png \
	  -rd width=480 -rd height=760 -r $(NAIRN_ROOT)/flow/layout_image.py
