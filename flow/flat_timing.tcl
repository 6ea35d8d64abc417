# SESSION HELPERS
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc result {args} {
  puts "flat: [join $args]"
}

set failures {}

proc judge {name ok} {
  if {!$ok} {
    lappend ::failures $name
  }
}

set started [clock seconds]

proc step {name} {
  result step $name [expr {[clock seconds] - $::started}] s
}

# SETTINGS
set root [file normalize [file join [file dirname [info script]] ..]]
set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set development [setting FLAT_DEVELOPMENT 0]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set bank fakeregfile_128x64
set skew_limit 47.0

proc session {} {
  global root corner mode development lanes bank skew_limit reports
  cd $root
  if {$corner ni {SS FF}} {
    error "FLAT_CORNER must be SS or FF, not $corner"
  }
  set reports [setting FLAT_REPORTS build/flat/$corner/$mode]
  file mkdir $reports
  sta::set_thread_count [setting FLAT_THREADS 1]
  result session $corner $mode
  if {$development} {
    result development
  }

  # LIBRARIES
  # The cell lists are those of the ASAP7 platform for RVT, LVT and SLVT.
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set base $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}
      set found [glob -nocomplain $base.lib $base.lib.gz]
      if {[llength $found] != 1} {
        error "no single Liberty file for $base"
      }
      if {$group eq "SEQ"} {
        read_liberty [mend_clock_gates [lindex $found 0]]
      } else {
        read_liberty [lindex $found 0]
      }
    }
  }
  read_liberty $lib_dir/$bank.lib

  # NETLISTS
  set top_netlist [setting FLAT_TOP_NETLIST build/signoff/nairn_lce/layout/final.v]
  set lane_netlist [setting FLAT_LANE_NETLIST build/signoff/nairn_lane/layout/final.v]
  foreach file [list $lane_netlist $top_netlist] {
    if {![file readable $file]} {
      error "cannot read netlist $file"
    }
  }
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design nairn_lce
  foreach lane $lanes {
    if {![llength [get_cells -quiet $lane/*]]} {
      error "$lane has no netlist inside it"
    }
  }

  # Taps and fillers have no timing view and stay black boxes. Any other cell
  # without one would cut paths silently.
  set leaves 0
  set unknown {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
      continue
    }
    incr leaves
    set master [get_property $instance ref_name]
    if {[get_property $instance liberty_cell] eq "NULL" && ![string match {TAPCELL*} $master] \
      && ![string match {FILLER*} $master]} {
      dict incr unknown $master
    }
  }
  result cells $leaves
  if {[dict size $unknown]} {
    error "cells without a timing view: $unknown"
  }
  step netlists

  # PARASITICS
  # The constraints set every load before they first ask for an arrival, so the
  # parasitics are read once, ahead of them.
  set top_spef [setting FLAT_TOP_SPEF build/signoff/nairn_lce/parasitics/$corner.spef]
  set lane_spef [setting FLAT_LANE_SPEF build/signoff/nairn_lane/parasitics/$corner.spef]
  foreach file [list $top_spef $lane_spef] {
    if {![file readable $file] && !$development} {
      error "cannot read SPEF $file"
    } elseif {![file readable $file]} {
      result no_spef $file
    }
  }
  if {[file readable $top_spef]} {
    read_parasitics $top_spef
  }
  if {[file readable $lane_spef]} {
    foreach lane $lanes {
      read_parasitics $lane_spef -path $lane
    }
  }
  step parasitics

  # CONSTRAINTS
  set sdc [setting FLAT_SDC constraints/nairn_lce/$mode.sdc]
  if {![file readable $sdc]} {
    error "cannot read SDC $sdc"
  }
  result sdc $sdc
  set ::clock_tree_built 1
  source $sdc
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  step constraints

  # ANNOTATION
  # Dummy clock loads and unused input bits drive nothing, so only drivers
  # with a load count against the limit.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set loadless 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    # get_fanout lists its own start point too, and a filter on direction
    # takes an input port for a load, so an unconnected input port counted
    # as a driver with a load (33 unread AXI inputs on top-31).
    set loads {}
    if {[llength $driver]} {
      foreach load [get_pins -quiet -filter "direction == input" [get_fanout -from $driver -flat -pin_levels 1]] {
        if {[get_full_name $load] ne [get_full_name $driver]} {
          lappend loads $load
        }
      }
    }
    if {![llength $driver] || [llength $loads]} {
      lappend unannotated $name
    } else {
      incr loadless
    }
  }
  set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 0]
  result unannotated [llength $unannotated] limit $unannotated_limit without_load $loadless
  if {!$development} {
    judge unannotated [expr {[llength $unannotated] <= $unannotated_limit}]
  }
  set stream [open $reports/unannotated.rpt w]
  puts $stream [join $unannotated \n]
  close $stream
  step annotation

  # WHOLE CHIP
  check chip {}
  step chip

  # LANE BOUNDARY
  # A path crosses a lane pin exactly when it passes a load of the pin's net
  # on the far side, so the worst slack is found from those loads alone.
  set lane_pins [lmap lane $lanes { string cat $lane /* }]
  set into [get_pins -filter "direction == input" $lane_pins]
  set out_of [get_pins -filter "direction == output" $lane_pins]
  boundary into_lanes $into
  boundary out_of_lanes $out_of
  step boundary

  # CLOCK CROSSINGS
  # In func and mbist the SDC puts the aclk pin window into the uncertainty
  # between the clocks, which the path reports show.
  if {[llength [get_clocks -quiet aclk]]} {
    check clk_to_aclk [list -from [get_clocks clk] -to [get_clocks aclk]]
    check aclk_to_clk [list -from [get_clocks aclk] -to [get_clocks clk]]
  }
  step crossings

  # PORT REGISTERS
  port_skew clk $skew_limit
  step port_skew
}

# The ICG's falling GCLK arc is conditional on ENA or SE, and once case
# analysis holds either at 1 (shift, mbist) OpenSTA also disables the rising
# arc, so no register behind a gate held open has a clock. A copy of the
# Liberty without that condition is read instead, as sign-off does.
proc mend_clock_gates {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    error "no ICG condition to mend in $file"
  }
  set copy $::reports/[file tail $file]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

# Sign-off writes a SPEF with the divider | where names hold a slash, so the
# reader takes the file's own divider and the session goes back to / after.
proc read_parasitics {file args} {
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

proc report_worst {side name slack path_end} {
  result $side $name [format %.1f $slack] from [get_full_name [get_property $path_end startpoint]] \
    to [get_full_name [get_property $path_end endpoint]]
  judge "$side $name" [expr {$slack >= 0.0}]
}

# Worst setup and hold of the paths that the options select, with the five
# worst of each group written out.
proc check {name options} {
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      result $side $name none
      continue
    }
    set worst [lindex $ends 0]
    report_worst $side $name [get_property $worst slack] $worst
    sta::redirect_file_begin $::reports/${side}_$name.rpt
    report_checks {*}$options -path_delay $delay -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout input_pin}
    sta::redirect_file_end

    # the uncertainty between the two clocks, which holds the aclk pin window
    if {[string match *aclk* $name]} {
      set stream [open $::reports/${side}_$name.rpt]
      set text [read $stream]
      close $stream
      if {[regexp {(-?[\d.]+)\s+[-\d.]+\s+inter-clock uncertainty} $text -> uncertainty]} {
        result inter_clock_uncertainty $side $name $uncertainty
      }
    }
  }
}

# The clock pins of a lane are left out, because the slack at a pin of the
# clock network is that of the paths launched below it.
proc boundary {name hierarchical_pins} {
  set loads {}
  foreach pin [get_pins -filter "direction == input" [get_fanout -from $hierarchical_pins -flat -pin_levels 1]] {
    if {![llength [get_property $pin clocks]]} {
      lappend loads $pin
    }
  }
  result boundary_loads $name [llength $loads]
  foreach {side property delay} {setup slack_max max hold slack_min min} {
    set worst ""
    foreach pin $loads {
      set slack [get_property $pin $property]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
    if {$worst eq ""} {
      result $side $name none
      continue
    }
    set ends [find_timing_paths -through $worst_pin -path_delay $delay -sort_by_slack]
    if {![llength $ends]} {
      error "no path through [get_full_name $worst_pin], whose slack is $worst"
    }
    report_worst $side $name $worst [lindex $ends 0]
    sta::redirect_file_begin $::reports/${side}_$name.rpt
    report_checks -through $worst_pin -path_delay $delay -format full_clock_expanded \
      -fields {slew capacitance fanout input_pin}
    sta::redirect_file_end
  }
}

# Clock arrival at every register on a host or DRAM port path against the mean
# arrival over all registers of the clock, the point that the port budgets
# count from. The arrival is the mid-point of the early and late latency, as
# the constraints take it. Bank clock pins count in neither.
proc port_skew {clock limit} {
  set all [::clock_arrival::latencies [list $::bank]]
  if {![dict exists $all $clock]} {
    error "no propagated latency on $clock"
  }

  # Every register must have a clock arrival, or its paths go untimed.
  set clocked {}
  dict for {name pins} $all {
    dict for {pin corners} $pins {
      dict set clocked [get_full_name $pin] 1
    }
  }
  set unclocked {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::bank
      && ![dict exists $clocked [get_full_name $pin]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  result unclocked_registers [llength $unclocked] of [expr {[llength $unclocked] + [dict size $clocked]}]
  judge "unclocked registers" [expr {![llength $unclocked]}]
  if {[llength $unclocked]} {
    set stream [open $::reports/unclocked.rpt w]
    puts $stream [join $unclocked \n]
    close $stream
  }
  set arrival {}
  set total 0.0
  dict for {pin corners} [dict get $all $clock] {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    dict lappend arrival [file dirname [get_full_name $pin]] $time
    set total [expr {$total + $time}]
  }
  set mean [expr {$total / [dict size $arrival]}]
  result mean_arrival $clock [format %.1f $mean] registers [dict size $arrival]

  # Outside openroad the constraints cannot tell a bank from a register, so
  # their reference pin may be a bank clock pin.
  foreach {key pin} [array get ::clock_arrival::chosen $clock,*] {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set time [sta::time_sta_ui [lindex [dict values [dict get $at $clock]] 0]]
    result reference $clock [get_full_name $pin] offset [format %.1f [expr {$time - $mean}]]
  }

  # Lane means against the top's own, which the lane budgets take as within 15 ps.
  set sums {}
  dict for {register times} $arrival {
    set level top
    regexp {^(u_lane\d)/} $register -> level
    dict incr sums $level,count
    if {![dict exists $sums $level,sum]} {
      dict set sums $level,sum 0.0
    }
    dict set sums $level,sum [expr {[dict get $sums $level,sum] + [lindex $times 0]}]
  }
  set top_mean [expr {[dict get $sums top,sum] / [dict get $sums top,count]}]
  foreach lane $::lanes {
    if {[dict exists $sums $lane,count]} {
      set lane_mean [expr {[dict get $sums $lane,sum] / [dict get $sums $lane,count]}]
      result lane_mean $lane [format %.1f [expr {$lane_mean - $top_mean}]] against_top
    }
  }

  set host_in [get_ports -filter "direction == input" {host_*}]
  set host_out [get_ports -filter "direction == output" {host_*}]
  set dram_in [get_ports -filter "direction == input" {dram*}]
  set dram_out [get_ports -filter "direction == output" {dram*}]
  set registers {}
  foreach pin [get_fanout -from [concat $host_in $dram_in] -flat -endpoints_only] {
    lappend registers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [concat $host_out $dram_out] -flat -startpoints_only] {
    lappend registers [get_full_name [get_cells -of_objects $pin]]
  }

  # Clock gate enables end port paths too, but they are no registers.
  set count 0
  set other 0
  set worst 0.0
  set worst_register ""
  set earliest ""
  set latest ""
  foreach register [lsort -unique $registers] {
    if {![dict exists $arrival $register]} {
      incr other
      continue
    }
    foreach time [dict get $arrival $register] {
      incr count
      set offset [expr {$time - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_register $register
      }
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
      }
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  if {!$count} {
    error "no port register found on $clock"
  }
  result port_skew $clock [format %.1f $worst] at $worst_register limit $limit registers $count \
    earliest [format %.1f [expr {$earliest - $mean}]] latest [format %.1f [expr {$latest - $mean}]] \
    other_endpoints $other
  judge "port skew" [expr {abs($worst) <= $limit}]
}

if {[catch session message]} {
  result error [lindex [split $message \n] 0]
  puts $::errorInfo
  exit 2
}
step done
if {[llength $failures]} {
  result FAIL [join $failures ", "]
  exit 1
}
result PASS
exit 0
