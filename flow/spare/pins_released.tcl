# Pin shapes of the released top's signal ports, one box a line in database units:
#   NAME LAYER XMIN YMIN XMAX YMAX
read_db $env(PINS_DB)
set channel [open $env(PINS_OUT) w]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $channel "[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $channel
