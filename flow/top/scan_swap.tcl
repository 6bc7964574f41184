# Every flop takes its scan twin in LVT, with the same name and nets. Reset synchronizers use the
# asynchronous flop, which has no twin, and stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

array set twin $scan_twin
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> kind]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin($kind)_ASAP7_75t_$flop_vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"
