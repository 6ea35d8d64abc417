# PIN PLACEMENT
# Pins go on M5 tracks (0.048 um pitch, 0.012 um offset) along the north and
# south edges, spread evenly over the span given to each group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set north [expr { double([$die yMax]) / $dbu }]
set south [expr { double([$die yMin]) / $dbu }]

proc bit_order { name } {
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
    return [list $base $bit]
  }
  return [list $name -1]
}

proc lane_ports { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [list {*}[bit_order [get_name $port]] [get_name $port]]
    }
  }
  return [lmap entry [lsort -index 0 -dictionary [lsort -index 1 -integer $names]] {
    lindex $entry 2
  }]
}

proc place_group { names y from to } {
  set count [llength $names]
  set pitch [expr { ($to - $from) / $count }]
  if { $pitch < 0.096 } {
    utl::error FLW 921 "[lindex $names 0] group: $count pins in [expr { $to - $from }] um"
  }
  set index 0
  foreach name $names {
    set x [expr { $from + ($index + 0.5) * $pitch }]
    set x [expr { 0.012 + round(($x - 0.012) / 0.048) * 0.048 }]
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

# north edge, west corner: test, scan, settings, status and MBIST
set corner_width [expr { 0.12 * $die_width }]
place_group [lane_ports {test_mode mbist_mode scan_en scan_in[*] scan_out[*]}] $north \
  0.5 [expr { 0.5 * $corner_width }]
place_group [lane_ports {cfg_* stat_* bist_*}] $north \
  [expr { 0.5 * $corner_width }] $corner_width

# north edge: write beats west of the clock, completions and read beats east
set centre [expr { 0.5 * $die_width }]
place_group [lane_ports {wr_*}] $north $corner_width [expr { $centre - 1.0 }]
place_group [lane_ports {clk rst_n}] $north [expr { $centre - 1.0 }] [expr { $centre + 1.0 }]
place_group [lane_ports {cmp_* rd_*}] $north [expr { $centre + 1.0 }] [expr { $die_width - 0.5 }]

# south edge: encoded writes west, encoded reads east
place_group [lane_ports {dram_wr_*}] $south 0.5 [expr { $centre - 0.5 }]
place_group [lane_ports {dram_rd_*}] $south [expr { $centre + 0.5 }] [expr { $die_width - 0.5 }]
