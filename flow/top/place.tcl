source flow/top/load.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# PARTITION CLOCK PINS
# Until the tree is built, each partition's clock pin is clocked early by the partition's own insertion
# delay, as the tree will balance it, so that paths across the partition edge are timed as after the tree.
foreach pair [get_cells -filter "ref_name == smb_lane_pair"] {
    set_clock_latency -$env(PAIR_INSERTION_PS) [get_pins [get_full_name $pair]/clk]
}

# FIRST PLACEMENT
set density 0.60
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/top/scan_stitch.tcl
check_top_constraints $out/place_constraints.rpt

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1 -incremental

# The unit regions have done their work once the units are placed. The placer keeps every cell outside a
# region's group out of it, so they are taken away before repair, which then puts its buffers where the
# wires need them, also on nets shared between units.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own. Case analysis holds test mode, which the port buffering
# leaves out, so its buffer is put in by hand.
buffer_ports -inputs -outputs
insert_buffer -net [get_full_name [get_nets -of_objects [get_ports test_mode]]] -buffer_cell $buffer_cell \
    -buffer_name test_mode_port

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement

# SETUP REPAIR
# The top has eight times its cells' area free, so repair may spend area freely on the insert bus, which
# otherwise ended 60 ps short after legalization.
estimate_parasitics -placement
set_opt_config -area_per_period 10
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose

# SPARE CELLS
# The spare-cell base adds its groups once the top's own cells are placed.
if {[info exists env(TOP_SPARES)]} { source flow/spare/place.tcl }

# CHECKS
global_connect
check_supplies
check_macros

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/place_hold.rpt
report_wns -digits 1 > $out/place_summary.rpt
report_tns -digits 1 >> $out/place_summary.rpt
report_worst_slack -max -digits 1 >> $out/place_summary.rpt
report_worst_slack -min -digits 1 >> $out/place_summary.rpt
report_design_area >> $out/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.rpt
report_cell_usage -verbose > $out/place_cells.rpt

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
