source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NAIRN_LANE_DATABASE)
read_sdc $::env(NAIRN_ROOT)/flow/lane_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
set spef [file rootname $::env(NAIRN_LANE_DATABASE)].spef
if { [file exists $spef] } {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
set view $::env(NAIRN_LANE_VIEW)
file mkdir [file dirname $view]
write_timing_model -library_name [file rootname [file tail $view]] -cell_name nairn_lane $view

# ABSTRACT
# Every layer that the lane uses (M1 to M6) is covered whole, so the top routes
# over the lane on M7 alone.
if { [env_var_exists_and_non_empty NAIRN_LANE_LEF] } {
  write_abstract_lef -bloat_occupied_layers $::env(NAIRN_LANE_LEF)
}
