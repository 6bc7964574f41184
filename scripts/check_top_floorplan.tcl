source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/top/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $env(PAIR_LEF)
read_lef $env(PLL_LEF)
set def [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "build/top/place.def"}]
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}
proc fault {text} { lappend ::faults $text; puts "FAIL $text" }
proc pass {text} { puts "PASS $text" }
proc um {value} { expr {double($value) / $::dbu} }

# TARGETS
set channel_limit 12.0
set halo_limit 6.0
set top_layer_limit 7

set pairs {}
set pll ""
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        smb_lane_pair { lappend pairs $inst }
        smb_pll { set pll $inst }
    }
}
if {[llength $pairs] != 8} { fault "[llength $pairs] partitions, expected 8" }
if {$pll eq ""} {
    fault "no PLL"
    puts "floorplan check: [llength $faults] faults in $def"
    exit 1
}

# PARTITION ROWS
# u_pair4 to u_pair7 west to east in the north row in R0, u_pair3 to u_pair0 in the south row in R180
proc by_x {insts} {
    lmap item [lsort -integer -index 0 [lmap inst $insts { list [[$inst getBBox] xMin] $inst }]] { lindex $item 1 }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set north [by_x [lmap inst $pairs { expr {[[$inst getBBox] yMin] > $middle ? $inst : [continue]} }]]
set south [by_x [lmap inst $pairs { expr {[[$inst getBBox] yMin] > $middle ? [continue] : $inst} }]]
set rows_ok 1
foreach row [list $north $south] orient {R0 R180} names {{u_pair4 u_pair5 u_pair6 u_pair7} {u_pair3 u_pair2 u_pair1 u_pair0}} {
    if {[lmap inst $row { $inst getName }] ne $names} {
        fault "row $orient holds [lmap inst $row { $inst getName }], expected $names"
        set rows_ok 0
    }
    foreach inst $row {
        if {[$inst getOrient] ne $orient} {
            fault "[$inst getName] is placed [$inst getOrient], expected $orient"
            set rows_ok 0
        }
    }
}
if {$rows_ok} { pass "north row u_pair4 to u_pair7 in R0, south row u_pair3 to u_pair0 in R180" }

# CHANNELS
# Gaps between neighbours in a row, the spine between the rows, and the west, north and south margins
set gaps {}
foreach row [list $north $south] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        lappend gaps "[$west getName] to [$east getName]" [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    }
}
set north_bottom [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]]
set north_top [tcl::mathfunc::max {*}[lmap inst $north { [$inst getBBox] yMax }]]
set south_bottom [tcl::mathfunc::min {*}[lmap inst $south { [$inst getBBox] yMin }]]
set south_top [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]]
set west_edge [tcl::mathfunc::min {*}[lmap inst $pairs { [$inst getBBox] xMin }]]
lappend gaps spine [um [expr {$north_bottom - $south_top}]]
lappend gaps "west margin" [um [expr {$west_edge - [$die xMin]}]]
lappend gaps "north margin" [um [expr {[$die yMax] - $north_top}]]
lappend gaps "south margin" [um [expr {$south_bottom - [$die yMin]}]]
set widest 0.0
foreach {name width} $gaps {
    if {$width > $channel_limit + 1e-6} { fault [format "%s is %.3f um wide, over %.0f um" $name $width $channel_limit] }
    if {$width < 0} { fault [format "%s overlaps by %.3f um" $name [expr {-$width}]] }
    set widest [expr {max($widest, $width)}]
}
if {$widest <= $channel_limit + 1e-6} { pass [format "channels, spine and margins at most %.3f um" $widest] }

# PLL AND HALO
# The PLL stands in the northeast corner with its halo between it and both edges, and no cell in the halo.
set pll_box [$pll getBBox]
set east_gap [um [expr {[$die xMax] - [$pll_box xMax]}]]
set north_gap [um [expr {[$die yMax] - [$pll_box yMax]}]]
if {$east_gap < $halo_limit - 1e-6 || $north_gap < $halo_limit - 1e-6 || $east_gap > $halo_limit + 1.0 || $north_gap > $halo_limit + 1.0} {
    fault [format "PLL is %.3f um from the east edge and %.3f um from the north edge" $east_gap $north_gap]
} else {
    pass [format "PLL in the northeast corner, %.3f um from the east and %.3f um from the north edge" $east_gap $north_gap]
}
set halo [expr {round($halo_limit * $dbu)}]
set halo_x1 [expr {[$pll_box xMin] - $halo}]
set halo_y1 [expr {[$pll_box yMin] - $halo}]
set intruders {}
foreach inst [$block getInsts] {
    if {$inst eq $pll} continue
    set box [$inst getBBox]
    if {[$box xMax] > $halo_x1 && [$box yMax] > $halo_y1} { lappend intruders [$inst getName] }
}
if {[llength $intruders]} {
    fault "[llength $intruders] cells in the PLL halo, such as [lrange $intruders 0 4]"
} else {
    pass "PLL halo of [format %.0f $halo_limit] um free of cells"
}

