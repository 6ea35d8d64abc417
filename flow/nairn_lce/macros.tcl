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
# top's M5 tracks. The channels take the width that the die leaves.
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set channel [expr { ([$die dx] - 8 * $dbu - 4 * $lane_width) / 3 }]
set channel [expr { $channel / $m5_pitch * $m5_pitch }]
if { $channel < 10 * $dbu || $channel > 12 * $dbu } {
  utl::error FLW 933 "lane channels of [microns $channel] um; resize DIE_AREA for channels of 10 to 12 um"
}
set margin [expr { ([$die dx] - 4 * $lane_width - 3 * $channel) / 2 / $m5_pitch * $m5_pitch }]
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
# The eight banks stand in one row at the north edge of the core, centred and
# turned R90, so that their M4 pins face south toward the read logic. Bank 0
# (line bits 63:0) is the west one, under the low host bits. The row is only
# 8.4 um deep, which leaves the rest of the strip as a full-stack band for the
# east-west buses.
set bank_master [[dict get $banks 0] getMaster]
set bank_length [$bank_master getHeight]
set bank_depth [$bank_master getWidth]
set bank_gap [expr { round(2.16 * $dbu) }]
set row_width [expr { 8 * $bank_length + 7 * $bank_gap }]
set row_x [expr { ([$die xMin] + [$die xMax] - $row_width) / 2 }]
set m4_pitch [expr { round(0.048 * $dbu) }]
set row_y [expr { [$core yMax] - $bank_depth }]
set row_y [expr { $row_y - ($row_y - [$core yMin]) % $row_height }]

# Turned, every pin lies 12 nm above the row's south edge on M4, whose tracks
# run east-west 12 nm above each multiple of 48 nm. The router finds no access
# point on a pin off those tracks (DRT-0073), so the row sits on that pitch.
set row_y [expr { $row_y - $row_y % $m4_pitch }]

dict for {bank inst} $banks {
  $inst setOrient R90
  $inst setLocation [expr { $row_x + $bank * ($bank_length + $bank_gap) }] $row_y
  $inst setPlacementStatus FIRM
}

# The turn leaves the bank pins off the M5 tracks, so the row is shifted until
# they line up.
set pin_box [[[dict get $banks 0] findITerm {rdata_out[0]}] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set shift [expr { ($m5_offset - $pin_x) % $m5_pitch }]
dict for {bank inst} $banks {
  set box [$inst getBBox]
  $inst setLocation [expr { [$box xMin] + $shift }] [$box yMin]
  set box [$inst getBBox]
  utl::info FLW 935 "[$inst getName] at ([microns [$box xMin]] [microns [$box yMin]]) R90"
}

utl::info FLW 936 [format "lanes %s um wide, channels %s um, strip %s um from the lanes to the core edge" \
  [microns $lane_width] [microns $channel] [microns [expr { [$core yMax] - $lane_top }]]]
