source flow/common/libraries.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $env(PICTURE_DEF)

# The grid hides the cells, so it is dropped from this copy.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution $env(PICTURE_PNG)
