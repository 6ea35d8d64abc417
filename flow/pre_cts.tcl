# CLOCK WIRES
# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's
# 51 ohm/um, since the tree builder sizes its buffers from this estimate.
set_wire_rc -clock -layer M5

# BANK CLOCK PINS
# The tree builder would give the banks a macro tree of their own, balanced
# apart from the flops. Their clock pins are taken off the net here and put
# back on the register tree by flow/post_cts.tcl.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pins {}
  set clock_net NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [[$iterm getMTerm] getName] ni {rclk wclk} } {
      continue
    }
    if { $clock_net != "NULL" && $net != $clock_net } {
      utl::error FLW 930 "[$inst getName]: read and write clocks on different nets"
    }
    lappend pins [[$iterm getMTerm] getName]
    set clock_net $net
  }
  if { $clock_net == "NULL" } {
    continue
  }
  lappend ::detached_clock_pins [list [$inst getName] [$clock_net getName] $pins]
  foreach pin $pins {
    [$inst findITerm $pin] disconnect
  }
  utl::info FLW 931 "[$inst getName]: [join $pins {, }] taken off [$clock_net getName]"
}

# LANE CLOCK PINS
# With NAIRN_LANE_BRANCH, the lanes' clock pins come off the clock net too,
# so that the tree builder makes no common tree of lanes and root gates.
# flow/post_cts.tcl hangs them on a branch of their own straight from the
# port, ahead of the trunk that carries the registers' delay.
set ::detached_lane_pins {}
if { [info exists ::env(NAIRN_LANE_BRANCH)] && $::env(NAIRN_LANE_BRANCH) } {
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$root getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] && [$master getName] ne "fakeregfile_128x64" } {
      lappend ::detached_lane_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach entry $::detached_lane_pins {
    lassign $entry inst_name pin_name
    [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] disconnect
    utl::info FLW 964 "$inst_name/$pin_name taken off [$root getName]"
  }
}

# GATES AMONG THEIR REGISTERS
# With NAIRN_GATES_TO_SINKS, each clock gate moves beside one of the
# registers it clocks, the n-th gate beside its n-th register from the west.
# Placed by their enables, 123 of the top's gates stood in one 25 by 20 um
# patch with their tree roots, where global routing found 414 wires on 21
# tracks (run top-14). At the centre of their registers they piled up in the
# middle of the tag FIFO instead (run top-15), since every entry spreads over
# the whole FIFO. Beside one register each, they spread as the FIFO does.
if { [info exists ::env(NAIRN_GATES_TO_SINKS)] && $::env(NAIRN_GATES_TO_SINKS) } {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated == "NULL" } {
      continue
    }
    set places {}
    foreach iterm [$gated getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend places [list $x $y]
      }
    }
    if { [llength $places] == 0 } {
      continue
    }
    set places [lsort -integer -index 0 $places]
    lassign [lindex $places [expr { $moved % [llength $places] }]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  detailed_placement
  utl::info FLW 932 "$moved clock gates moved beside one of their registers"
}
