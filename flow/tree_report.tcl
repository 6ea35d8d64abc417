source /opt/signoff/sdc.tcl

# Register clock arrival at each corner (min, mean, max), the bank clock pins
# against that mean and the worst slew at a clock pin, all in ps, then skew,
# slack and the worst paths each way.
proc report_tree { file title } {
  set out [open $file w]
  puts $out "$title\n"
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend arrivals $corner $time
    }
  }
  puts $out "clock arrival at [dict size $pins] register clock pins"
  puts $out [format "%-8s %8s %8s %8s %8s" corner min mean max spread]
  dict for {corner times} $arrivals {
    set low [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
    set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
    puts $out [format "%-8s %8.1f %8.1f %8.1f %8.1f" $corner $low \
      [sta::time_sta_ui [dict get $means $corner]] $high [expr { $high - $low }]]
  }

  puts $out "\nbank clock pins against the mean"
  set banks [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
  foreach pin [get_pins -quiet -of_objects $banks -filter "is_clock == 1"] {
    set line [format "%-36s" [get_full_name $pin]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { [dict exists $found clk] } {
      dict for {corner time} [dict get $found clk] {
        append line [format "  %s %+6.1f" $corner [sta::time_sta_ui [expr { $time - [dict get $means $corner] }]]]
      }
    }
    puts $out $line
  }

  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  set clock_pins [concat [sta::all_registers -clock_pins] \
    [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"] \
    [get_pins -quiet -of_objects $banks -filter "is_clock == 1"]]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if { $slew > 60.0 } {
      incr over
    }
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "\nworst slew at %d clock pins, any corner: %.1f at %s, %d over 60" \
    [llength $clock_pins] $worst $worst_pin $over]
  close $out

  report_clock_skew -setup -digits 1 >> $file
  report_clock_skew -hold -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $file
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file
}
