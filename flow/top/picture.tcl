source flow/common/libraries.tcl
source flow/common/layout.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PAIR_LEF)
read_lef $::env(PLL_LEF)
read_def $::env(PICTURE_DEF)

# A small picture: the partitions, the PLL, the placed cells and the upper supply straps.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Layers/V1" visible false
gui::set_display_controls "Layers/V2" visible false
gui::set_display_controls "Layers/M9" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
