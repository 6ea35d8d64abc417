source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(NAIRN_PICTURE_STAGE)] ? $::env(NAIRN_PICTURE_STAGE) : "3_7_global_route" }]
load_design $stage.odb 2_floorplan.sdc
set reports $::env(REPORTS_DIR)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# LAYOUT
# Top modules are highlighted by group: write queues green, host write
# register yellow, read return cyan, merge buffer magenta, control red.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
select -name "u_wq*" -type Inst -highlight 0
select -name "u_host_write*" -type Inst -highlight 1
select -name "u_read_return*" -type Inst -highlight 2
select -name "u_merge_buffer*" -type Inst -highlight 3
select -name "u_control*" -type Inst -highlight 4
select -name "u_reset*" -type Inst -highlight 4
save_image -area $area -width 800 $reports/${stage}_layout.png
gui::clear_highlights -1
gui::clear_selections

# ROUTING CONGESTION
if { [string match *global_route* $stage] } {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -width 800 $reports/${stage}_congestion.png
  gui::dump_heatmap Routing $reports/${stage}_congestion.csv
}
exit