# The ring around the PLL is blocked on M1 to M7 but for the corridors at the PLL's pins.
set ring_area [expr {double([$die xMax] - $halo_x1) * ([$die yMax] - $halo_y1) - double([$pll_box dx]) * [$pll_box dy]}]
set open_layers {}
for {set level 1} {$level <= $top_layer_limit} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set covered 0.0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        set x1 [expr {max([$box xMin], $halo_x1)}]
        set y1 [expr {max([$box yMin], $halo_y1)}]
        set x2 [expr {min([$box xMax], [$die xMax])}]
        set y2 [expr {min([$box yMax], [$die yMax])}]
        if {$x2 > $x1 && $y2 > $y1} { set covered [expr {$covered + double($x2 - $x1) * ($y2 - $y1)}] }
    }
    if {$covered < 0.9 * $ring_area} { lappend open_layers [$layer getName] }
}
if {[llength $open_layers]} {
    fault "PLL halo not blocked on $open_layers"
} else {
    pass "PLL halo blocked on M1 to M$top_layer_limit but for the pin corridors"
}

# PIN SIDES
# s_axis west; m_axis and core_clk_out east below the PLL halo; AXI4-Lite, clocks and resets north; test and
# scan south
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch -glob -- $name {
        s_axis_* { set ok [expr {[$box xMin] == [$die xMin]}] }
        m_axis_* - core_clk_out { set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $halo_y1}] }
        s_axil_* - axi_clk - ref_clk - sys_rst_n - axi_rst_n { set ok [expr {[$box yMax] == [$die yMax]}] }
        test_mode - scan_en - scan_in* - scan_out* { set ok [expr {[$box yMin] == [$die yMin]}] }
        default { set ok 0 }
    }
    if {!$ok} { lappend wrong $name }
}
if {[llength $wrong]} {
    fault "[llength $wrong] pins on the wrong side, such as [lrange $wrong 0 4]"
} else {
    pass "every pin on its side"
}

# ROUTING LAYERS
# The flow's signal and clock layers and every pin end at M7. M8 and M9 carry power only.
set high {}
foreach range [list $top_signal_layers $top_clock_layers] {
    set highest [lindex [split $range -] end]
    if {[[$tech findLayer $highest] getRoutingLevel] > $top_layer_limit} { lappend high "flow layers $range" }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer_limit} { lappend high [$bterm getName] }
        }
    }
}
if {[llength $high]} {
    fault "signals above M$top_layer_limit: [lrange [lsort -unique $high] 0 4]"
} else {
    pass "signal layers $top_signal_layers, clock layers $top_clock_layers, pins within M$top_layer_limit"
}

# SCAN CHAINS
# The top's own chains run from scan_in[32] and [33] through the core flops and from scan_in[34] through the
# AXI4-Lite flops, to the same scan_out, and hold every top scan flop once. Repair may have put buffers or
# inverters into a link, so any cell with one input is followed. Chains 0 to 31 pass through the partitions,
# four a partition in order.
proc next_link {net stop} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net in $seen} continue
        lappend seen $net
        if {$stop in [lmap term [$net getBTerms] { $term getName }]} { return end }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $stop} { return end }
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            set inputs [llength [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? 1 : [continue]} }]]
            if {$inputs == 1 && ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            }
        }
    }
    return ""
}

# A flop's clock is the port or block pin that its clock net comes from, through buffers, inverters and clock
# gates. The test clock mux passes the core clock.
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {$master eq "smb_pll" || [string match AO22* $master]} { return core_clk }
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Spare flops stay off the chains: their inputs are tied, and the spare plan lists them.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}
set on_chains 0
set chains 0
foreach chain {32 33 34} clock {core_clk core_clk axi_clk} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set flops {}
    set ended 0
    while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
        set next [next_link $net "scan_out\[$chain\]"]
        if {$next eq "end"} { set ended 1; break }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended || ![llength $flops]} {
        fault "chain $chain breaks after [llength $flops] flops"
        continue
    }
    incr chains
    incr on_chains [llength $flops]
    puts "  chain $chain: [llength $flops] flops"
    set strangers [lmap flop $flops { expr {[clock_of $flop] eq $clock ? [continue] : [$flop getName]} }]
    if {[llength $strangers]} { fault "chain $chain holds [llength $strangers] flops not on $clock, such as [lrange $strangers 0 2]" }
}
if {$on_chains != $scan_flops} {
    fault "$on_chains flops on the chains, of $scan_flops scan flops"
} elseif {$chains == 3} {
    pass "3 top scan chains hold all $scan_flops scan flops, each on its own clock"
}
if {$spare_flops} { puts "  $spare_flops spare flops off the chains" }

set broken {}
for {set pair 0} {$pair < 8} {incr pair} {
    for {set bit 0} {$bit < 4} {incr bit} {
        set chain [expr {4 * $pair + $bit}]
        set input [$block findBTerm "scan_in\[$chain\]"]
        set inst [$block findInst u_pair$pair]
        if {$input eq "NULL" || $inst eq "NULL" || [$input getNet] eq "NULL"} {
            lappend broken $chain
            continue
        }
        set output [[$inst findITerm "scan_out\[$bit\]"] getNet]
        if {[next_link [$input getNet] "u_pair$pair/scan_in\[$bit\]"] ne "end" ||
            $output eq "NULL" || [next_link $output "scan_out\[$chain\]"] ne "end"} {
            lappend broken $chain
        }
    }
}
if {[llength $broken]} {
    fault "partition chains [lrange $broken 0 4] do not run from their ports through their partition"
} else {
    pass "chains 0 to 31 run through u_pair0 to u_pair7, four a partition"
}

if {[llength $faults]} {
    puts "floorplan check: [llength $faults] faults in $def"
    exit 1
}
puts "floorplan check: $def passes"
