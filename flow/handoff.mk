# HAND-OFF VIEWS
# The top's own abstract and timing views, one OpenROAD session a corner, and
# everything that chip integration takes, gathered in build/handoff.
HANDOFF ?= $(TOP_ROOT)/build/handoff
TOP_VIEWS := $(TOP_WORK)/views

top_view = cd $(TOP_ROOT) && $(MAKE) --no-print-directory -f $(ORFS_FLOW)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ROOT)/build/topflow/top_views \
  NUM_CORES=1 CORNER=$(1) run RUN_SCRIPT=$(TOP_ROOT)/flow/block_views.tcl RUN_LOG_NAME_STEM=views_$(2) \
  NAIRN_VIEW_DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb NAIRN_VIEW_SDC=$(TOP_ROOT)/flow/nairn_lce/views.sdc \
  NAIRN_VIEW_LIB=$(TOP_VIEWS)/nairn_lce_$(2).lib $(3)

TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,nairn_lce.lef nairn_lce_slow.lib nairn_lce_fast.lib nairn_lce_typical.lib)
TOP_VIEW_INPUTS = $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_ROOT)/flow/block_views.tcl $(TOP_ROOT)/flow/nairn_lce/views.sdc

# The views are rebuilt when one is missing or older than an input, judged by
# date in the recipe. A prerequisite on the final GDS would let make rerun the
# whole top flow after any change to its inputs, even to gather a hand-off.
.PHONY: top-views
top-views:
	@test -e $(TOP_FINAL_RESULTS)/6_final.gds || { echo "no final top GDS; run make top-final"; exit 1; }
	stale=0; for view in $(TOP_VIEW_FILES); do \
	  test -e $$view || stale=1; \
	  for input in $(TOP_VIEW_INPUTS); do test $$input -nt $$view && stale=1; done; \
	done; \
	if [ $$stale = 1 ]; then \
	  $(call top_view,WC,slow,NAIRN_VIEW_LEF=$(TOP_VIEWS)/nairn_lce.lef) && \
	  $(call top_view,BC,fast) && \
	  $(call top_view,TC,typical); \
	fi

# RUNS
# The final runs whose databases are handed off. Parasitics and the mode
# constraints come from each level's sign-off, which must have read the same
# database, and the top's sign-off must have read the lane files handed off
# (the manifest checks both).
HANDOFF_LANE_RUN := lane-route-7
HANDOFF_TOP_RUN := top-36
HANDOFF_SIGNOFF := $(TOP_ROOT)/build/signoff
HANDOFF_CHECKS = $(HANDOFF)/checks
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift mbist
HANDOFF_PYTHON ?= python3
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD := TMPDIR=/tmp openroad -no_init -exit -threads 1
LANE_FINAL := $(LANE_RESULTS_DIR)/6_final
TOP_FINAL := $(TOP_FINAL_RESULTS)/6_final

handoff_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
handoff_orfs_corner = $(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC))

