set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

# LOADS
# Buffers left on scan_en by earlier repair are taken out, and the pins they
# fed go back on the port net. Any other cell in the way is kept as a load.
set loads {}
set old_buffers {}
set nets [list $port_net]
while { [llength $nets] } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
if { [llength $loads] == 0 } {
  utl::error FLW 980 "scan_en reaches no pin"
}
foreach inst $old_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $port_net
}
utl::info FLW 981 "scan_en: [llength $old_buffers] buffers removed, [llength $loads] loads"

# A load weighs its pin capacitance, so a lane pin (7 fF) counts for about
# seven SE pins.
set points {}
set weights {}
foreach iterm $loads {
  set inst [$iterm getInst]
  set pin_type [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
  if { ![dict exists $weights $pin_type] } {
    set pin [lindex [get_pins [$inst getName]/[[$iterm getMTerm] getName]] 0]
    dict set weights $pin_type [get_property [$pin liberty_port] capacitance]
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [$inst getLocation] x y
  }
  lappend points [list $x $y [dict get $weights $pin_type] $iterm]
}

# BUFFERS
# Buffers start at the bottom of the ladder and are sized up from the
# measured slew further down. RVT is enough, since shift allows several
# nanoseconds and the delay helps hold.
namespace eval ::scan_enable {
  variable ladder {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
    BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  variable buffers {}
  variable repeaters 0
}

proc ::scan_enable::buffer { name x y } {
  variable ladder
  variable buffers
  set block [ord::get_db_block]
  # The net takes a name of its own. Named as its driver, its inner nodes
  # (net:index) read as that instance's pins in a SPEF, and 597 nets of run
  # top-28 were left without parasitics.
  set net_name ${name}_net
  if { [$block findInst $name] != "NULL" || [$block findNet $net_name] != "NULL" } {
    utl::error FLW 982 "$name or $net_name already exists"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $ladder 0]] $name]
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
  $inst setPlacementStatus PLACED
  lappend buffers $inst
  return $inst
}

# A load more than 90 um from its driver is reached through repeaters. With
# the placement estimate of 32 ohm/um, a longer wire alone takes most of the
# slew target.
set ::scan_enable::repeat_distance [ord::microns_to_dbu 90.0]

proc ::scan_enable::connect { net x y iterm to_x to_y } {
  variable repeat_distance
  variable repeaters
  set distance [expr { abs($to_x - $x) + abs($to_y - $y) }]
  set count [expr { int(ceil(double($distance) / $repeat_distance)) - 1 }]
  for { set step 1 } { $step <= $count } { incr step } {
    set share [expr { double($step) / ($count + 1) }]
    set repeater [buffer scan_en_repeater_$repeaters \
      [expr { round($x + $share * ($to_x - $x)) }] [expr { round($y + $share * ($to_y - $y)) }]]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
    incr repeaters
  }
  $iterm disconnect
  $iterm connect $net
}

# GROUPING
# A group is cut in two across its longer side, at the weighted median,
# until it weighs at most load_limit and its width plus height is at most
# span_limit um.
proc ::scan_enable::groups { points load_limit span_limit } {
  set span_limit [ord::microns_to_dbu $span_limit]
  set done {}
  set pending [list $points]
  while { [llength $pending] } {
    set pending [lassign $pending points]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set load [tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 2 }]]
    if { [llength $points] == 1 || ($load <= $load_limit && $width + $height <= $span_limit) } {
      lappend done $points
      continue
    }

    set axis [expr { $width >= $height ? 0 : 1 }]
    set sorted [lsort -integer -index $axis $points]
    set sum 0.0
    set cut 1
    foreach point [lrange $sorted 0 end-1] {
      set sum [expr { $sum + [lindex $point 2] }]
      if { $sum >= $load / 2 } {
        break
      }
      incr cut
    }
    lappend pending [lrange $sorted 0 [expr { $cut - 1 }]] [lrange $sorted $cut end]
  }
  return $done
}

