# FLAT SESSION
# flow/flat_timing.tcl ends in exit, which is taken over here so that the
# session stays open after its verdict for the lane pins below. Its own
# failures (exit 1) are expected, and only an unreadable input stops here.
rename exit session_exit
proc exit {{code 0}} {
  set ::session_code $code
  return -code return
}
set session_code 0
source [file join [file dirname [file normalize [info script]]] .. .. flow flat_timing.tcl]
rename exit {}
rename session_exit exit
if { $session_code > 1 } {
  exit $session_code
}

set out [open $::env(REPORTS_OUT).part w]
puts $out "level flat"
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "session_exit $session_code"

# LANE CLOCK
# Mean register arrival of each lane, midway between early and late, banks
# left out, as the port budgets count it.
set sums {}
dict for {pin corners} [dict get [::clock_arrival::latencies [list $bank]] clk] {
  if { [regexp {^(u_lane\d)/} [get_full_name $pin] -> lane] } {
    if { ![dict exists $sums $lane] } {
      dict set sums $lane {0 0.0}
    }
    lassign [dict get $sums $lane] count sum
    dict set sums $lane [list [incr count] [expr { $sum + [sta::time_sta_ui [lindex [dict values $corners] 0]] }]]
  }
}
foreach lane $lanes {
  lassign [dict get $sums $lane] count sum
  puts $out "lane_mean $lane [expr { $sum / $count }] $count"
}

# LANE PINS
# Each pin is timed at the loads of its net on the far side: inside the lane
# for an input, in the top for an output. The arrival is the latest at those
# loads, the required time the earliest, both for setup. The early arrival is
# the earliest at those loads, which a minimum delay budget stands for.
proc worst {values pick} {
  set found ""
  foreach value $values {
    if { $value in {INF -INF inf -inf} } {
      continue
    }
    if { $found eq "" || ($pick eq "min" && $value < $found) || ($pick eq "max" && $value > $found) } {
      set found $value
    }
  }
  return [expr { $found eq "" ? "none" : $found }]
}

foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set direction [get_property $pin direction]
    set port [get_property $pin lib_pin_name]
    if { $port eq "clk" } {
      continue
    }
    set setup {}
    set hold {}
    set arrival {}
    set required {}
    set early {}
    set count 0
    foreach load [get_pins -quiet -filter "direction == input" [get_fanout -from $pin -flat -pin_levels 1]] {
      set inside [string match $lane/* [get_full_name $load]]
      if { $inside != ($direction eq "input") || [llength [get_property $load clocks]] } {
        continue
      }
      incr count
      lappend setup [get_property $load slack_max]
      lappend hold [get_property $load slack_min]
      foreach edge {rise fall} {
        set late [get_property $load arrival_max_$edge]
        set slack [get_property $load slack_max_$edge]
        lappend arrival $late
        lappend early [get_property $load arrival_min_$edge]
        if { $late ni {INF -INF inf -inf} && $slack ni {INF -INF inf -inf} } {
          lappend required [expr { $late + $slack }]
        }
      }
    }
    puts $out "lane_pin $lane $port $direction $count [worst $setup min] [worst $hold min] [worst $arrival max] [worst $required min] [worst $early min]"
  }
}

puts $out "end"
close $out
file rename -force $::env(REPORTS_OUT).part $::env(REPORTS_OUT)
exit 0
