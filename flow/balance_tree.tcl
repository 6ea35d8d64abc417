# Delays the early branches of the clk tree so that every sink reaches a
# common target arrival at the slow corner. A hardened block counts with its
# own mean insertion delay, taken from the clock tree path arcs of its slow
# view, so that its registers line up with the top's. Sourced by
# flow/post_cts.tcl after the bank clocks are back on the tree.

namespace eval ::balance_tree {
  variable block_latency {}
  variable arrival {}
  variable sink_pins {}
  variable chain_count 0
}

# Mean register clock arrival of a hardened block at the view's corner (ps).
# The block's view flow writes it beside the Liberty view. Without it, the
# mean of the min and max clock tree path rise delays stands in, which read
# 30 ps early for the lane, because the min path ends at a gate or a bank.
proc ::balance_tree::view_latency { file } {
  set mean_file [file rootname $file].latency
  if { [file exists $mean_file] } {
    set channel [open $mean_file]
    set value [string trim [read $channel]]
    close $channel
    if { ![string is double -strict $value] } {
      utl::error FLW 970 "$mean_file: no latency in it"
    }
    return $value
  }
  set text [read [set channel [open $file]]]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if { ![regexp $pattern $text -> value] } {
      utl::error FLW 950 "$file: no $kind rise delay"
    }
    lappend values $value
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
}

# Arrivals are read from the search, so each measurement starts from a
# fresh parasitic estimate and a completed timing update.
proc ::balance_tree::update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc ::balance_tree::is_node { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match ICG* $master] }]
}

proc ::balance_tree::output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc ::balance_tree::clock_input { inst } {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return NULL
}

# Slow-corner arrival of a rising clock at a sink pin plus the sink's own
# insertion delay, in ps, or an empty string for a pin without a clock.
proc ::balance_tree::sink_arrival { iterm } {
  variable block_latency
  variable sink_pins
  if { ![dict exists $sink_pins $iterm] } {
    return ""
  }
  set pin [dict get $sink_pins $iterm]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $found clk slow] } {
    return ""
  }
  set time [sta::time_sta_ui [dict get $found clk slow]]
  set master [[[$iterm getInst] getMaster] getName]
  if { [dict exists $block_latency $master] } {
    set time [expr { $time + [dict get $block_latency $master] }]
  }
  return $time
}

# Register clock pins and the clock pins of macros, keyed by their odb
# terminal. Names are not used, since flop names carry brackets.
proc ::balance_tree::find_sinks {} {
  variable sink_pins
  set sink_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set sink_pins [sta::sta_to_db_pin $pin] $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      dict set sink_pins [sta::sta_to_db_pin $pin] $pin
    }
  }
}

# Latest sink arrival below a net, in ps, stored for each node net.
proc ::balance_tree::measure_net { net } {
  variable arrival
  set latest ""
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_node $inst] } {
      set child [output_net $inst]
      if { $child == "NULL" } {
        continue
      }
      set time [measure_net $child]
    } else {
      set time [sink_arrival $iterm]
    }
    if { $time ne "" && ($latest eq "" || $time > $latest) } {
      set latest $time
    }
  }
  dict set arrival [$net getName] $latest
  return $latest
}

proc ::balance_tree::sink_times { net } {
  set times {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_node $inst] } {
      set child [output_net $inst]
      if { $child != "NULL" } {
        lappend times {*}[sink_times $child]
      }
    } else {
      set time [sink_arrival $iterm]
      if { $time ne "" } {
        lappend times $time
      }
    }
  }
  return $times
}

# A chain of buffers goes in front of the node's clock input, beside the
# node, so that the net that the node drives keeps its load and slew.
proc ::balance_tree::delay_node { inst count } {
  variable chain_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set input [clock_input $inst]
  set parent [$input getNet]
  lassign [$inst getLocation] x y
  $input disconnect
  set net $parent
  for { set i 0 } { $i < $count } { incr i } {
    set buffer [odb::dbInst_create $block $master clkbuf_balance${chain_count}_$i]
    set output [odb::dbNet_create $block clknet_balance${chain_count}_$i]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $input connect $net
  incr chain_count
}

# Top down: a node whose whole branch reaches the target more than the
# threshold early gets the delay that its latest sink lacks, and the branches
# below it are judged with that delay added.
proc ::balance_tree::delay_branches { net target shift stage_delay threshold } {
  variable arrival
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![is_node $inst] } {
      continue
    }
    set child [output_net $inst]
    if { $child == "NULL" || [dict get $arrival [$child getName]] eq "" } {
      continue
    }
    set need [expr { $target - [dict get $arrival [$child getName]] - $shift }]
    set added 0.0
    if { $need > $threshold } {
      set stages [expr { max(1, int(round($need / $stage_delay))) }]
      delay_node $inst $stages
      set added [expr { $stages * $stage_delay }]
      incr count
    }
    incr count [delay_branches $child $target [expr { $shift + $added }] $stage_delay $threshold]
  }
  return $count
}

