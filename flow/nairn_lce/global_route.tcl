source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
set reports $::env(REPORTS_DIR)

# Worst endpoints grouped by the top module that holds them. Logic cells lose
# their hierarchy in synthesis, so registers and lane pins name the module.
proc report_endpoints { file } {
  set table [open $file w]
  set modules [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if { $slack >= 0 } {
      break
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    puts $table [format "%.1f\t%s\t%s" $slack $startpoint $endpoint]
    set module [lindex [split $endpoint "./"] 0]
    if { ![dict exists $modules $module] } {
      dict set modules $module [list 0 $slack]
    }
    lassign [dict get $modules $module] count worst
    dict set modules $module [list [incr count] $worst]
  }
  close $table
  dict for {module entry} $modules {
    puts [format "%-20s %6d endpoints, worst %.1f ps" $module {*}$entry]
  }
}

# PLACED TIMING
estimate_parasitics -placement
report_tns
report_wns
report_endpoints $reports/3_7_placed_endpoints.tsv
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_7_placed_worst_paths.rpt

# GLOBAL ROUTE
# No clock tree yet, so clk is routed as an ideal net with the signals.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $reports/3_7_congestion.rpt -allow_congestion -verbose
report_design_area

# TIMING ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_tns
report_wns
report_endpoints $reports/3_7_routed_endpoints.tsv
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_7_routed_worst_paths.rpt

orfs_write_db $::env(RESULTS_DIR)/3_7_global_route.odb
