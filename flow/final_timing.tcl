source $::env(NAIRN_ROOT)/flow/tree_report.tcl

# PARASITICS AT EACH CORNER
# Read once, as the stock report does, the SPEF left fast-corner hold about
# 6 ps away from sign-off. Read for each corner, it matched.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The port reference is picked again on these parasitics, as sign-off picks
# it (flow/global_route.tcl).
set ::clock_tree_built 1
source $::env(NAIRN_TREE_SDC)
set_propagated_clock [all_clocks]

# ROUTED TIMING
report_tree $::env(REPORTS_DIR)/6_final_timing.rpt "routed, extracted, each corner"
report_design_area
