# LIBRARIES
foreach library $::env(REPORTS_LIBS) {
  read_liberty $library
}

# DESIGN
read_db $::env(REPORTS_DB)

# PARASITICS
# Read ahead of the constraints, so that the port budgets count from the
# extracted mean clock arrival, as in sign-off.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(REPORTS_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(REPORTS_SPEF)
sta::set_path_divider /

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(REPORTS_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(REPORTS_OUT).part w]
puts $out "level $::env(REPORTS_LEVEL)"
puts $out "corner $::env(REPORTS_CORNER)"
puts $out "mode $::env(REPORTS_MODE)"
puts $out "database [file normalize $::env(REPORTS_DB)]"
puts $out "parasitics [file normalize $::env(REPORTS_SPEF)]"
puts $out "worst [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]"

# BANK PINS
# Setup and hold slack of the worst path through each pin, with the value
# that case analysis holds on it (X when none).
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]] {
  set direction [get_property $pin direction]
  if { $direction ni {input output} || [get_property $pin is_clock] } {
    continue
  }
  puts $out "bank_pin [get_full_name $pin] $direction [get_property $pin slack_max] [get_property $pin slack_min] [sta::pin_sim_logic_value $pin]"
}

# PORTS
foreach port [get_ports *] {
  puts $out "port [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}

puts $out "end"
close $out
file rename -force $::env(REPORTS_OUT).part $::env(REPORTS_OUT)
