source $::env(NAIRN_ROOT)/flow/tree_report.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Buffers of the tree that drive flops directly, found by walking down from
# the given net. Nets that reach only clock gates are passed over, since the
# flops behind a gate are clocked later than the gate itself.
proc leaf_buffers { net } {
  set leaves {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        incr sinks
      }
      if { ![string match BUF* $master] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
    set driver [$net getFirstOutput]
    if { $sinks && $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Buffers that repair_clock_nets put in long wires, and the nets around them.
proc wire_buffer { inst } {
  return [regexp {^(wire|max_length)[0-9]+$} [$inst getName]]
}

proc driver_inst { net } {
  set driver [$net getFirstOutput]
  return [expr { $driver == "NULL" ? "NULL" : [$driver getInst] }]
}

# SMALL GATED NETS
# The top's tag FIFO has a clock gate for each of its 128 entries of 17
# flops. The tree builder gave each entry a root, two branch buffers and a
# dummy load, all in one patch of the FIFO, where global routing stayed at
# ten times the track capacity (run top-15). With NAIRN_DIRECT_GATE_SINKS,
# a gate with at most that many registers drives them itself, sized up.
proc gated_tree { net } {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match clkload* [$inst getName]] } {
      lappend buffers $inst
    } elseif { [string match BUF* [[$inst getMaster] getName]] } {
      lappend buffers $inst
      lassign [gated_tree [[$inst findITerm Y] getNet]] below_buffers below_sinks
      lappend buffers {*}$below_buffers
      lappend sinks {*}$below_sinks
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}

if { [info exists ::env(NAIRN_DIRECT_GATE_SINKS)] && $::env(NAIRN_DIRECT_GATE_SINKS) > 0 } {
  set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  set flattened 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated == "NULL" } {
      continue
    }
    lassign [gated_tree $gated] buffers sinks
    if { [llength $buffers] == 0 || [llength $sinks] > $::env(NAIRN_DIRECT_GATE_SINKS) } {
      continue
    }
    foreach iterm $sinks {
      $iterm disconnect
    }
    foreach buffer $buffers {
      set nets {}
      foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$iterm isOutputSignal] } {
          lappend nets $net
        }
      }
      odb::dbInst_destroy $buffer
      foreach net $nets {
        odb::dbNet_destroy $net
      }
    }
    foreach iterm $sinks {
      $iterm connect $gated
    }
    $inst swapMaster $strong_gate
    incr flattened
  }
  utl::info FLW 947 "$flattened clock gates drive their registers without a tree"
  detailed_placement
  estimate_parasitics -placement
}

# BANK CLOCKS
# Each bank gets a buffer of its own, driven from the parent net of the leaf
# buffer nearest its clock pins, so that it is clocked at the depth of the
# flops around it. The bank pins (25 fF each) would slow a leaf net. The
# buffer is a copy of that leaf unless NAIRN_BANK_BUFFER_CELL names a cell.
proc hang_bank_clocks { above_wire_buffers } {
  set block [ord::get_db_block]
  set index 0
  foreach entry $::detached_clock_pins {
    lassign $entry inst_name net_name pin_names
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y

    set nearest NULL
    set best 0
    foreach leaf [leaf_buffers $root] {
      set box [$leaf getBBox]
      set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }]
      if { $nearest == "NULL" || $distance < $best } {
        set nearest $leaf
        set best $distance
      }
    }
    if { $nearest == "NULL" } {
      utl::error FLW 941 "no tree below $net_name for $inst_name"
    }
    set parent [input_net $nearest]
    if { $above_wire_buffers } {
      while { [driver_inst $parent] != "NULL" && [wire_buffer [driver_inst $parent]] } {
        set parent [input_net [driver_inst $parent]]
      }
    }

    # The buffer stands 3 um from the bank edge, on the side that holds the pins.
    # It is built in odb because insert_buffer stops on the parasitics left by
    # the tree step (EST-0104).
    set box [$inst getBBox]
    set side [expr { 2 * $pin_x > [$box xMin] + [$box xMax] ? 1 : -1 }]
    set master [$nearest getMaster]
    if { [info exists ::env(NAIRN_BANK_BUFFER_CELL)] && $::env(NAIRN_BANK_BUFFER_CELL) ne "" } {
      set master [[ord::get_db] findMaster $::env(NAIRN_BANK_BUFFER_CELL)]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_bank$index]
    set bank_net [odb::dbNet_create $block clknet_bank$index]
    $bank_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $bank_net
    foreach pin $pin_names {
      [$inst findITerm $pin] connect $bank_net
    }
    set buffer_x [expr { $pin_x + $side * [ord::microns_to_dbu 3.0] }]
    set buffer_y $pin_y

    # With NAIRN_BANK_BUFFER_MIDWAY, the buffer stands halfway between the
    # parent net's driver and that point. Beside the bank, the lane's bank
    # buffers hung 40 to 50 um from a BUFx24 and their inputs read 67 to
    # 77 ps at SS on placement estimates (lane-route-5), against 60 ps.
    set parent_driver [driver_inst $parent]
    if { [info exists ::env(NAIRN_BANK_BUFFER_MIDWAY)] && $::env(NAIRN_BANK_BUFFER_MIDWAY)
         && $parent_driver != "NULL" } {
      lassign [$parent_driver getLocation] driver_x driver_y
      set buffer_x [expr { ($buffer_x + $driver_x) / 2 }]
      set buffer_y [expr { ($buffer_y + $driver_y) / 2 }]
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 942 [format "%s on %s beside %s (%.1f um away)" $inst_name [$parent getName] \
      [$nearest getName] [ord::dbu_to_microns $best]]
    incr index
  }
}

