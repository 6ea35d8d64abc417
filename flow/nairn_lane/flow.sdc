# The flow reads the mission constraints with every mode pin free, as at the
# top. Held constant, the mode nets are never buffered and their slews reach
# the data paths at the gates they meet. Free, they are buffered, MBIST paths
# are timed at 943 ps and hold repair sees the shift paths. Sign-off holds the
# pins by case analysis in each mode.
source constraints/nairn_lane/mission.sdc

# test_mode and mbist_mode are static and scan_en is timed at 10 ns in shift,
# so paths from them are checked for hold only.
set_false_path -setup -from [get_ports {test_mode scan_en mbist_mode}]
