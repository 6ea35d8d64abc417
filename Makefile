# BUILD
# Every result under build/ is rebuilt from committed files; build/ may be a link.
SHELL := /bin/bash
PYTHON ?= python3

include flow/flow.mk
include flow/top.mk
include flow/checks.mk
include flow/verif.mk
include flow/flat.mk
include flow/scan.mk
include flow/power.mk
include flow/handoff.mk
include flow/reports.mk
include flow/chip.mk
include flow/eco.mk
include flow/bench_bad.mk

.PHONY: test model-test bench signoff lane-signoff top-signoff cases

# The landing checks: model tests, benches and mutants, the lane flow through
# global placement with its checks, and early sign-off of both levels.
test:
	$(PYTHON) scripts/run_ci.py

model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py' -v

# Test inputs are generated from the reference model and committed.
cases:
	$(PYTHON) tests/gen_lane_cases.py
	$(PYTHON) tests/gen_top_cases.py

bench:
	signoff run signoff/nairn_lane.toml --only lock,design,bench --out build/signoff/bench_lane
	signoff run signoff/nairn_lce.toml --only lock,design,bench --out build/signoff/bench_top

lane-signoff:
	signoff run signoff/nairn_lane.toml --out build/signoff/nairn_lane

top-signoff:
	signoff run signoff/nairn_lce.toml --out build/signoff/nairn_lce

# Both levels from a clean checkout to GDS and the hand-off views, then the
# command at each level and the project's own scripts. Every step runs even
# when one before it fails, and the target fails if any did. The top is built
# by a second make, which finds the lane's final database that did not exist
# when this one started.
SIGNOFF_STEPS := lane-signoff top-signoff lane-scan-chains top-scan-chains lane-scan-shift \
  top-scan-shift lane-own-checks top-own-checks flat-timing lane-idle-ratio top-idle-ratio lane-idle-power \
  top-idle-power xcheck chip-mbist chip-mbist-stuck chip-scan-shift chip-capture-clk chip-capture-aclk \
  handoff handoff-checks mbist-map reports-measure reports

signoff:
	$(MAKE) lane-final
	$(MAKE) top-final top-views
	status=0; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) $$step || { echo "failed: $$step"; status=1; }; \
	done; exit $$status

# The floorplan check must fail on a layout with a pin on the wrong edge:
# wr_data[0] is moved from the north edge to the south edge in a copy of the DEF.
LANE_BAD_DEF := $(LANE_WORK)/bad_pin.def

lane-floorplan-check-bad: $(LANE_RESULTS)/3_place.odb
	sed '/^ *- wr_data\[0\] + NET/,/FIXED/ s/+ FIXED ( \([0-9]*\) [0-9]* ) N/+ FIXED ( \1 96 ) N/' \
	  $(LANE_RESULTS)/3_place.def > $(LANE_BAD_DEF)
	! cmp -s $(LANE_BAD_DEF) $(LANE_RESULTS)/3_place.def
	if python3 scripts/check_floorplan.py --level nairn_lane --def $(LANE_BAD_DEF) --config $(LANE_CONFIG); then \
	  echo "check_floorplan.py passed a pin on the wrong edge"; exit 1; \
	else \
	  echo "check_floorplan.py failed on the bad DEF, as it must"; \
	fi

.PHONY: lane-floorplan-check-bad