# With NAIRN_BANKS_AFTER_LONG_WIRES (lane only), the banks are hung after the
# long clock wires are buffered, on the tree net above the long-wire buffers
# in front of the nearest leaf. Bank 2 hung behind two of them, and its own
# buffer drives 50 fF, so it was clocked 64 ps after the register mean at SS
# (run lane-route-3). The spur to a single buffer input needs no buffer.
set banks_late [expr { [info exists ::env(NAIRN_BANKS_AFTER_LONG_WIRES)] && $::env(NAIRN_BANKS_AFTER_LONG_WIRES) }]
if { !$banks_late } {
  hang_bank_clocks 0
}

# TRUNK AND LANE BRANCH
# The top's registers reached a common target 770 ps or more below a split
# near the root, so the 5% derate on that unshared insertion cost each
# host-port path about 80 ps (run top-24). With NAIRN_LANE_BRANCH, the port
# drives two buffers only. The trunk buffer takes every tree that the tree
# builder made, so the delay chain that the branch balance later adds in
# front of it is common to every register of the top. The lane branch
# reaches the lanes' clock pins early, each through a buffer of its own at
# its pin, since each lane adds its own insertion delay below the pin.
if { [info exists ::detached_lane_pins] && [llength $::detached_lane_pins] } {
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set port_y [$pin_box yMin]
  set core [$block getCoreArea]
  set port_y [expr { min($port_y, [$core yMax] - [ord::microns_to_dbu 5.0]) }]
  set branch_master [[ord::get_db] findMaster $::env(NAIRN_LANE_BRANCH_CELL)]

  set trunk [odb::dbInst_create $block $branch_master clkbuf_trunk]
  set trunk_net [odb::dbNet_create $block clknet_trunk]
  $trunk_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk_net
  }
  [$trunk findITerm A] connect $port_net
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation $port_x $port_y
  $trunk setPlacementStatus PLACED

  set lanes_net [odb::dbNet_create $block clknet_lanes]
  $lanes_net setSigType CLOCK
  set lane_root [odb::dbInst_create $block $branch_master clkbuf_lanes]
  [$lane_root findITerm A] connect $port_net
  [$lane_root findITerm Y] connect $lanes_net
  $lane_root setLocation $port_x $port_y
  $lane_root setPlacementStatus PLACED
  foreach entry $::detached_lane_pins {
    lassign $entry inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $branch_master clkbuf_lane_[string map {. _} $inst_name]]
    set lane_net [odb::dbNet_create $block clknet_lane_[string map {. _} $inst_name]]
    $lane_net setSigType CLOCK
    [$buffer findITerm A] connect $lanes_net
    [$buffer findITerm Y] connect $lane_net
    $pin connect $lane_net
    $buffer setLocation $pin_x [expr { $pin_y + [ord::microns_to_dbu 3.0] }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 965 "$inst_name/$pin_name on [$buffer getName]"
  }
  detailed_placement
}

# The parasitics are estimated afresh after the odb edits above, or the
# resizer stops on them (EST-0104).
estimate_parasitics -placement

# LONG CLOCK WIRES
# Gates with fewer than about 150 flops get no sink clustering, so their
# branch buffers drive flops spread over the lane. The worst such leaf had
# 93 ps of slew at SS, nearly all of it from the wire, so TT is no better.
repair_clock_nets -max_wire_length 50

