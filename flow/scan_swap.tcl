# SCAN FLOP SWAP
# ASAP7 scan flops have two more pins than the plain flops, so swapMaster
# refuses them and each flop is rebuilt under its own name. SE goes to scan_en
# and SI to the flop's own QN until the chains are stitched, which gives SI the
# load that a chain will put on it.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_en net not found"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt] } {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set out_net [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm QN] connect $out_net
  [$scan_flop findITerm SI] connect $out_net
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# A flop that has no scan twin would break a chain, so stop here.
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL|ASYNC)} $master_name] } {
    lappend left "[$inst getName] ($master_name)"
  }
}
if { [llength $left] } {
  utl::error FLW 902 "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
utl::info FLW 903 "Swapped $swapped flops for scan flops."
