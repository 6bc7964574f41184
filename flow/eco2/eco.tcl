source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/top/timing.tcl
source tools/layout_hooks.tcl

set out $env(ECO_OUT)
read_top_views {slow fast}
read_db $env(ECO_START_DB)
set ::clock_tree_built 1
read_top_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
set_layout_rc
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set record [open $out/eco_changes.txt w]

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# START STATE
# The base's own parasitics give the starting slack: extraction here would drop the router's patches, which the
# change must keep.
set rules $platform_dir/rcx_patterns.rules
read_spef $env(ECO_START_SPEF)
set slack_before [list [corner_slack slow max] [corner_slack fast min]]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set start_nets [$net getName] [net_pins $net]
}
puts "eco2: start [dict size $start_cells] cells and [dict size $start_nets] nets, extracted setup slow [lindex $slack_before 0] ps, hold fast [lindex $slack_before 1] ps"

# FREE SPARES
# A spare is free while every input is on its group's tie nets and its output is open.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {[[$iterm getMTerm] getName] ne "CLK" && ($net eq "NULL" || ![string match spare_*_high [$net getName]] && ![string match spare_*_low [$net getName]])} {
            return 0
        }
    }
    return 1
}
set free_spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+[a-z])[0-9]+$} $name - group kind] || [string match *tie* $kind]} continue
    if {![spare_free $inst]} continue
    dict lappend free_spares [[$inst getMaster] getName] $inst
}
foreach master [lsort [dict keys $free_spares]] { puts "eco2: [llength [dict get $free_spares $master]] free spares of $master" }

# PATCH
# Lines of the derived patch: new gates, inputs of start cells that move to another net, and start cells whose
# outputs no longer reach anything.
set gates {}
set rewires {}
set dead {}
set channel [open $env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        gate { lappend gates [lrange $words 1 end] }
        rewire { lappend rewires [lrange $words 1 end] }
        dead { lappend dead [lindex $words 1] }
        default { error "eco2: patch line not understood: $line" }
    }
}
close $channel
puts "eco2: patch of [llength $gates] gates, [llength $rewires] rewired pins and [llength $dead] dead cells"

# A constant is taken from the tie cell of that level in the spare group nearest to the pin's cell.
proc patch_net {reference {inst NULL}} {
    global block
    if {[regexp {^const:([01])$} $reference - value]} {
        if {$inst eq "NULL"} { error "eco2: constant $reference without a cell" }
        lassign [$inst getLocation] x y
        set best ""
        foreach tie [$block getInsts] {
            if {![regexp {^spare_(g[0-9]+)_tie(high|low)$} [$tie getName] - group level]} continue
            if {($level eq "high") != $value} continue
            lassign [$tie getLocation] tx ty
            set distance [expr {hypot($tx - $x, $ty - $y)}]
            if {$best eq "" || $distance < $best_distance} { set best spare_${group}_$level; set best_distance $distance }
        }
        if {$best eq ""} { error "eco2: no spare tie cell for $reference" }
        return [$block findNet $best]
    }
    if {![regexp {^(base|new):(.+)$} $reference - kind name]} { error "eco2: net reference $reference not understood" }
    set net [$block findNet $name]
    if {$kind eq "base"} {
        if {$net eq "NULL"} { error "eco2: start net $name not found" }
        return $net
    }
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# The free spare of a master nearest to a point, taken out of the free ones, and its distance
proc take_spare {master aim_x aim_y what} {
    global free_spares
    if {![dict exists $free_spares $master] || ![llength [dict get $free_spares $master]]} { error "eco2: no free spare of $master for $what" }
    set best ""
    set best_distance 0
    foreach inst [dict get $free_spares $master] {
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $aim_x, $y - $aim_y)}]
        if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
    return [list $best $best_distance]
}

global_route -start_incremental

# SPARE CHOICE
# Gates are mapped in the patch's order, each onto the free spare of its master nearest to the mean of the
# start pins on its nets. A gate that reads only the patch's own nets takes the mean of the spares already
# chosen for them.
set used {}
set gate_points {}
foreach gate $gates {
    set name [lindex $gate 0]
    set master [lindex $gate 1]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin reference
        if {[regexp {^base:(.+)$} $reference - net_name]} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { error "eco2: start net $net_name not found" }
            foreach iterm [$net getITerms] {
                lassign [pin_point $iterm] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        } elseif {[regexp {^new:(.+)$} $reference - net_name] && [dict exists $gate_points $net_name]} {
            lassign [dict get $gate_points $net_name] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} { error "eco2: gate $name has no placed neighbour" }
    set aim_x [expr {$sum_x / $count}]
    set aim_y [expr {$sum_y / $count}]
    lassign [take_spare $master $aim_x $aim_y $name] best best_distance
    lappend used [list $name $best]
    lassign [$best getLocation] x y
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin reference
        if {[regexp {^new:(.+)$} $reference - net_name] && [[$best findITerm $pin] isOutputSignal]} {
            dict set gate_points $net_name [list $x $y]
        }
    }
    puts $record [format "spare %s %s %s at %.3f %.3f um, %.1f um from its pins' mean" [$best getName] $master $name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$best_distance / double($dbu)}]]
}

