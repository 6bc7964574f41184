source flow/common/libraries.tcl
source flow/common/layout.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PAIR_LEF)
read_lef $::env(PLL_LEF)
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set spare_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]
puts "picture: [llength $spare_cells] spare cells"

# DRAWING
# Cells only: the spares in yellow, the top's own cells as drawn, wires, supply and fill hidden. The whole die
# shows where the groups stand; the east region, at a larger scale, shows them among the top's cells.
proc draw_spares {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $::spare_cells {
        gui::highlight_inst $name 1
    }
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
    save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_AREA_WIDTH) $::env(PICTURE_AREA_PNG)
}

gui::show draw_spares false
