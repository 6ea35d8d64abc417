source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NAIRN_VIEW_DATABASE)
read_sdc $::env(NAIRN_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
set spef [file rootname $::env(NAIRN_VIEW_DATABASE)].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Clocks are propagated once the block has its tree, so that the view's clock
# tree path arcs carry the real insertion delay.
if { [llength [get_cells -quiet clkbuf_*]] } {
  set_propagated_clock [all_clocks]
}

# TIMING VIEW
set view $::env(NAIRN_VIEW_LIB)
set cell [[ord::get_db_block] getName]
file mkdir [file dirname $view]
write_timing_model -library_name [file rootname [file tail $view]] -cell_name $cell $view

# MEAN REGISTER ARRIVAL
# The parent's tree balances against the block's mean register clock
# arrival, which the view's clock tree path arcs do not carry.
if { [llength [get_cells -quiet clkbuf_*]] } {
  source /opt/signoff/sdc.tcl
  lassign [::clock_arrival::measure clk] name pins means
  set channel [open [file rootname $view].latency w]
  puts $channel [format "%.1f" [sta::time_sta_ui [lindex [dict values $means] 0]]]
  close $channel
}

# ABSTRACT
# Every layer that the block routes on is covered whole, so a parent routes
# over it only above its top routing layer.
if { [env_var_exists_and_non_empty NAIRN_VIEW_LEF] } {
  write_abstract_lef -bloat_occupied_layers $::env(NAIRN_VIEW_LEF)
}
