source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/pair/timing.tcl

# One corner a session, since with several loaded every view would take the
# slow corner's clock to output.
set corner $env(VIEW_CORNER)
set out $env(PAIR_OUT)
read_views $corner
read_db $out/route.odb

# The constraints have no driving cell, which would be counted into every
# arc of the view. scan_en stays free, so the view has the shift arcs too.
set ::clock_tree_built 1
read_flow_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/views/smb_lane_pair_$corner.spef
read_spef $out/views/smb_lane_pair_$corner.spef

report_clock_tree_figures $out/views/clock_$corner.rpt
write_timing_model -library_name smb_lane_pair_$corner -cell_name smb_lane_pair $out/views/smb_lane_pair_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $out/views/smb_lane_pair.lef
}
