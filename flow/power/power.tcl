# Standard-cell power of one simulated window, at the typical corner.
# The caller sets POWER_* in the environment, and runs from the project root.

# LIBRARIES
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# NETLIST AND PARASITICS
# A database brings its own estimate of the wires, and a netlist its
# extracted SPEF, one file for the top and one for each hardened instance.
if {[info exists ::env(POWER_ODB)]} {
  read_db $::env(POWER_ODB)
} else {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
  }
  # The lanes stay as instances, so that each one's parasitics are read
  # into it (read_spef -path); a flat link loses them (STA-0276).
  link_design -hier $::env(POWER_TOP)
}

read_sdc $::env(POWER_SDC)

if {[info exists ::env(POWER_ODB)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach {path spef} $::env(POWER_SPEF) {
    if {$path eq "."} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# POWER
report_power -digits 6

# The banks are left out of the ratio, whatever group the tool puts them in.
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
puts "macro instances [llength $macros]"
if {[llength $macros] > 0} {
  report_power -instances $macros -digits 6
}
