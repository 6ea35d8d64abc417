# POST-ROUTE ECO
# A level's routed database is repaired on its extracted parasitics in a
# variant of its own, so that the base run's results stay as they are. The
# changed nets lose their wires and get new guides, and the variant then runs
# the stock detailed route and fill, the threshold swap and the finish, which
# writes its database, netlist, SPEF and GDS.
ECO_VARIANT ?= eco
# The variant repaired, so that a second pass can start from the first.
ECO_SOURCE ?= base
ECO_SETUP_MARGIN ?= 10
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5

# Arguments: the level's flow arguments, the results folder repaired, the
# variant.
eco_args = $(1) FLOW_VARIANT=$(3) RUN_SCRIPT=$(NAIRN_ROOT)/flow/eco.tcl \
  NAIRN_ECO_SOURCE=../$(ECO_SOURCE)/6_final NAIRN_ECO_SPEF=$(2)/6_final.spef \
  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
  SLEW_MARGIN=$(ECO_SLEW_MARGIN) CAP_MARGIN=$(ECO_CAP_MARGIN)

# Arguments: level, its flow arguments, the results folder repaired.
define eco_run
	rm -f $(@D)/5_1_grt.odb $(@D)/5_2_route.odb $(@D)/5_3_fillcell.odb $(@D)/5_route.odb $(@D)/6_final.*
	$(call orfs,$(1)) $(call eco_args,$(2),$(3),$(ECO_VARIANT)) run RUN_LOG_NAME_STEM=5_1_eco_repair \
	  NAIRN_ECO_STAGE=repair
	$(call orfs,$(1)) $(2) FLOW_VARIANT=$(ECO_VARIANT) do-5_2_route do-5_3_fillcell
	$(call eco_vt_run,$(1),$(2) FLOW_VARIANT=$(ECO_VARIANT))
	$(call orfs,$(1)) $(2) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds
	$(call orfs,$(1)) $(call eco_args,$(2),$(3),$(ECO_VARIANT)) run RUN_LOG_NAME_STEM=6_eco_report \
	  NAIRN_ECO_STAGE=report
endef

# The lane's ECO is run by hand and its base database has no rule here, so
# that it never rebuilds the run that it repairs. The top's is the last stage
# of top-final, and its stamp holds the ECO's own scripts and constraints.
LANE_ECO_SOURCE = $(LANE_WORK)/results/asap7/nairn_lane/$(ECO_SOURCE)
LANE_ECO_RESULTS = $(LANE_WORK)/results/asap7/nairn_lane/$(ECO_VARIANT)
TOP_ECO_SOURCE = $(TOP_WORK)/results/asap7/nairn_lce/$(ECO_SOURCE)
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/nairn_lce/$(ECO_VARIANT)

$(LANE_ECO_RESULTS)/6_final.gds: $(LANE_ECO_SOURCE)/6_final.odb $(NAIRN_ROOT)/flow/eco.tcl
	$(call eco_run,nairn_lane,$(LANE_TREE_ARGS),$(LANE_ECO_SOURCE))

# The top's detailed route takes every net on its guides. With some 2,500
# nets rerouted and the other wires kept, it stopped after 20 minutes in
# its second pass on a flop's D pin that it found no access point for, on a
# net that the ECO had not touched (second form of run top-33).
# BUFx12f repeaters every 60 um missed setup by 153.6 ps (run top-34), since
# the wires between them detoured through the strip's south band, so the
# repeaters stay BUFx4f every 80 um as in top-33.
TOP_ECO_SDC = $(NAIRN_ROOT)/flow/nairn_lce/eco.sdc
TOP_ECO_ARGS = NAIRN_ECO_SDC=$(TOP_ECO_SDC) NAIRN_ECO_BLOCK_LEFS=$(LANE_LEF) \
  NAIRN_ECO_REPEATER_SPACING=80 NAIRN_ECO_REPEATER_CELL=BUFx4f_ASAP7_75t_L NAIRN_ECO_REROUTE_ALL=1 \
  NAIRN_ECO_HOLD_SETUP_MARGIN=10 NAIRN_ECO_EARLY_CLOCKS="$(TOP_ECO_EARLY_CLOCKS)"

# Register and tree levels of each early clock. Two levels up, the completion
# ready into lane 3 launches some 80 ps earlier and read +55.0 ps against
# -30.8 ps in a timing session of ours on top-37's first ECO layout, with 170 ps
# left on the paths into it; the one hold miss that it made, -18.2 ps at FF
# into the scan input of the next register of its chain, is the ECO's hold
# repair's to mend.
TOP_ECO_EARLY_CLOCKS = u_cmp_merge.lane_cmp_ready[3]* 2