# CONNECTIONS
# A spare leaves its tie nets for the patch's nets: metal only. The spares and their tie nets are held against
# repair in the base, so the hold is lifted for the change and put back after it.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach item $used gate $gates {
    lassign $item name inst
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin reference
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco2: [$inst getName] has no pin $pin" }
        set net [patch_net $reference $inst]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$iterm getNet] ne "NULL" && [string match spare_* [[$iterm getNet] getName]]} {
            error "eco2: [$inst getName]/[[$iterm getMTerm] getName] is still tied after mapping $name"
        }
    }
}
foreach rewire $rewires {
    lassign $rewire cell pin reference
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "eco2: start cell $cell not found" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "eco2: $cell has no input $pin" }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $reference $inst]
    puts $record "rewired $cell/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [[$iterm getNet] getName]"
}

# FAN-OUT
# A spare gate is small, and a new net with many loads is driven through the free spare BUFx4 nearest to its
# loads: the sign-off's slew limit failed on the hold registers' enable, 43 loads on a spare inverter (run
# eco2_signoff_1).
set fanout_limit 8
foreach gate $gates {
    set output [lindex [split [lindex $gate end] =] 1]
    if {![regexp {^new:(.+)$} $output - net_name]} continue
    set net [$block findNet $net_name]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= $fanout_limit} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [pin_point $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set aim_x [expr {$sum_x / [llength $loads]}]
    set aim_y [expr {$sum_y / [llength $loads]}]
    set master BUFx4_ASAP7_75t_R
    lassign [take_spare $master $aim_x $aim_y $net_name] best best_distance
    set buffered [odb::dbNet_create $block ${net_name}_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    set input [$best findITerm A]
    $input disconnect
    $input connect $net
    [$best findITerm Y] connect $buffered
    lassign [$best getLocation] x y
    puts $record [format "spare %s %s buffer of %s for %d loads at %.3f %.3f um, %.1f um from their mean" [$best getName] $master \
        $net_name [llength $loads] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$best_distance / double($dbu)}]]
    puts "eco2: $net_name with [llength $loads] loads driven through [$best getName]"
}

# DEAD LOGIC
# Cells that no longer drive anything in use stay in place. Their outputs are cut and their inputs go to the
# tie-low net of the nearest spare group, so that they hold still.
set tie_lows {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(g[0-9]+)_tielow$} [$inst getName] - group]} { lappend tie_lows [list $inst [$block findNet spare_${group}_low]] }
}
foreach cell $dead {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "eco2: dead cell $cell not found" }
    lassign [$inst getLocation] x y
    set best ""
    foreach tie $tie_lows {
        lassign [[lindex $tie 0] getLocation] tx ty
        set distance [expr {hypot($tx - $x, $ty - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best [lindex $tie 1]; set best_distance $distance }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        $iterm disconnect
        if {[$iterm isInputSignal]} { $iterm connect $best }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    puts $record "dead $cell [[$inst getMaster] getName], inputs tied"
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# GLOBAL ROUTE
# Every net whose pins changed loses its wires and is routed again.
proc changed_nets {} {
    global block start_nets
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set name [$net getName]
        if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
        lappend changed $name
    }
    return $changed
}
set changed [changed_nets]
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco2: [llength $changed] nets with changed pins"

# DETAILED ROUTE
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
lassign [route_faults $out/eco_drc_routed.rpt] markers faults
puts "eco2: detailed route left $markers router markers and $faults wiring faults"
lassign [route_faults $out/eco_drc_final.rpt] markers faults
if {$markers || $faults} {
    write_db $out/eco_failed.odb
    error "eco2: $markers router markers and $faults wiring faults left, see $out/eco_drc_final.rpt"
}

# RECORD
# Cells added, removed, resized and moved against the start, which must all be none, and the nets whose pins
# changed
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { puts $record "added $name"; incr added; continue }
    lassign [dict get $start_cells $name] start_master start_location start_orient
    if {[[$inst getMaster] getName] ne $start_master} { puts $record "resized $name"; incr resized }
    if {[$inst getLocation] ne $start_location || [$inst getOrient] ne $start_orient} { puts $record "moved $name"; incr moved }
}
set removed 0
foreach name [dict keys $start_cells] {
    if {[$block findInst $name] eq "NULL"} { puts $record "removed $name"; incr removed }
}
set changed [changed_nets]
foreach name [lsort $changed] { puts $record "net $name" }
close $record
if {$added || $removed || $resized || $moved} {
    error "eco2: the change is not metal-only: $added cells added, $removed removed, $resized resized, $moved moved"
}

# HAND-OVER
# The router also moved wires of nets that the change did not touch. The finishing session takes the routed
# nets of the change from here and every other net's wiring from the base.
write_def $out/eco_routed.def
puts "eco2: [llength $used] spares used, [llength $rewires] pins rewired, [llength $dead] cells left dead, [llength $changed] nets with changed pins"
