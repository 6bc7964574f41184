source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/top/timing.tcl
source tools/top_layout_hooks.tcl

set out $env(TOP_OUT)
read_top_views {slow fast}
read_db $out/cts.odb
set ::clock_tree_built 1
read_top_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
set_layout_rc
set_dont_use $layout_dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# INSERT BUS LAYERS
# The bus runs up to 300 um each way from its registers in the spine. Where the router put it on M2 or M3
# it missed the partitions' budget by over 400 ps, so the bus and its repeaters keep to M4 and above.
set block [ord::get_db_block]
set bus_nets {}
set pending {}
foreach inst [$block getInsts] {
    if {![regexp {^u_distributor\.(g_bus|ins_)} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $bus_nets [$net getName]]} continue
    dict set bus_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
keep_to_layers [get_nets [dict keys $bus_nets]] M4-M7
puts "insert bus: [dict size $bus_nets] nets kept to M4-M7"

# GLOBAL ROUTE
# The spine carries the whole insert bus, so the router is given more rounds than its default, and no early
# end, to clear any overflow there.
global_route -congestion_iterations 150 -congestion_report_file $out/grt_congestion.rpt -verbose

# ANTENNAS
# The technology LEF has no antenna rules, so this finds nothing unless the kit gains them.
if {[check_antennas -report_file $out/grt_antennas.rpt]} {
    repair_antennas -jumper_only
}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design -slew_margin $slew_margin

# The slew repair puts small buffers on long wires, which cost one path into the input stage's clock gate
# 375 ps. A second setup repair takes that back, and hold is checked once more after it.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/grt_congestion_final.rpt

# REPORTS
estimate_parasitics -global_routing
report_stage grt $out

write_db $out/grt.odb
write_def $out/grt.def

# JUDGEMENT
# Detailed routing is worth its time only close to timing closure: hold met, and setup within 30 ps, which
# repair on extracted wires can make up on a few endpoints.
set setup [corner_slack slow max]
set hold [corner_slack fast min]
if {$setup < -30.0 || $hold < 0.0} {
    error "global route: setup $setup ps at slow and hold $hold ps at fast are too far from met for detailed routing"
}
