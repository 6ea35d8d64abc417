# LIBRARIES
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}

# DESIGN
if { $::env(CHECK_NETLIST) ne "" } {
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_LEVEL)
} else {
  read_db $::env(CHECK_DB)
}

# CONSTRAINTS
# The port delays then count from the propagated mean arrival, as in sign-off.
# A database without a clock tree is timed with ideal clocks instead.
set clock_tree_built [expr { !$::env(CHECK_IDEAL) }]
read_sdc $::env(CHECK_SDC)
if { $clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Without a SPEF the estimate follows the routes where the database has them.
# A flat layout's SPEF may name its own hierarchy divider.
if { $::env(CHECK_SPEF) ne "" } {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(CHECK_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(CHECK_SPEF)
  sta::set_path_divider /
  set parasitics "spef [file tail $::env(CHECK_SPEF)]"
} else {
  source $::env(CHECK_RC)
  if { [grt::have_routes] } {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}
report_worst_slack -max -digits 1

set out [open $::env(CHECK_OUT).part w]
puts $out "level $::env(CHECK_LEVEL)"
puts $out "corner $::env(CHECK_CORNER)"
puts $out "mode $::env(CHECK_MODE)"
puts $out "parasitics $parasitics"
puts $out "clocks [expr { $clock_tree_built ? "propagated" : "ideal" }]"

# CLOCK PATH LIMIT
# The constraints as read are written back, so that a limit set in any
# sourced file is seen.
write_sdc -digits 4 $::env(CHECK_OUT).sdc
set limit none
set sdc [open $::env(CHECK_OUT).sdc]
foreach line [split [read $sdc] "\n"] {
  if { [regexp {^set_max_transition\s.*-clock_path} $line]
       && [regexp {\s(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s+\[} $line -> value] } {
    if { $limit eq "none" || $value < $limit } {
      set limit $value
    }
  }
}
close $sdc
puts $out "clock_path_limit $limit"

# CLOCK TREE SLEW
set count 0
foreach pin [get_pins -hierarchical *] {
  if { [sta::is_clock $pin] } {
    set slew [get_property $pin slew_max]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $out "slew [get_full_name $pin] $cell $slew"
    incr count
  }
}
puts $out "slew_pins $count"

set banks [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
set blocks [get_cells -quiet -filter "ref_name == nairn_lane" *]

# CLOCK ARRIVAL
# Early and late arrival of the rising edge at each register, bank and lane
# clock pin, against the ideal edge at the source.
proc put_arrival { out kind pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $out "arrival $kind [get_full_name $pin] $early $late"
}
if { $::env(CHECK_MODE) eq "func" } {
  # The timer counts the banks' read clocks among the registers, so the
  # macros are taken out here and listed on their own below.
  foreach pin [sta::all_registers -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] ref_name] ni {fakeregfile_128x64 nairn_lane} } {
      put_arrival $out register $pin
    }
  }
  foreach pin [get_pins -quiet -of_objects $banks -filter "direction == input"] {
    if { [get_property $pin is_clock] } {
      put_arrival $out bank $pin
    }
  }
  foreach pin [get_pins -quiet -of_objects $blocks -filter "lib_pin_name == clk"] {
    put_arrival $out lane $pin
  }
}

# BANK PATHS
# Setup slack at every bank input and through every bank output, with the
# value that case analysis holds on the pin, if any.
if { $::env(CHECK_MODE) eq "func" } {
  foreach pin [get_pins -quiet -of_objects $banks] {
    set direction [get_property $pin direction]
    if { $direction ni {input output} } {
      continue
    }
    if { [get_property $pin is_clock] } {
      continue
    }
    set held [sta::pin_sim_logic_value $pin]
    puts $out "bank_pin [get_full_name $pin] $direction [get_property $pin slack_max] $held"
  }
}

puts $out "end"
close $out
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
