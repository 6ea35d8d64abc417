set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set m5_pitch [expr { round(0.048 * $dbu) }]
set m5_offset [expr { round(0.012 * $dbu) }]
set row_height [expr { round(0.27 * $dbu) }]

proc microns { value } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format %.3f [expr { double($value) / $dbu }]]
}

set lanes {}
set banks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^u_lane(\d)$} $name -> lane] } {
    dict set lanes $lane $inst
  } elseif { [regexp {^u_merge_buffer.u_bank(\d).u_macro$} $name -> bank] } {
    dict set banks $bank $inst
  }
}
if { [lsort [dict keys $lanes]] != {0 1 2 3} } {
  utl::error FLW 931 "expected lanes 0 to 3, found [dict keys $lanes]"
}
if { [lsort [dict keys $banks]] != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 932 "expected merge banks 0 to 7, found [dict keys $banks]"
}

# LANES
# Lanes sit in a row along the south edge, u_lane0 at the west end, all R0.
# Their origins are kept on the M5 pitch so that the lane pins land on the
# top's M5 tracks. The channels take the smallest width on that pitch above
# 10 um, and the side margins take what the die leaves.
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set channel [expr { (10 * $dbu + $m5_pitch - 1) / $m5_pitch * $m5_pitch }]
set margin [expr { ([$die dx] - 4 * $lane_width - 3 * $channel) / 2 / $m5_pitch * $m5_pitch }]
# The side margins hold no rows and no pins, so they only keep each end lane
# clear of the core edge, which lies 1.08 um inside the die.
if { $margin < 2 * $dbu } {
  utl::error FLW 933 "side margins of [microns $margin] um; widen DIE_AREA"
}
set lane_y [expr { round(4.0 * $dbu / $row_height) * $row_height }]

dict for {lane inst} $lanes {
  set x [expr { $margin + $lane * ($lane_width + $channel) }]
  $inst setOrient R0
  $inst setLocation $x $lane_y
  $inst setPlacementStatus FIRM
  utl::info FLW 934 "[$inst getName] at ([microns $x] [microns $lane_y]) R0"
}
set lane_top [expr { $lane_y + $lane_height }]

# CHANNELS
# Rows beside the lanes are removed, so channels and side margins stay free
# of cells. The top logic then stays in the strip, and the south margin holds
# only the DRAM port buffers.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $lane_top && [$box yMax] > $lane_y } {
    odb::dbRow_destroy $row
  }
}

# WRITE QUEUES
# Left free, the placer pulls every queue toward the host register at the
# centre and leaves a long wire from the queue to its lane, inside the lane's
# 350 ps input budget. Each queue's registers are fenced in a 20 um band right
# above its lane instead, so the long wire is the broadcast from the host
# register, which has a whole cycle.
set band [expr { round(20.0 * $dbu) }]
set queues [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_wq(\d)\.} [$inst getName] -> lane] } {
    dict lappend queues $lane $inst
  }
}
dict for {lane inst} $lanes {
  set box [$inst getBBox]
  set region [odb::dbRegion_create $block wq${lane}_band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] $lane_top [$box xMax] [expr { $lane_top + $band }]
  set group [odb::dbGroup_create $region wq${lane}_band]
  foreach member [dict get $queues $lane] {
    $group addInst $member
  }
  utl::info FLW 937 "u_wq$lane: [llength [dict get $queues $lane]] cells fenced above [$inst getName]"
}

# MERGE BANKS
# The eight banks stand upright at the north edge of the core, centred, in
# pairs that face each other across a 14.04 um channel: the west bank of a
# pair is mirrored so that its pins on M4 face east, the east one is R0 with
# its pins facing west. Pairs stand back to back 2.16 um apart, which the
# halos clear of rows. Bank 0 (line bits 63:0) is the west one. Turned banks
# would put every pin on one M4 track, where the router finds no access point
# (DRT-0073), and a channel under 14 um would leave its rows without taps.
set bank_master [[dict get $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set pair_channel [expr { round(14.04 * $dbu) }]
set back_gap [expr { round(2.16 * $dbu) }]
set m4_pitch [expr { round(0.048 * $dbu) }]
set row_width [expr { 8 * $bank_width + 4 * $pair_channel + 3 * $back_gap }]
set row_x [expr { ([$die xMin] + [$die xMax] - $row_width) / 2 }]
set row_x [expr { $row_x - $row_x % $back_gap }]

# Pin centres lie 60 nm above a multiple of 48 nm from the bank's south edge,
# and M4 tracks 12 nm above each multiple of 48 nm, so the row's south edge
# sits on a multiple of 48 nm.
set row_y [expr { [$core yMax] - $bank_height }]
set row_y [expr { $row_y - $row_y % $m4_pitch }]

set x $row_x
dict for {bank inst} $banks {
  if { $bank % 2 == 0 } {
    $inst setOrient MY
  } else {
    $inst setOrient R0
  }
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 935 "[$inst getName] at ([microns [$box xMin]] [microns [$box yMin]]) [$inst getOrient]"
  set x [expr { $x + $bank_width + ($bank % 2 == 0 ? $pair_channel : $back_gap) }]
}

utl::info FLW 936 [format "lanes %s um wide, channels %s um, strip %s um from the lanes to the core edge" \
  [microns $lane_width] [microns $channel] [microns [expr { [$core yMax] - $lane_top }]]]
