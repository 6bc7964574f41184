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
set record [open $out/eco_changes.txt w]

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

# START STATE
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set slack_before [list [corner_slack slow max] [corner_slack fast min]]
set counters [get_pins -hierarchical u_core_regs.drops*/D]
report_checks -to $counters -corner slow -path_delay max -format end -group_path_count 3 > $out/eco_counters_before.rpt
report_checks -to $counters -corner fast -path_delay min -format end -group_path_count 3 >> $out/eco_counters_before.rpt
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set start_nets [$net getName] [net_pins $net]
}
puts "eco: start [dict size $start_cells] cells and [dict size $start_nets] nets, extracted setup slow [lindex $slack_before 0] ps, hold fast [lindex $slack_before 1] ps"
global_route -start_incremental

# PATCH
# Lines of the patch: cell NAME MASTER, connect CELL PIN KIND REFERENCE and register NAME PIN KIND REFERENCE,
# where KIND is new (a net of the patch), pin (the net on INSTANCE/PIN of the start) or port (the net that an
# input port's buffer drives).
proc boundary_net {kind reference} {
    upvar #0 boundary_cache cache
    if {$kind ne "new" && [info exists cache($kind,$reference)]} { return $cache($kind,$reference) }
    set net [start_net $kind $reference]
    if {$kind ne "new"} { set net [nearest_copy $net]; set cache($kind,$reference) $net }
    return $net
}

# A start signal may reach the old cone through repeaters. The patch takes it where the old cone's logic
# took it, so that its loads sit at the end of the start's repeater chain and not at the far driver.
proc nearest_copy {root} {
    upvar #0 old_cone old_cone
    set copies [list $root]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend copies [$output getNet] }
            }
        }
    }
    set best $root
    set best_count 0
    foreach net $copies {
        set count 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [dict exists $old_cone [$inst getName]] \
                && ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { incr count }
        }
        if {$count > $best_count} {
            set best $net
            set best_count $count
        }
    }
    return $best
}

proc start_net {kind reference} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            set net [$block findNet $reference]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $reference] }
            return $net
        }
        pin {
            set split [string last / $reference]
            set inst [$block findInst [string range $reference 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} { error "eco: no instance for $reference" }
            set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on $reference" }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $reference]
            if {$bterm eq "NULL"} { error "eco: no port $reference" }
            set net [$bterm getNet]
            # An input port's net reaches only its port buffer, so the patch takes the buffer's output.
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
                }
            }
            return $net
        }
    }
    error "eco: unknown kind $kind"
}

set channel [open $env(ECO_PATCH)]
set lines [split [string trim [read $channel]] "\n"]
close $channel

# OLD CONE
# The start's logic in front of the registers' data pins, back to registers, blocks and ports
set old_cone {}
set pending {}
foreach line $lines {
    lassign [split $line " "] kind name pin
    if {$kind ne "register"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no register $name" }
    lappend pending [[$inst findITerm $pin] getNet]
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![is_logic $inst] || [dict exists $old_cone [$inst getName]]} continue
    dict set old_cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
}
puts "eco: [dict size $old_cone] cells in front of the registers at the start"

# NEW CONE
set patch_cells {}
set touched {}
foreach line $lines {
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lassign $words - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco: no master $master_name" }
            if {[$block findInst $name] ne "NULL"} { error "eco: $name exists already" }
            lappend patch_cells [odb::dbInst_create $block $master $name]
        }
        connect {
            lassign $words - name pin kind reference
            set net [boundary_net $kind $reference]
            [[$block findInst $name] findITerm $pin] connect $net
            dict set touched [$net getName] 1
        }
        register {
            lassign $words - name pin kind reference
            set iterm [[$block findInst $name] findITerm $pin]
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
            set net [boundary_net $kind $reference]
            $iterm connect $net
            dict set touched [$net getName] 1
        }
        default { error "eco: line not read: $line" }
    }
}
puts "eco: [llength $patch_cells] cells of the patch"

# SWEEP
# Cells of the old cone whose outputs no longer reach a load go, and their nets with them.
set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $old_cone] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
        }
        if {$used} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend nets [$iterm getNet] }
        }
        lappend removed "$name [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            } else {
                dict set touched [$net getName] 1
            }
        }
        set changed 1
    }
}
puts "eco: [llength $removed] cells of the old cone removed, [expr {[dict size $old_cone] - [llength $removed]}] still serve"
foreach item $removed { puts $record "removed $item" }

