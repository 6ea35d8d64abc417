# FLAT TIMING
# Both levels' sign-off layouts are timed together, one sta session for each
# corner and mode, two sessions at a time. Run top-signoff first.
FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_OUT := build/flat
FLAT_JOBS ?= 2

.PHONY: flat-timing flat-timing-bad

flat-timing:
	cd $(FLAT_ROOT) && python3 scripts/flat_timing.py --out $(FLAT_OUT) --jobs $(FLAT_JOBS)

# The check must fail on a missing lane SPEF, on a clock whose setup
# uncertainty is raised by 600 ps, and on a top SPEF without every second
# net, each for its own reason.
FLAT_BAD := $(FLAT_OUT)/bad

flat-timing-bad:
	mkdir -p $(FLAT_ROOT)/$(FLAT_BAD)
	printf 'source constraints/nairn_lce/func.sdc\nset_clock_uncertainty -setup 628 [get_clocks clk]\n' \
	  > $(FLAT_ROOT)/$(FLAT_BAD)/tight.sdc
	cd $(FLAT_ROOT) && python3 scripts/flat_timing.py --out $(FLAT_BAD)/missing_spef --corners SS --modes func \
	  --set FLAT_LANE_SPEF=$(FLAT_BAD)/missing.spef; \
	if [ $$? -eq 0 ] || ! grep -q '^flat: error cannot read SPEF' $(FLAT_BAD)/missing_spef/SS/func.log; then \
	  echo "flat timing did not fail on a missing SPEF"; exit 1; \
	fi
	cd $(FLAT_ROOT) && python3 scripts/flat_timing.py --out $(FLAT_BAD)/tight_clock --corners SS --modes func \
	  --set FLAT_SDC=$(FLAT_BAD)/tight.sdc; \
	if [ $$? -eq 0 ] || ! grep -q '^flat: FAIL .*setup' $(FLAT_BAD)/tight_clock/SS/func.log; then \
	  echo "flat timing did not fail on a tightened clock"; exit 1; \
	fi
	awk '/^\*D_NET/ { skip = ++count % 2 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(FLAT_ROOT)/build/signoff/nairn_lce/parasitics/SS.spef > $(FLAT_ROOT)/$(FLAT_BAD)/half.spef
	cd $(FLAT_ROOT) && python3 scripts/flat_timing.py --out $(FLAT_BAD)/half_spef --corners SS --modes func \
	  --set FLAT_TOP_SPEF=$(FLAT_BAD)/half.spef; \
	if [ $$? -eq 0 ] || ! grep -q '^flat: FAIL unannotated' $(FLAT_BAD)/half_spef/SS/func.log; then \
	  echo "flat timing did not fail on a SPEF without half its nets"; exit 1; \
	fi
	@echo "flat timing failed on all three bad inputs, as it must"
