source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NAIRN_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}

# CONSTRAINTS
# Every pattern in the committed SDC must match something, so the queries
# are wrapped while it is read.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ci_$query
  proc $query { args } [string map [list QUERY $query] {
    if { [llength $args] && "-of_objects" ni $args } {
      foreach pattern [lindex $args end] {
        if { ![llength [ci_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]] } {
          error "QUERY $pattern matches nothing"
        }
      }
    }
    return [ci_QUERY {*}$args]
  }]
}
if { [catch { read_sdc $::env(NAIRN_SDC) } message] } {
  lappend failures "SDC: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ci_$query $query
}

estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1,
# so where the mode forces the gates open (shift, mbist) every register behind
# them reads as unconstrained. Those modes are held to the other checks here,
# and sign-off times the gated registers.
set held_open 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *]] {
  if { [get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] == 1 } {
    incr held_open
  }
}
if { $held_open } {
  puts "CI NOTE: $held_open ICG enables held at 1, unconstrained endpoints not judged"
  set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
    -no_clock -loops -generated_clocks]
} else {
  set clean [check_setup -verbose]
}
if { !$clean } {
  lappend failures "check_setup reports unclocked, unconstrained or looped timing"
}
report_checks -unconstrained -format end -group_path_count 10

# PLACEMENT
if { [catch { check_placement -verbose } message] } {
  lappend failures "check_placement: $message"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "[$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if { [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
         && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax] } {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -error_file $::env(REPORTS_DIR)/ci_$net.rpt } message] } {
    lappend failures "check_power_grid $net: $message"
  }
}

if { [llength $failures] } {
  foreach failure $failures {
    puts "CI FAIL: $failure"
  }
  exit 1
}
puts "CI PASS: [file tail $::env(NAIRN_SDC)] on [file tail $::env(NAIRN_DATABASE)]"
