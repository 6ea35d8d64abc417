# Copy of a level's database with one scan flop's SI moved to its own D net.
read_db $::env(NAIRN_SCAN_DATABASE)
set block [ord::get_db_block]

set victim ""
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  set si_net [[$inst findITerm SI] getNet]
  foreach iterm [$si_net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]] } {
      set victim $inst
    }
  }
  if { $victim ne "" } {
    break
  }
}

set si [$victim findITerm SI]
$si disconnect
$si connect [[$victim findITerm D] getNet]
puts "SI of [$victim getName] moved to its D net [[[$victim findITerm D] getNet] getName]"
write_db $::env(NAIRN_SCAN_BAD_DATABASE)
