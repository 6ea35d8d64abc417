utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(NAIRN_ECO_STAGE)
set rerouted $::env(RESULTS_DIR)/5_2_eco_nets.txt

# Worst setup and hold, and slew and capacitance violators, at each corner.
# The violators go to a report, the counts to the log and to a file.
proc timing_figures { title } {
  set stream [open $::env(REPORTS_DIR)/eco_$title.txt w]
  foreach corner $::env(CORNERS) {
    set report $::env(REPORTS_DIR)/eco_${title}_$corner.rpt
    report_check_types -max_slew -max_capacitance -violators -scenes $corner > $report
    set counts {slew 0 capacitance 0}
    set check ""
    set lines [open $report]
    foreach line [split [read $lines] \n] {
      if { [regexp {^max (slew|capacitance)} $line -> kind] } {
        set check $kind
      } elseif { [string match *VIOLATED* $line] } {
        if { $check == "" } {
          error "ECO: violator outside a check section in $report: $line"
        }
        dict incr counts $check
      }
    }
    close $lines

    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts $stream [list $corner $setup $hold [dict get $counts slew] [dict get $counts capacitance]]
    puts [format "ECO %s %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violators" \
      $title $corner $setup $hold [dict get $counts slew] [dict get $counts capacitance]]
  }
  close $stream
  puts [format "ECO %s: %d setup and %d hold endpoints fail" $title \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Master, place and orientation of each cell, and the pins of each net.
proc layout_state { block } {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Pin shapes of a master, to tell a change of threshold voltage, which keeps
# them, from a change of size.
proc pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# A level can give the ECO constraints of its own, such as the flow's without
# the hold margins that it sets for the global routes. The parasitics are
# read first, as sign-off does, since the port budgets refer to the register
# nearest the mean clock arrival.
proc eco_load { name spef } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $::env(RESULTS_DIR)/$name.odb
  define_process_corner -ext_model_index 0 X
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  if { [env_var_exists_and_non_empty NAIRN_ECO_SDC] } {
    log_cmd read_sdc $::env(NAIRN_ECO_SDC)
  } else {
    log_cmd read_sdc $::env(RESULTS_DIR)/$name.sdc
  }
  if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set_propagated_clock [all_clocks]
}

# BLOCK ABSTRACTS
# A hardened block keeps the abstract that the floorplan read, while its LEF
# is written again from each routed database of the block. Outline and pins
# stay, but the obstructions follow the block's cells: top-30 was built on
# lane-route-5's abstract, whose obstructions start 72 nm further east than
# lane-route-6's, and sign-off compares the layout with the LEF that it
# lists. Each block's instances take the master of its LEF now, which must
# have the same outline and pins.
proc refresh_block_masters { lefs } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach lef $lefs {
    set lib [odb::read_lef $db $lef]
    foreach master [$lib getMasters] {
      set old ""
      foreach other [$db getLibs] {
        if { $other ne $lib && [$other findMaster [$master getName]] != "NULL" } {
          set old [$other findMaster [$master getName]]
        }
      }
      if { $old eq "" } {
        utl::error FLW 904 "[$master getName] of $lef is not in the database"
      }
      if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]
           || [pin_shapes $old] ne [pin_shapes $master] } {
        utl::error FLW 905 "[$master getName]: $lef has another outline or other pins than the database"
      }
      set count 0
      foreach inst [$block getInsts] {
        if { [$inst getMaster] eq $old } {
          $inst swapMaster $master
          incr count
        }
      }
      set old_lib [$old getLib]
      if { [llength [$old_lib getMasters]] == 1 } {
        odb::dbLib_destroy $old_lib
      }
      utl::info FLW 906 "[$master getName]: $count instances take the abstract of $lef"
    }
  }
}

# Nets with two pins or more and no global route guides.
proc bare_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [llength [$net getGuides]] == 0
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend nets $net
    }
  }
  return $nets
}

