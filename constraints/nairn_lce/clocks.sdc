# CORE CLOCK
create_clock -name clk -period 943 [get_ports clk]

# AXI4-LITE CLOCK
# aclk is divided from clk by a flop in the chip clock controller and rises
# 20 to 80 ps after it at the pins, a window that covers that flop and its
# output buffer at the slow and fast corners. The window is its midpoint as an
# edge shift plus 30 ps of uncertainty between the two clocks, which times
# every crossing exactly as the window does. A source latency on a generated
# clock would replace the latency that sign-off measures.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 3 5} \
  -edge_shift {50 50 50} [get_ports aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 58 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 58 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 38 -from [get_clocks aclk] -to [get_clocks clk]
