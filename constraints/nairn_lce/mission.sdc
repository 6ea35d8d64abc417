source constraints/nairn_lce/clocks.sdc
source constraints/environment.sdc
source constraints/nairn_lce/resets.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# host link
set host_in [get_ports {host_wr_valid host_wr_addr[*] host_wr_tag[*] host_wr_data[*] host_cmp_ready host_rd_ready}]
set host_out [get_ports {host_wr_ready host_cmp_valid host_cmp_tag[*] host_rd_valid host_rd_tag[*] host_rd_err host_rd_data[*]}]
set_input_delay {*}$core -max 470 $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max 470 $host_out
set_output_delay {*}$core -min 0 $host_out

# memory controllers
set dram_in [get_ports {dram*_wr_ready dram*_rd_valid dram*_rd_data[*] dram*_rd_enc[*] dram*_rd_size[*] dram*_rd_last dram*_rd_tag[*]}]
set dram_out [get_ports {dram*_wr_valid dram*_wr_data[*] dram*_wr_enc[*] dram*_wr_size[*] dram*_wr_last dram*_wr_addr[*] dram*_rd_ready}]
set_input_delay {*}$core -max 380 $dram_in
set_input_delay {*}$core -min 0 $dram_in
set_output_delay {*}$core -max 380 $dram_out
set_output_delay {*}$core -min 0 $dram_out

# AXI4-Lite, on aclk
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max 850 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 850 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# The response valids are also gated by the aresetn pin itself. A master must
# see them low from the first aclk edge that comes a full aclk period after
# the pin falls, so this path gets one aclk period less the output delay.
set_max_delay 1886 -ignore_clock_latency -from [get_ports aresetn] -to [get_ports {axi_bvalid axi_rvalid}]

# scan ports
# scan_in reaches only SI, which scan_en = 0 deselects (func.sdc and
# mbist.sdc cut its setup arcs), and scan_out is held low outside test_mode.
# The host budget stands in for them here.
set_input_delay {*}$core -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Each lane holds its scan_out low outside test_mode, which case analysis
# cannot see through the lane's timing view, so those arcs are cut here. The
# top testbench checks that scan_out stays low in every cycle with test_mode
# low, on the RTL and on both netlists.
set_false_path -through [get_pins {u_lane*/scan_out[*]}]
