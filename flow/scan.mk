# SCAN CHAIN LISTS AND SHIFT SIMULATION
# Chain lists are traced from the latest stage database of each level, the
# final one whenever it exists, and go to build/handoff. The netlists are written from the same database, except
# that a level's sign-off netlist is used once it exists beside 6_final.odb.
SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_WORK := $(SCAN_ROOT)/build/scan
SCAN_HANDOFF := $(SCAN_ROOT)/build/handoff
SCAN_STAGES := 6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_6_place_repair_timing.odb 3_place.odb
SCAN_OPENROAD := TMPDIR=/tmp openroad -no_init -exit -threads 1
SCAN_PYTHON ?= python3

scan_newest_stage = $(firstword $(wildcard $(addprefix $(1)/,$(SCAN_STAGES))))

LANE_SCAN_DATABASE ?= $(call scan_newest_stage,$(SCAN_ROOT)/build/flow/nairn_lane/results/asap7/nairn_lane/base)
TOP_SCAN_DATABASE ?= $(firstword $(call scan_newest_stage,$(SCAN_ROOT)/build/flow/nairn_lce/results/asap7/nairn_lce/eco) \
  $(call scan_newest_stage,$(SCAN_ROOT)/build/flow/nairn_lce/results/asap7/nairn_lce/base))
LANE_SCAN_CHAINS := $(SCAN_HANDOFF)/nairn_lane_scan_chains.txt
TOP_SCAN_CHAINS := $(SCAN_HANDOFF)/nairn_lce_scan_chains.txt

scan_signoff_netlist = $(if $(filter %/6_final.odb,$(2)),$(wildcard $(SCAN_ROOT)/build/signoff/$(1)/layout/final.v))
LANE_SCAN_NETLIST ?= $(or $(call scan_signoff_netlist,nairn_lane,$(LANE_SCAN_DATABASE)),$(SCAN_WORK)/nairn_lane/nairn_lane.v)
TOP_SCAN_NETLIST ?= $(or $(call scan_signoff_netlist,nairn_lce,$(TOP_SCAN_DATABASE)),$(SCAN_WORK)/nairn_lce/nairn_lce.v)

# chain list: level, database, output file, netlist written beside it
scan_chain_list = test -n "$(2)" || { echo "no stage database for $(1)"; exit 1; }; \
  mkdir -p $(SCAN_HANDOFF) $(SCAN_WORK)/$(1) && \
  NAIRN_SCAN_DATABASE=$(2) NAIRN_SCAN_CHAIN_LIST=$(3) NAIRN_SCAN_NETLIST=$(4) \
  NAIRN_LANE_SCAN_CHAIN_LIST=$(LANE_SCAN_CHAINS) \
  $(SCAN_OPENROAD) $(SCAN_ROOT)/flow/scan_chain_list.tcl > $(SCAN_WORK)/$(1)/chain_list.log 2>&1; \
  status=$$?; tail -n 20 $(SCAN_WORK)/$(1)/chain_list.log | grep -v '^\[INFO ORD\|^OpenROAD\|^Features\|^This program\|^Components'; \
  exit $$status

.PHONY: lane-scan-chains top-scan-chains lane-scan-shift top-scan-shift
.PHONY: lane-scan-chains-bad top-scan-chains-bad lane-scan-shift-bad top-scan-shift-bad

# CHAIN LISTS
lane-scan-chains:
	@$(call scan_chain_list,nairn_lane,$(LANE_SCAN_DATABASE),$(LANE_SCAN_CHAINS),$(SCAN_WORK)/nairn_lane/nairn_lane.v)

top-scan-chains: lane-scan-chains
	@$(call scan_chain_list,nairn_lce,$(TOP_SCAN_DATABASE),$(TOP_SCAN_CHAINS),$(SCAN_WORK)/nairn_lce/nairn_lce.v)

