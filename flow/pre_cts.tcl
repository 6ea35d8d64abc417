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
