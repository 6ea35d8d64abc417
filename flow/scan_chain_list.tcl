# Scan chain list traced from a level's database, from each scan_out port back to its scan_in port.
set database $::env(NAIRN_SCAN_DATABASE)
set list_file $::env(NAIRN_SCAN_CHAIN_LIST)
set max_length 700
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set errors {}

proc fail { message } {
  lappend ::errors $message
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop { inst } {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

# The names are written as the netlist spells them, without the database's escapes.
proc plain_name { name } {
  return [string map {\\ {}} $name]
}

# DRIVERS
# A driver is {port BTERM}, {pin ITERM} or {none NET}, found behind any
# buffers and delay cells that repair or the clock tree put on the net.
proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return [list none $net]
}

proc trace_back { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return [list none NULL]
    }
    set driver [net_driver $net]
    if { [lindex $driver 0] ne "pin" } {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    if { ![is_buffer $inst] } {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none $net]
}

proc driver_port { driver } {
  if { [lindex $driver 0] eq "port" } {
    return [[lindex $driver 1] getName]
  }
  return ""
}

proc describe { driver } {
  lassign $driver kind object
  switch $kind {
    port { return "port [$object getName]" }
    pin { return "[[[$object getInst] getMaster] getName] [plain_name [[$object getInst] getName]]/[[$object getMTerm] getName]" }
    default {
      if { $object == "NULL" } {
        return "an unconnected pin"
      }
      return "undriven net [plain_name [$object getName]]"
    }
  }
}

# CLOCK PORTS
# Clocks are followed through buffers and clock gates to an input port.
set clock_ports [dict create]

proc clock_port { net } {
  set seen {}
  while { $net != "NULL" } {
    set name [$net getName]
    if { [dict exists $::clock_ports $name] } {
      set port [dict get $::clock_ports $name]
      break
    }
    lappend seen $name
    set driver [net_driver $net]
    if { [lindex $driver 0] eq "port" } {
      set port [[lindex $driver 1] getName]
      break
    }
    if { [lindex $driver 0] ne "pin" || [llength $seen] > 64 } {
      set port ""
      break
    }
    set inst [[lindex $driver 1] getInst]
    set next NULL
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} } {
        set next [$input getNet]
      }
    }
    set net $next
  }
  if { $net == "NULL" } {
    set port ""
  }
  foreach name $seen {
    dict set ::clock_ports $name $port
  }
  return $port
}

# LANE CHAINS
# At the top each lane is a macro, and its chains come from the lane's own
# list, which the top's chain bits pass through unchanged.
set lane_chains [dict create]
set lane_list_file ""
foreach inst [$block getInsts] {
  if { [$inst getMaster] ne "NULL" && [[$inst getMaster] getName] eq "nairn_lane" } {
    set lane_list_file $::env(NAIRN_LANE_SCAN_CHAIN_LIST)
    break
  }
}
if { $lane_list_file ne "" } {
  set handle [open $lane_list_file r]
  set lane_source [gets $handle]
  set bit -1
  while { [gets $handle line] >= 0 } {
    if { [regexp {^#} $line] } {
      continue
    }
    if { [regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> bit clock length] } {
      dict set lane_chains $bit clock $clock
      dict set lane_chains $bit length $length
      dict set lane_chains $bit flops {}
    } elseif { $bit >= 0 } {
      dict with lane_chains $bit {
        lappend flops $line
      }
    }
  }
  close $handle
  dict for {bit chain} $lane_chains {
    if { [llength [dict get $chain flops]] != [dict get $chain length] } {
      fail "lane chain list: chain $bit lists [llength [dict get $chain flops]] flops against a length of [dict get $chain length]"
    }
  }
}

proc lane_chain { iterm port_bit } {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if { ![regexp {^u_lane(\d+)$} [$inst getName] -> lane] || ![regexp {^scan_out\[(\d+)\]$} $pin -> bit] } {
    fail "scan_out\[$port_bit\]: driven by [$inst getName]/$pin"
    return {}
  }
  set lane_count [dict size $::lane_chains]
  if { $port_bit != $lane * $lane_count + $bit } {
    fail "scan_out\[$port_bit\]: driven by [$inst getName]/$pin, expected bit [expr { $lane * $lane_count + $bit }]"
  }
  if { ![dict exists $::lane_chains $bit] } {
    fail "scan_out\[$port_bit\]: lane chain $bit is not in the lane chain list"
    return {}
  }
  set start [trace_back [[$inst findITerm "scan_in\[$bit\]"] getNet]]
  if { [driver_port $start] ne "scan_in\[$port_bit\]" } {
    fail "scan_in\[$port_bit\]: [$inst getName]/scan_in\[$bit\] is driven by [describe $start]"
  }
  set lane_clock [dict get $::lane_chains $bit clock]
  set clock [clock_port [[$inst findITerm $lane_clock] getNet]]
  if { $clock eq "" } {
    fail "scan_out\[$port_bit\]: [$inst getName]/$lane_clock not traced to a clock port"
  }
  set flops {}
  foreach flop [dict get $::lane_chains $bit flops] {
    lappend flops "[$inst getName]/$flop"
  }
  return [list $clock $flops]
}

# SCAN PORTS
set port_bits {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit] } {
    lappend port_bits $bit
  }
}
set port_bits [lsort -integer $port_bits]
if { ![llength $port_bits] } {
  fail "no scan_out port"
}