# The resizer picks small buffers for the long wires, and each costs about
# 25 ps at SS. In the lane, the decoder's port registers behind three of them
# were clocked 50.5 ps after the register mean at SS, past the 47.2 ps port
# window (run lane-route-3). NAIRN_WIRE_BUFFER_CELL gives them all one
# stronger cell.
if { [info exists ::env(NAIRN_WIRE_BUFFER_CELL)] && $::env(NAIRN_WIRE_BUFFER_CELL) ne "" } {
  set wire_master [[ord::get_db] findMaster $::env(NAIRN_WIRE_BUFFER_CELL)]
  set swapped 0
  foreach inst [$block getInsts] {
    if { [wire_buffer $inst] && [[[$inst findITerm Y] getNet] getSigType] == "CLOCK" } {
      $inst swapMaster $wire_master
      incr swapped
    }
  }
  utl::info FLW 962 "$swapped long-wire buffers of the tree swapped to $::env(NAIRN_WIRE_BUFFER_CELL)"
}

# LONG BRANCHES
# The tree builder can leave leaves 100 um or more from the tree buffer that
# feeds them, and a run of three or four long-wire buffers then clocks them
# 50 to 75 ps after the register mean at SS, past the 47.2 ps port window.
# A long-wire buffer costs about as much as a tree level. With
# NAIRN_LONG_BRANCH_BUFFERS, the first buffer of such a run is fed from as
# many levels higher as the run has buffers beyond two, and never more than
# the shallowest tree buffer below it has beyond one. Loads right behind the
# first buffer stay at their depth.
if { [info exists ::env(NAIRN_LONG_BRANCH_BUFFERS)] && $::env(NAIRN_LONG_BRANCH_BUFFERS) > 0 } {
  # Each run of long-wire buffers under a tree buffer, with the number of
  # them above each tree buffer below it.
  set heads {}
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] || [wire_buffer $inst] } {
      continue
    }
    set count 0
    set head NULL
    set driver [driver_inst [input_net $inst]]
    while { $driver != "NULL" && [wire_buffer $driver] } {
      incr count
      set head $driver
      set driver [driver_inst [input_net $driver]]
    }
    if { $head != "NULL" } {
      dict lappend heads $head $count
    }
  }

  dict for {head counts} $heads {
    set deepest [tcl::mathfunc::max {*}$counts]
    set deeper [lsearch -all -inline -integer -not $counts 1]
    if { $deepest < $::env(NAIRN_LONG_BRANCH_BUFFERS) || [llength $deeper] == 0 } {
      continue
    }
    set wanted [expr { min($deepest - 2, [tcl::mathfunc::min {*}$deeper] - 1) }]
    set old_net [input_net $head]
    set net $old_net
    set levels 0
    while { $levels < $wanted } {
      set tree_buffer [driver_inst $net]
      if { $tree_buffer == "NULL" || ![string match BUF* [[$tree_buffer getMaster] getName]] } {
        break
      }
      set net [input_net $tree_buffer]
      incr levels
    }
    if { $levels == 0 } {
      continue
    }

    # Loads right behind the head stay at their depth, on the net that fed it.
    set kept 0
    foreach iterm [[[$head findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] && ![wire_buffer [$iterm getInst]] } {
        $iterm disconnect
        $iterm connect $old_net
        incr kept
      }
    }
    set input [$head findITerm A]
    $input disconnect
    $input connect $net
    utl::info FLW 963 "[$head getName]: run of $deepest long-wire buffers fed $levels levels higher,\
      from [$net getName], $kept loads kept on [$old_net getName]"
  }
}

if { $banks_late } {
  hang_bank_clocks 1
}

