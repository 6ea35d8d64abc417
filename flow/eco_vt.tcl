# A threshold swap changes no cell outline and no pin, so the routed
# database keeps every wire and only the finish follows.
set started [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set parasitics $::env(RESULTS_DIR)/5_4_eco_vt.spef
set result $::env(RESULTS_DIR)/5_route.odb

proc session_end { step } {
  set peak 0
  set status [open /proc/self/status]
  foreach line [split [read $status] \n] {
    regexp {^VmHWM:\s+(\d+)} $line -> peak
  }
  close $status
  utl::info FLW 989 [format "%s took %d s, peak memory %.0f MB" $step \
    [expr { [clock seconds] - $::started }] [expr { $peak / 1024.0 }]]
}

# EXTRACTION
# A database written after extraction carries the parasitics, so this
# session writes the SPEF alone and the swap runs in a session of its own.
if { $::env(NAIRN_ECO_VT_STEP) == "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics.tmp
  file delete $::env(DESIGN_NAME).totCap
  file rename -force $parasitics.tmp $parasitics
  session_end extraction
  exit
}

# PARASITICS AT EACH CORNER
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics
}

# The port reference is picked again on the extracted parasitics, as
# sign-off picks it (flow/global_route.tcl).
set ::clock_tree_built 1
source $::env(NAIRN_TREE_SDC)
set_propagated_clock [all_clocks]

# Drivers left without parasitics would time on pin loads alone. Outputs
# that drive nothing, such as those of the tree's dummy loads, are listed too
# and are let through. Each corner's parasitics go by the corner's name.
foreach corner $::env(CORNERS) {
  set report $::env(REPORTS_DIR)/5_4_eco_vt_annotation_$corner.rpt
  report_parasitic_annotation -name $corner -report_unannotated > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set counted 0
  set missing {}
  foreach line $lines {
    if { [regexp {^Found (\d+) unannotated drivers} $line -> count] } {
      set counted 1
    } elseif { [regexp {^ (\S+)$} $line -> name] } {
      set net NULL
      if { [regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name] } {
        set inst [$block findInst $inst_name]
        if { $inst != "NULL" } {
          set net [[$inst findITerm $pin_name] getNet]
        }
      } else {
        set net [[$block findBTerm $name] getNet]
      }
      if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        lappend missing $name
      }
    }
  }
  if { !$counted } {
    utl::error FLW 988 "no annotation count in $report"
  }
  if { [llength $missing] > 0 } {
    utl::error FLW 987 "[llength $missing] drivers without parasitics at $corner, first [lindex $missing 0]"
  }
}

# Worst and total negative slack each way at each corner, in ps.
proc figures { title } {
  set values {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set line {}
    foreach min_max {max min} {
      foreach value [list [sta::worst_slack_scene $scene $min_max] [sta::total_negative_slack_scene_cmd $scene $min_max]] {
        set value [sta::time_sta_ui $value]
        if { ![string is double -strict $value] || !($value > -1e6 && $value < 1e6) } {
          utl::error FLW 974 "$title, $corner: slack '$value' is no figure"
        }
        lappend line $value
      }
    }
    dict set values $corner $line
    utl::info FLW 990 [format "%s, %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" \
      $title $corner {*}$line]
  }
  return $values
}

proc faster { master } {
  if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor] } {
    return $stem[expr { $flavor == "R" ? "L" : "SL" }]
  }
  return ""
}

# Cells on the data part of the paths. Registers, latches, clock gates and
# macros keep their masters, and so does every cell of the clock network.
proc data_cells { ends } {
  set cells {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if { [sta::is_clock $pin] || [sta::Pin_is_top_level_port $pin] } {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if { ![regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]] } {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}

# Cells that load a net of the paths without lying on them.
proc side_cells { ends } {
  set on [data_cells $ends]
  set cells {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if { [sta::is_clock $pin] || [sta::Pin_is_top_level_port $pin] } {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![dict exists $on [$inst getName]] } {
          dict set cells [$inst getName] $inst
        }
      }
    }
  }
  return $cells
}

# Count of the paths below each corner's floor (ps), and their cells as the
# given proc picks them. Each search frees the paths of the one before, so
# the cells are taken corner by corner.
proc below { min_max floors pick } {
  set count 0
  set cells {}
  dict for {corner floor} $floors {
    set ends [find_timing_paths -path_delay $min_max -corner $corner -slack_max $floor \
      -group_path_count 1000 -endpoint_path_count 1]
    incr count [llength $ends]
    set cells [dict merge $cells [$pick $ends]]
  }
  return [list $count $cells]
}

