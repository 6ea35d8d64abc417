# OWN CHECKS
# Targets that sign-off does not measure: bank-path slack, SLVT share,
# utilization, clock skew and insertion, clock-tree slew. Each level is
# measured once per corner and mode, and the checks judge the measurements.
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK := $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS = $(CHECKS_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(FINAL_VARIANT_$(1))
CHECK_CORNERS := SS TT FF
CHECK_MODES := func shift mbist
CHECK_RUNS := $(foreach corner,$(CHECK_CORNERS),$(addprefix $(corner)_,$(CHECK_MODES)))
CHECK_SCRIPTS := $(addprefix $(CHECKS_ROOT)/,flow/checks/timing.tcl flow/checks/cells.tcl \
  scripts/checks/measure.py scripts/checks/common.py)
own_check = cd $(CHECKS_ROOT) && python3 scripts/checks/$(1)

# Final layouts, with sign-off's parasitics (one SPEF a corner). Leave the
# SPEF folder empty to estimate parasitics from the database's routes, or set
# the netlist to time sign-off's netlist instead of the database.
LANE_CHECK_DB ?= $(call CHECKS_RESULTS,nairn_lane)/6_final.odb
LANE_CHECK_SPEF ?= $(CHECKS_ROOT)/build/signoff/nairn_lane/parasitics
LANE_CHECK_NETLIST ?=
TOP_CHECK_DB ?= $(call CHECKS_RESULTS,nairn_lce)/6_final.odb
TOP_CHECK_SPEF ?= $(CHECKS_ROOT)/build/signoff/nairn_lce/parasitics
TOP_CHECK_NETLIST ?=
TOP_CHECK_VIEWS ?= $(CHECKS_ROOT)/build/flow/nairn_lane/views

# MEASUREMENTS
# $(1) level, $(2) database, $(3) SPEF folder, $(4) netlist, $(5) work folder,
# $(6) further measure options. The lane views are no prerequisite, because
# the top's flow rebuilds them from the latest lane database, so a new view
# is measured only after build/checks/nairn_lce is removed.
define check_measurements
$(5)/cells.txt: $(2) $(CHECK_SCRIPTS)
	$$(call own_check,measure.py) cells --level $(1) --db $(2) --out $$@

$(addprefix $(5)/,$(addsuffix .txt,$(CHECK_RUNS))): $(5)/%.txt: $(2) $(CHECK_SCRIPTS) \
  $(wildcard $(CHECKS_ROOT)/constraints/$(1)/*.sdc) $(CHECKS_ROOT)/constraints/environment.sdc \
  $(if $(3),$(foreach corner,$(CHECK_CORNERS),$(3)/$(corner).spef)) $(4)
	$$(call own_check,measure.py) timing --level $(1) $(if $(4),--netlist $(4),--db $(2)) \
	  --corner $$(firstword $$(subst _, ,$$*)) --mode $$(lastword $$(subst _, ,$$*)) \
	  $(if $(3),--spef $(3)/$$(firstword $$(subst _, ,$$*)).spef) $(6) --out $$@
endef

LANE_CHECK_WORK := $(CHECKS_WORK)/nairn_lane
TOP_CHECK_WORK := $(CHECKS_WORK)/nairn_lce
$(eval $(call check_measurements,nairn_lane,$(LANE_CHECK_DB),$(LANE_CHECK_SPEF),$(LANE_CHECK_NETLIST),$(LANE_CHECK_WORK),))
$(eval $(call check_measurements,nairn_lce,$(TOP_CHECK_DB),$(TOP_CHECK_SPEF),$(TOP_CHECK_NETLIST),$(TOP_CHECK_WORK),--lane-views $(TOP_CHECK_VIEWS)))

# CHECKS
# Every check runs even when one before it fails, and the target fails if any did.
own_check_level = status=0; \
	$(call own_check,sram_slack.py) $(1)/SS_func.txt || status=1; \
	$(call own_check,vt_share.py) $(2) || status=1; \
	$(call own_check,utilization.py) $(1)/cells.txt --config flow/$(3)/config.mk || status=1; \
	$(call own_check,clock_skew.py) $(addprefix $(1)/,$(addsuffix _func.txt,$(CHECK_CORNERS))) || status=1; \
	$(call own_check,clock_slew.py) $(addprefix $(1)/,$(addsuffix .txt,$(CHECK_RUNS))) || status=1; \
	exit $$status

.PHONY: lane-own-checks top-own-checks own-checks own-checks-bad
lane-own-checks: $(LANE_CHECK_WORK)/cells.txt $(addprefix $(LANE_CHECK_WORK)/,$(addsuffix .txt,$(CHECK_RUNS)))
	$(call own_check_level,$(LANE_CHECK_WORK),$(LANE_CHECK_WORK)/cells.txt,nairn_lane)

# The chip's SLVT share counts four lanes, so the top reads the lane's cells too.
top-own-checks: $(TOP_CHECK_WORK)/cells.txt $(LANE_CHECK_WORK)/cells.txt \
  $(addprefix $(TOP_CHECK_WORK)/,$(addsuffix .txt,$(CHECK_RUNS)))
	$(call own_check_level,$(TOP_CHECK_WORK),$(LANE_CHECK_WORK)/cells.txt $(TOP_CHECK_WORK)/cells.txt,nairn_lce)

own-checks: lane-own-checks top-own-checks

# BAD INPUTS
# Each check must fail on a lane input made bad on purpose, and fail on the
# item that the fault touches. A pass, or a failure elsewhere, stops the target.
OWN_BAD_WORK := $(CHECKS_WORK)/bad
OWN_BAD_SPEF = $(if $(LANE_CHECK_SPEF),--spef $(LANE_CHECK_SPEF)/$(1).spef)
own_bad_layout = cd $(CHECKS_ROOT) && CHECK_DB=$(LANE_CHECK_DB) CHECK_FAULT=$(1) CHECK_OUT=$(OWN_BAD_WORK)/$(1).odb \
  timeout 1800 openroad -no_init -no_splash -threads 1 -exit flow/checks/bad_layout.tcl > $(OWN_BAD_WORK)/$(1).log 2>&1
own_expect_failure = { $(2) > $(OWN_BAD_WORK)/$(1).out; status=$$?; cat $(OWN_BAD_WORK)/$(1).out; \
  if [ $$status -eq 0 ] || ! grep -q '^FAIL  $(3)' $(OWN_BAD_WORK)/$(1).out; then \
    echo "$(1): the check did not fail on $(3)"; exit 1; fi; echo "$(1): failed on the bad input, as it must"; }

own-checks-bad: $(LANE_CHECK_DB)
	mkdir -p $(OWN_BAD_WORK)
	@# a missing measurement
	$(call own_expect_failure,missing,$(call own_check,sram_slack.py) $(OWN_BAD_WORK)/none.txt,sram_slack/input)
	@# banks three times slower than their view
	$(call own_check,measure.py) timing --level nairn_lane --db $(LANE_CHECK_DB) --corner SS --mode func \
	  $(call OWN_BAD_SPEF,SS) --sdc flow/checks/bad_slow_banks.tcl --out $(OWN_BAD_WORK)/slow_banks.txt
	$(call own_expect_failure,slow_banks,$(call own_check,sram_slack.py) $(OWN_BAD_WORK)/slow_banks.txt,sram_slack/out/)
	@# every cell that has an SLVT twin swapped to it
	$(call own_bad_layout,slvt)
	$(call own_check,measure.py) cells --level nairn_lane --db $(OWN_BAD_WORK)/slvt.odb --out $(OWN_BAD_WORK)/slvt.txt
	$(call own_expect_failure,slvt,$(call own_check,vt_share.py) $(OWN_BAD_WORK)/slvt.txt,slvt_share/nairn_lane)
	@# a third more cell area
	$(call own_bad_layout,crowd)
	$(call own_check,measure.py) cells --level nairn_lane --db $(OWN_BAD_WORK)/crowd.odb --out $(OWN_BAD_WORK)/crowd.txt
	$(call own_expect_failure,crowd,$(call own_check,utilization.py) $(OWN_BAD_WORK)/crowd.txt --config flow/nairn_lane/config.mk,utilization/nairn_lane)
	@# sixteen buffers in front of one bank clock pin
	$(call own_bad_layout,late_bank_clock)
	$(call own_check,measure.py) timing --level nairn_lane --db $(OWN_BAD_WORK)/late_bank_clock.odb --corner TT --mode func \
	  $(call OWN_BAD_SPEF,TT) --out $(OWN_BAD_WORK)/late_bank_clock.txt
	$(call own_expect_failure,late_bank_clock,$(call own_check,clock_skew.py) --corners TT $(OWN_BAD_WORK)/late_bank_clock.txt,clock_skew/nairn_lane/TT/.*/rclk)
	@# the weakest buffer throughout the clock tree
	$(call own_bad_layout,weak_clock)
	$(call own_check,measure.py) timing --level nairn_lane --db $(OWN_BAD_WORK)/weak_clock.odb --corner TT --mode func \
	  $(call OWN_BAD_SPEF,TT) --out $(OWN_BAD_WORK)/weak_clock.txt
	$(call own_expect_failure,weak_clock,$(call own_check,clock_slew.py) --corners TT --modes func $(OWN_BAD_WORK)/weak_clock.txt,clock_slew/nairn_lane/TT/func)