# SHIFT AND CAPTURE
lane-scan-shift: lane-scan-chains
	$(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_shift.py --chains $(LANE_SCAN_CHAINS) \
	  --netlist $(LANE_SCAN_NETLIST) --work $(SCAN_WORK)/nairn_lane/shift

top-scan-shift: top-scan-chains
	$(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_shift.py --chains $(TOP_SCAN_CHAINS) \
	  --netlist $(TOP_SCAN_NETLIST) --macro-netlist $(LANE_SCAN_NETLIST) --work $(SCAN_WORK)/nairn_lce/shift

# BAD INPUTS
# The chain list must fail on a database copy whose first scan flop fed by
# another flop takes SI from its own D net, and on a copy in which scan_in[0]
# also drives a flop's D pin. The simulation must fail on a netlist
# copy with the SI pins of two flops of one chain swapped, which cuts that
# chain short and leaves the flops between them in a loop.
define scan_expect_failure
	if ( $(1) ); then echo "$(2) passed a bad input"; exit 1; else echo "$(2) failed on the bad input, as it must"; fi
endef

lane-scan-chains-bad: lane-scan-chains
	mkdir -p $(SCAN_WORK)/nairn_lane_bad
	NAIRN_SCAN_DATABASE=$(LANE_SCAN_DATABASE) NAIRN_SCAN_BAD_DATABASE=$(SCAN_WORK)/nairn_lane_bad/broken.odb \
	  $(SCAN_OPENROAD) $(SCAN_ROOT)/tb/scan/break_scan_chain.tcl | grep 'SI of'
	@$(call scan_expect_failure,$(call scan_chain_list,nairn_lane_bad,$(SCAN_WORK)/nairn_lane_bad/broken.odb,$(SCAN_WORK)/nairn_lane_bad/chains.txt,),scan_chain_list.tcl)
	NAIRN_SCAN_DATABASE=$(LANE_SCAN_DATABASE) NAIRN_SCAN_BAD_DATABASE=$(SCAN_WORK)/nairn_lane_bad/extra_load.odb \
	  $(SCAN_OPENROAD) $(SCAN_ROOT)/tb/scan/extra_scan_load.tcl | grep 'D of'
	@$(call scan_expect_failure,$(call scan_chain_list,nairn_lane_bad_load,$(SCAN_WORK)/nairn_lane_bad/extra_load.odb,$(SCAN_WORK)/nairn_lane_bad/extra_load.txt,),scan_chain_list.tcl)
	grep -q 'scan chain error: scan_in\[0\]: reaches' $(SCAN_WORK)/nairn_lane_bad_load/chain_list.log

top-scan-chains-bad: top-scan-chains
	mkdir -p $(SCAN_WORK)/nairn_lce_bad
	NAIRN_SCAN_DATABASE=$(TOP_SCAN_DATABASE) NAIRN_SCAN_BAD_DATABASE=$(SCAN_WORK)/nairn_lce_bad/broken.odb \
	  $(SCAN_OPENROAD) $(SCAN_ROOT)/tb/scan/break_scan_chain.tcl | grep 'SI of'
	@$(call scan_expect_failure,$(call scan_chain_list,nairn_lce_bad,$(SCAN_WORK)/nairn_lce_bad/broken.odb,$(SCAN_WORK)/nairn_lce_bad/chains.txt,),scan_chain_list.tcl)

lane-scan-shift-bad: lane-scan-chains
	mkdir -p $(SCAN_WORK)/nairn_lane_bad
	$(SCAN_PYTHON) $(SCAN_ROOT)/tb/scan/swap_scan_inputs.py --netlist $(LANE_SCAN_NETLIST) \
	  --chains $(LANE_SCAN_CHAINS) --chain 0 --out $(SCAN_WORK)/nairn_lane_bad/swapped.v
	@$(call scan_expect_failure,$(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_shift.py --chains $(LANE_SCAN_CHAINS) \
	  --netlist $(SCAN_WORK)/nairn_lane_bad/swapped.v --work $(SCAN_WORK)/nairn_lane_bad/shift,scan_shift.py)

# The top's own chains start after the lanes' 84.
top-scan-shift-bad: top-scan-chains
	mkdir -p $(SCAN_WORK)/nairn_lce_bad
	$(SCAN_PYTHON) $(SCAN_ROOT)/tb/scan/swap_scan_inputs.py --netlist $(TOP_SCAN_NETLIST) \
	  --chains $(TOP_SCAN_CHAINS) --chain 84 --out $(SCAN_WORK)/nairn_lce_bad/swapped.v
	@$(call scan_expect_failure,$(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_shift.py --chains $(TOP_SCAN_CHAINS) \
	  --netlist $(SCAN_WORK)/nairn_lce_bad/swapped.v --macro-netlist $(LANE_SCAN_NETLIST) \
	  --work $(SCAN_WORK)/nairn_lce_bad/shift,scan_shift.py)
