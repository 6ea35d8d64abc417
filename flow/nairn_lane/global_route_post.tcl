# CLOCK SLEW
# The stock step keeps ideal clocks, and an ideal clock pin has no slew.
set_propagated_clock [all_clocks]
source $::env(NAIRN_ROOT)/flow/clock_slew.tcl
::clock_slew::repair $::env(NAIRN_CLOCK_SLEW_GRT) 2
log_cmd check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
