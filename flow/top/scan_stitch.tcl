set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock net comes from, through buffers, inverters, clock gates
# and the test clock mux. Behind the mux the domain is the core clock.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match AO22* $master]} { return core }
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set roots {}
set core {}
set axi {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $net]} { dict set roots $net [clock_root $net] }
    switch [dict get $roots $net] {
        core { lappend core $inst }
        axi_clk { lappend axi $inst }
        default { error "scan: no clock domain for [$inst getName]" }
    }
}

# ORDER BY LOCATION
# Flops are taken in bands 10 um tall, west to east in one band and back in the next.
proc by_location {insts} {
    set band_height [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc stitch {block chain flops} {
    # A chain must not end on a synchronizer's first stage, so such a flop moves one place up.
    set last [lindex $flops end]
    if {[string match *first_stage* [$last getName]]} {
        set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output_pin [$flop findITerm QN]
        set net [$output_pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$flop getName]"]
            $output_pin connect $net
        }
    }

    # The port's buffer, which held it low, is moved to the end of the chain.
    set output [$block findBTerm "scan_out\[$chain\]"]
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net
        }
    }
    puts "scan: chain $chain has [llength $flops] flops"
}

set core [by_location $core]
set half [expr {[llength $core] / 2}]
stitch $block 32 [lrange $core 0 [expr {$half - 1}]]
stitch $block 33 [lrange $core $half end]
stitch $block 34 [by_location $axi]
