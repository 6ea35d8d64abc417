# HAND-OFF VIEWS
# The top's own abstract and timing views, one OpenROAD session a corner, and
# everything that chip integration takes, gathered in build/handoff.
HANDOFF := $(TOP_ROOT)/build/handoff
TOP_VIEWS := $(TOP_WORK)/views

top_view = cd $(TOP_ROOT) && $(MAKE) --no-print-directory -f $(ORFS_FLOW)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ROOT)/build/topflow/top_views \
  NUM_CORES=1 CORNER=$(1) run RUN_SCRIPT=$(TOP_ROOT)/flow/block_views.tcl RUN_LOG_NAME_STEM=views_$(2) \
  NAIRN_VIEW_DATABASE=$(TOP_RESULTS)/6_final.odb NAIRN_VIEW_SDC=$(TOP_ROOT)/flow/nairn_lce/views.sdc \
  NAIRN_VIEW_LIB=$(TOP_VIEWS)/nairn_lce_$(2).lib $(3)

$(TOP_VIEWS)/nairn_lce.lef $(TOP_VIEWS)/nairn_lce_slow.lib $(TOP_VIEWS)/nairn_lce_fast.lib \
  $(TOP_VIEWS)/nairn_lce_typical.lib &: $(TOP_RESULTS)/6_final.gds $(TOP_ROOT)/flow/block_views.tcl \
  $(TOP_ROOT)/flow/nairn_lce/views.sdc
	$(call top_view,WC,slow,NAIRN_VIEW_LEF=$(TOP_VIEWS)/nairn_lce.lef)
	$(call top_view,BC,fast)
	$(call top_view,TC,typical)

.PHONY: top-views handoff
top-views: $(TOP_VIEWS)/nairn_lce.lef

handoff: top-views
	mkdir -p $(HANDOFF)/nairn_lane $(HANDOFF)/nairn_lce
	cp $(LANE_RESULTS_DIR)/6_final.gds $(LANE_LEF) $(LANE_VIEWS)/*.lib $(LANE_RESULTS_DIR)/6_final.v \
	  $(LANE_RESULTS_DIR)/6_final.spef $(LANE_RESULTS_DIR)/6_final.sdc $(HANDOFF)/nairn_lane/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/nairn_lce.lef $(TOP_VIEWS)/*.lib $(TOP_RESULTS)/6_final.v \
	  $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc $(HANDOFF)/nairn_lce/
	cp $(TOP_ROOT)/constraints/nairn_lane/*.sdc $(TOP_ROOT)/constraints/nairn_lane/README.rst $(HANDOFF)/nairn_lane/
	cp $(TOP_ROOT)/constraints/nairn_lce/*.sdc $(TOP_ROOT)/constraints/environment.sdc $(HANDOFF)/nairn_lce/