# LEVEL VIEWS
# level, final database stem, LEF, Liberty folder
define handoff_views
	mkdir -p $(HANDOFF)/$(1)/sdc $(HANDOFF)/$(1)/constraints/$(1)
	cp $(2).gds $(HANDOFF)/$(1)/$(1).gds
	cp $(3) $(HANDOFF)/$(1)/$(1).lef
	cp $(4)/$(1)_slow.lib $(4)/$(1)_typical.lib $(4)/$(1)_fast.lib $(HANDOFF)/$(1)/
	cp $(2).v $(HANDOFF)/$(1)/$(1).v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    cp $(HANDOFF_SIGNOFF)/$(1)/timing/$$mode/$$corner/effective.sdc $(HANDOFF)/$(1)/sdc/$(1)_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done
	cp $(TOP_ROOT)/constraints/$(1)/* $(HANDOFF)/$(1)/constraints/$(1)/
	cp $(TOP_ROOT)/constraints/environment.sdc $(HANDOFF)/$(1)/constraints/
endef

# SCAN CHAINS
# Traced from the final databases, whatever stage database is newer.
handoff_chains = NAIRN_SCAN_DATABASE=$(2).odb NAIRN_SCAN_CHAIN_LIST=$(HANDOFF)/$(1)/$(1)_scan_chains.txt \
  NAIRN_SCAN_NETLIST= NAIRN_LANE_SCAN_CHAIN_LIST=$(HANDOFF)/nairn_lane/nairn_lane_scan_chains.txt \
  $(HANDOFF_OPENROAD) $(TOP_ROOT)/flow/scan_chain_list.tcl > $(HANDOFF_CHECKS)/$(1)_chain_list.log 2>&1 \
  || { tail -n 20 $(HANDOFF_CHECKS)/$(1)_chain_list.log; exit 1; }; \
  tail -n 1 $(HANDOFF_CHECKS)/$(1)_chain_list.log; \
  $(HANDOFF_PYTHON) $(TOP_ROOT)/scripts/handoff/scan_summary.py --chains $(HANDOFF)/$(1)/$(1)_scan_chains.txt \
    --out $(HANDOFF)/$(1)/$(1)_scan_chains.tsv

# MBIST MACRO MAP
# The lane's flags first, then the top's controller bits through the lanes.
HANDOFF_MBIST = $(HANDOFF_CHECKS)/mbist
MBIST_MAP_COMMAND := make mbist-map

handoff_mbist_tables = mkdir -p $(HANDOFF_MBIST) && \
  NAIRN_MBIST_DATABASE=$(LANE_FINAL).odb NAIRN_MBIST_TABLE=$(HANDOFF_MBIST)/nairn_lane.tsv \
  $(HANDOFF_OPENROAD) $(TOP_ROOT)/flow/handoff/mbist_map.tcl > $(HANDOFF_MBIST)/nairn_lane.log 2>&1 \
  || { tail -n 20 $(HANDOFF_MBIST)/nairn_lane.log; exit 1; }; \
  NAIRN_MBIST_DATABASE=$(TOP_FINAL).odb NAIRN_MBIST_TABLE=$(HANDOFF_MBIST)/nairn_lce.tsv \
  NAIRN_MBIST_LANE_TABLE=$(HANDOFF_MBIST)/nairn_lane.tsv \
  $(HANDOFF_OPENROAD) $(TOP_ROOT)/flow/handoff/mbist_map.tcl > $(HANDOFF_MBIST)/nairn_lce.log 2>&1 \
  || { tail -n 20 $(HANDOFF_MBIST)/nairn_lce.log; exit 1; }

mbist_map_rst = $(HANDOFF_PYTHON) $(TOP_ROOT)/scripts/handoff/mbist_map.py --table $(1) --out $(2) \
  --command '$(MBIST_MAP_COMMAND)' --source 'nairn_lane: final database of run $(HANDOFF_LANE_RUN)' \
  --source 'nairn_lce: final database of run $(HANDOFF_TOP_RUN)'

.PHONY: handoff handoff-manifest-bad mbist-map mbist-map-bad
handoff: top-views
	rm -rf $(HANDOFF)/nairn_lane $(HANDOFF)/nairn_lce $(HANDOFF_MBIST)
	mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_views,nairn_lane,$(LANE_FINAL),$(LANE_LEF),$(LANE_VIEWS))
	$(call handoff_views,nairn_lce,$(TOP_FINAL),$(TOP_VIEWS)/nairn_lce.lef,$(TOP_VIEWS))
	@$(call handoff_chains,nairn_lane,$(LANE_FINAL))
	@$(call handoff_chains,nairn_lce,$(TOP_FINAL))
	@$(handoff_mbist_tables)
	$(call mbist_map_rst,$(HANDOFF_MBIST)/nairn_lce.tsv,$(HANDOFF)/mbist_map.rst)
	cmp -s $(HANDOFF)/mbist_map.rst $(TOP_ROOT)/doc/mbist_map.rst || \
	  { echo "doc/mbist_map.rst differs from the final databases; run make mbist-map"; exit 1; }
	$(HANDOFF_PYTHON) $(TOP_ROOT)/scripts/handoff/manifest.py --handoff $(HANDOFF) --root $(TOP_ROOT) \
	  --level nairn_lane $(HANDOFF_LANE_RUN) $(LANE_FINAL).odb $(HANDOFF_SIGNOFF)/nairn_lane/report.json \
	  --level nairn_lce $(HANDOFF_TOP_RUN) $(TOP_FINAL).odb $(HANDOFF_SIGNOFF)/nairn_lce/report.json \
	  $(foreach file,nairn_lane.gds nairn_lane.lef nairn_lane_slow.lib nairn_lane_typical.lib nairn_lane_fast.lib, \
	    --read-by nairn_lane/$(file) nairn_lce) \
	  --read-by nairn_lane/nairn_lane.gds nairn_lane --read-by nairn_lce/nairn_lce.gds nairn_lce

# The manifest must fail on a file that the top's sign-off never read, its own LEF.
handoff-manifest-bad:
	if $(HANDOFF_PYTHON) $(TOP_ROOT)/scripts/handoff/manifest.py --handoff $(HANDOFF) --root $(TOP_ROOT) \
	  --level nairn_lce $(HANDOFF_TOP_RUN) $(TOP_FINAL).odb $(HANDOFF_SIGNOFF)/nairn_lce/report.json \
	  --read-by nairn_lce/nairn_lce.lef nairn_lce; then \
	  echo "manifest.py passed a file that sign-off did not read"; exit 1; \
	else \
	  echo "manifest.py failed on a file that sign-off did not read, as it must"; \
	fi

mbist-map:
	mkdir -p $(HANDOFF_CHECKS)
	@$(handoff_mbist_tables)
	$(call mbist_map_rst,$(HANDOFF_MBIST)/nairn_lce.tsv,$(TOP_ROOT)/doc/mbist_map.rst)

# The map must fail on a table in which bit 17's macro is given bit 16 too.
mbist-map-bad:
	mkdir -p $(HANDOFF_CHECKS)
	@$(handoff_mbist_tables)
	sed 's/^bit\t17\t/bit\t16\t/' $(HANDOFF_MBIST)/nairn_lce.tsv > $(HANDOFF_MBIST)/bad.tsv
	! cmp -s $(HANDOFF_MBIST)/bad.tsv $(HANDOFF_MBIST)/nairn_lce.tsv
	if $(call mbist_map_rst,$(HANDOFF_MBIST)/bad.tsv,$(HANDOFF_MBIST)/bad.rst); then \
	  echo "mbist_map.py passed a bit with two macros"; exit 1; \
	else \
	  echo "mbist_map.py failed on the bad table, as it must"; \
	fi

# HAND-OFF CHECKS
# Each level's abstract against its layout, and the top's GDS against the lane's.
HANDOFF_LAYER_MAP := $(ORFS_FLOW)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_BAD_LEF = $(HANDOFF_CHECKS)/bad_pin.lef

lef_check = $(HANDOFF_KLAYOUT_PYTHON) $(TOP_ROOT)/scripts/handoff/lef_gds_check.py --lef $(1) --gds $(2) \
  --cell $(3) --layer-map $(HANDOFF_LAYER_MAP)
gds_check = $(HANDOFF_KLAYOUT_PYTHON) $(TOP_ROOT)/scripts/handoff/gds_merge_check.py --parent $(TOP_FINAL).gds \
  --block $(LANE_FINAL).gds --cell nairn_lane --instances 4

.PHONY: handoff-checks handoff-checks-bad handoff-lef-check handoff-lef-check-bad
.PHONY: handoff-gds-check handoff-gds-check-bad handoff-liberty-check handoff-liberty-check-bad
handoff-checks:
	status=0; for check in handoff-lef-check handoff-gds-check handoff-liberty-check; do \
	  $(MAKE) --no-print-directory $$check || { echo "failed: $$check"; status=1; }; \
	done; exit $$status

handoff-checks-bad: handoff-lef-check-bad handoff-gds-check-bad handoff-liberty-check-bad mbist-map-bad \
  handoff-manifest-bad

handoff-lef-check:
	status=0; $(call lef_check,$(LANE_LEF),$(LANE_FINAL).gds,nairn_lane) || status=1; \
	  $(call lef_check,$(TOP_VIEWS)/nairn_lce.lef,$(TOP_FINAL).gds,nairn_lce) || status=1; exit $$status

# The check must fail on a LEF copy with wr_data[0] moved 48 nm along the edge.
handoff-lef-check-bad:
	mkdir -p $(HANDOFF_CHECKS)
	perl -pe 'if (/^  PIN wr_data\[0\]$$/../^  END wr_data\[0\]$$/) { s/RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)/sprintf("RECT  %.3f %s %.3f", $$1 + 0.048, $$2, $$3 + 0.048)/e }' \
	  $(LANE_LEF) > $(HANDOFF_BAD_LEF)
	! cmp -s $(HANDOFF_BAD_LEF) $(LANE_LEF)
	if $(call lef_check,$(HANDOFF_BAD_LEF),$(LANE_FINAL).gds,nairn_lane); then \
	  echo "lef_gds_check.py passed a moved pin"; exit 1; \
	else \
	  echo "lef_gds_check.py failed on the bad LEF, as it must"; \
	fi

handoff-gds-check:
	$(gds_check)

handoff-gds-check-bad:
	if $(gds_check) --drop-one; then \
	  echo "gds_merge_check.py passed a lane layout with a shape missing"; exit 1; \
	else \
	  echo "gds_merge_check.py failed with one shape dropped, as it must"; \
	fi

# LANE LIBERTY AGAINST THE LAYOUT
# One OpenROAD session for each corner and output load, with the libraries
# that made the view and the sign-off parasitics of that corner.
HANDOFF_LOADS := 1.44 11.52 46.08
HANDOFF_TOLERANCE := 2.0
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(foreach load,$(HANDOFF_LOADS), \
  $(HANDOFF_CHECKS)/lane_timing/$(corner)_$(load).txt))

$(HANDOFF_TIMING): $(HANDOFF_CHECKS)/lane_timing/%.txt: $(LANE_FINAL).odb $(TOP_ROOT)/flow/handoff/port_timing.tcl \
  $(TOP_ROOT)/flow/lane_views.sdc
	mkdir -p $(@D)
	cd $(TOP_ROOT) && $(MAKE) --no-print-directory -f $(ORFS_FLOW)/Makefile \
	  DESIGN_CONFIG=$(TOP_ROOT)/flow/nairn_lane/config.mk WORK_HOME=$(HANDOFF_CHECKS)/orfs NUM_CORES=1 \
	  CORNER=$(call handoff_orfs_corner,$(firstword $(subst _, ,$*))) run \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/handoff/port_timing.tcl RUN_LOG_NAME_STEM=port_timing_$* \
	  NAIRN_HANDOFF_DATABASE=$(LANE_FINAL).odb NAIRN_HANDOFF_SDC=$(TOP_ROOT)/flow/lane_views.sdc \
	  NAIRN_HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/nairn_lane/parasitics/$(firstword $(subst _, ,$*)).spef \
	  NAIRN_HANDOFF_LOAD=$(lastword $(subst _, ,$*)) NAIRN_HANDOFF_TIMING=$@.new > /dev/null
	mv $@.new $@

liberty_check = $(HANDOFF_PYTHON) $(TOP_ROOT)/scripts/handoff/liberty_check.py --cell nairn_lane \
  --liberty $(2) --timing $(filter $(HANDOFF_CHECKS)/lane_timing/$(1)_%,$(HANDOFF_TIMING)) \
  --tolerance $(HANDOFF_TOLERANCE) --report $(3)

handoff-liberty-check: $(HANDOFF_TIMING)
	status=0; $(foreach corner,$(HANDOFF_CORNERS),$(call liberty_check,$(corner), \
	  $(LANE_VIEWS)/nairn_lane_$(call handoff_view,$(corner)).lib, \
	  $(HANDOFF_CHECKS)/lane_liberty_$(corner).txt) || status=1;) exit $$status

# The check must fail on a Liberty copy whose wr_valid setup arc (rising data,
# sharpest edge) is 20 ps larger, and on one whose wr_last allows a slower
# edge than its tables reach, and must name each.
HANDOFF_BAD_LIB = $(HANDOFF_CHECKS)/bad_arc.lib
HANDOFF_BAD_LIMIT_LIB = $(HANDOFF_CHECKS)/bad_limit.lib

handoff-liberty-check-bad: $(filter $(HANDOFF_CHECKS)/lane_timing/SS_%,$(HANDOFF_TIMING))
	perl -0777 -pe 's/(pin\("wr_valid"\).*?timing_type : setup_rising;\s*rise_constraint\(view_input_transition\) \{\s*index_1\("[^"]*"\);\s*values\(")([-\d.]+)/$$1 . sprintf("%.5f", $$2 + 20)/se' \
	  $(LANE_VIEWS)/nairn_lane_slow.lib > $(HANDOFF_BAD_LIB)
	! cmp -s $(HANDOFF_BAD_LIB) $(LANE_VIEWS)/nairn_lane_slow.lib
	if $(call liberty_check,SS,$(HANDOFF_BAD_LIB),$(HANDOFF_CHECKS)/bad_arc.txt) 2> /dev/null; then \
	  echo "liberty_check.py passed a changed arc"; exit 1; \
	fi
	grep '^mismatch: wr_valid setup rise at 5 ps:' $(HANDOFF_CHECKS)/bad_arc.txt
	perl -0777 -pe 's/(pin\("wr_last"\)\s*\{\s*direction : input;\s*max_transition : )[\d.]+/$${1}500.0/s' \
	  $(LANE_VIEWS)/nairn_lane_slow.lib > $(HANDOFF_BAD_LIMIT_LIB)
	! cmp -s $(HANDOFF_BAD_LIMIT_LIB) $(LANE_VIEWS)/nairn_lane_slow.lib
	if $(call liberty_check,SS,$(HANDOFF_BAD_LIMIT_LIB),$(HANDOFF_CHECKS)/bad_limit.txt) 2> /dev/null; then \
	  echo "liberty_check.py passed an input limit beyond its tables"; exit 1; \
	fi
	grep '^mismatch: wr_last: max_transition 500.0 beyond' $(HANDOFF_CHECKS)/bad_limit.txt
	echo "liberty_check.py failed on both bad Liberty files and named the arc and the limit, as it must"
