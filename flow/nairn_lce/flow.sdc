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
