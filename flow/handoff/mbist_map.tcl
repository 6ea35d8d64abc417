# MBIST fail bit of each SRAM macro, traced in a level's final database.
set macro_master fakeregfile_128x64
read_db $::env(NAIRN_MBIST_DATABASE)
set block [ord::get_db_block]
set level [$block getName]
set micron [$block getDbUnitsPerMicron]
set errors {}

proc fail { message } {
  lappend ::errors $message
}

proc plain_name { name } {
  return [string map {\\ {}} $name]
}

proc master_name { inst } {
  return [[$inst getMaster] getName]
}

proc is_sequential { inst } {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [master_name $inst]]
}

proc is_macro { inst } {
  return [expr { [[$inst getMaster] getType] eq "BLOCK" }]
}

proc net_driver { net } {
  if { $net == "NULL" } {
    return {}
  }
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
  return {}
}

# The flag reaches its port or the controller through buffers and inverters alone.
proc trace_back { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { [lindex $driver 0] ne "pin" } {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    if { ![regexp {^(BUF|HB|INV)} [master_name $inst]] } {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# The fail flag's next state compares one macro's read data, so the
# combinational cone behind its D pin holds the outputs of that macro alone.
proc cone_macros { flop } {
  set macros [dict create]
  set seen [dict create]
  set nets [list [[$flop findITerm D] getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [dict size $seen] > 20000 } {
      fail "cone behind [plain_name [$flop getName]]/D passes 20000 nets"
      break
    }
    set driver [net_driver $net]
    if { [lindex $driver 0] ne "pin" } {
      continue
    }
    set inst [[lindex $driver 1] getInst]
    if { [is_macro $inst] } {
      dict set macros [$inst getName] $inst
    } elseif { ![is_sequential $inst] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return [dict values $macros]
}

proc flag_macro { driver what } {
  if { [lindex $driver 0] ne "pin" || ![is_sequential [[lindex $driver 1] getInst]] } {
    fail "$what is not driven by a flop through buffers"
    return {}
  }
  set flop [[lindex $driver 1] getInst]
  set macros [cone_macros $flop]
  if { [llength $macros] != 1 } {
    set names [lmap inst $macros { plain_name [$inst getName] }]
    fail "$what: flag [plain_name [$flop getName]] compares [llength $macros] macros ([join $names {, }])"
    return {}
  }
  return [list $flop [lindex $macros 0]]
}

# Placement as lower left corner and orientation, in the level's own frame.
proc placement { inst } {
  set box [$inst getBBox]
  return [list [format %.3f [expr { double([$box xMin]) / $::micron }]] \
    [format %.3f [expr { double([$box yMin]) / $::micron }]] [$inst getOrient]]
}

set macros {}
foreach inst [$block getInsts] {
  if { [master_name $inst] eq $macro_master } {
    lappend macros $inst
  }
}
set table [open $::env(NAIRN_MBIST_TABLE) w]
puts $table "# $level MBIST fail bits from $::env(NAIRN_MBIST_DATABASE) by flow/handoff/mbist_map.tcl"

if { ![info exists ::env(NAIRN_MBIST_LANE_TABLE)] } {
  # LANE
  # Each bit of the bist_fail port is followed back to its flag.
  foreach bterm [$block getBTerms] {
    if { ![regexp {^bist_fail\[(\d+)\]$} [$bterm getName] -> bit] } {
      continue
    }
    set found [flag_macro [trace_back [$bterm getNet]] [$bterm getName]]
    if { [llength $found] } {
      lassign $found flop macro
      puts $table [join [list flag $bit [plain_name [$macro getName]] {*}[placement $macro] [plain_name [$flop getName]]] "\t"]
    }
  }
  foreach inst $macros {
    puts $table [join [list macro [plain_name [$inst getName]] $level] "\t"]
  }
} else {
  # TOP
  # Each bit of the controller's fail input register is followed back to a
  # flag at the top or to a lane's bist_fail pin, which the lane table resolves.
  set lane_flags [dict create]
  set lane_macros {}
  set handle [open $::env(NAIRN_MBIST_LANE_TABLE)]
  while { [gets $handle line] >= 0 } {
    set fields [split $line "\t"]
    if { [lindex $fields 0] eq "flag" } {
      dict set lane_flags [lindex $fields 1] $fields
    } elseif { [lindex $fields 0] eq "macro" } {
      lappend lane_macros [lindex $fields 1]
    }
  }
  close $handle
  if { ![dict size $lane_flags] } {
    fail "no flag in $::env(NAIRN_MBIST_LANE_TABLE)"
  }

  set lanes [dict create]
  foreach inst [$block getInsts] {
    if { [is_macro $inst] && [master_name $inst] ne $macro_master } {
      dict set lanes [$inst getName] $inst
    }
  }

  set inputs 0
  foreach inst [$block getInsts] {
    if { ![regexp {u_mbist\.bist_fail_q\[(\d+)\]} [plain_name [$inst getName]] -> bit] || ![is_sequential $inst] } {
      continue
    }
    incr inputs
    set driver [trace_back [[$inst findITerm D] getNet]]
    set controller [plain_name [$inst getName]]
    if { [lindex $driver 0] eq "pin" && [is_macro [[lindex $driver 1] getInst]] } {
      set lane [[lindex $driver 1] getInst]
      set pin [[[lindex $driver 1] getMTerm] getName]
      if { ![regexp {^bist_fail\[(\d+)\]$} $pin -> lane_bit] || ![dict exists $lane_flags $lane_bit] } {
        fail "$controller: driven by [plain_name [$lane getName]]/$pin, which is no flag of the lane table"
        continue
      }
      if { [$lane getOrient] ne "R0" } {
        fail "[plain_name [$lane getName]]: orientation [$lane getOrient] is not handled"
        continue
      }
      lassign [placement $lane] lane_x lane_y
      lassign [dict get $lane_flags $lane_bit] - - path x y orient flag
      set name "[plain_name [$lane getName]]/$path"
      puts $table [join [list bit $bit $name [master_name $lane] [format %.3f [expr { $lane_x + $x }]] \
        [format %.3f [expr { $lane_y + $y }]] \
        $orient "[plain_name [$lane getName]]/$flag" $controller] "\t"]
    } else {
      set found [flag_macro $driver "$controller/D"]
      if { [llength $found] } {
        lassign $found flop macro
        puts $table [join [list bit $bit [plain_name [$macro getName]] $level {*}[placement $macro] \
          [plain_name [$flop getName]] $controller] "\t"]
      }
    }
  }
  if { !$inputs } {
    fail "no flop of the controller's fail input register (u_mbist.bist_fail_q)"
  }

  # Every macro at the top and in each lane, for the count.
  foreach inst $macros {
    puts $table [join [list macro [plain_name [$inst getName]] $level] "\t"]
  }
  dict for {name lane} $lanes {
    foreach path $lane_macros {
      puts $table [join [list macro "[plain_name $name]/$path" [master_name $lane]] "\t"]
    }
  }
}
close $table

if { [llength $errors] } {
  foreach message $errors {
    puts stderr "mbist map error: $message"
  }
  exit 1
}
puts "$level: [llength $macros] $macro_master macros, written to $::env(NAIRN_MBIST_TABLE)"
