# SPARE CELLS
# Groups of spare gates and flops for metal-only changes, placed after the top's own cells. Each group has its
# own tie cells, every spare input is on one of them and every output is open, so that using a spare cuts and
# adds metal only. Sizes, kinds and spacing are derived in the plan's section on spare cells.
set spare_kinds {
    inv     INVx1_ASAP7_75t_R   2
    nand2   NAND2x1_ASAP7_75t_R 2
    nor2    NOR2x1_ASAP7_75t_R  2
    aoi21   AOI21x1_ASAP7_75t_R 1
    oai21   OAI21x1_ASAP7_75t_R 1
    aoi22   AOI22x1_ASAP7_75t_R 1
    oai22   OAI22x1_ASAP7_75t_R 1
    xor2    XOR2x1_ASAP7_75t_R  1
    buf     BUFx2_ASAP7_75t_R   1
    bufx4   BUFx4_ASAP7_75t_R   1
    dff     SDFHx1_ASAP7_75t_L  2
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R

# Pitch in um: finest over the register blocks, finer over the distributor and the merger, coarse elsewhere
set spare_areas {
    {u_regs.* u_core_regs.*}                  12.0 5.0
    {u_distributor.* u_merger.* u_offset_sum.*} 15.0 5.0
}
set spare_coarse_pitch 30.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# TOP CELLS
# The places of the top's standard cells, and the boxes of the units that get finer groups
set spare_cells {}
array set spare_unit_box {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    lappend spare_cells [list $x $y]
    set area 0
    foreach {patterns pitch margin} $spare_areas {
        foreach pattern $patterns {
            if {![string match $pattern [$inst getName]]} continue
            if {[info exists spare_unit_box($area)]} {
                lassign $spare_unit_box($area) x0 y0 x1 y1
                set spare_unit_box($area) [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            } else {
                set spare_unit_box($area) [list $x $y $x $y]
            }
        }
        incr area
    }
}

# GROUP SITES
# Each area is cut into tiles of its pitch, from the finest pitch to the coarsest. A tile that holds top cells
# gets a group at the cell nearest to their centroid, which lies in a row and off the macros, unless a group
# of a finer or equal pitch is already closer than half the pitch. Channels that only the tree and repair fill
# later get no group of their own: groups there cost the insert bus its routes (run spare_base_1).
set spare_points {}
set grids {}
set area 0
foreach {patterns pitch margin} $spare_areas {
    if {[info exists spare_unit_box($area)]} {
        lassign $spare_unit_box($area) x0 y0 x1 y1
        lappend grids [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}] $pitch]
    }
    incr area
}
lappend grids [concat $core_box $spare_coarse_pitch]
foreach grid $grids {
    lassign $grid x0 y0 x1 y1 pitch
    array unset tile_cells
    foreach cell $spare_cells {
        lassign $cell x y
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        lappend tile_cells([expr {int(($x - $x0) / $pitch)}],[expr {int(($y - $y0) / $pitch)}]) $cell
    }
    foreach tile [lsort -dictionary [array names tile_cells]] {
        set cells $tile_cells($tile)
        set mean_x [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 0 }]] / [llength $cells]}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / [llength $cells]}]
        set best ""
        foreach cell $cells {
            set distance [expr {hypot([lindex $cell 0] - $mean_x, [lindex $cell 1] - $mean_y)}]
            if {$best eq "" || $distance < $best_distance} { set best $cell; set best_distance $distance }
        }
        lassign $best x y
        set near 0
        foreach point $spare_points {
            if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < 0.5 * $pitch} { set near 1; break }
        }
        if {!$near} { lappend spare_points [list $x $y $pitch] }
    }
}

# CLOCKS
# Spare flops hang on the clock nets of the design's own flops before the tree is built: the core clock's
# ungated net, which has the most flops, and the AXI4-Lite clock of the register block.
array set spare_clock_loads {}
foreach inst [$block getInsts] {
    if {![string match "*DFF*" [[$inst getMaster] getName]] && ![string match "SDF*" [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    incr spare_clock_loads([[$clock getNet] getName])
}
set core_clock_net ""
foreach name [array names spare_clock_loads] {
    if {$core_clock_net eq "" || $spare_clock_loads($name) > $spare_clock_loads($core_clock_net)} { set core_clock_net $name }
}
set axi_clock_net [[[[$block findInst {u_regs.request$_DFFE_PP_}] findITerm CLK] getNet] getName]
if {$core_clock_net eq "" || $axi_clock_net eq $core_clock_net} { error "spares: no core clock net apart from the AXI4-Lite clock" }
set spare_flop_points {}
foreach inst [$block getInsts] {
    if {![string match "*DFF*" [[$inst getMaster] getName]] && ![string match "SDF*" [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend spare_flop_points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[[$clock getNet] getName] eq $axi_clock_net}]]
}

# A group takes the domain of the flop nearest to it, so that the groups among the register block's own flops
# are on the AXI4-Lite clock.
proc spare_domain {x y} {
    global spare_flop_points
    set best 1e9
    set axi 0
    foreach point $spare_flop_points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best} { set best $distance; set axi [lindex $point 2] }
    }
    return $axi
}

# GROUPS
# Inputs of NAND gates are tied high and all others low, so that every output stays at a fixed level.
set spare_record [open $out/spares.txt w]
puts $spare_record "# group NAME X_UM Y_UM PITCH_UM CLOCK, then cell NAME MASTER for each of its spares"
set group_index 0
set spare_insts {}
foreach point [lsort -real -index 1 [lsort -real -index 0 $spare_points]] {
    lassign $point x y pitch
    set group [format g%03d $group_index]
    incr group_index
    set clock_net [expr {[spare_domain $x $y] ? $axi_clock_net : $core_clock_net}]
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    puts $spare_record [format "group %s %.1f %.1f %.0f %s" $group $x $y $pitch [expr {$clock_net eq $axi_clock_net ? "axi_clk" : "core_clk"}]]

    set ties {}
    foreach {level master} [list high $spare_tie_high low $spare_tie_low] {
        set tie [odb::dbInst_create $block [$db findMaster $master] spare_${group}_tie$level]
        set net [odb::dbNet_create $block spare_${group}_$level]
        [$tie findITerm [expr {$level eq "high" ? "H" : "L"}]] connect $net
        $tie setLocation {*}$location
        $tie setPlacementStatus PLACED
        dict set ties $level $net
        lappend spare_insts $tie
        puts $spare_record "cell [$tie getName] $master"
    }
    foreach {kind master count} $spare_kinds {
        # Groups at the coarse pitch, in the spine and the margins, have no flops: there they stretched the
        # core clock's tree and cost the partitions 19.5 ps of insertion (run spare_base_1).
        if {$kind eq "dff" && $pitch == $spare_coarse_pitch} continue
        for {set k 1} {$k <= $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$kind$k]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect [$block findNet $clock_net]
                } elseif {$kind eq "nand2"} {
                    $iterm connect [dict get $ties high]
                } else {
                    $iterm connect [dict get $ties low]
                }
            }
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            lappend spare_insts $inst
            puts $spare_record "cell [$inst getName] $master"
        }
    }
}
close $spare_record
puts "spares: [llength $spare_points] groups, [llength $spare_insts] cells, flops on $core_clock_net and $axi_clock_net"

# LEGALIZATION
# Only the spares move: every other cell is held where the top's placement put it.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# Repair and resizing leave the spares alone. The flops stay free until the tree is built, since the tree
# builder must connect their clock pins.
foreach inst $spare_insts {
    if {![string match "*_dff*" [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
