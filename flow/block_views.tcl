source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NAIRN_VIEW_DATABASE)
read_sdc $::env(NAIRN_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# They are read again after each change of output load, because the timer
# keeps the output nets as reduced for the load it first timed them with.
set spef [file rootname $::env(NAIRN_VIEW_DATABASE)].spef
proc read_parasitics {} {
  if { [file exists $::spef] } {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics

# Clocks are propagated once the block has its tree, so that the view's clock
# tree path arcs carry the real insertion delay.
if { [llength [get_cells -quiet clkbuf_*]] } {
  set_propagated_clock [all_clocks]
}

# TIMING VIEW
# The model is written beside the view, whose port arcs are replaced below.
# A view is left only when every arc has been replaced.
set view $::env(NAIRN_VIEW_LIB)
set model $view.model
set cell [[ord::get_db_block] getName]
file mkdir [file dirname $view]
file delete -force $view
write_timing_model -library_name [file rootname [file tail $view]] -cell_name $cell $model

# MEAN REGISTER ARRIVAL
# The parent's tree balances against the block's mean register clock
# arrival, which the view's clock tree path arcs do not carry.
if { [llength [get_cells -quiet clkbuf_*]] } {
  source /opt/signoff/sdc.tcl
  lassign [::clock_arrival::measure clk] name pins means
  set channel [open [file rootname $view].latency w]
  puts $channel [format "%.1f" [sta::time_sta_ui [lindex [dict values $means] 0]]]
  close $channel
}

# ABSTRACT
# Every layer that the block routes on is covered whole, so a parent routes
# over it only above its top routing layer.
if { [env_var_exists_and_non_empty NAIRN_VIEW_LEF] } {
  write_abstract_lef -bloat_occupied_layers $::env(NAIRN_VIEW_LEF)
}

# PORT ARCS
# write_timing_model builds each output table from the output driver's own
# table, swapping the driver's delay at the net's capacitance for its delay at
# the table's load, and puts the net's capacitance on the output pin. The
# output wire's resistance is lost that way, so the view is early on long
# output wires, and more so with a larger load. Every output table is
# therefore replaced with the block's own timing at each load of the table,
# and the output pins carry no capacitance.
#
# write_timing_model also leaves out every derate. The parent derates the
# view's delay arcs as those of any cell but none of its setup and hold arcs,
# so the delays are written without derates and the setup and hold arcs with
# them.
set channel [open $model]
set lines [split [read $channel] \n]
close $channel

# Each values line of the model with its pin, arc, table and the line that
# opens the table, the capacitance line of each output pin, the direction
# line of each input pin and the first table template
set tables {}
set capacitances {}
set input_pins {}
set templates ""
set pin ""
set direction ""
set number 0
foreach line $lines {
  if { [regexp {^\s*(pin|bus)\("([^"]+)"\)\s*\{} $line -> group name] } {
    set pin [expr { $group eq "pin" ? $name : "" }]
    set direction ""
  } elseif { [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] } {
    if { $pin ne "" && $direction eq "input" } {
      dict set input_pins $pin $number
    }
  } elseif { [regexp {^\s*capacitance\s*:} $line] } {
    if { $pin ne "" && $direction eq "output" } {
      lappend capacitances $number
    }
  } elseif { [regexp {^\s*lu_table_template\(} $line] } {
    if { $templates eq "" } {
      set templates $number
    }
  } elseif { [regexp {^\s*timing\(\)\s*\{} $line] } {
    set related ""
    set type ""
  } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
  } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] } {
  } elseif { [regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table] } {
    set index {}
    set opened $number
  } elseif { [regexp {^\s*index_1\("([^"]*)"\)} $line -> values] } {
    set index [regexp -all -inline {[-+0-9.eE]+} $values]
  } elseif { [regexp {^\s*values\(} $line] } {
    lappend tables [list $number $pin $type $related $table $index $opened]
  }
  incr number
}
if { $templates eq "" } {
  error "no table template in $model"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_property $clock name]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if { ![dict exists $clock_ports [get_full_name $port]] } {
    lappend data_inputs $port
  }
}

set loads {}
set clocks {}
set combinational {}
foreach table $tables {
  lassign $table number pin type related kind index
  switch $type {
    setup_rising - hold_rising - rising_edge {
      if { ![dict exists $clock_ports $related] } {
        error "view arc $pin $type: $related is no clock source"
      }
      set clock [dict get $clock_ports $related]
      if { $clock ni $clocks } {
        lappend clocks $clock
      }
    }
    combinational {
      dict lappend combinational $related $pin
    }
    min_clock_tree_path - max_clock_tree_path {
    }
    default {
      error "view arc $pin $type is not rebuilt here"
    }
  }
  foreach load $index {
    if { $load ni $loads } {
      lappend loads $load
    }
  }
}
foreach {related pins} $combinational {
  dict set combinational $related [lsort -unique $pins]
}

# With several clocks, each is timed alone against its own port delays.
proc time_alone { clock } {
  set others {}
  foreach other [all_clocks] {
    if { [get_property $other name] ne $clock } {
      lappend others [get_property $other name]
    }
  }
  if { [llength $others] } {
    set_clock_groups -name view_arcs -asynchronous -group [get_clocks $clock] -group [get_clocks $others]
  }
}

proc time_together {} {
  if { [llength [all_clocks]] > 1 } {
    unset_clock_groups -asynchronous -name view_arcs
  }
}

proc reached { slack } {
  return [expr { abs($slack) < 1e6 }]
}

# SETUP AND HOLD
# Each input is launched at the clock edge with no delay, so its setup margin
# is the period less the port slack and its hold margin the negated slack.
# write_timing_model takes them with ideal edges at the inputs, where the top
# drove some lane inputs with 500 ps edges (top-32): the first buffer in the
# lane then took 110 ps at SS instead of 30, which flat timing saw and the
# top's own did not. The arcs are therefore tables over the input transition
# (ps), and each data input carries the last one as its max_transition, the
# kit's limit, so that the parent never reads past the table.
set input_transitions {5 20 50 100 200 320}
set arcs [dict create]
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  time_alone $clock
  set_input_delay 0 -clock $clock $data_inputs
  foreach transition $input_transitions {
    set_input_transition $transition $data_inputs
    foreach port $data_inputs {
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if { [reached $setup] } {
          dict set arcs [get_full_name $port] setup_rising $clock ${edge}_constraint $transition \
            [expr { $period - $setup }]
        }
        if { [reached $hold] } {
          dict set arcs [get_full_name $port] hold_rising $clock ${edge}_constraint $transition [expr { -$hold }]
        }
      }
    }
  }
  set_input_transition 0 $data_inputs
  unset_input_delay -clock $clock $data_inputs
  time_together
}

# OUTPUTS
# Each output is captured at the next clock edge with no delay, so its clock
# to output delay is the period less the port slack.
unset_timing_derate
set outputs [all_outputs]
foreach load $loads {
  set_load -pin_load $load $outputs
  read_parasitics
  foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    time_alone $clock
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
      foreach edge {rise fall} {
        set slack [get_property $port slack_max_$edge]
        if { [reached $slack] } {
          dict set arcs [get_full_name $port] rising_edge $clock cell_$edge $load [expr { $period - $slack }]
        }
      }
    }
    unset_output_delay -clock $clock $outputs
    time_together
  }
  foreach {related pins} $combinational {
    foreach edge {rise fall} {
      set ends [find_timing_paths -from [get_ports $related] -${edge}_to [get_ports $pins] -unconstrained \
        -path_delay max -group_path_count [llength $pins]]
      foreach end $ends {
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        dict set arcs [get_full_name [get_property $end endpoint]] combinational $related cell_$edge $load $arrival
      }
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      dict set arcs [get_full_name $port] slew ${edge}_transition $load [get_property $port slew_max_$edge]
    }
  }
}

