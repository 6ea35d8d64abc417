# The flow reads the mission constraints with every mode pin free. Held
# constant, test_mode, scan_en and mbist_mode nets are never buffered, and
# their slews of tens of nanoseconds leak into the data paths at the gates
# they meet. Free, they are buffered, MBIST paths are timed at 943 ps, and
# hold repair later sees the shift paths. Sign-off holds the pins by case
# analysis in each mode.
source constraints/nairn_lce/mission.sdc

# test_mode and mbist_mode are static and scan_en is timed at 10 ns in shift,
# so paths from them are checked for hold only. This also keeps out of repair
# the lane view's setup arcs on these pins (up to 1.55 ns), which come from
# the lane's own unbuffered mode nets.
set_false_path -setup -from [get_ports {test_mode scan_en mbist_mode}]

# Scan ports carry data only in shift, where the budget is 4 ns at 10 ns. In
# func and mbist scan_out is held low by test_mode and SI is unselected, so
# their paths here are checked for hold only. A lane chain's scan_out crosses
# the die to the west edge, which at 943 ps would draw repair for nothing.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