proc swap { inst master } {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# THRESHOLD SWAP
# Cells on the paths within 15 ps of setup go one threshold faster (R to L to
# SL), in rounds until no such path is left. The resizer's own threshold move
# ended in a segmentation fault on the lane.
set margin 15
set before [figures before]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Neither setup nor hold may read worse than before at any corner, to the
# 0.1 ps reported.
set setup_floors {}
set hold_floors {}
foreach corner $::env(CORNERS) {
  lassign [dict get $before $corner] setup - hold
  dict set setup_floors $corner [expr { $setup - 0.05 }]
  dict set hold_floors $corner [expr { $hold - 0.05 }]
}

# Cells on the hold paths that a round pushes below the floor go back and
# stay there.
set kept {}
set hold_undone 0
for { set round 0 } { $round < 6 } { incr round } {
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  set near [llength $ends]
  if { $near == 0 } {
    if { $round == 0 } {
      utl::info FLW 998 "no endpoint within $margin ps of setup"
    }
    break
  }
  set swaps {}
  dict for {name inst} [data_cells $ends] {
    set master [faster [[$inst getMaster] getName]]
    if { $master != "" && ![dict exists $kept $name] && [[ord::get_db] findMaster $master] != "NULL" } {
      dict set swaps $name [list $inst [[$inst getMaster] getName]]
      swap $inst $master
    }
  }
  if { [dict size $swaps] == 0 } {
    break
  }

  set round_undone 0
  while { [dict size $swaps] > 0 } {
    lassign [below min $hold_floors data_cells] broken cells
    if { $broken == 0 } {
      break
    }
    set back [dict filter $cells script {name inst} { dict exists $swaps $name }]
    # A swap can also hurt hold through a pin load beside the path. Then
    # the whole round goes back.
    if { [dict size $back] == 0 } {
      set back $swaps
    }
    foreach name [dict keys $back] {
      lassign [dict get $swaps $name] inst master
      swap $inst $master
      dict set kept $name 1
      dict unset swaps $name
      incr round_undone
    }
  }
  incr hold_undone $round_undone
  utl::info FLW 996 "round $round: $near endpoints within $margin ps, [dict size $swaps] cells one threshold faster, $round_undone swaps undone for hold"
  if { [dict size $swaps] == 0 } {
    break
  }
}

# SLEW
# The driver of each net with a pin over its slew limit at any corner goes
# one threshold faster too, which keeps its wire as routed. On top-28's global
# routes, 12 pins were over 320 ps at SS after timing repair, most of them
# input pins on long nets of logic cells and wire buffers. Registers keep
# their masters, as above.
proc slew_violators {} {
  set pins {}
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
        dict set pins $name 1
      }
    }
  }
  return [dict keys $pins]
}

set slow_pins [slew_violators]
set slew_swaps {}
foreach name $slow_pins {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { $driver eq "" } {
    continue
  }
  set inst [[sta::sta_to_db_pin $driver] getInst]
  set inst_name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $kept $inst_name] || [dict exists $slew_swaps $inst_name] \
      || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master] || [sta::is_clock $driver] } {
    continue
  }
  set faster_master [faster $master]
  if { $faster_master != "" && [[ord::get_db] findMaster $faster_master] != "NULL" } {
    dict set slew_swaps $inst_name [list $inst $master]
    swap $inst $faster_master
  }
}
set slew_undone 0
while { [dict size $slew_swaps] > 0 } {
  lassign [below min $hold_floors data_cells] broken cells
  if { $broken == 0 } {
    break
  }
  set back [dict filter $cells script {name inst} { dict exists $slew_swaps $name }]
  if { [dict size $back] == 0 } {
    set back $slew_swaps
  }
  foreach name [dict keys $back] {
    lassign [dict get $slew_swaps $name] inst master
    swap $inst $master
    dict unset slew_swaps $name
    incr slew_undone
  }
}
utl::info FLW 971 "[llength $slow_pins] pins over the slew limit, [dict size $slew_swaps] drivers one threshold faster, $slew_undone swaps undone for hold, [llength [slew_violators]] pins left over"

# A faster cell has larger input pins, so a swap beside a path that could not
# gain (all SLVT already on top-24's worst path) slows that path a little.
# Swapped cells that load a net of a path below the setup floor go back.
set setup_undone 0
for { set pass 0 } { $pass < 5 } { incr pass } {
  lassign [below max $setup_floors side_cells] broken cells
  if { $broken == 0 } {
    break
  }
  set back [dict filter $cells script {name inst} {
    expr { [[$inst getMaster] getName] != [dict get $masters $name] }
  }]
  if { [dict size $back] == 0 } {
    utl::warn FLW 973 "$broken paths below the setup slack before the swap, none with a swapped cell beside it"
    break
  }
  dict for {name inst} $back {
    swap $inst [dict get $masters $name]
    incr setup_undone
  }
}
set after [figures after]
dict for {corner floor} $hold_floors {
  if { [lindex [dict get $after $corner] 2] < $floor } {
    utl::error FLW 972 "hold at $corner reads worse than before the swap"
  }
}

# Nothing but the threshold may change.
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    utl::error FLW 991 "$name was added by the swap"
  }
  set was [dict get $masters $name]
  set now [[$inst getMaster] getName]
  if { $was == $now } {
    continue
  }
  if { [regsub {_ASAP7_75t_[A-Z]+$} $was {}] != [regsub {_ASAP7_75t_[A-Z]+$} $now {}] } {
    utl::error FLW 992 "$name went from $was to $now, not a threshold swap"
  }
  utl::info FLW 993 "$name: $was to $now"
  dict incr swapped "[regsub {.*_ASAP7_75t_} $was {}] to [regsub {.*_ASAP7_75t_} $now {}]"
}
if { [llength [$block getInsts]] != [dict size $masters] } {
  utl::error FLW 994 "the swap removed cells"
}
set total [tcl::mathop::+ 0 {*}[dict values $swapped]]
set kinds [lmap {kind count} $swapped { format "%d %s" $count $kind }]
utl::info FLW 995 "$total cells swapped to another threshold[expr { $total ? " ([join $kinds {, }])" : "" }], $hold_undone swaps undone for hold, $setup_undone for setup"

# RESULT
# Written under another name and renamed last, so that a stopped run leaves
# no routed database behind.
if { $total == 0 } {
  utl::info FLW 997 "no cell swapped: the routed database goes to the finish as it is"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $result.tmp
} else {
  write_db $result.tmp
}
file rename -force $result.tmp $result
session_end swap