# Repairs may size and buffer the patch's cells only: every start cell stays as it is.
foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
foreach inst $patch_cells { puts $record "added [$inst getName] [[$inst getMaster] getName]" }

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects to, found over a few rounds, and only the new
# cells move in legalization: every start cell is locked meanwhile.
proc cell_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_mean {net skip placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip || ![dict exists $placed $inst]} continue
        lassign [dict get $placed $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    return [list $sum_x $sum_y $count]
}
set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set placed $inst [cell_point $inst] }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $patch_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            lassign [net_mean [$iterm getNet] $inst $placed] x y n
            incr sum_x $x
            incr sum_y $y
            incr count $n
        }
        if {$count} { dict set placed $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $patch_cells {
    if {![dict exists $placed $inst]} { error "eco: [$inst getName] has no placed neighbour" }
    lassign [dict get $placed $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc hold_start_cells {status} {
    upvar #0 start_cells start_cells
    foreach name [dict keys $start_cells] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        if {$status eq "LOCKED"} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } elseif {[$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $start_cells $name] 2] eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
global_connect
hold_start_cells LOCKED
detailed_placement -max_displacement {60 20}
hold_start_cells PLACED

# DESIGN RULES
# The patch hangs its loads on the start's nets, the reset among them: buffers where those limits need them.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
hold_start_cells LOCKED
detailed_placement -max_displacement {60 20}
hold_start_cells PLACED
global_connect

# GLOBAL ROUTE
# Every net whose pins changed loses its wires and is routed again.
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco: [llength $rerouted] nets with changed pins"
write_db $out/eco_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
lassign [route_faults $out/eco_drc_routed.rpt] markers faults
puts "eco: detailed route left $markers router markers and $faults wiring faults"

# REPAIR ON EXTRACTED WIRES
# Only endpoints that miss their margins are repaired, and the start met them, so repair stays on the change.
extract_parasitics -for_timing -ext_model_file $rules
set slack_routed [list [corner_slack slow max] [corner_slack fast min]]
puts "eco: routed, extracted setup slow [lindex $slack_routed 0] ps, hold fast [lindex $slack_routed 1] ps"
if {[lindex $slack_routed 0] < $setup_margin || [lindex $slack_routed 1] < $hold_margin} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    hold_start_cells LOCKED
    repair_extracted $rules $setup_margin $hold_margin $slew_margin
    hold_start_cells PLACED
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}

# FILL
filler_placement [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_supplies
check_macros
lassign [route_faults $out/eco_drc_final.rpt] markers faults
puts "eco: $markers router markers, $faults wiring faults"
if {$markers || $faults} {
    write_db $out/eco_failed.odb
    error "eco: $markers router markers and $faults wiring faults left, see $out/eco_drc_final.rpt"
}

# RECORD
# Cells added, removed, resized and moved against the start, and the nets whose pins changed
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    if {![dict exists $start_cells $name]} {
        if {![string match eco1_* $name]} { puts $record "added $name $master" }
        incr added
        continue
    }
    lassign [dict get $start_cells $name] start_master start_location
    if {$master ne $start_master} { puts $record "resized $name $start_master $master"; incr resized }
    if {[$inst getLocation] ne $start_location} { puts $record "moved $name $start_location [$inst getLocation]"; incr moved }
}
set removed_count 0
foreach name [dict keys $start_cells] {
    if {[$block findInst $name] ne "NULL"} continue
    incr removed_count
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
    lappend rerouted $name
}
foreach name [lsort $rerouted] { puts $record "net $name" }
close $record

# OUTPUTS
foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 0 }
}
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v
extract_parasitics -ext_model_file $rules
write_spef $out/route.spef
read_spef $out/route.spef
set slack_after [list [corner_slack slow max] [corner_slack fast min]]
puts "eco: $added cells added, $removed_count removed, $resized resized, $moved moved, [llength $rerouted] nets with changed pins"
puts "eco: setup slow [lindex $slack_before 0] -> [lindex $slack_after 0] ps, hold fast [lindex $slack_before 1] -> [lindex $slack_after 1] ps"
set counters [get_pins -hierarchical u_core_regs.drops*/D]
report_checks -to $counters -corner slow -path_delay max -format end -group_path_count 3 > $out/eco_counters_after.rpt
report_checks -to $counters -corner fast -path_delay min -format end -group_path_count 3 >> $out/eco_counters_after.rpt
report_stage eco $out
