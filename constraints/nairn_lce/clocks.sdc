# CORE CLOCK
create_clock -name clk -period 943 [get_ports clk]

# AXI4-LITE CLOCK
# aclk is divided from clk by a flop in the chip clock controller and rises
# 20 to 80 ps after it at the pins. The edges are declared coincident and the
# window goes into the uncertainty between the two clocks, each way on the
# side it hurts: a late aclk edge takes setup time from aclk to clk paths and
# adds hold time on clk to aclk paths. The 20 ps early end is not credited.
# A source latency on the generated clock would be replaced by the latency
# that sign-off measures, and an edge shift would time a clk launch against
# the aclk edge 50 ps after it.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 108 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 88 -from [get_clocks clk] -to [get_clocks aclk]
