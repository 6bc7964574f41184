source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/top/timing.tcl
source tools/layout_hooks.tcl

# FINISH
# The change's routed nets with every other net wired as in the base, checked and written out.
set out $env(ECO_OUT)
read_top_views {slow fast}
read_def $out/eco_spliced.def
set ::clock_tree_built 1
read_top_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
set_layout_rc
set_dont_use $layout_dont_use

lassign [route_faults $out/eco_drc_final.rpt] markers faults
puts "eco2: spliced layout, $markers router markers and $faults wiring faults"
if {$markers || $faults} {
    error "eco2: $markers router markers and $faults wiring faults in the spliced layout, see $out/eco_drc_final.rpt"
}

# The database is written before extraction, which drops the router's patches.
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out/route.spef
read_spef $out/route.spef
report_check_types -max_slew -max_capacitance -violators > $out/eco_electrical.rpt
set channel [open $out/eco_electrical.rpt]
set violations [regexp -all -line {VIOLATED} [read $channel]]
close $channel
puts "eco2: $violations slew and capacitance violations"
if {$violations} { error "eco2: slew or capacitance violations, see $out/eco_electrical.rpt" }
puts "eco2: setup slow [corner_slack slow max] ps, hold fast [corner_slack fast min] ps"
report_stage eco2 $out
