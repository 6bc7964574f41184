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
read_flow_sdc $env(TOP_SDC)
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
# The reroute after repair left two end-of-line faults on M6 at a partition's edge, which the router did not
# clear in place. Each net with a marker loses its wires and is routed again, for up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
    set report $out/route_drc_cleanup_$round.rpt
    if {![lindex [route_faults $report] 0]} break
    set channel [open $report]
    set marked [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $channel]]]
    close $channel
    global_route -start_incremental
    foreach item $marked {
        set net [[ord::get_db_block] findNet [string range $item 4 end]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    puts "clean-up round $round: [llength $marked] nets routed again"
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
