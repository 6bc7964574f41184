source flow/common/libraries.tcl
source flow/common/layout.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PAIR_LEF)
read_lef $::env(PLL_LEF)
read_def $::env(PICTURE_DEF)

# AREA
# The box of the ECO's cells with a margin, which holds the core registers and the PLL corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set new_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] eco1_*]
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $new_cells {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {10 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] { expr {double($value) / $dbu} }]
puts "picture: [llength $new_cells] ECO cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# DRAWING
# Display controls and highlights exist only inside the GUI, so the drawing runs there through gui::show.
# Cells only: the ECO's new cells in yellow, the start's cells as drawn, wires, supply and fill hidden.
proc draw_eco {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $::new_cells {
        gui::highlight_inst $name 1
    }
    save_image -area $::area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

gui::show draw_eco false