# LANE INPUT REPEATERS
# A lane input's setup and hold arcs follow its input transition up to the
# kit's 320 ps. The repair times new wires on placement estimates, which
# were short on the nets across the strip: with one new buffer, the 283 um
# net to u_lane3/cmp_ready took 128 ps of routed wire and reached the pin
# with a 385 ps edge, 200.6 ps short of setup (first form of run top-33).
# Each lane input that lies farther than the spacing (um) from its driver
# therefore gets repeaters at even steps on the line between them, from the
# pin back, before the repair sizes them.
proc lane_input_repeaters { block spacing cell } {
  set nets 0
  set inserted 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver != "NULL" } {
        lassign [$driver getAvgXY] found from_x from_y
      } elseif { [llength [$net getBTerms]] } {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set from_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set from_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      } else {
        continue
      }
      lassign [$iterm getAvgXY] found to_x to_y
      set distance [ord::dbu_to_microns [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]]
      set count [expr { int(ceil($distance / $spacing)) - 1 }]
      if { $count < 1 } {
        continue
      }
      set load "[$inst getName]/[[$iterm getMTerm] getName]"
      for { set step $count } { $step >= 1 } { incr step -1 } {
        set name [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] \
          -buffer_name eco_lane_repeater -net_name eco_lane_repeater_net]]
        set repeater [$block findInst $name]
        set fraction [expr { double($step) / ($count + 1) }]
        $repeater setLocation [expr { int($from_x + $fraction * ($to_x - $from_x)) }] \
          [expr { int($from_y + $fraction * ($to_y - $from_y)) }]
        $repeater setPlacementStatus PLACED
        set load $name/A
        incr inserted
      }
      incr nets
    }
  }
  puts "ECO: $inserted repeaters on $nets lane inputs farther than $spacing um from their drivers"
}

# Worst hold and setup slack at a pin over every corner, in ps.
proc pin_slacks { pin } {
  return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

# A delay cell that comes out again is taken off in the database: its loads
# go back to its input net, which the incremental route then sees changed.
# Taken off by remove_buffers, it left the net of the cell before it without
# guides (two nets in run top-33).
proc remove_delay_cell { name } {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay cells at each endpoint under the hold margin, worst first. A cell
# starts as the fastest buffer and steps through slower ones until hold meets
# the margin, or setup would fall under its own, and a second cell follows
# while hold is still short. A cell that takes setup under its margin at the
# first step comes out again. The SLVT and LVT buffers come first, because a
# hold buffer adds about 2.5 times as much at SS as at FF, and the lane DRAM
# pins have little setup slack to give.
proc fix_hold_endpoints { hold_margin setup_margin } {
  set sizes {}
  foreach name {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R \
                HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
    lappend sizes [get_full_name [lindex [get_lib_cells */$name] 0]]
  }
  set endpoints {}
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -corner $corner -path_delay min -slack_max $hold_margin \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_full_name [$path_end pin]]
      if { $pin ni $endpoints } {
        lappend endpoints $pin
      }
    }
  }
  set count 0
  set left {}
  foreach pin $endpoints {
    lassign [pin_slacks [get_pins $pin]] hold setup
    set start $hold
    for { set cells 0 } { $hold < $hold_margin && $cells < 4 } { incr cells } {
      # The fastest cell takes about 15 ps at SS, so none is tried without
      # that much setup room.
      if { $setup - $setup_margin < 15.0 } {
        break
      }

      # insert_buffer appends a number to the names given
      incr count
      set name [get_full_name [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $pin \
        -buffer_name eco_hold -net_name eco_hold_net]]
      set kept ""
      foreach size $sizes {
        replace_cell $name $size
        lassign [pin_slacks [get_pins $pin]] hold setup
        if { $setup < $setup_margin } {
          break
        }
        set kept $size
        if { $hold >= $hold_margin } {
          break
        }
      }
      if { $kept eq "" } {
        remove_delay_cell $name
        incr count -1
        lassign [pin_slacks [get_pins $pin]] hold setup
        break
      }
      replace_cell $name $kept
      lassign [pin_slacks [get_pins $pin]] hold setup
    }
    puts [format "ECO: hold at %s from %.1f to %.1f ps with %d delay cells, setup %.1f ps" \
      $pin $start $hold $cells $setup]
    if { $hold < 0 } {
      lappend left $pin
    }
  }
  puts "ECO: [llength $endpoints] hold endpoints under the margin, $count delay cells, [llength $left] endpoints left under 0"
}

# EARLY CLOCKS
# A register whose output path misses setup while its input paths keep a
# wide margin takes its clock from the tree net some levels above its leaf
# buffer. On run top-37 the completion ready into lane 3 missed by 30.8 ps
# after its repeaters, while the paths into that register kept 243 ps.
proc early_clocks { block pairs } {
  foreach { pattern levels } $pairs {
    set cells [get_cells $pattern]
    if { [llength $cells] == 0 } {
      utl::error FLW 909 "no register matches $pattern"
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      set clock_pin ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm isInputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
          set clock_pin $iterm
        }
      }
      if { $clock_pin eq "" } {
        utl::error FLW 907 "[$inst getName] has no clock pin on a clock net"
      }
      set old [$clock_pin getNet]
      set net $old
      for { set level 0 } { $level < $levels } { incr level } {
        set driver [$net getFirstOutput]
        if { $driver == "NULL" || [[$driver getInst] findITerm A] == "NULL" } {
          utl::error FLW 908 "[$net getName] above [$inst getName] has no buffer driving it"
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      $clock_pin disconnect
      $clock_pin connect $net
      puts "ECO: clock of [$inst getName] from [$old getName] to [$net getName], $levels levels up"
    }
  }
}

