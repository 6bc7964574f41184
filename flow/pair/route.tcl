source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/pair/timing.tcl
source tools/layout_hooks.tcl

set out $env(PAIR_OUT)
read_views {slow fast}
read_db $out/grt.odb
set ::clock_tree_built 1
read_flow_sdc $env(PAIR_SDC)
set_propagated_clock [all_clocks]
set_layout_rc
set_dont_use $layout_dont_use

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1

# REPAIR ON EXTRACTED WIRES
# Extracted wires take most of the hold margin that the earlier stages
# kept, and weak hold cells can break slew limits, so both are repaired
# again with the router in the loop.
set rules $platform_dir/rcx_patterns.rules
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Case analysis holds the test mode net still, so no slew reaches its loads and repair never sees that net.
# Sign-off measures its slew all the same (328 ps against 320 at the clock gates' test enables), so the case
# is lifted while the repair runs.
unset_case_analysis [get_ports test_mode]
repair_extracted $rules $setup_margin $hold_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# FILL
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires.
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
report_clock_tree_figures $out/route_clock.rpt
