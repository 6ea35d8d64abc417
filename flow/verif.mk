# FOUR-STATE CHECK
# Icarus runs each level from its RTL with X in every register until reset acts.
XCHECK_WORK := build/verif/xcheck

.PHONY: xcheck lane-xcheck top-xcheck xcheck-bad

xcheck: lane-xcheck top-xcheck xcheck-bad

lane-xcheck:
	python3 scripts/xcheck.py lane --out $(XCHECK_WORK)/lane

top-xcheck:
	python3 scripts/xcheck.py top --out $(XCHECK_WORK)/top

# The check must fail on a lane whose cmp_valid_q has lost its reset: a copy of
# the write control without that one line is simulated in place of the RTL file.
XCHECK_BAD := $(XCHECK_WORK)/bad/lane_write_ctrl.sv

xcheck-bad:
	mkdir -p $(dir $(XCHECK_BAD))
	sed '/^      cmp_valid_q <= 1.b0;$$/d' rtl/lane/lane_write_ctrl.sv > $(XCHECK_BAD)
	test "$$(diff rtl/lane/lane_write_ctrl.sv $(XCHECK_BAD) | grep -c '^<')" = 1
	if python3 scripts/xcheck.py lane --replace rtl/lane/lane_write_ctrl.sv=$(XCHECK_BAD) \
	    --out $(XCHECK_WORK)/bad/run; then \
	  echo "xcheck.py passed a lane with a control register left unreset"; exit 1; \
	else \
	  echo "xcheck.py failed on the unreset control register, as it must"; \
	fi
