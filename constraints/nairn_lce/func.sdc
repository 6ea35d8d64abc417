# MODE PINS
# mission timing, scan and test logic idle
set_case_analysis 0 [get_ports test_mode]
# functional D inputs on every scan flop
set_case_analysis 0 [get_ports scan_en]
# memories belong to the datapath
set_case_analysis 0 [get_ports mbist_mode]

source constraints/nairn_lce/mission.sdc

# SCAN INPUTS
# Each scan_in reaches one SI pin alone, or one lane scan_in that leads to a
# single SI pin inside the lane, as flow/scan_chain_list.tcl checks on both
# final databases. scan_en = 0 deselects SI, but the SI setup arcs of the
# scan flops and of the lane view stand whatever SE is, so setup from
# scan_in is cut. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