# A net left with a port's name and cells on it, but off the port, would be
# shorted to the port in a netlist written from this database.
foreach bit $port_bits {
  foreach name [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
    set bterm [$block findBTerm $name]
    set named [$block findNet $name]
    if { $bterm == "NULL" } {
      fail "port $name missing"
    } elseif { $named != "NULL" && $named ne [$bterm getNet] && [llength [$named getITerms]] } {
      set cells {}
      foreach iterm [$named getITerms] {
        lappend cells [plain_name [[$iterm getInst] getName]]
      }
      fail "net $name is not the port's net but carries its name (cells [join $cells {, }])"
    }
  }
}

# CHAINS
# Each chain is walked backwards: scan_out, its buffers, the gate that holds
# it low outside test_mode, then flop QN to flop SI until scan_in is reached.
set on_chain [dict create]
set chains {}
set se_ports [dict create]

foreach bit $port_bits {
  set out_name "scan_out\[$bit\]"
  set in_name "scan_in\[$bit\]"
  set driver [trace_back [[$block findBTerm $out_name] getNet]]
  set flops {}
  set clocks {}

  if { [lindex $driver 0] eq "pin" && [[[[lindex $driver 1] getInst] getMaster] getType] eq "BLOCK" } {
    set lane [lane_chain [lindex $driver 1] $bit]
    if { [llength $lane] } {
      lappend chains [list $bit [lindex $lane 0] [lindex $lane 1]]
    }
    continue
  }

  # Output gate
  set gate ""
  if { [lindex $driver 0] eq "pin" && [regexp {^AND2} [[[[lindex $driver 1] getInst] getMaster] getName]] } {
    set gate [[lindex $driver 1] getInst]
  } else {
    fail "$out_name: driven by [describe $driver], not by an AND2 output gate"
    continue
  }
  set chain_net ""
  foreach input {A B} {
    set source [trace_back [[$gate findITerm $input] getNet]]
    if { [driver_port $source] eq "test_mode" } {
      set other [expr { $input eq "A" ? "B" : "A" }]
      set chain_net [[$gate findITerm $other] getNet]
    }
  }
  if { $chain_net eq "" } {
    fail "$out_name: output gate [plain_name [$gate getName]] has no test_mode input"
    continue
  }

  # Flops
  set complete 0
  set net $chain_net
  while { 1 } {
    set driver [trace_back $net]
    lassign $driver kind object
    if { $kind eq "port" } {
      if { [$object getName] eq $in_name } {
        set complete 1
      } else {
        fail "$out_name: chain starts at port [$object getName], not at $in_name"
      }
      break
    }
    if { $kind ne "pin" || ![is_scan_flop [$object getInst]] || [[$object getMTerm] getName] ne "QN" } {
      fail "$out_name: broken after [llength $flops] flops, driven by [describe $driver]"
      break
    }
    set inst [$object getInst]
    set name [$inst getName]
    if { [dict exists $on_chain $name] } {
      fail "$out_name: [plain_name $name] is already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $bit
    lappend flops [plain_name $name]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if { $clock eq "" } {
      fail "$out_name: clock of [plain_name $name] not traced to a port"
    }
    if { $clock ni $clocks } {
      lappend clocks $clock
    }
    set se_net [[$inst findITerm SE] getNet]
    set se_key [expr { $se_net == "NULL" ? "" : [$se_net getName] }]
    if { ![dict exists $se_ports $se_key] } {
      dict set se_ports $se_key [driver_port [trace_back $se_net]]
    }
    if { [dict get $se_ports $se_key] ne "scan_en" } {
      fail "$out_name: SE of [plain_name $name] is not driven from scan_en"
    }
    set net [[$inst findITerm SI] getNet]
  }

  if { !$complete } {
    continue
  }
  if { [llength $clocks] > 1 } {
    fail "$out_name: chain mixes clocks [join $clocks {, }]"
  }
  if { [llength $flops] > $max_length } {
    fail "$out_name: [llength $flops] flops, more than $max_length"
  }
  if { ![llength $flops] } {
    fail "$out_name: chain holds no flop"
  }
  lappend chains [list $bit [lindex $clocks 0] [lreverse $flops]]
}

# SCAN INPUT LOADS
# Each scan_in port reaches one pin alone, behind any buffers: the SI of its
# chain's first flop, or a lane's scan_in. The func and mbist constraints cut
# the paths from scan_in on that ground, because scan_en = 0 deselects SI.
proc forward_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      lappend loads {*}[forward_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

foreach bit $port_bits {
  set name "scan_in\[$bit\]"
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    continue
  }
  set loads [forward_loads [$bterm getNet]]
  set pins {}
  foreach iterm $loads {
    lappend pins "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  set alone 0
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    set pin [[[lindex $loads 0] getMTerm] getName]
    set alone [expr { ([is_scan_flop $inst] && $pin eq "SI")
      || ([[$inst getMaster] getType] eq "BLOCK" && [string match {scan_in*} $pin]) }]
  }
  if { !$alone } {
    fail "$name: reaches [join $pins {, }], not one SI or lane scan_in alone"
  }
}

# FLOPS LEFT OFF
set missed {}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    incr scan_flops
    if { ![dict exists $on_chain [$inst getName]] } {
      lappend missed [plain_name [$inst getName]]
    }
  }
}
if { [llength $missed] } {
  fail "[llength $missed] scan flops on no chain, among them [join [lrange $missed 0 4] {, }]"
}

# REPORT
if { [llength $errors] } {
  foreach message [lrange $errors 0 49] {
    puts stderr "scan chain error: $message"
  }
  puts stderr "[llength $errors] scan chain errors in $database"
  exit 1
}

set handle [open $list_file w]
puts $handle "# $level scan chains from $database by flow/scan_chain_list.tcl"
if { $lane_list_file ne "" } {
  puts $handle "# lane chains from $lane_list_file ([string trimleft $lane_source {# }])"
}
puts $handle "# each chain: port bit, clock port and length, then its flops from scan_in to scan_out"
set longest 0
foreach chain $chains {
  lassign $chain bit clock flops
  puts $handle "chain $bit clock $clock length [llength $flops]"
  foreach flop $flops {
    puts $handle $flop
  }
  set longest [expr { max($longest, [llength $flops]) }]
}
close $handle

# The netlist that the shift simulation runs on comes from the same database.
if { [info exists ::env(NAIRN_SCAN_NETLIST)] && $::env(NAIRN_SCAN_NETLIST) ne "" } {
  write_verilog $::env(NAIRN_SCAN_NETLIST)
}
puts "$level: [llength $chains] chains, $scan_flops scan flops on the level, longest chain $longest, written to $list_file"