# VIEW
proc table_values { arcs key index } {
  set values {}
  foreach load $index {
    if { ![dict exists $arcs {*}$key $load] } {
      error "no timing for view arc [join $key] at $load"
    }
    lappend values [format "%.5f" [dict get $arcs {*}$key $load]]
  }
  return [join $values ,]
}

set changed 0
foreach table $tables {
  lassign $table number pin type related kind index opened
  if { $type in {min_clock_tree_path max_clock_tree_path} } {
    continue
  }
  set clock [expr { [dict exists $clock_ports $related] ? [dict get $clock_ports $related] : $related }]
  if { $type in {setup_rising hold_rising} } {
    if { $index ne {} || ![regexp {\(scalar\)} [lindex $lines $opened]] } {
      error "view arc $pin $type $kind is not a scalar in the model"
    }
    set values [table_values $arcs [list $pin $type $clock $kind] $input_transitions]
    set line [lindex $lines $opened]
    regsub {\(scalar\)} $line "(view_input_transition)" line
    lset lines $opened $line
    set line [lindex $lines $number]
    regexp {^\s*} $line indent
    regsub {values\("[^"]*"\)} $line "values(\"$values\")" line
    lset lines $number "${indent}index_1(\"[join $input_transitions ,]\");\n$line"
    incr changed
    continue
  } elseif { $kind in {rise_transition fall_transition} } {
    set values [table_values $arcs [list $pin slew $kind] $index]
  } else {
    set values [table_values $arcs [list $pin $type $clock $kind] $index]
  }
  set line [lindex $lines $number]
  regsub {values\("[^"]*"\)} $line "values(\"$values\")" line
  lset lines $number $line
  incr changed
}
foreach number $capacitances {
  regsub {:\s*[-+0-9.eE]+} [lindex $lines $number] ": 0.0000" line
  lset lines $number $line
}

# INPUT TRANSITION LIMIT
set limit [lindex $input_transitions end]
set limited 0
foreach port $data_inputs {
  set name [get_full_name $port]
  if { ![dict exists $input_pins $name] } {
    error "input $name has no pin in $model"
  }
  set number [dict get $input_pins $name]
  set line [lindex $lines $number]
  regexp {^\s*} $line indent
  lset lines $number "$line\n${indent}max_transition : [format %.1f $limit];"
  incr limited
}
set line [lindex $lines $templates]
regexp {^\s*} $line indent
lset lines $templates [join [list "${indent}lu_table_template(view_input_transition) \{" \
  "$indent  variable_1 : constrained_pin_transition;" \
  "$indent  index_1(\"[join $input_transitions ,]\");" "$indent\}" $line] \n]

set channel [open $view w]
puts -nonewline $channel [join $lines \n]
close $channel
file delete $model
puts "view arcs: $changed tables from the block's timing, at [llength $loads] loads and [llength $input_transitions] input transitions, [llength $capacitances] output pins without capacitance, $limited inputs limited to $limit ps, written to $view"
