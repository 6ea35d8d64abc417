source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(NAIRN_PICTURE_STAGE)
load_design $stage.odb $stage.sdc
set reports $::env(REPORTS_DIR)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# LAYOUT
# Cells grey, clock nets highlighted.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible [expr { $stage eq "6_final" }]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
select -type Net -name clknet* -highlight 0
select -type Net -name lane_clk -highlight 0
save_image -area $area -width 480 $reports/${stage}_layout.png
gui::clear_highlights -1
gui::clear_selections

# ROUTING CONGESTION
if { $stage eq "5_1_grt" } {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -width 480 $reports/${stage}_congestion.png
  gui::dump_heatmap Routing $reports/${stage}_congestion.csv
}
exit
