# CORE CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/environment.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# top strip (wr_, cmp_, rd_, cfg_, stat_, bist_, registered reset, test pins)
set strip_in [get_ports {rst_n test_mode scan_en mbist_mode scan_in[*] wr_valid wr_data[*] wr_last wr_addr[*] wr_tag[*] cmp_ready rd_ready cfg_* bist_wen bist_ren bist_addr[*] bist_pattern[*] bist_check bist_clear}]
set strip_out [get_ports {wr_ready cmp_valid cmp_tag[*] rd_valid rd_data[*] rd_last rd_tag[*] rd_err stat_* bist_fail[*] scan_out[*]}]
set_input_delay {*}$outside -max 350 $strip_in
set_input_delay {*}$outside -min 0 $strip_in
set_output_delay {*}$outside -max 350 $strip_out
set_output_delay {*}$outside -min 0 $strip_out
# rd_valid steers the top's read return in the cycle it arrives, so the top
# takes most of the cycle and the lane drives it straight from flops.
set_output_delay {*}$outside -max 640 [get_ports rd_valid]
# wr_ready and cmp_valid reach the host ready and the completion merge across
# the strip in one cycle, so they come from flops too.
set_output_delay {*}$outside -max 600 [get_ports {wr_ready cmp_valid}]

# memory controller, straight to the die edge
set dram_in [get_ports {dram_wr_ready dram_rd_valid dram_rd_data[*] dram_rd_enc[*] dram_rd_size[*] dram_rd_tag[*] dram_rd_last}]
set dram_out [get_ports {dram_wr_valid dram_wr_data[*] dram_wr_enc[*] dram_wr_size[*] dram_wr_last dram_wr_addr[*] dram_rd_ready}]
set_input_delay {*}$outside -max 430 $dram_in
set_input_delay {*}$outside -min 0 $dram_in
set_output_delay {*}$outside -max 430 $dram_out
set_output_delay {*}$outside -min 0 $dram_out