# SPREAD NETS
# A leaf can have short wires and still exceed 55 ps at SS when its flops are
# spread. The far half of its flops moves to a copy of the driver placed among
# them, which keeps both halves at the same depth of the tree. The lane
# applies its own limit, NAIRN_SPREAD_LEAF_SLEW, to every net of the tree,
# since the inputs of its bank, split and leaf buffers reached 88 ps at SS
# once routed while every register clock pin stayed under 60 (lane-route-4).
# A slow net that drives tree buffers gets a stronger driver instead of a
# split: split copies of upper nets need new long wires above them, and with
# them the lane's latest register moved from 496 to 603 ps on placement
# estimates. The top applies the limit to register leaves alone.
proc tree_nets { clock_pins } {
  set nets {}
  set frontier $clock_pins
  while { [llength $frontier] } {
    set frontier [lassign $frontier pin]
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [dict exists $nets [get_full_name $net]] } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    dict set nets [get_full_name $net] [list $net $driver]
    if { $driver eq "" } {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if { [regexp {^(BUF|ICG|INV)} [get_property $cell ref_name]] } {
      lappend frontier {*}[get_pins -of_objects $cell -filter "direction == input && (lib_pin_name == A || lib_pin_name == CLK)"]
    }
  }
  return [dict values $nets]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set spread_limit 55.0
set spread_rounds 1
set whole_tree 0
if { [info exists ::env(NAIRN_SPREAD_LEAF_SLEW)] && $::env(NAIRN_SPREAD_LEAF_SLEW) > 0 } {
  set spread_limit $::env(NAIRN_SPREAD_LEAF_SLEW)
  set spread_rounds 3
  set whole_tree 1
}
set index 0
for { set round 0 } { $round < $spread_rounds } { incr round } {
  set slow_nets {}
  if { $whole_tree } {
    set sinks [sta::all_registers -clock_pins]
    foreach bank [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] {
      lappend sinks {*}[get_pins -of_objects $bank -filter "is_clock == 1"]
    }
    foreach entry [tree_nets $sinks] {
      lassign $entry net driver
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if { [get_property $pin slew_max] > $spread_limit } {
          dict set slow_nets [sta::sta_to_db_net $net] 1
          break
        }
      }
    }
  } else {
    foreach pin [sta::all_registers -clock_pins] {
      if { [get_property $pin slew_max] > $spread_limit } {
        dict set slow_nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
      }
    }
  }
  utl::info FLW 966 "[dict size $slow_nets] tree nets over $spread_limit ps in round $round"
  if { [dict size $slow_nets] == 0 } {
    break
  }

  foreach net [dict keys $slow_nets] {
    set net_name [$net getName]
    if { [$net getFirstOutput] == "NULL" } {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set driver_master [[$driver getMaster] getName]
    set tree_loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]] } {
        incr tree_loads
      }
    }
    if { $tree_loads && [regexp {^BUFx([0-9]+)f?_ASAP7_75t_(.*)$} $driver_master -> strength flavor] } {
      if { $strength < 16 } {
        set stronger BUFx16f_ASAP7_75t_$flavor
      } elseif { $strength < 24 } {
        set stronger BUFx24_ASAP7_75t_$flavor
      } else {
        utl::warn FLW 949 "$net_name: driven by [$driver getName] ($driver_master), left as it is"
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster $stronger]
      utl::info FLW 948 "$net_name: [$driver getName] from $driver_master to $stronger"
      continue
    }

    # A slow net behind a clock gate gets a stronger gate instead, since a
    # copy of the gate would need its enable too. The lane's inferred gates
    # are ICGx1, and each split below one adds a load to its net.
    if { [regexp {^ICGx[123]_ASAP7_75t_(.*)$} $driver_master -> flavor] } {
      $driver swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavor]
      utl::info FLW 948 "$net_name: [$driver getName] from $driver_master to ICGx4"
      continue
    }
    if { ![string match BUF* $driver_master] } {
      utl::warn FLW 944 "$net_name: driven by [$driver getName], not split"
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if { [llength $sinks] < 2 } {
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr { [llength $sorted] / 2 }]
    set median [lindex $sorted $half $axis]
    set location [$driver getLocation]
    set moved [expr { [lindex $location [expr { $axis - 1 }]] < $median ?
                      [lrange $sorted $half end] : [lrange $sorted 0 [expr { $half - 1 }]] }]

    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split$index]
    set copy_net [odb::dbNet_create $block clknet_split$index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [input_net $driver]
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

    # The copy stands halfway between the driver and the loads it takes, so
    # that neither its input wire nor its output wire spans the whole
    # distance. Placed beside its loads, at a bank's far clock pin, its input
    # read 67.0 ps at SS once routed (clkbuf_split10, lane-route-6).
    lassign [$driver getLocation] driver_x driver_y
    $copy setLocation [expr { ($driver_x + $sum_x / [llength $moved]) / 2 }] \
      [expr { ($driver_y + $sum_y / [llength $moved]) / 2 }]
    $copy setPlacementStatus PLACED
    utl::info FLW 943 "$net_name: [llength $moved] of [llength $sinks] sinks moved to [$copy getName]"
    incr index
  }
  estimate_parasitics -placement
}

