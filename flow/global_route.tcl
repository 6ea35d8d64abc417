utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The stock global route step closes its power recovery and each repair with
# an incremental route that stops with an error on any overflow. The top
# keeps a few dozen overflows beside the tag FIFO for the detailed router
# (51 in run top-20), so this step does the same work and lets every route
# end congested. The congestion reports show what is left.

# GLOBAL ROUTE
source_step_tcl PRE GLOBAL_ROUTE
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
log_cmd global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
log_cmd estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# PORT REGISTERS
# Early port registers go below chains of their own, measured on the global
# routes (flow/balance_tree.tcl). A second round catches a group that one
# chain left short.
if { [env_var_exists_and_non_empty NAIRN_PORT_REGISTERS] } {
  source /opt/signoff/sdc.tcl
  source $::env(NAIRN_ROOT)/flow/balance_tree.tcl
  foreach round {1 2} {
    log_cmd global_route -start_incremental
    ::balance_tree::align_port_registers $::env(NAIRN_PORT_REGISTERS) 20 30 20
    log_cmd detailed_placement
    log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 5 \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_port_registers_$round.rpt
    log_cmd estimate_parasitics -global_routing
  }
  ::balance_tree::port_offsets $::env(NAIRN_PORT_REGISTERS)

  # After the chains, repair_design stops on an inconsistent parasitics
  # state (EST-0104) until the estimate is made afresh from placement.
  log_cmd estimate_parasitics -placement
  log_cmd estimate_parasitics -global_routing
}

# PORT REFERENCE
# The written constraints name as port reference the register nearest the
# mean clock arrival after the tree. Once routed, top-30's (u_wq3's
# entry_data[0][22]) lay 74 ps after the mean at SS, so the flow judged the
# ports against another clock than sign-off did, and hold misses at the
# inputs showed only at sign-off. The constraints are read again on the
# global routes, which picks the reference afresh.
set ::clock_tree_built 1
source $::env(NAIRN_TREE_SDC)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing

# REPAIR ON THE GLOBAL ROUTES
# Slew and capacitance first, then setup, then hold, at both corners. The
# incremental route opens only around the legalization, as in the stock
# step. Opened before the repair, it reroutes each net that the resizer
# touches, and repair_design had not left its first pass after 25 minutes
# (run top-20, third attempt).
repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

log_cmd estimate_parasitics -global_routing
repair_timing_helper -setup
if { [env_var_exists_and_non_empty NAIRN_HOLD_CELLS] } {
  unset_dont_use [get_lib_cells $::env(NAIRN_HOLD_CELLS)]
}
repair_timing_helper -hold

# Setup repair rebuffers long nets after the first slew pass, and six of its
# buffers drove wires over the limit (run top-28, 425 ps once extracted).
repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd check_placement -verbose
log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

log_cmd estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# ANTENNAS AND OUTPUT
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
source $::env(SCRIPTS_DIR)/write_ref_sdc.tcl
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
