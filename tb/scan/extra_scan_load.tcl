# Copy of a level's database in which scan_in[0] also drives a flop's D pin.
read_db $::env(NAIRN_SCAN_DATABASE)
set block [ord::get_db_block]
set port_net [[$block findBTerm {scan_in[0]}] getNet]

set victim ""
foreach inst [$block getInsts] {
  if { [regexp {^SDFH} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne $port_net } {
    set victim $inst
    break
  }
}

set d [$victim findITerm D]
$d disconnect
$d connect $port_net
puts "D of [$victim getName] moved onto [$port_net getName]"
write_db $::env(NAIRN_SCAN_BAD_DATABASE)
