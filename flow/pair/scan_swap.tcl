# Every flop takes its scan twin, with the same name, place and nets. The
# enable goes to scan_en at once, and the scan inputs stay open until the
# chains are stitched by location after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

array set twin $scan_twin
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> kind vt]} continue
  set new_master [$db findMaster $twin($kind)_ASAP7_75t_$flop_vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# Flops without a scan twin would leave holes in the chains. Only the
# reset synchronizers, with their asynchronous reset, stay off them.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} [$master getName]] &&
      ![string match DFFASRHQN* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}
