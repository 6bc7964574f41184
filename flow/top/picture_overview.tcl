source flow/common/libraries.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_lef $::env(PAIR_LEF)
read_lef $::env(PLL_LEF)
read_def $::env(PICTURE_DEF)

set db [ord::get_db]
set block [ord::get_db_block]

# PARTITION MEMORIES
# The partition's abstract holds no memories, so their places are read from the partition's own DEF.
set pair_units 1000
set memories {}
set stream [open $::env(PAIR_DEF)]
while {[gets $stream line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> pair_units
    set component {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)}
    if {[regexp $component $line -> name master x y orient] && $master in $macro_masters} {
        set x [expr {double($x) / $pair_units}]
        set y [expr {double($y) / $pair_units}]
        lappend memories [list $name $master $x $y $orient]
    }
}
close $stream
if {[llength $memories] == 0} {
    error "no memories found in $::env(PAIR_DEF)"
}

# PARTITIONS, PLL AND TOP CELLS
set partitions {}
set plls {}
set top_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master getName] eq "smb_lane_pair"} {
        lappend partitions $inst
    } elseif {[$master getName] eq "smb_pll"} {
        lappend plls $inst
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
        lappend top_cells [$inst getName]
    }
}

# A point of the partition's own outline, in microns of the top
proc partition_point {partition x y} {
    set box [$partition getBBox]
    switch [$partition getOrient] {
        R0 {
            set left [ord::dbu_to_microns [$box xMin]]
            set bottom [ord::dbu_to_microns [$box yMin]]
            return [list [expr {$left + $x}] [expr {$bottom + $y}]]
        }
        R180 {
            set right [ord::dbu_to_microns [$box xMax]]
            set top [ord::dbu_to_microns [$box yMax]]
            return [list [expr {$right - $x}] [expr {$top - $y}]]
        }
        default {
            error "[$partition getName] is placed [$partition getOrient], which this picture does not draw"
        }
    }
}

# Each memory is added, as an instance at its place inside every partition, to the top's database,
# which is never written.
array set def_orient {N R0 S R180 FN MY FS MX}
array set turned_orient {R0 R180 R180 R0 MY MX MX MY}
set lowest_memory [tcl::mathfunc::min {*}[lmap memory $memories { lindex $memory 3 }]]
set memory_insts {}
set labels {}
foreach partition $partitions {
    foreach memory $memories {
        lassign $memory name master_name x y orient
        set master [$db findMaster $master_name]
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        lassign [partition_point $partition $x $y] x1 y1
        lassign [partition_point $partition [expr {$x + $width}] [expr {$y + $height}]] x2 y2
        set orient $def_orient($orient)
        if {[$partition getOrient] eq "R180"} {
            set orient $turned_orient($orient)
        }
        set inst [odb::dbInst_create $block $master "[$partition getName]/$name"]
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu [expr {min($x1, $x2)}]] \
            [ord::microns_to_dbu [expr {min($y1, $y2)}]]
        $inst setPlacementStatus FIRM
        lappend memory_insts [$inst getName]
    }

    # The name goes in the strip below the lowest memory, which lies along the spine.
    set master [$partition getMaster]
    lappend labels [$partition getName] [partition_point $partition \
        [expr {[ord::dbu_to_microns [$master getWidth]] / 2}] [expr {$lowest_memory / 2}]]
}

# SPINE AND PLL LABELS
set south_top 0
set north_bottom [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach partition $partitions {
    set box [$partition getBBox]
    if {[$partition getOrient] eq "R180"} {
        set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set die_center [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
lappend labels spine [list $die_center [expr {($south_top + $north_bottom) / 2}]]
foreach pll $plls {
    set box [$pll getBBox]
    lappend labels PLL [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# DRAWING
# Display controls, highlights and labels exist only inside the GUI, so the drawing runs there through
# gui::show.
proc draw_overview {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Blockages/Placement" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # Signal routing is kept faint. M4 and M5 keep their colors, because the pin markers take them.
    foreach layer {M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    foreach layer {M2 M3 M6 M7} {
        gui::set_display_controls "Layers/$layer" color "#383838"
    }

    # Highlight groups: 1 yellow, 2 cyan, 4 red, 5 dark green
    foreach name $::top_cells {
        gui::highlight_inst $name 2
    }
    foreach partition $::partitions {
        gui::highlight_inst [$partition getName] 5
    }
    foreach name $::memory_insts {
        gui::highlight_inst $name 1
    }
    foreach pll $::plls {
        gui::highlight_inst [$pll getName] 4
    }

    foreach {text position} $::labels {
        add_label -position $position -color white -size 11 $text
    }

    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

gui::show draw_overview false
