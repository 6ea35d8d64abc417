# WHOLE-CHIP SIMULATIONS
# The top's final netlist with its four lanes bound to the lane's final
# netlist and the banks to their model, in Icarus Verilog. Each run takes one
# thread and at most 4.7 GB of memory.
CHIP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHIP_WORK := $(CHIP_ROOT)/build/chip_sim
CHIP_PYTHON ?= python3
CHIP_SIM := $(CHIP_PYTHON) $(CHIP_ROOT)/scripts/chip_sim.py
CHIP_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
CHIP_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
CHIP_NETLISTS := --top-netlist $(CHIP_TOP_NETLIST) --lane-netlist $(CHIP_LANE_NETLIST)
CHIP_BENCH_FILES := $(CHIP_ROOT)/scripts/chip_sim.py $(CHIP_ROOT)/tb/models/fakeregfile_128x64.sv \
  $(wildcard $(CHIP_ROOT)/tb/chip/*.sv)

# CHAIN LISTS
# Traced by the scan targets from both final databases into this folder, so
# that the hand-off lists stay as they are.
CHIP_CHAINS := $(CHIP_WORK)/chains/nairn_lce_scan_chains.txt

$(CHIP_CHAINS): $(LANE_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory top-scan-chains SCAN_WORK=$(CHIP_WORK)/chains SCAN_HANDOFF=$(CHIP_WORK)/chains \
	  LANE_SCAN_DATABASE=$(LANE_RESULTS)/6_final.odb TOP_SCAN_DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb

# MBIST
# Bit 9 is u_lane2's bank 1 and bit 21 merge bank 5, where the stuck runs plant
# their faults. CHIP_RTL_REVISION takes the RTL runs from a commit, such as the
# one that the netlists were built from, instead of the working tree.
CHIP_STUCK_FLAGS := 200200
CHIP_RTL_REVISION ?=
CHIP_RTL := --design rtl $(if $(CHIP_RTL_REVISION),--rtl-revision $(CHIP_RTL_REVISION))
CHIP_RTL_RUN := rtl$(if $(CHIP_RTL_REVISION),_$(CHIP_RTL_REVISION))

$(CHIP_WORK)/mbist_$(CHIP_RTL_RUN)/mbist.log: $(TOP_RTL) $(CHIP_BENCH_FILES)
	$(CHIP_SIM) mbist $(CHIP_RTL) --work $(@D)

$(CHIP_WORK)/mbist_$(CHIP_RTL_RUN)_stuck/mbist.log: $(TOP_RTL) $(CHIP_BENCH_FILES)
	$(CHIP_SIM) mbist $(CHIP_RTL) --stuck --work $(@D)

$(CHIP_WORK)/mbist_netlist/mbist.log: $(CHIP_TOP_NETLIST) $(CHIP_LANE_NETLIST) $(CHIP_BENCH_FILES)
	$(CHIP_SIM) mbist --design netlist $(CHIP_NETLISTS) --work $(@D)

$(CHIP_WORK)/mbist_netlist_stuck/mbist.log: $(CHIP_TOP_NETLIST) $(CHIP_LANE_NETLIST) $(CHIP_BENCH_FILES)
	$(CHIP_SIM) mbist --design netlist --stuck $(CHIP_NETLISTS) --work $(@D)

.PHONY: chip-mbist chip-mbist-stuck chip-mbist-bad
chip-mbist: $(CHIP_WORK)/mbist_$(CHIP_RTL_RUN)/mbist.log $(CHIP_WORK)/mbist_netlist/mbist.log
	$(CHIP_SIM) mbist-judge --expect-fail 000000 --log rtl=$(word 1,$^) --log netlist=$(word 2,$^)

chip-mbist-stuck: $(CHIP_WORK)/mbist_$(CHIP_RTL_RUN)_stuck/mbist.log $(CHIP_WORK)/mbist_netlist_stuck/mbist.log
	$(CHIP_SIM) mbist-judge --expect-fail $(CHIP_STUCK_FLAGS) --log rtl=$(word 1,$^) --log netlist=$(word 2,$^)

# The judge must fail on the netlist's stuck run when told to expect the lane flag alone.
chip-mbist-bad: $(CHIP_WORK)/mbist_netlist_stuck/mbist.log
	$(CHIP_SIM) mbist-judge --expect-fail $(CHIP_STUCK_FLAGS) --log netlist=$<
	set -o pipefail; if $(CHIP_SIM) mbist-judge --expect-fail 000200 --log netlist=$< | tee $(CHIP_WORK)/mbist_bad.log; then \
	  echo "chip_sim.py passed MBIST flags that differ from the expected ones"; exit 1; fi
	grep -q 'bits \[21\] differ' $(CHIP_WORK)/mbist_bad.log
	@echo "chip_sim.py failed on the wrong expected flags, as it must"

# SCAN SHIFT
# Every chain through the top's ports, lane chains included, by the scan bench of the levels.
.PHONY: chip-scan-shift chip-scan-shift-bad
chip-scan-shift: $(CHIP_CHAINS)
	$(CHIP_PYTHON) $(CHIP_ROOT)/scripts/scan_shift.py --chains $(CHIP_CHAINS) --netlist $(CHIP_TOP_NETLIST) \
	  --macro-netlist $(CHIP_LANE_NETLIST) --work $(CHIP_WORK)/scan_shift

# Ports 5 and 26 feed chain 5 of lanes 0 and 1, which have the same length,
# so only the data shows the swap.
chip-scan-shift-bad: $(CHIP_CHAINS)
	mkdir -p $(CHIP_WORK)/scan_shift_bad
	$(CHIP_SIM) swap-scan-ports --netlist $(CHIP_TOP_NETLIST) --ports 5 26 \
	  --out $(CHIP_WORK)/scan_shift_bad/nairn_lce_swapped.v
	set -o pipefail; if $(CHIP_PYTHON) $(CHIP_ROOT)/scripts/scan_shift.py --chains $(CHIP_CHAINS) \
	  --netlist $(CHIP_WORK)/scan_shift_bad/nairn_lce_swapped.v --macro-netlist $(CHIP_LANE_NETLIST) \
	  --work $(CHIP_WORK)/scan_shift_bad/run | tee $(CHIP_WORK)/scan_shift_bad/result.log; then \
	  echo "scan_shift.py passed a chip with two scan_in ports swapped"; exit 1; fi
	grep -q 'scan_out\[5\]' $(CHIP_WORK)/scan_shift_bad/result.log
	grep -q 'scan_out\[26\]' $(CHIP_WORK)/scan_shift_bad/result.log
	@echo "scan_shift.py failed on the swapped scan_in ports, as it must"

# SCAN CAPTURE
# A pseudo-random load, one pulse of one clock with scan_en low, and the
# unload, checked against a second simulation that forces the same state onto
# the flops and reads every D.
.PHONY: chip-capture-clk chip-capture-aclk chip-capture-bad
chip-capture-clk: $(CHIP_CHAINS)
	$(CHIP_SIM) capture --clock clk --seed 1 --chains $(CHIP_CHAINS) $(CHIP_NETLISTS) --work $(CHIP_WORK)/capture_clk

chip-capture-aclk: $(CHIP_CHAINS)
	$(CHIP_SIM) capture --clock aclk --seed 2 --chains $(CHIP_CHAINS) $(CHIP_NETLISTS) --work $(CHIP_WORK)/capture_aclk

# The comparison of the clk capture must fail once one expected bit is flipped.
chip-capture-bad:
	$(CHIP_SIM) capture-judge --chains $(CHIP_CHAINS) --work $(CHIP_WORK)/capture_clk
	set -o pipefail; if $(CHIP_SIM) capture-judge --flip --chains $(CHIP_CHAINS) --work $(CHIP_WORK)/capture_clk \
	  | tee $(CHIP_WORK)/capture_bad.log; then \
	  echo "chip_sim.py passed a capture against a flipped expected bit"; exit 1; fi
	grep -q 'bits checked, 1 wrong: FAIL' $(CHIP_WORK)/capture_bad.log
	@echo "chip_sim.py failed on the flipped expected bit, as it must"
