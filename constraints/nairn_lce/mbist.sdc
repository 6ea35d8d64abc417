# MODE PINS
# mission timing, scan and test logic idle
set_case_analysis 0 [get_ports test_mode]
# functional D inputs on every scan flop
set_case_analysis 0 [get_ports scan_en]
# memories belong to the MBIST controller
set_case_analysis 1 [get_ports mbist_mode]

source constraints/nairn_lce/mission.sdc
