# SUPPLIES
global_connect

# PLACED TIMING
set reports $::env(REPORTS_DIR)
report_tns > $reports/3_place_tns.rpt
report_wns > $reports/3_place_wns.rpt
report_worst_slack -min >> $reports/3_place_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_worst_paths.rpt

# One line an endpoint, with the logic depth, so the long RTL paths can be
# grouped by register name.
set table [open $reports/3_place_endpoints.tsv w]
puts $table "slack_ps\tlevels\tstartpoint\tendpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if { $slack > 0 } {
    break
  }
  set levels 0
  foreach point [get_property $path points] {
    if { [get_property [get_property $point pin] direction] eq "output" } {
      incr levels
    }
  }
  puts $table [format "%.1f\t%d\t%s\t%s" $slack $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table

# THRESHOLD VOLTAGE MIX
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] } {
    dict incr flavours $flavour
    incr cells
  }
}
set summary [open $reports/3_place_cells.rpt w]
dict for {flavour count} $flavours {
  puts $summary [format "%-3s %7d  %5.1f%%" $flavour $count [expr { 100.0 * $count / max($cells, 1) }]]
}
close $summary
report_design_area

write_def $::env(RESULTS_DIR)/3_place.def
