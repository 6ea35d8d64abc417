# MODE PINS
# scan shift and capture, every clock gate open
set_case_analysis 1 [get_ports test_mode]
# memories belong to the datapath
set_case_analysis 0 [get_ports mbist_mode]

# scan_en is left free so that this one mode times both the shift path
# through SI and the capture path through D.

# TESTER CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/environment.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set budgeted_in [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4300 $budgeted_in
set_input_delay {*}$outside -min 0 $budgeted_in
set_output_delay {*}$outside -max 4300 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
