# ASYNCHRONOUS RESETS
# rst_n and aresetn reach only the first stage of their two-flop
# synchronizers. The wire from the pin is bounded by one core period, without
# clock latency, so the synchronizer keeps its settling time.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n aresetn}]

# An edge that misses hold at the first stage is taken one cycle later, which
# the second stage absorbs, so hold is not checked from these pins.
set_false_path -hold -from [get_ports {rst_n aresetn}]
