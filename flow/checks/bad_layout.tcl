read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(CHECK_FAULT)

# SLVT EVERYWHERE
# Every RVT and LVT cell that has an SLVT twin of the same footprint takes it.
if { $fault eq "slvt" } {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] || [string match TAPCELL* $name] } {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if { $twin ne "NULL" && [$inst swapMaster $twin] } {
      incr swapped
    }
  }
  puts "swapped $swapped cells to SLVT"
}

# CROWDED CORE
# Unplaced buffers add a third of the standard-cell area.
if { $fault eq "crowd" } {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  set buffer [$db findMaster BUFx16f_ASAP7_75t_R]
  set each [expr { double([$buffer getWidth]) * [$buffer getHeight] }]
  set count [expr { int(ceil($area / 3.0 / $each)) }]
  for { set index 0 } { $index < $count } { incr index } {
    odb::dbInst_create $block $buffer crowd_$index
  }
  puts "added $count buffers"
}

# WEAK CLOCK TREE
# Every clock tree buffer becomes the weakest buffer of its class.
if { $fault eq "weak_clock" } {
  set weak [$db findMaster BUFx2_ASAP7_75t_L]
  set swapped 0
  foreach inst [$block getInsts] {
    if { [string match BUF* [[$inst getMaster] getName]] && [string match clkbuf_* [$inst getName]] } {
      if { [$inst swapMaster $weak] } {
        incr swapped
      }
    }
  }
  puts "weakened $swapped clock buffers"
}

# LATE BANK CLOCK
# Sixteen buffers in series go in front of the read clock pin of one bank.
if { $fault eq "late_bank_clock" } {
  foreach bank [$block getInsts] {
    if { [[$bank getMaster] getName] eq "fakeregfile_128x64" } {
      break
    }
  }
  set clock_pin [$bank findITerm rclk]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  set buffer [$db findMaster BUFx2_ASAP7_75t_R]
  for { set count 0 } { $count < 16 } { incr count } {
    set inst [odb::dbInst_create $block $buffer late_clock_$count]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$count]
    [$inst findITerm Y] connect $net
  }
  $clock_pin connect $net
  puts "delayed [$bank getName]/rclk by $count buffers"
}

if { ![info exists swapped] && ![info exists count] } {
  error "unknown fault $fault"
}
write_db $::env(CHECK_OUT)
