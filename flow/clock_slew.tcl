# CLOCK SLEW ON THE GLOBAL ROUTES
# The tree step holds every tree net to 35 ps at SS on placement estimates,
# which take each wire as a straight tree. The global routes show detours
# and read within about 10% of the extracted slews (top-30's global routes
# against top-33's extraction, whose clock nets are the same), so tree nets
# over the limit on them are repaired again: a buffer is made one size
# stronger up to BUFx24 and a clock gate becomes ICGx4. A BUFx24 with many
# loads gets a copy halfway to the far half of them. A net with few loads is
# bound by its wire, and splitting it did not help in a trial on top-30's
# tree: the loads left on the driver stayed as slow, and the copies' input
# wires made the nets above them slow in turn.
namespace eval clock_slew {
  proc slow_nets { limit } {
    set slow {}
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] == "NULL" } {
        continue
      }
      set timed [get_nets -quiet [$net getName]]
      if { $timed eq "" } {
        utl::warn FLW 915 "[$net getName]: not found by name in the timing graph"
        continue
      }
      foreach pin [get_pins -quiet -of_objects $timed -filter "direction == input"] {
        if { [get_property $pin slew_max] > $limit } {
          lappend slow $net
          break
        }
      }
    }
    return $slow
  }

  variable copies 0
  variable split_loads 8

  proc split_net { net } {
    variable copies
    set block [ord::get_db_block]
    set driver [[$net getFirstOutput] getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }

    # The half of the loads beyond the median along the longer side of
    # their box, on the side away from the driver, goes to the copy.
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr { [llength $sorted] / 2 }]
    set median [lindex $sorted $half $axis]
    lassign [$driver getLocation] driver_x driver_y
    set moved [expr { [lindex [list $driver_x $driver_y] [expr { $axis - 1 }]] < $median ?
                      [lrange $sorted $half end] : [lrange $sorted 0 [expr { $half - 1 }]] }]

    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_route_split$copies]
    set copy_net [odb::dbNet_create $block clknet_route_split$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach sink $moved {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr { ($driver_x + $sum_x / [llength $moved]) / 2 }] \
      [expr { ($driver_y + $sum_y / [llength $moved]) / 2 }]
    $copy setPlacementStatus PLACED
    utl::info FLW 914 "[$net getName]: [llength $moved] of [llength $sinks] loads moved to [$copy getName]"
    incr copies
  }

  proc repair_net { net } {
    variable split_loads
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if { [regexp {^BUFx([0-9]+)f?_ASAP7_75t_(.*)$} $master -> strength flavor] } {
      if { $strength < 16 } {
        set stronger BUFx16f_ASAP7_75t_$flavor
      } elseif { $strength < 24 } {
        set stronger BUFx24_ASAP7_75t_$flavor
      } elseif { [llength [$net getITerms]] > $split_loads } {
        split_net $net
        return
      } else {
        utl::warn FLW 915 "[$net getName]: driven by [$driver getName] ($master), left as it is"
        return
      }
      $driver swapMaster [[ord::get_db] findMaster $stronger]
      utl::info FLW 914 "[$net getName]: [$driver getName] from $master to $stronger"
    } elseif { [regexp {^ICGx[123]_ASAP7_75t_(.*)$} $master -> flavor] } {
      $driver swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavor]
      utl::info FLW 914 "[$net getName]: [$driver getName] from $master to ICGx4"
    } else {
      utl::warn FLW 915 "[$net getName]: driven by [$driver getName] ($master), left as it is"
    }
  }

  # Arguments: slew limit at the slow corner (ps), rounds. Each round ends
  # with the changed nets routed again.
  proc repair { limit rounds } {
    for { set round 0 } { $round < $rounds } { incr round } {
      estimate_parasitics -global_routing
      set slow [slow_nets $limit]
      utl::info FLW 913 "[llength $slow] clock nets over $limit ps on the global routes in round $round"
      if { [llength $slow] == 0 } {
        return
      }
      global_route -start_incremental
      foreach net $slow {
        repair_net $net
      }
      detailed_placement
      global_route -end_incremental -allow_congestion -congestion_iterations 5
    }
    estimate_parasitics -global_routing
    set slow [slow_nets $limit]
    if { [llength $slow] } {
      utl::warn FLW 916 "[llength $slow] clock nets left over $limit ps after $rounds rounds"
    }
  }
}