if { $stage == "repair" } {
  eco_load $::env(NAIRN_ECO_SOURCE) $::env(NAIRN_ECO_SPEF)
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  if { [env_var_exists_and_non_empty NAIRN_HOLD_CELLS] } {
    unset_dont_use [get_lib_cells $::env(NAIRN_HOLD_CELLS)]
  }
  set block [ord::get_db_block]
  if { [env_var_exists_and_non_empty NAIRN_ECO_BLOCK_LEFS] } {
    refresh_block_masters $::env(NAIRN_ECO_BLOCK_LEFS)
  }

  # The level's global route hook gives the incremental route its layer
  # adjustments. Margins that the hook sets for its own repair are put back.
  set margins [array get ::env *_MARGIN]
  source_step_tcl PRE GLOBAL_ROUTE
  array unset ::env *_MARGIN
  array set ::env $margins

  timing_figures before

  # REPAIR
  # Nets that the repair changes lose their extracted parasitics and take
  # placement estimates, while the other nets keep their extracted values.
  # Left without a source they were timed without wire (EST-0027). A setup
  # repair to +10.6 ps on run top-30 read +1.3 ps once routed and extracted
  # (-28 to -30 ps on run lane-route-3, whose nets were routed in strips).
  # The incremental global route follows each change.
  log_cmd est::set_parasitics_src placement
  set before [layout_state $block]
  log_cmd remove_fillers
  log_cmd global_route -start_incremental
  if { [env_var_exists_and_non_empty NAIRN_ECO_EARLY_CLOCKS] } {
    early_clocks $block $::env(NAIRN_ECO_EARLY_CLOCKS)
  }
  if { [env_var_exists_and_non_empty NAIRN_ECO_REPEATER_SPACING] } {
    lane_input_repeaters $block $::env(NAIRN_ECO_REPEATER_SPACING) $::env(NAIRN_ECO_REPEATER_CELL)
  }
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold

  # repair_timing can leave hold endpoints (RSZ-0064). On run top-30 it put
  # nothing in front of the lane DRAM pins, 22 ps short at FF with 154 ps of
  # setup slack there. Each endpoint left gets delay cells at its pin.
  set hold_setup_margin $::env(SETUP_SLACK_MARGIN)
  if { [env_var_exists_and_non_empty NAIRN_ECO_HOLD_SETUP_MARGIN] } {
    set hold_setup_margin $::env(NAIRN_ECO_HOLD_SETUP_MARGIN)
  }
  fix_hold_endpoints $::env(HOLD_SLACK_MARGIN) $hold_setup_margin

  # PLACEMENT
  # Cells that kept their master are locked, so that only new and resized
  # cells move.
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  lassign $before cells nets
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells $name]
         && [lindex [dict get $cells $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  log_cmd check_placement -verbose

  # CHANGED CELLS
  # A cell is changed when it is new, has moved, or took a master with other
  # pin shapes.
  lassign [layout_state $block] cells_after nets_after
  set shapes {}
  set moved {}
  dict for {name state} $cells_after {
    if { [dict exists $cells $name] } {
      set old [dict get $cells $name]
      if { [lrange $old 1 end] == [lrange $state 1 end] } {
        if { [lindex $old 0] == [lindex $state 0] } {
          continue
        }
        foreach master [list [lindex $old 0] [lindex $state 0]] {
          if { ![dict exists $shapes $master] } {
            dict set shapes $master [pin_shapes [[ord::get_db] findMaster $master]]
          }
        }
        if { [dict get $shapes [lindex $old 0]] == [dict get $shapes [lindex $state 0]] } {
          continue
        }
      }
    }
    dict set moved $name 1
  }

  # CHANGED NETS
  # A net is rerouted when its pins changed or one of its cells changed.
  set changed {}
  dict for {name pins} $nets_after {
    if { ![dict exists $nets $name] || [dict get $nets $name] != $pins } {
      dict set changed $name 1
      continue
    }
    foreach pin $pins {
      if { [dict exists $moved [lindex $pin 0]] } {
        dict set changed $name 1
        break
      }
    }
  }
  set repaired_nets [dict size $changed]

  # Wires of other nets on M1 and M2 over a changed cell would be left
  # beside its new pins and can take every access to them (DRT-1231 in the
  # router), so those nets are rerouted too, on their own guides. Clock nets
  # stay, since a new route moves the clock at every register below it (a
  # hold miss of 23 ps at FF on run lane-route-3).
  set bin 2000
  set areas {}
  foreach name [dict keys $moved] {
    set box [[$block findInst $name] getBBox]
    for { set x [expr { [$box xMin] / $bin }] } { $x <= [$box xMax] / $bin } { incr x } {
      for { set y [expr { [$box yMin] / $bin }] } { $y <= [$box yMax] / $bin } { incr y } {
        dict lappend areas $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set lower {M1 M2}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" || [$net isSpecial] || [$net getSigType] == "CLOCK"
         || [dict exists $changed [$net getName]] } {
      continue
    }
    $paths begin $wire
    set near 0
    while { !$near && [$paths getNextPath $path] } {
      while { !$near && [$paths getNextShape $segment] } {
        set shape [$segment cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if { $layer ni $lower } {
          continue
        }
        set box [$shape getBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
        for { set x [expr { $left / $bin }] } { !$near && $x <= $right / $bin } { incr x } {
          for { set y [expr { $bottom / $bin }] } { !$near && $y <= $top / $bin } { incr y } {
            if { ![dict exists $areas $x,$y] } {
              continue
            }
            foreach area [dict get $areas $x,$y] {
              lassign $area x1 y1 x2 y2
              if { $left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1 } {
                set near 1
                break
              }
            }
          }
        }
      }
    }
    if { $near } {
      dict set changed [$net getName] 1
    }
  }
  puts [format "ECO: %d cells changed, %d nets repaired, %d nets beside them, %d nets to reroute" \
    [dict size $moved] $repaired_nets [expr { [dict size $changed] - $repaired_nets }] [dict size $changed]]

  # The old wires of the changed nets go, and the incremental global route
  # gives new guides to the nets that the repair touched.
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # The repair also removes the wires of nets that it keeps, each net of a
  # cell that only changed threshold voltage among them (86 nets on run
  # lane-route-3), and these are routed again as well.
  set lost 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL" && [$net getGuides] != {}
         && ![dict exists $changed [$net getName]] } {
      dict set changed [$net getName] 1
      incr lost
    }
  }
  puts "ECO: $lost more nets lost their wires in the repair, [dict size $changed] nets to reroute"

  # The detailed route stops on a net without guides, so the stage stops
  # here instead.
  set bare [bare_nets $block]
  if { [llength $bare] } {
    utl::error FLW 907 "[llength $bare] nets without guides after the incremental route, first [[lindex $bare 0] getName]"
  }

  # Every other wire is kept unless the level asks for a whole new detailed
  # route on the guides.
  if { [env_var_equals NAIRN_ECO_REROUTE_ALL 1] } {
    foreach net [$block getNets] {
      set wire [$net getWire]
      if { ![$net isSpecial] && $wire != "NULL" } {
        odb::dbWire_destroy $wire
        dict set changed [$net getName] 1
      }
    }
  }
  set stream [open $rerouted w]
  puts $stream [join [lsort [dict keys $changed]] \n]
  close $stream

  # The stock detailed route and fill steps of the variant follow.
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  file copy -force $::env(RESULTS_DIR)/$::env(NAIRN_ECO_SOURCE).sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}

# ROUTED TIMING
# Read on the finish step's database and parasitics, beside the figures
# before the repair.
if { $stage == "report" } {
  eco_load 6_final $::env(RESULTS_DIR)/6_final.spef
  timing_figures after

  set table {}
  foreach title {before after} {
    set stream [open $::env(REPORTS_DIR)/eco_$title.txt]
    foreach line [split [string trim [read $stream]] \n] {
      dict set table [lindex $line 0] $title [lrange $line 1 end]
    }
    close $stream
  }
  set stream [open $rerouted]
  set count [llength [split [string trim [read $stream]] \n]]
  close $stream
  puts "ECO: $count nets rerouted"
  puts [format "%-6s %-22s %10s %10s" corner figure before after]
  dict for {corner figures} $table {
    foreach label {"worst setup (ps)" "worst hold (ps)" "slew violators" "capacitance violators"} \
            index {0 1 2 3} {
      puts [format "%-6s %-22s %10s %10s" $corner $label \
        [lindex [dict get $figures before] $index] [lindex [dict get $figures after] $index]]
    }
  }
}

puts "ECO: peak memory [lindex [exec grep VmHWM /proc/[pid]/status] 1] kB"
