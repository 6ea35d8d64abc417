# The flow reads the mission constraints with every mode pin free. Held
# constant, test_mode, scan_en and mbist_mode nets are never buffered, and
# their slews of tens of nanoseconds leak into the data paths at the gates
# they meet. Free, they are buffered, MBIST paths are timed at 943 ps, and
# hold repair later sees the shift paths. Sign-off holds the pins by case
# analysis in each mode.
source constraints/nairn_lce/mission.sdc

# test_mode and mbist_mode are static, so paths from them are checked for
# hold only. This also keeps out of repair the lane view's setup arcs on these
# pins (up to 1.55 ns), which come from the lane's own unbuffered mode nets.
set_false_path -setup -from [get_ports {test_mode mbist_mode}]

# scan_en is timed at 10 ns in shift, with 4 ns at the tester, so the pin to
# every SE pin and lane pin may take about 5.9 ns there. Cut for setup, it was
# buffered for slew alone, as one string across the strip, and missed by
# 3.36 ns in shift (run top-20). It is bounded here without clock latency, at
# 3 ns to the top's own SE pins, and at 5.5 ns to the lanes' pins, whose view
# holds the lane's own setup arc of up to 3.1 ns at SS.
set_max_delay 3000 -ignore_clock_latency -from [get_ports scan_en]
set_max_delay 5500 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins {u_lane*/scan_en}]

# Scan ports carry data only in shift, where the budget is 4 ns at 10 ns. In
# func and mbist scan_out is held low by test_mode and SI is unselected, so
# their paths here are checked for hold only. A lane chain's scan_out crosses
# the die to the west edge, which at 943 ps would draw repair for nothing.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