# The top's setup repair aims 20 ps above zero. In run top-36 it left +10 ps
# on its estimates, and the route of every net took 12 ps of it back
# (-1.8 ps). Delay cells still stop at 10 ps of setup, so that the hold
# endpoints behind host_rd_ready keep what they got there.
$(TOP_ECO_RESULTS)/6_final.gds: ECO_SETUP_MARGIN = 20

$(TOP_STAMPS)/eco.sha: flow-always
	$(call stamp,$(NAIRN_ROOT)/flow/eco.tcl $(NAIRN_ROOT)/flow/eco_vt.tcl $(NAIRN_ROOT)/flow/eco.mk \
	  $(TOP_ECO_SDC) $(TOP_SDC))

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_SOURCE)/6_final.gds $(TOP_STAMPS)/eco.sha
	$(call eco_run,nairn_lce,$(TOP_TREE_ARGS) $(TOP_ECO_ARGS),$(TOP_ECO_SOURCE))

.PHONY: lane-eco top-eco
lane-eco: $(LANE_ECO_RESULTS)/6_final.gds
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# THRESHOLD SWAP
# A step of lane-route and top-route (flow.mk, top.mk) rather than a variant:
# cells on the paths near a setup miss go one threshold faster on the routed
# database, which keeps every wire, before the finish writes GDS, netlist and
# parasitics. Lane-route-5 missed setup by 2.9 ps at one endpoint, and the
# rerouting ECO above left corner-spacing violations beside the nets it
# routed again. Extraction and swap are two sessions, each ending with a
# rename, so that a stopped run leaves no routed database behind.
# Arguments: level, its flow arguments.
define eco_vt_run
	rm -f $@ $@.tmp* $(@D)/5_4_eco_vt.spef $(@D)/5_4_eco_vt.spef.tmp*
	$(call orfs,$(1)) $(2) do-5_route.sdc
	$(call orfs,$(1)) $(2) run RUN_SCRIPT=$(NAIRN_ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt_extract \
	  NAIRN_ECO_VT_STEP=extract
	$(call orfs,$(1)) $(2) run RUN_SCRIPT=$(NAIRN_ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt \
	  NAIRN_ECO_VT_STEP=swap
endef

# The swap must stop on parasitics that leave nets bare (a SPEF without every
# second net) and on slack that is no figure (constraints without a clock).
# Each case runs in a variant of its own on links to the lane's routed files.
LANE_VARIANTS = $(LANE_WORK)/results/asap7/nairn_lane
LANE_VARIANT_LOGS = $(LANE_WORK)/logs/asap7/nairn_lane

# Arguments: variant, message the swap must stop with.
define eco_vt_bad
	if $(call orfs,nairn_lane) $(LANE_TREE_ARGS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(NAIRN_ROOT)/flow/eco_vt.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_vt NAIRN_ECO_VT_STEP=swap; then echo "$(1): the swap did not stop"; exit 1; fi
	grep -q "$(2)" $(LANE_VARIANT_LOGS)/$(1)/5_4_eco_vt.log
	@echo "$(1): the swap stopped with $(2), as it must"
endef

.PHONY: lane-eco-vt-bad
lane-eco-vt-bad: $(LANE_RESULTS)/5_route.odb
	rm -rf $(LANE_VARIANTS)/vt_bad_spef $(LANE_VARIANTS)/vt_bad_sdc
	mkdir -p $(LANE_VARIANTS)/vt_bad_spef $(LANE_VARIANTS)/vt_bad_sdc
	ln -s $(LANE_RESULTS)/5_3_fillcell.odb $(LANE_RESULTS)/5_route.sdc $(LANE_VARIANTS)/vt_bad_spef/
	awk '/^\*D_NET/ { skip = ++count % 2 } !skip { print } /^\*END/ { skip = 0 }' $(LANE_RESULTS)/5_4_eco_vt.spef \
	  > $(LANE_VARIANTS)/vt_bad_spef/5_4_eco_vt.spef
	$(call eco_vt_bad,vt_bad_spef,FLW-0987)
	ln -s $(LANE_RESULTS)/5_3_fillcell.odb $(LANE_RESULTS)/5_4_eco_vt.spef $(LANE_VARIANTS)/vt_bad_sdc/
	echo "set_units -time ps" > $(LANE_VARIANTS)/vt_bad_sdc/5_route.sdc
	$(call eco_vt_bad,vt_bad_sdc,FLW-0974)
