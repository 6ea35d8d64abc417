# REPORTS
# The generated tables of doc/reports.rst and doc/port_budgets.rst. They are
# read from the sign-off outputs of both levels, the own checks and flat
# timing, and from one timing session of our own a level and corner (bank
# pins and ports) and one flat session a corner (lane pins). Run the two
# sign-offs, own-checks and flat-timing first. REPORTS_WRAP may prefix every
# timing session, for example with a memory cap.
REPORTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REPORTS_BUILD ?= $(REPORTS_ROOT)/build/reports
REPORTS_MEASURE := $(REPORTS_BUILD)/measure
REPORTS_WRAP ?=
REPORTS_LANE_RUN ?= lane-route-7
REPORTS_TOP_RUN ?= top-36
REPORTS_CORNERS := SS FF
REPORTS_LEVEL_SCRIPTS := $(addprefix $(REPORTS_ROOT)/scripts/reports/,measure.py level_timing.tcl)
REPORTS_FLAT_SCRIPTS := $(addprefix $(REPORTS_ROOT)/scripts/reports/,measure.py flat_pins.tcl) \
  $(REPORTS_ROOT)/flow/flat_timing.tcl
reports_final = $(REPORTS_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(FINAL_VARIANT_$(1))/6_final.odb
reports_spef = $(REPORTS_ROOT)/build/signoff/$(1)/parasitics/$(2).spef
reports_measure = cd $(REPORTS_ROOT) && $(REPORTS_WRAP) $(PYTHON) scripts/reports/measure.py

# MEASUREMENTS
define reports_level
$(REPORTS_MEASURE)/$(1)_%_func.txt: $(call reports_final,$(1)) $(call reports_spef,$(1),%) $(REPORTS_LEVEL_SCRIPTS) \
  $(wildcard $(REPORTS_ROOT)/constraints/$(1)/*.sdc) $(REPORTS_ROOT)/constraints/environment.sdc
	$$(reports_measure) level --level $(1) --db $(call reports_final,$(1)) \
	  --spef $(call reports_spef,$(1),$$*) --corner $$* --out $$@
endef
$(eval $(call reports_level,nairn_lane))
$(eval $(call reports_level,nairn_lce))

$(REPORTS_MEASURE)/flat_%_func.txt: $(call reports_spef,nairn_lane,%) $(call reports_spef,nairn_lce,%) \
  $(REPORTS_ROOT)/build/signoff/nairn_lane/layout/final.v $(REPORTS_ROOT)/build/signoff/nairn_lce/layout/final.v \
  $(REPORTS_FLAT_SCRIPTS) $(wildcard $(REPORTS_ROOT)/constraints/nairn_lce/*.sdc)
	$(reports_measure) flat --corner $* --out $@

REPORTS_MEASUREMENTS := $(foreach corner,$(REPORTS_CORNERS),$(addprefix $(REPORTS_MEASURE)/, \
  nairn_lane_$(corner)_func.txt nairn_lce_$(corner)_func.txt flat_$(corner)_func.txt))

# TABLES
reports_tables = cd $(REPORTS_ROOT) && $(PYTHON) scripts/reports/tables.py \
  --lane-run $(REPORTS_LANE_RUN) --top-run $(REPORTS_TOP_RUN)

.PHONY: reports-measure reports reports-bad
reports-measure: $(REPORTS_MEASUREMENTS)

reports: reports-measure
	$(reports_tables) --measure $(REPORTS_MEASURE)

# BAD INPUTS
# The generator must fail on a measurement with a line it cannot read and on
# a sign-off folder that is not there, and write no document either time.
REPORTS_BAD := $(REPORTS_BUILD)/bad

reports-bad: reports-measure
	rm -rf $(REPORTS_BAD)
	mkdir -p $(REPORTS_BAD)/measure
	cp $(REPORTS_MEASUREMENTS) $(REPORTS_BAD)/measure/
	sed -i '0,/^bank_pin /s/^bank_pin \(\S*\) \(\S*\) \S*/bank_pin \1 \2 slow/' $(REPORTS_BAD)/measure/nairn_lane_SS_func.txt
	! cmp -s $(REPORTS_BAD)/measure/nairn_lane_SS_func.txt $(REPORTS_MEASURE)/nairn_lane_SS_func.txt
	$(reports_tables) --measure $(REPORTS_BAD)/measure \
	  --out $(REPORTS_BAD)/unreadable > $(REPORTS_BAD)/unreadable.log; \
	if [ $$? -eq 0 ] || ! grep -q "^FAIL  reports  cannot parse 'slow'" $(REPORTS_BAD)/unreadable.log; then \
	  cat $(REPORTS_BAD)/unreadable.log; echo "tables.py did not fail on an unreadable line"; exit 1; fi
	$(reports_tables) --measure $(REPORTS_MEASURE) \
	  --signoff $(REPORTS_BAD)/no_signoff --out $(REPORTS_BAD)/missing \
	  > $(REPORTS_BAD)/missing.log; \
	if [ $$? -eq 0 ] || ! grep -q '^FAIL  reports  missing input' $(REPORTS_BAD)/missing.log; then \
	  cat $(REPORTS_BAD)/missing.log; echo "tables.py did not fail on a missing input"; exit 1; fi
	test ! -e $(REPORTS_BAD)/unreadable && test ! -e $(REPORTS_BAD)/missing
	@echo "tables.py failed on both bad inputs and wrote nothing, as it must"
