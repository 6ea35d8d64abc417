# MODE PINS
# scan shift and capture, every clock gate open
set_case_analysis 1 [get_ports test_mode]
# memories belong to the datapath
set_case_analysis 0 [get_ports mbist_mode]

# scan_en is left free so that this one mode times both the shift path
# through SI and the capture path through D.

# TESTER CLOCKS
# The tester drives clk and aclk in phase at 10 ns, so the crossings between
# them stay synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/environment.sdc
source constraints/nairn_lce/resets.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max 4000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 4000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# aresetn to the gated response valids, one tester period as in mission mode
set_max_delay 10000 -ignore_clock_latency -from [get_ports aresetn] -to [get_ports {axi_bvalid axi_rvalid}]

set core_in [get_ports -filter "direction == input" {test_mode scan_en mbist_mode scan_in[*] host_* dram*}]
set core_out [get_ports -filter "direction == output" {scan_out[*] host_* dram*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