proc ::balance_tree::single_load { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return [expr { [llength $loads] == 1 ? [lindex $loads 0] : "NULL" }]
}

# The tree builder puts a gated branch's latency below its gate, so the
# top's root gates were clocked 450 to 700 ps before their registers and
# their enables missed by up to 405 ps (run top-18). Each branch of a gate
# that starts with a chain of single-load buffers gets the gate at the end
# of that chain, a copy of the gate where the gate has other branches. Every
# register's arrival stays as it was, and the gate is clocked later by the
# chain. The last buffer stays as the gate's only load on that branch, and
# chains shorter than the given number of buffers are left alone.
proc ::balance_tree::branch_chain { load } {
  set chain {}
  while { [string match BUF* [[[$load getInst] getMaster] getName]] } {
    set next_net [[[$load getInst] findITerm Y] getNet]
    if { $next_net == "NULL" } {
      break
    }
    set next_load [single_load $next_net]
    if { $next_load == "NULL" } {
      break
    }
    lappend chain [$load getInst]
    set load $next_load
  }
  return $chain
}

proc ::balance_tree::gates_below_delay { shortest } {
  set block [ord::get_db_block]
  set moved 0
  set copies 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated == "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set parent [[$inst findITerm CLK] getNet]

    foreach load $loads {
      set chain [branch_chain $load]
      if { [llength $chain] < $shortest } {
        continue
      }
      set last_net [[[lindex $chain end] findITerm Y] getNet]
      set kept [single_load $last_net]
      set first [[lindex $chain 0] findITerm A]

      # One branch: the gate itself moves. Several: a copy takes this one.
      if { [llength $loads] == 1 } {
        set gate $inst
        set gate_net $gated
        [$gate findITerm CLK] disconnect
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_branch$copies]
        set gate_net [odb::dbNet_create $block [$gated getName]_branch$copies]
        $gate_net setSigType CLOCK
        foreach name {ENA SE} {
          [$gate findITerm $name] connect [[$inst findITerm $name] getNet]
        }
        [$gate findITerm GCLK] connect $gate_net
        incr copies
      }
      $first disconnect
      $first connect $parent
      $kept disconnect
      $kept connect $gate_net
      [$gate findITerm CLK] connect $last_net
      $gate setLocation {*}[[$kept getInst] getLocation]
      $gate setPlacementStatus PLACED
      utl::info FLW 956 "[$gate getName] below [llength $chain] buffers"
      incr moved
    }
  }
  utl::info FLW 957 "$moved clock gates moved below their delay chains, $copies of them copies"
}

