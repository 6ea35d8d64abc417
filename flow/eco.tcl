utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(NAIRN_ECO_STAGE)
set repaired $::env(RESULTS_DIR)/5_2_eco.odb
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

if { $stage == "repair" } {
  load_design $::env(NAIRN_ECO_SOURCE).odb $::env(NAIRN_ECO_SOURCE).sdc
  set_propagated_clock [all_clocks]
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set block [ord::get_db_block]

  # The level's global route hook gives the incremental route its layer
  # adjustments. Margins that the hook sets for its own repair are put back.
  set margins [array get ::env *_MARGIN]
  source_step_tcl PRE GLOBAL_ROUTE
  array unset ::env *_MARGIN
  array set ::env $margins

  # PARASITICS
  define_process_corner -ext_model_index 0 X
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(NAIRN_ECO_SPEF)
  }
  timing_figures before

  # REPAIR
  # Nets that the repair changes lose their extracted parasitics and take
  # placement estimates, while the other nets keep their extracted values.
  # Left without a source they were timed without wire (EST-0027). Either
  # way a setup repair to +10.5 ps on run lane-route-3 read -28 to -30 ps
  # once extracted, so the setup margin must cover about 40 ps. The
  # incremental global route follows each change.
  log_cmd est::set_parasitics_src placement
  set before [layout_state $block]
  log_cmd remove_fillers
  log_cmd global_route -start_incremental
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold

  # repair_timing can leave a few hold endpoints (RSZ-0064). Each gets a
  # delay buffer at its pin.
  set count 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set name eco_hold_[incr count]
    log_cmd insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_full_name [$path_end pin]] \
      -buffer_name $name -net_name ${name}_net
  }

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

  # ROUTE ROUNDS
  # The router holds memory for every worker that has a net to route until
  # its pass ends, so the changed nets are routed in rounds, each a strip of
  # the core, by the centre of their guides.
  set places {}
  foreach name [dict keys $changed] {
    set sum 0
    set guides [[$block findNet $name] getGuides]
    foreach guide $guides {
      set box [$guide getBox]
      incr sum [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
    lappend places [list $name [expr { $sum / max(1, [llength $guides]) }]]
  }
  set size [expr { ([llength $places] + $::env(NAIRN_ECO_ROUNDS) - 1) / $::env(NAIRN_ECO_ROUNDS) }]
  set stream [open $rerouted w]
  set index 0
  foreach place [lsort -integer -index 1 $places] {
    puts $stream "[expr { $index / $size + 1 }] [lindex $place 0]"
    incr index
  }
  close $stream

  orfs_write_db $repaired
  file copy -force $::env(RESULTS_DIR)/$::env(NAIRN_ECO_SOURCE).sdc $::env(RESULTS_DIR)/5_route.sdc
}

# Each round of the route is a session of its own, since the router keeps
# its view of the design from one detailed_route to the next.
if { $stage == "route" } {
  set round $::env(NAIRN_ECO_ROUND)
  set routed $::env(RESULTS_DIR)/5_3_eco_route.odb
  log_cmd read_db [expr { $round == 1 ? $repaired : $routed }]
  set block [ord::get_db_block]
  set changed {}
  set stream [open $rerouted]
  foreach line [split [string trim [read $stream]] \n] {
    if { ![regexp {^([0-9]+) (.+)$} $line -> number name] } {
      error "ECO: unreadable line in $rerouted: $line"
    }
    if { $number == $round } {
      dict set changed $name 1
    }
  }
  close $stream

  # ROUTE AREA
  # Bins of 2 um within 5 um of a guide of a net of the round. A router
  # worker spans 7 global route cells (4 um here), and a new wire stays
  # inside the worker.
  set bin 2000
  set reach 5000
  set area {}
  foreach name [dict keys $changed] {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      for { set x [expr { ([$box xMin] - $reach) / $bin }] } { $x <= ([$box xMax] + $reach) / $bin } { incr x } {
        for { set y [expr { ([$box yMin] - $reach) / $bin }] } { $y <= ([$box yMax] + $reach) / $bin } { incr y } {
          dict set area $x,$y 1
        }
      }
    }
  }
  set die [$block getDieArea]
  puts [format "ECO: route area %.0f%% of the die" [expr { 100.0 * [dict size $area] * $bin * $bin \
    / ([$die dx] * double([$die dy])) }]]

  # HELD NETS
  # The router takes each regular net with guides as a net to route, and
  # reroutes regular nets that have wires. Every other net with wires or
  # guides is therefore made special for the round, and its shapes in the
  # route area become special wires, which the router reads as fixed. The
  # router's memory grows with the fixed shapes that its workers read, and
  # all of the lane's took it past 12 GB in a fifth of its first pass. The
  # net's own wire and guides are set aside and put back afterwards, since
  # the router drops the wires of special nets when it writes its result.
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  set held {}
  set fixed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if { $wire == "NULL" && $guides == {} } {
      continue
    }
    $net clearGuides
    set special NULL
    if { $wire != "NULL" } {
      $paths begin $wire
      while { [$paths getNextPath $path] } {
        while { [$paths getNextShape $segment] } {
          set shape [$segment cget -shape]
          set box [$shape getBox]
          set inside 0
          for { set x [expr { [$box xMin] / $bin }] } { !$inside && $x <= [$box xMax] / $bin } { incr x } {
            for { set y [expr { [$box yMin] / $bin }] } { !$inside && $y <= [$box yMax] / $bin } { incr y } {
              set inside [dict exists $area $x,$y]
            }
          }
          if { !$inside } {
            continue
          }
          if { $special == "NULL" } {
            set special [odb::dbSWire_create $net ROUTED]
          }
          incr fixed
          if { [$shape isVia] } {
            set via [$shape getTechVia]
            if { $via == "NULL" } {
              set via [$shape getVia]
            }
            set point [$segment cget -point]
            odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
          } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
              [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
          }
        }
      }
      odb::dbWire_detach $wire
    }
    $net setSpecial
    dict set held $net [list $wire $special $guides]
  }
  puts "ECO: [dict size $held] nets held with $fixed shapes in the route area, [dict size $changed] nets to route"

  # The router crashed writing access points back while pins of held nets
  # still had their old ones, so those in the database are dropped. The
  # router makes new ones for the pins that it routes.
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }

  # DETAILED ROUTE
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc_$round.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  log_cmd detailed_route {*}$arguments
  set violations [drt::detailed_route_num_drvs]

  # HELD NETS BACK
  dict for {net entry} $held {
    lassign $entry wire special guides
    if { $special != "NULL" } {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if { $wire != "NULL" } {
      odb::dbWire_attach $wire $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }
  set unrouted 0
  foreach name [dict keys $changed] {
    if { [[$block findNet $name] getWire] == "NULL" } {
      incr unrouted
    }
  }
  puts "ECO: round $round left $violations violations and $unrouted of [dict size $changed] nets unrouted"
  if { $unrouted > 0 || $violations > 0 } {
    error "ECO: round $round of the route is not clean"
  }
  if { $round < $::env(NAIRN_ECO_ROUNDS) } {
    orfs_write_db $routed
  } else {
    # The kit's LEF has no antenna rules, so repair_antennas has nothing to
    # act on here. A kit that has them needs repair and another round.
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
    if { $antennas > 0 || ![design_is_routed] } {
      error "ECO: $antennas antenna violations, or nets left unrouted"
    }

    # FILL AND SUPPLIES
    log_cmd filler_placement $::env(FILL_CELLS)
    log_cmd check_placement
    log_cmd global_connect
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  }
}

# ROUTED TIMING
# Read on the finish step's database and parasitics, beside the figures
# before the repair.
if { $stage == "report" } {
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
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
