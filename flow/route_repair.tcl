# REPAIR ON THE GLOBAL ROUTES
# The stock repair after global routing closes each step with an incremental
# route that may not end with congestion left, and at the top, which keeps a
# few dozen overflows beside the tag FIFO for the detailed router, it spent
# over half an hour there without an end (run top-20, first attempt). This
# hook repairs the same way and lets the incremental route end congested.
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

log_cmd global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
log_cmd detailed_placement
log_cmd check_placement -verbose
log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

log_cmd estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
