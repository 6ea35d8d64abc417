source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NAIRN_HANDOFF_DATABASE)
read_sdc $::env(NAIRN_HANDOFF_SDC)

# A set_load on an output after the first timing update was ignored below the
# net's wire capacitance and replaced the wire above it (seen on rd_tag[8]),
# so each session takes one load, set before the parasitics are read.
set load $::env(NAIRN_HANDOFF_LOAD)
set_load -pin_load $load [all_outputs]

# PARASITICS
# The reader takes the file's own divider, and the session goes back to / after.
set spef $::env(NAIRN_HANDOFF_SPEF)
set stream [open $spef]
set divider /
while { [gets $stream line] >= 0 } {
  if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line] } {
    break
  }
}
close $stream
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk] period]
set clock_ports {}
foreach source [get_property [get_clocks clk] sources] {
  lappend clock_ports [get_full_name $source]
}
set data_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend data_inputs $port
  }
}
set table [open $::env(NAIRN_HANDOFF_TIMING) w]
puts $table "# [[ord::get_db_block] getName] port timing, [file tail $spef], clock period $period, output load $load"

# Each input is launched at the clock edge with no delay, so its setup margin
# is the period less the port slack and its hold margin the negated port slack,
# at each input transition of the view's tables (ps).
set input_transitions {5 20 50 100 200 320}
proc input_margins {} {
  set margins [dict create]
  foreach transition $::input_transitions {
    set_input_transition $transition $::data_inputs
    foreach port $::data_inputs {
      foreach edge {rise fall} {
        dict set margins [get_full_name $port] setup $edge $transition \
          [expr { $::period - [get_property $port slack_max_$edge] }]
        dict set margins [get_full_name $port] hold $edge $transition \
          [expr { -[get_property $port slack_min_$edge] }]
      }
    }
  }
  set_input_transition 0 $::data_inputs
  return $margins
}

# INPUTS
# write_timing_model leaves the OCV derates out, so the arcs are compared with
# the margins without derates. The derated margins are written beside them.
set_input_delay 0 -clock clk $data_inputs
set derated [input_margins]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
set nominal [input_margins]

dict for {name checks} $nominal {
  foreach check {setup hold} {
    foreach edge {rise fall} {
      foreach transition $input_transitions {
        puts $table [format "input %s %s %s %s %.4f %.4f" $name $check $edge $transition \
          [dict get $checks $check $edge $transition] [dict get $derated $name $check $edge $transition]]
      }
    }
  }
}

# OUTPUTS
# Each output is captured at the next clock edge with no delay, so the clock
# to output delay is the period less the port slack.
unset_input_delay -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
foreach port [all_outputs] {
  foreach edge {rise fall} {
    puts $table [format "output %s clock_to_output %s %s %.4f" [get_full_name $port] $edge $load \
      [expr { $period - [get_property $port slack_max_$edge] }]]
  }
}
close $table
puts "port timing: [llength $data_inputs] inputs, [llength [all_outputs]] outputs, written to $::env(NAIRN_HANDOFF_TIMING)"
