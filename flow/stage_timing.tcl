source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(NAIRN_TIMING_STAGE)
load_design $stage.odb $stage.sdc
source $::env(NAIRN_ROOT)/flow/tree_report.tcl
set_propagated_clock [all_clocks]

# PARASITICS
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] && [env_var_exists_and_non_empty CORNERS] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif { [file exists $spef] } {
  read_spef $spef
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set name $::env(NAIRN_TIMING_NAME)
report_tree $::env(REPORTS_DIR)/${stage}_$name.rpt "$stage, $name"
