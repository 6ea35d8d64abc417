# IDLE POWER
# Standard-cell power of the idle block against the workload, from gate-level
# runs of the sign-off netlists with their typical-corner SPEF. POWER_DEV=1
# takes the lane's older global-route database instead, with estimated wires.
POWER_BUILD := $(NAIRN_ROOT)/build/power
POWER_THREADS ?= 1
POWER_BUILD_THREADS ?= 2
POWER_DEV ?= 0
POWER_SCRIPT = cd $(NAIRN_ROOT) && $(PYTHON) scripts/idle_power.py --threads $(POWER_THREADS) \
  --build-threads $(POWER_BUILD_THREADS)

SIGNOFF_LANE := build/signoff/nairn_lane
SIGNOFF_TOP := build/signoff/nairn_lce
typical_spef = $(firstword $(wildcard $(1)/parasitics/TT.spef $(1)/parasitics/TC.spef) $(1)/parasitics/TT.spef)

LANE_DEV_ODB := /var/cache/nairn-build/flow_cts/nairn_lane/results/asap7/nairn_lane/base/5_1_grt.odb
LANE_DEV_NETLIST := $(POWER_BUILD)/dev/nairn_lane_grt.v

$(LANE_DEV_NETLIST): $(LANE_DEV_ODB) $(NAIRN_ROOT)/flow/power/write_netlist.tcl
	mkdir -p $(@D)
	POWER_ODB=$(LANE_DEV_ODB) POWER_NETLIST=$@ openroad -no_init -no_splash -exit \
	  $(NAIRN_ROOT)/flow/power/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

ifeq ($(POWER_DEV),1)
LANE_POWER_DEPS := $(LANE_DEV_NETLIST)
LANE_POWER_INPUTS := --netlist $(LANE_DEV_NETLIST) --odb $(LANE_DEV_ODB) --development
LANE_POWER_OUT := $(POWER_BUILD)/dev/lane
else
LANE_POWER_DEPS :=
LANE_POWER_INPUTS := --netlist $(SIGNOFF_LANE)/layout/final.v --spef .=$(call typical_spef,$(SIGNOFF_LANE))
LANE_POWER_OUT := $(POWER_BUILD)/lane
endif

TOP_POWER_INPUTS := --netlist $(SIGNOFF_TOP)/layout/final.v --netlist $(SIGNOFF_LANE)/layout/final.v \
  --spef .=$(call typical_spef,$(SIGNOFF_TOP)) \
  $(foreach lane,0 1 2 3,--spef u_lane$(lane)=$(call typical_spef,$(SIGNOFF_LANE)))

.PHONY: lane-idle-power top-idle-power idle-power-bad

lane-idle-power: $(LANE_POWER_DEPS)
	$(POWER_SCRIPT) --level lane $(LANE_POWER_INPUTS) --out $(LANE_POWER_OUT)

top-idle-power:
	$(POWER_SCRIPT) --level top $(TOP_POWER_INPUTS) --out $(POWER_BUILD)/top

# The ratio must fail with the root gate held open through cfg_gate_force,
# the lane pin behind GATE_CTRL bit 0.
idle-power-bad: $(LANE_POWER_DEPS)
	mkdir -p $(POWER_BUILD)
	set -o pipefail; if $(POWER_SCRIPT) --level lane $(LANE_POWER_INPUTS) --out $(LANE_POWER_OUT)_bad \
	  --idle-plusarg +gate_force=1 | tee $(POWER_BUILD)/idle_power_bad.log; then \
	  echo "idle_power.py passed an idle lane with its root gate forced open"; exit 1; fi
	grep -q "of full load, over" $(POWER_BUILD)/idle_power_bad.log
	echo "idle_power.py failed on the forced-open gate, as it must"

# IDLE RATIO FROM SIGN-OFF POWER
# The sign-off power check run over two windows of the workload run, the
# sustained traffic and the idle stretch after it, on the final netlist with
# extracted parasitics. The ratio of their standard-cell power is judged by
# scripts/idle_ratio.py. The bad input swaps the windows.
idle_window = signoff run signoff/$(1)_$(2).toml --only power -j 2 --out build/signoff/$(1)_$(2)
idle_ratio = $(PYTHON) scripts/idle_ratio.py --level $(1) \
  --load build/signoff/$(1)_$(2)/report.json --idle build/signoff/$(1)_$(3)/report.json

.PHONY: lane-idle-ratio top-idle-ratio idle-ratio-bad
lane-idle-ratio:
	cd $(NAIRN_ROOT) && $(call idle_window,nairn_lane,load) && $(call idle_window,nairn_lane,idle)
	cd $(NAIRN_ROOT) && $(call idle_ratio,nairn_lane,load,idle)

top-idle-ratio:
	cd $(NAIRN_ROOT) && $(call idle_window,nairn_lce,load) && $(call idle_window,nairn_lce,idle)
	cd $(NAIRN_ROOT) && $(call idle_ratio,nairn_lce,load,idle)

idle-ratio-bad:
	cd $(NAIRN_ROOT) && if $(call idle_ratio,nairn_lane,idle,load); then \
	  echo "idle_ratio.py passed with the windows swapped"; exit 1; \
	else echo "idle_ratio.py failed on the swapped windows, as it must"; fi