# BRANCH BALANCE
# At the top, the gated branches reach their registers up to 280 ps apart
# and the lanes' clock pins are not lined up with their own insertion delay
# (run top-12). Early branches get delay chains up to a common target, the
# NAIRN_BALANCE_PERCENTILE of the sink arrivals, with each hardened block
# counted at the insertion delay of its slow view. In the lane, port
# registers behind two long-wire buffers were clocked 49.3 ps after the
# register mean at SS and the decoder's output registers 37.5 ps before it,
# against a 47.2 ps window (lane-route-4).
if { [info exists ::env(NAIRN_BALANCE_PERCENTILE)] && $::env(NAIRN_BALANCE_PERCENTILE) ne "" } {
  source $::env(NAIRN_ROOT)/flow/balance_tree.tcl
  set views {}
  if { [info exists ::env(NAIRN_BALANCE_VIEWS)] } {
    set views $::env(NAIRN_BALANCE_VIEWS)
  }
  ::balance_tree::run [[$block findBTerm clk] getNet] $views $::env(NAIRN_BALANCE_PERCENTILE)
  detailed_placement
}

# DELAYED CLOCK
# aclk gets a short tree of its own, so its registers are clocked hundreds of
# picoseconds before the clk registers that they exchange data with, and hold
# repair on the crossings ran out of buffers. A chain of buffers between the
# aclk port and the tree's root brings its mean register arrival at SS up to
# that of clk.
if { [info exists ::env(NAIRN_DELAYED_CLOCK)] && $::env(NAIRN_DELAYED_CLOCK) ne "" } {
  set delayed $::env(NAIRN_DELAYED_CLOCK)
  set root_net [[$block findBTerm $delayed] getNet]
  set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set stages 0
  for { set round 0 } { $round < 8 } { incr round } {
    estimate_parasitics -placement
    set clk_mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure clk] 2] slow]]
    set delayed_mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure $delayed] 2] slow]]
    set gap [expr { $clk_mean - $delayed_mean }]
    utl::info FLW 945 [format "%s mean arrival %.1f ps, clk %.1f ps, %d chain buffers" \
      $delayed $delayed_mean $clk_mean $stages]
    if { $gap < 15.0 } {
      break
    }

    # The new buffers go between the root net and its loads, next to the first load.
    set loads {}
    foreach iterm [$root_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    set count [expr { max(1, int($gap / 30.0)) }]
    set input $root_net
    for { set i 0 } { $i < $count } { incr i } {
      set buffer [odb::dbInst_create $block $chain_master clkbuf_${delayed}_delay$stages]
      set output [odb::dbNet_create $block clknet_${delayed}_delay$stages]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input $output
      incr stages
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    set root_net $input
  }
  detailed_placement
}

# MODE NETS
# Case analysis holds test_mode, scan_en and mbist_mode, and the resizer never
# buffers a constant net, so scan_en reached its 12,378 SE pins from the port
# with 89 ns of slew. Their nets are repaired with the case analysis lifted,
# before the SDC is read again.
unset_case_analysis [get_ports {test_mode scan_en mbist_mode}]
if { [info exists ::env(NAIRN_SCAN_EN_TREE)] && $::env(NAIRN_SCAN_EN_TREE) } {
  source $::env(NAIRN_ROOT)/flow/scan_enable_tree.tcl
}
estimate_parasitics -placement
repair_design
global_connect

# CONSTRAINTS WITH THE TREE
# SDC_FILE is unset by now, so the flow passes the path as NAIRN_TREE_SDC.
set ::clock_tree_built 1
source $::env(NAIRN_TREE_SDC)
estimate_parasitics -placement
report_tree $reports/4_cts_tree.rpt "after the tree, before repair"

# TIMING REPAIR
# Scan chains follow the placement, so many shift hops join registers on
# different gated branches, whose arrivals differ by up to the tree's spread.
# At the top that took over 10,000 hold buffers, beyond the resizer's default
# cap of a fifth of the instances.
# Where the level names them, hold is fixed with the kit's delay cells, which
# the platform lists as dont-use with every other xp67 cell. An HB4xp67 gives
# about 36 ps at FF where the BUFx2 that repair takes otherwise gives 15 ps,
# so the top's host inputs need a third of the cells (run top-27 took 3,476
# hold buffers here).
if { [env_var_exists_and_non_empty NAIRN_HOLD_CELLS] } {
  unset_dont_use [get_lib_cells $::env(NAIRN_HOLD_CELLS)]
}
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree $reports/4_cts_repaired.rpt "after repair and legalization"
