# SCAN CHAIN STITCHING
# Runs after global placement. Each clock domain's scan flops are cut into its
# share of the chains by location, so a chain covers one column of the level
# and its flops follow each other row by row. NAIRN_SCAN_CHAINS lists the
# domains as clock port and chain count; chains take scan_in and scan_out bits
# upward from NAIRN_SCAN_FIRST_PORT in that order.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc scan_clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} } {
        set next $input
      }
    }
    if { $next eq "" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 941 "scan port $name not found"
  }
  return $bterm
}

# the net that a buffered input port drives
proc scan_buffered_net { block name } {
  set net [[scan_port_net $block $name] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set inst [[lindex $loads 0] getInst]
    return [[$inst findITerm Y] getNet]
  }
  return $net
}

# A port buffer, or a tie, left without loads once the port has moved to its
# chain is removed with its net, so that no cell drives a net of the port's name.
proc scan_remove_driver { net } {
  if { [llength [$net getBTerms]] } {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    set driver [$iterm getInst]
  }
  set upstream NULL
  if { $driver ne "" } {
    set master [[$driver getMaster] getName]
    if { ![regexp {^(BUF|TIE)} $master] } {
      return
    }
    if { [regexp {^BUF} $master] } {
      set upstream [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  if { $upstream != "NULL" } {
    scan_remove_driver $upstream
  }
}

proc scan_new_cell { block master name x y } {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# FLOPS BY DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if { $port eq "" } {
    utl::error FLW 942 "[$inst getName]: clock not traced to a port"
  }
  dict lappend domains $port $inst
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [scan_buffered_net $block test_mode]
set not_last $::env(NAIRN_SCAN_NOT_LAST)
set port_index $::env(NAIRN_SCAN_FIRST_PORT)
set report [open $::env(REPORTS_DIR)/scan_chains_placed.rpt w]

foreach {clock chains} $::env(NAIRN_SCAN_CHAINS) {
  if { ![dict exists $domains $clock] } {
    utl::error FLW 943 "no scan flops on clock $clock"
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock

  # COLUMNS
  # Flops are sorted by x and cut into equal columns, one a chain. Inside a
  # column they run along each row, turning at its ends.
  set by_x {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $by_x]
  set length [expr { ($count + $chains - 1) / $chains }]
  if { $length > 700 } {
    utl::error FLW 944 "$count flops on $clock need more than $chains chains of 700"
  }

  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $count / $chains }]
    set last [expr { ($chain + 1) * $count / $chains - 1 }]
    set keyed {}
    foreach entry [lrange $by_x $first $last] {
      lassign $entry x y inst
      set row [expr { $y / $row_height }]
      set key [expr { $row % 2 == 0 ? $x : -$x }]
      lappend keyed [list $row $key $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # BY CLOCK BRANCH
    # With NAIRN_SCAN_BY_CLOCK_NET, flops of one clock net (one gate's branch)
    # follow each other, branches taken by their mean row. A shift hop between
    # branches sees the skew between them and needs hold buffers, and at the
    # top the chains by location alone needed over 14,000 (run top-12).
    if { [info exists ::env(NAIRN_SCAN_BY_CLOCK_NET)] && $::env(NAIRN_SCAN_BY_CLOCK_NET) } {
      set branches [dict create]
      foreach entry $ordered {
        dict lappend branches [[[[lindex $entry 2] findITerm CLK] getNet] getName] $entry
      }
      set placed_rows {}
      dict for {name entries} $branches {
        set rows [lmap entry $entries { lindex $entry 0 }]
        lappend placed_rows [list [expr { double([tcl::mathop::+ {*}$rows]) / [llength $rows] }] $name]
      }
      set ordered {}
      foreach branch [lsort -real -index 0 $placed_rows] {
        lappend ordered {*}[dict get $branches [lindex $branch 1]]
      }
    }
    set insts {}
    foreach entry $ordered {
      lappend insts [lindex $entry 2]
    }

    # A chain must not end on a synchronizer's first stage.
    if { [regexp $not_last [[lindex $insts end] getName]] } {
      set insts [linsert [lrange $insts 0 end-2] end [lindex $insts end] [lindex $insts end-1]]
    }

    # SCAN IN
    set in_name "scan_in\[$port_index\]"
    set in_bterm [scan_port_net $block $in_name]
    set in_net [$in_bterm getNet]
    if { $in_net == "NULL" } {
      set in_net [odb::dbNet_create $block "scan_in_$port_index"]
      $in_bterm connect $in_net
    }
    foreach iterm [$in_net getITerms] {
      $iterm disconnect
    }
    lassign [[lindex $insts 0] getLocation] x y
    set in_buffer [scan_new_cell $block $buffer_master "scan_in_buffer_$port_index" $x $y]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$port_index"]
    [$in_buffer findITerm Y] connect $previous

    # FLOPS
    foreach inst $insts {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # SCAN OUT
    # Held low outside test_mode, then buffered to the port.
    set out_bterm [scan_port_net $block "scan_out\[$port_index\]"]
    set old_net [$out_bterm getNet]
    if { $old_net != "NULL" } {
      $out_bterm disconnect
      scan_remove_driver $old_net
    }
    set out_net [odb::dbNet_create $block "scan_out_$port_index"]
    $out_bterm connect $out_net
    lassign [[lindex $insts end] getLocation] x y
    set gate [scan_new_cell $block $and_master "scan_out_gate_$port_index" $x $y]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    set gated [odb::dbNet_create $block "scan_out_gated_$port_index"]
    [$gate findITerm Y] connect $gated
    set out_buffer [scan_new_cell $block $buffer_master "scan_out_buffer_$port_index" $x $y]
    [$out_buffer findITerm A] connect $gated
    [$out_buffer findITerm Y] connect $out_net

    puts $report "chain $port_index clock $clock flops [llength $insts] first [[lindex $insts 0] getName] last [[lindex $insts end] getName]"
    incr port_index
  }
}
close $report

if { [dict size $domains] } {
  utl::error FLW 945 "scan flops on clocks without chains: [dict keys $domains]"
}

# Tie cells left without loads by the scan outputs are removed.
foreach inst [$block getInsts] {
  if { ![regexp {^TIE} [[$inst getMaster] getName]] } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      set used 1
    }
  }
  if { !$used } {
    odb::dbInst_destroy $inst
  }
}
global_connect
utl::info FLW 946 "Scan chains stitched from port [expr { $::env(NAIRN_SCAN_FIRST_PORT) }] to [expr { $port_index - 1 }]."
