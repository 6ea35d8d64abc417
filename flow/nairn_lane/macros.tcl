# LINE BUFFER BANKS
# Banks 0 and 1 stand on the west edge of the north half with their pins
# facing east (MY), banks 2 and 3 on the east edge facing west (R0). Each is
# flush with the core edge, since rows under 14 um beside a bank get no tap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [regexp {u_line_buffer.u_bank(\d).u_macro$} [$inst getName] -> bank] } {
    dict set banks $bank $inst
  }
}
if { [lsort [dict keys $banks]] != {0 1 2 3} } {
  utl::error FLW 911 "expected line buffer banks 0 to 3, found [dict keys $banks]"
}

dict for {bank inst} $banks {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set row [expr { $bank % 2 }]
  set y [expr { [$core yMax] - ($row + 1) * $height }]
  if { $bank < 2 } {
    $inst setOrient MY
    set x [$core xMin]
  } else {
    $inst setOrient R0
    set x [expr { [$core xMax] - $width }]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 912 [format "%s at (%.3f %.3f) %s" [$inst getName] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] [$inst getOrient]]
}