# A gate that drives its registers without a tree (post_cts.tcl) keeps long
# wires where they spread, and the tag FIFO entries reached 176 ps of clock
# slew at TT (run top-19). Each such gate drives two buffers instead, one
# among each half of its registers, so both halves stay at the same depth.
proc ::balance_tree::split_gated_leaves { limit } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    if { [get_property $pin slew_max] <= $limit } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [[$net getFirstOutput] getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      dict set nets $net 1
    }
  }

  set index 0
  foreach net [dict keys $nets] {
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr { [llength $sorted] / 2 }]
    foreach group [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] {
      set buffer [odb::dbInst_create $block $master clkbuf_gated$index]
      set output [odb::dbNet_create $block clknet_gated$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 959 "[dict size $nets] gated nets over $limit ps split onto $index buffers"
}

proc ::balance_tree::run { root_net block_views percentile } {
  variable block_latency
  variable arrival
  variable sink_pins
  foreach {master file} $block_views {
    dict set block_latency $master [view_latency $file]
    utl::info FLW 951 [format "%s: %.1f ps of insertion delay from %s" $master \
      [dict get $block_latency $master] [file tail $file]]
  }

  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  update
  if { [info exists ::env(NAIRN_SPLIT_GATED_SLEW)] && $::env(NAIRN_SPLIT_GATED_SLEW) > 0 } {
    split_gated_leaves $::env(NAIRN_SPLIT_GATED_SLEW)
    update
  }
  find_sinks
  set times [lsort -real [sink_times $root_net]]
  if { [llength $times] == 0 } {
    utl::error FLW 952 "no clocked sinks below [$root_net getName]"
  }

  # The target is a high percentile of the sinks, so that a handful of late
  # sinks do not pull every branch after them, but never earlier than the
  # latest hardened block. Each block is one sink for thousands of
  # registers, and below the target it would be left late (run top-21: the
  # lanes 44 to 56 ps after a target of 806.3 ps).
  set target [lindex $times [expr { int($percentile / 100.0 * ([llength $times] - 1)) }]]
  dict for {iterm pin} $sink_pins {
    if { [dict exists $block_latency [[[$iterm getInst] getMaster] getName]] } {
      set time [sink_arrival $iterm]
      if { $time ne "" && $time > $target } {
        set target $time
      }
    }
  }
  utl::info FLW 953 [format "%d sinks from %.1f to %.1f ps, target %.1f ps" \
    [llength $times] [lindex $times 0] [lindex $times end] $target]

  # Each round measures again, since a chain's delay depends on its place
  # and on the load it now drives. The first rounds assume 30 ps a stage,
  # which undershoots, so the later rounds only add.
  foreach {stage_delay threshold} {30.0 25.0 25.0 20.0 20.0 15.0} {
    set arrival {}
    measure_net $root_net
    set inserted [delay_branches $root_net $target 0.0 $stage_delay $threshold]
    update
    set times [lsort -real [sink_times $root_net]]
    set count [llength $times]
    utl::info FLW 954 [format "%d chains added, sinks now %.1f, %.1f, %.1f, %.1f and %.1f ps at 0, 5, 50, 95 and 100%%" \
      $inserted [lindex $times 0] [lindex $times [expr { $count / 20 }]] [lindex $times [expr { $count / 2 }]] \
      [lindex $times [expr { $count * 19 / 20 }]] [lindex $times end]]
    if { $inserted == 0 } {
      break
    }
  }

  # GATES BELOW THEIR DELAY
  if { [info exists ::env(NAIRN_GATES_BELOW_DELAY)] && $::env(NAIRN_GATES_BELOW_DELAY) > 0 } {
    gates_below_delay $::env(NAIRN_GATES_BELOW_DELAY)
    update
    set times [lsort -real [sink_times $root_net]]
    set count [llength $times]
    utl::info FLW 958 [format "sinks after moving the gates %.1f, %.1f and %.1f ps at 0, 50 and 100%%" \
      [lindex $times 0] [lindex $times [expr { $count / 2 }]] [lindex $times end]]
  }
}

# PORT REGISTERS
# Port budgets count from the mean register arrival, so every register on a
# path to or from a host or DRAM port must lie within 47 ps of that mean. The
# placement estimate that the tree is balanced on grows by 10 to 95 ps once
# routed, least where the clock wires are short, and the host tag registers
# ended 51 to 81 ps early (run top-28). Measured on the global routes, the
# offsets held to within about 10 ps of the extracted ones. Each early group
# of port registers on one net is therefore moved below a chain of buffers
# placed among them.
proc ::balance_tree::delay_sinks { iterms count } {
  variable chain_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set net [[lindex $iterms 0] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] left bottom
    incr x $left
    incr y $bottom
  }
  set x [expr { $x / [llength $iterms] }]
  set y [expr { $y / [llength $iterms] }]
  for { set i 0 } { $i < $count } { incr i } {
    set buffer [odb::dbInst_create $block $master clkbuf_port${chain_count}_$i]
    set output [odb::dbNet_create $block clknet_port${chain_count}_$i]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr chain_count
}

proc ::balance_tree::port_registers { patterns } {
  set cells {}
  foreach pin [concat \
      [get_fanout -from [get_ports -filter "direction == input" $patterns] -endpoints_only -flat] \
      [get_fanin -to [get_ports -filter "direction == output" $patterns] -startpoints_only -flat]] {
    dict set cells [get_full_name [$pin instance]] 1
  }
  return $cells
}

# Offset of each port register's slow-corner arrival from the mean of every
# register, in ps, keyed by clock pin.
proc ::balance_tree::port_offsets { patterns } {
  set ::clock_tree_built 1
  set cells [port_registers $patterns]
  lassign [::clock_arrival::measure clk] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set offsets {}
  dict for {pin corners} $pins {
    if { [dict exists $cells [get_full_name [$pin instance]]] } {
      dict set offsets $pin [expr { [sta::time_sta_ui [dict get $corners slow]] - $mean }]
    }
  }
  set values [lsort -real [dict values $offsets]]
  utl::info FLW 976 [format "%d port registers from %+.1f to %+.1f ps of the mean of %.1f ps" \
    [llength $values] [lindex $values 0] [lindex $values end] $mean]
  return $offsets
}

# Worst setup slack of the paths that a register launches, in ps.
proc ::balance_tree::launch_slack { inst } {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# A chain also delays every path that its registers launch, so each register
# keeps the given margin of launch slack, with fewer stages or none.
proc ::balance_tree::align_port_registers { patterns threshold stage_delay margin } {
  set groups {}
  set held 0
  dict for {pin offset} [port_offsets $patterns] {
    if { $offset >= -$threshold } {
      continue
    }
    set stages [expr { max(1, int(round((-$offset - $stage_delay / 6.0) / $stage_delay))) }]
    set room [expr { int(floor(([launch_slack [$pin instance]] - $margin) / $stage_delay)) }]
    if { $room < $stages } {
      set stages $room
      incr held
    }
    if { $stages < 1 } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [list [[$iterm getNet] getName] $stages] $iterm
  }
  dict for {key iterms} $groups {
    lassign $key net stages
    delay_sinks $iterms $stages
    utl::info FLW 975 [format "%d port registers on %s behind %d buffers" [llength $iterms] $net $stages]
  }
  utl::info FLW 977 "$held early port registers held back by their launch slack"
}
