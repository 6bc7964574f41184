source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/top/timing.tcl
source tools/layout_hooks.tcl

set out $env(TOP_OUT)
read_top_views {slow fast}
read_db $out/grt.odb
set ::clock_tree_built 1
read_top_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
set_layout_rc
set_dont_use $layout_dont_use

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1

# REPAIR ON EXTRACTED WIRES
set rules $platform_dir/rcx_patterns.rules
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_extracted $rules $setup_margin $hold_margin $slew_margin
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# CLEAN-UP
# The reroute after repair left two end-of-line faults on M6 at a partition's side pins, where a via from
# M7 landed on the pin's end and its M6 enclosure stood 11 nm past the partition's edge. The router's own
# mending goes first, with vias on M6 kept inside their pins. Where markers remain, each net with a marker,
# and each net on a partition pin within 0.5 um of a marker, loses its wires and is routed again with
# another seed, for up to three rounds.
finish_route -via_in_pin_bottom_layer M6 -via_in_pin_top_layer M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.5 * $dbu)}]
for {set round 1} {$round <= 3} {incr round} {
    set report $out/route_drc_cleanup_$round.rpt
    if {![lindex [route_faults $report] 0]} break
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets [lmap item [regexp -all -inline {net:[^ \n]+} $text] { string range $item 4 end }]
    foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set box [odb::Rect [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
            [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || ![[[$inst getBBox] getBox] intersects $box]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
                if {[[$iterm getBBox] intersects $box]} { lappend nets [[$iterm getNet] getName] }
            }
        }
    }
    set nets [lsort -unique $nets]
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 64 -or_seed $round -via_in_pin_bottom_layer M6 -via_in_pin_top_layer M6 -verbose 1
    puts "clean-up round $round: [llength $nets] nets routed again"
}

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_supplies
check_macros
lassign [route_faults $out/route_drc_final.rpt] markers faults
puts "route: $markers router markers, $faults wiring faults"
if {$markers || $faults} {
    # The routed database is kept under another name for the diagnosis.
    write_db $out/route_failed.odb
    error "route: $markers router markers and $faults wiring faults left, see $out/route_drc_final.rpt"
}

# The database is written before extraction, which drops the router's patches.
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

# REPORTS
extract_parasitics -ext_model_file $rules
write_spef $out/route.spef
read_spef $out/route.spef
report_stage route $out
