set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set north [expr { double([$die yMax]) / $dbu }]
set south [expr { double([$die yMin]) / $dbu }]
set west [expr { double([$die xMin]) / $dbu }]
set centre [expr { double([$die xMin] + [$die xMax]) / 2 / $dbu }]

# North and south pins go on M5 tracks, west pins on M4 tracks (both at
# 0.012 um offset and 0.048 um pitch).
proc on_track { value } {
  return [expr { 0.012 + round(($value - 0.012) / 0.048) * 0.048 }]
}

proc place_on_edge { name edge position } {
  set position [on_track $position]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  switch $edge {
    north {
      place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} -force_to_die_boundary \
        -location [list $position [expr { double([$die yMax]) / $dbu }]]
    }
    south {
      place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} -force_to_die_boundary \
        -location [list $position [expr { double([$die yMin]) / $dbu }]]
    }
    west {
      place_pin -pin_name $name -layer M4 -pin_size {0.192 0.024} -force_to_die_boundary \
        -location [list [expr { double([$die xMin]) / $dbu }] $position]
    }
  }
}

# Spreads the names evenly from one position to the other, in list order.
proc place_group { names edge from to } {
  set count [llength $names]
  set pitch [expr { ($to - $from) / $count }]
  if { abs($pitch) < 0.096 } {
    utl::error FLW 941 "[lindex $names 0] group: $count pins in [expr { abs($to - $from) }] um"
  }
  set index 0
  foreach name $names {
    place_on_edge $name $edge [expr { $from + ($index + 0.5) * $pitch }]
    incr index
  }
}

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_name $port]
      set bit -1
      regexp {\[(\d+)\]$} $name -> bit
      lappend bits [list $bit $name]
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

set lanes {}
set bank_row_west {}
set bank_row_east {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_lane(\d)$} $name -> lane] } {
    dict set lanes $lane $inst
  } elseif { [regexp {^u_merge_buffer.u_bank\d.u_macro$} $name] } {
    set box [$inst getBBox]
    lappend bank_row_west [expr { double([$box xMin]) / $dbu }]
    lappend bank_row_east [expr { double([$box xMax]) / $dbu }]
  }
}
set bank_row_west [tcl::mathfunc::min {*}$bank_row_west]
set bank_row_east [tcl::mathfunc::max {*}$bank_row_east]

# HOST LINK
# Data bits run by index across the bank row, write and read bit side by side,
# with bits 255:0 west of the centre and 511:256 east of it, so each read bit
# sits over the bank that holds it.
place_group {clk rst_n} north [expr { $centre - 1.0 }] [expr { $centre + 1.0 }]
foreach {first from to} [list 0 $bank_row_west [expr { $centre - 1.0 }] \
    256 [expr { $centre + 1.0 }] $bank_row_east] {
  set names {}
  for { set bit $first } { $bit < $first + 256 } { incr bit } {
    lappend names "host_wr_data\[$bit\]" "host_rd_data\[$bit\]"
  }
  place_group $names north $from $to
}
place_group [port_names {host_cmp_valid host_cmp_ready host_cmp_tag[*] host_wr_valid host_wr_ready
  host_wr_tag[*] host_wr_addr[*]}] north [expr { $bank_row_west - 20.0 }] $bank_row_west
place_group [port_names {host_rd_valid host_rd_ready host_rd_err host_rd_tag[*]}] north \
  $bank_row_east [expr { $bank_row_east + 10.0 }]

# DRAM CHANNELS
# Each DRAM pin sits on the south edge right under the lane pin that it feeds.
dict for {lane inst} $lanes {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![string match dram_* $pin] } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]
    place_on_edge "dram${lane}_[string range $pin 5 end]" south $x
  }
}

# AXI4-LITE, SCAN AND TEST
# The west edge of the strip, AXI4-Lite at the north end and the scan pins
# toward the lanes, whose own scan pins are at their north-west corners.
set lane_top [expr { double([[[dict get $lanes 0] getBBox] yMax]) / $dbu }]
set strip_north [expr { $north - 2.0 }]
set strip_middle [expr { ($lane_top + $strip_north) / 2 }]
place_group [port_names {aclk aresetn axi_awvalid axi_awready axi_awaddr[*] axi_wvalid axi_wready
  axi_wdata[*] axi_wstrb[*] axi_bvalid axi_bready axi_bresp[*] axi_arvalid axi_arready axi_araddr[*]
  axi_rvalid axi_rready axi_rdata[*] axi_rresp[*]}] west $strip_north $strip_middle
set names [port_names {test_mode mbist_mode scan_en}]
foreach port [port_names {scan_in[*]}] {
  lappend names $port [string map {scan_in scan_out} $port]
}
place_group $names west $strip_middle [expr { $lane_top + 1.0 }]
