read_db $env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set raw $env(HANDOFF_RAW_LEF)

# ABSTRACT
# The writer gives the outline and the signal pins as they are. It blocks every layer over the whole die and
# a row's implant width past it, and takes as supply pins the grid's stubs that end on the die's edge.
write_abstract_lef -bloat_occupied_layers $raw

proc microns {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

proc rect {box} {
    return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

# Shapes of one supply net on one layer, clipped to the die
proc supply_shapes {net layer} {
    global die
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend shapes [odb::Rect [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
                [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
        }
    }
    return $shapes
}

# SUPPLY PINS
# The chip's bumps land on the M9 straps, so each supply pin is made of its net's M9 straps.
set supply_pins {}
set supply_nets {}
foreach bterm [$block getBTerms] {
    set use [$bterm getSigType]
    if {$use ni {POWER GROUND}} continue
    set net [$bterm getNet]
    set shapes [supply_shapes $net M9]
    if {![llength $shapes]} { error "abstract: supply pin [$bterm getName] has no M9 strap" }
    lappend supply_nets $net
    lappend supply_pins "  PIN [$bterm getName]" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M9 ;"
    foreach box $shapes { lappend supply_pins "        [rect $box]" }
    lappend supply_pins "    END" "  END [$bterm getName]"
}
if {[llength $supply_nets] != 2} { error "abstract: [llength $supply_nets] supply pins, not VDD and VSS" }

# PLL KEEP-OUT
# The placement blockage over the PLL and its halo is the keep-out. Beneath M8 the whole die is blocked
# anyway, and on M8 and M9 it keeps the chip's signal wires off the PLL, which only power may cross.
set keep_out {}
set pll [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "smb_pll" ? $inst : [continue]} }] 0]
if {$pll eq ""} { error "abstract: no PLL instance" }
set pll_box [$pll getBBox]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$pll_box xMin] && [$box yMin] <= [$pll_box yMin] &&
        [$box xMax] >= [$pll_box xMax] && [$box yMax] >= [$pll_box yMax]} {
        set keep_out $box
    }
}
if {$keep_out eq ""} { error "abstract: no placement blockage covers the PLL [$pll getName]" }

# OBSTRUCTIONS
# The block routes M1 to M7, which are closed over the outline. M8 holds only the grid's straps.
set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstructions "    LAYER $layer ;" "      [rect $die]"
}
lappend obstructions "    LAYER M8 ;"
foreach net $supply_nets {
    foreach box [supply_shapes $net M8] { lappend obstructions "      [rect $box]" }
}
lappend obstructions "      [rect $keep_out]" "    LAYER M9 ;" "      [rect $keep_out]" "  END"

# REWRITE
# Signal pins stay as written, the supply pins and obstructions are replaced.
set channel [open $raw]
set lines [split [read $channel] "\n"]
close $channel
set out [list]
set pin {}
set skip 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line]} {
        set pin [list $line]
        continue
    }
    if {[llength $pin]} {
        lappend pin $line
        if {[regexp {^  END \S+} $line]} {
            if {![regexp {USE (POWER|GROUND)} [join $pin]]} { lappend out {*}$pin }
            set pin {}
        }
        continue
    }
    if {$line eq "  OBS"} {
        set skip 1
        lappend out {*}$supply_pins {*}$obstructions
        continue
    }
    if {$skip} {
        if {$line eq "  END"} { set skip 0 }
        continue
    }
    lappend out $line
}
if {[lsearch -exact $out "  OBS"] < 0} { error "abstract: $raw has no obstructions to replace" }
set channel [open $env(HANDOFF_LEF) w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "abstract: [llength [$block getBTerms]] pins, keep-out [rect $keep_out]"
