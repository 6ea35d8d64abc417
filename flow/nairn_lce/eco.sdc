# The post-route ECO repairs hold against the budgets that sign-off uses, on
# extracted parasitics, so the flow's hold margin at the inputs comes off.
source flow/nairn_lce/flow.sdc
set_input_delay {*}$core -min 0 [get_ports {host_cmp_ready host_rd_ready}]
set_input_delay {*}$core -min 0 $dram_in
set_input_delay {*}$axi -min 0 $axi_in
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]

# HOST INPUTS
# Flat timing counts the host ports from the chip's port reference, the
# register nearest the mean of every register, lanes included. At SS the
# lanes are clocked 18 to 23 ps before the top's registers, so that reference
# lies about 15 ps before the top's own, and hold from host_wr_data missed by
# 12.1 ps in flat timing while the top alone read +3.9 ps (top-32). The ECO
# repairs the host inputs 20 ps early. Sign-off keeps the minimum of 0.
set_input_delay {*}$core -min -20 $host_in
