source $::env(NAIRN_ROOT)/flow/pre_cts.tcl

# REGISTERS AROUND THEIR GATE
# The registers of a gate with at most NAIRN_GATHER_GATED of them move into
# a block beside their gate. Each tag FIFO entry's 17 flops sat in 17 bit
# columns across the whole FIFO, since placement follows the read mux, and
# a gate driving them had 145 ps of clock slew at TT (run top-18). The read
# mux then spans the FIFO instead, with a register at its end.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set gathered 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set registers {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend registers [$iterm getInst]
    }
  }
  set flops [lsearch -all -inline -regexp [lmap register $registers { [$register getMaster] getName }] {^(SDF|DFF)}]
  if { [llength $registers] == 0 || [llength $registers] > $::env(NAIRN_GATHER_GATED)
       || [llength $flops] != [llength $registers] } {
    continue
  }

  # Four registers a row, in rows alternating above and below the gate's.
  lassign [$inst getLocation] x y
  set index 0
  foreach register $registers {
    set column [expr { $index % 4 }]
    set row [expr { $index / 4 }]
    set row_offset [expr { ($row % 2 ? -1 : 1) * (($row + 1) / 2) }]
    set width [[$register getMaster] getWidth]
    $register setLocation [expr { $x + ($column - 2) * ($width + $site_width) }] \
      [expr { $y + $row_offset * $row_height }]
    $register setPlacementStatus PLACED
    incr index
  }
  incr gathered
}
detailed_placement
utl::info FLW 933 "registers of $gathered clock gates gathered beside their gate"
