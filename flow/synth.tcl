source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE AND FINE
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
json -o $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# CLOCK GATES
# Inferred gates take test_mode on SE, like the root gates, so that every
# register behind them shifts. A tie to 0 would stop the chains.
if { [env_var_equals NAIRN_CLOCK_GATES 1] } {
  set icg ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
  set existing [tee -q -s result.string select -list t:$icg]
  clockgate -pos $icg ENA:CLK:GCLK -min_net_size $::env(NAIRN_CLOCK_GATE_MIN_FLOPS)
  yosys cd $::env(DESIGN_NAME)
  foreach cell [tee -q -s result.string select -list t:$icg] {
    if { $cell ni $existing } {
      connect -port [lindex [split $cell /] end] SE test_mode
    }
  }
  yosys cd
}

# FLOPS AND LOGIC
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