# LEVELS
# Leaves take up to 40 fF of pins within 60 um. Above them, a level groups up
# to 8 buffers within 150 um, or, where that hardly merges any, 4 buffers at
# any distance.
set level 0
while { [llength $points] > 1 } {
  incr level
  if { $level == 1 } {
    set groups [::scan_enable::groups $points 40.0 60.0]
  } else {
    set groups [::scan_enable::groups $points 8 150.0]
    if { [llength $groups] * 2 > [llength $points] } {
      set groups [::scan_enable::groups $points 4 1e6]
    }
  }

  set next {}
  foreach group $groups {
    set count [llength $group]
    set x [expr { round([tcl::mathop::+ 0.0 {*}[lmap point $group { lindex $point 0 }]] / $count) }]
    set y [expr { round([tcl::mathop::+ 0.0 {*}[lmap point $group { lindex $point 1 }]] / $count) }]
    set buffer [::scan_enable::buffer scan_en_buffer_${level}_[llength $next] $x $y]
    foreach point $group {
      lassign $point to_x to_y weight iterm
      ::scan_enable::connect [[$buffer findITerm Y] getNet] $x $y $iterm $to_x $to_y
    }
    lappend next [list $x $y 1 [$buffer findITerm A]]
  }
  utl::info FLW 983 "scan_en level $level: [llength $next] buffers"
  set points $next
}

# PORT
# A buffer at the pin keeps the port's own wire short.
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr { max([$core xMin], min([$core xMax], [$pin_box xMin])) }]
set port_y [expr { max([$core yMin], min([$core yMax], [$pin_box yMin])) }]
set input [::scan_enable::buffer scan_en_input $port_x $port_y]
[$input findITerm A] connect $port_net
lassign [lindex $points 0] x y weight iterm
::scan_enable::connect [[$input findITerm Y] getNet] $port_x $port_y $iterm $x $y
detailed_placement

# SIZES
# Each driver goes up the ladder until every pin on its net is under the
# target at the slow corner, on the placement estimate. Repair after global
# routing aims at 208 ps, and routed wires read slower than the estimate.
set slew_target 140.0
if { [info exists ::env(NAIRN_SCAN_EN_SLEW)] && $::env(NAIRN_SCAN_EN_SLEW) > 0 } {
  set slew_target $::env(NAIRN_SCAN_EN_SLEW)
}

proc ::scan_enable::slew { iterm } {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
}

set ladder $::scan_enable::ladder
for { set round 0 } { $round < [llength $ladder] } { incr round } {
  estimate_parasitics -placement
  set resized 0
  foreach inst $::scan_enable::buffers {
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set worst [expr { max($worst, [::scan_enable::slew $iterm]) }]
      }
    }
    set step [lsearch -exact $ladder [[$inst getMaster] getName]]
    if { $worst > $slew_target && $step < [llength $ladder] - 1 } {
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $step+1]]
      incr resized
    }
  }
  utl::info FLW 984 "scan_en sizing round $round: $resized buffers sized up"
  if { $resized == 0 } {
    break
  }
}
detailed_placement
estimate_parasitics -placement

# RESULT
set worst 0.0
set worst_pin ""
set depths {}
set nets [list [list $port_net 0]]
while { [llength $nets] } {
  set nets [lassign $nets entry]
  lassign $entry net depth
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set slew [::scan_enable::slew $iterm]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set inst [$iterm getInst]
    if { [lsearch -exact $::scan_enable::buffers $inst] >= 0 } {
      lappend nets [list [[$inst findITerm Y] getNet] [expr { $depth + 1 }]]
    } else {
      lappend depths $depth
    }
  }
}
utl::info FLW 985 [format "scan_en: %d levels, %d buffers (%d repeaters), %d to %d deep, worst slew %.1f ps at %s" \
  $level [llength $::scan_enable::buffers] $::scan_enable::repeaters [tcl::mathfunc::min {*}$depths] \
  [tcl::mathfunc::max {*}$depths] $worst $worst_pin]
if { $worst > $slew_target } {
  utl::error FLW 986 [format "scan_en: %.1f ps at %s is over the %.1f ps target with the largest buffer" \
    $worst $worst_pin $slew_target]
}
