# A threshold swap changes no cell outline and no pin, so the routed
# database keeps every wire. Only the finish runs again for the GDS,
# netlist and parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(NAIRN_ECO_SOURCE)
load_design $source.odb $source.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/$source.spef
read_spef -corner fast $::env(RESULTS_DIR)/$source.spef

proc eco_figures { label } {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# THRESHOLD SWAP
eco_figures before
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The paths within the margin are walked, and each cell on them that is not a
# register or a clock cell goes one threshold faster (R to L to SL). The
# resizer's own threshold move stopped with a segmentation fault here.
set margin $::env(SETUP_SLACK_MARGIN)
for { set round 0 } { $round < 6 } { incr round } {
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    break
  }
  set faster {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm == "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF|ICG|fake)} $master] || [string match clk* [$inst getName]] } {
        continue
      }
      if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor] } {
        dict set faster [$inst getName] $stem[expr { $flavor eq "R" ? "L" : "SL" }]
      }
    }
  }
  if { [dict size $faster] == 0 } {
    break
  }
  dict for {name master} $faster {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  utl::info FLW 996 "round $round: [llength $ends] endpoints within $margin ps, [dict size $faster] cells one threshold faster"
}
eco_figures after

# Nothing but the threshold may change.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    utl::error FLW 991 "$name was added by the repair"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if { $before eq $after } {
    continue
  }
  if { [regsub {_ASAP7_75t_[A-Z]+$} $before {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $after {}] } {
    utl::error FLW 992 "$name went from $before to $after, not a threshold swap"
  }
  utl::info FLW 993 "$name: $before to $after"
  incr swapped
}
if { [llength [[ord::get_db_block] getInsts]] != [dict size $masters] } {
  utl::error FLW 994 "the repair removed cells"
}
utl::info FLW 995 "$swapped cells swapped to another threshold"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
