# The post-route ECO repairs hold against the budgets that sign-off uses, on
# extracted parasitics, so the flow's hold margin at the inputs comes off.
source flow/nairn_lce/flow.sdc
set_input_delay {*}$core -min 0 [get_ports {host_cmp_ready host_rd_ready}]
set_input_delay {*}$core -min 0 $dram_in
set_input_delay {*}$axi -min 0 $axi_in
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
