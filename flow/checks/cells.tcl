read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set unit [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(CHECK_OUT).part w]
puts $out "level [$block getName]"

# OUTLINE
set core [$block getCoreArea]
puts $out [format "core %.4f %.4f %.4f %.4f" [expr { [$core xMin] / $unit }] [expr { [$core yMin] / $unit }] \
  [expr { [$core xMax] / $unit }] [expr { [$core yMax] / $unit }]]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + ([$box xMax] - [$box xMin]) / $unit * ([$box yMax] - [$box yMin]) / $unit }]
}
puts $out [format "rows %d %.4f" [llength [$block getRows]] $row_area]

# MACROS AND CELLS
# Cells are counted by master, with the master's class as the LEF gives it.
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set box [$inst getBBox]
    puts $out [format "macro %s %s %.4f %.4f %.4f %.4f %s" [$inst getName] [$master getName] \
      [expr { [$box xMin] / $unit }] [expr { [$box yMin] / $unit }] \
      [expr { [$box xMax] / $unit }] [expr { [$box yMax] / $unit }] [$inst getPlacementStatus]]
    continue
  }
  dict incr masters [$master getName]
}
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  puts $out [format "cell %s %s %d %.6f" $name [$master getType] $count \
    [expr { [$master getWidth] / $unit * [$master getHeight] / $unit }]]
}

puts $out "end"
close $out
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
