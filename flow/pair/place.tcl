source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl
source flow/common/checks.tcl

set out $env(PAIR_OUT)
read_views slow
read_db $out/floorplan.odb
read_sdc_checked $env(PAIR_SDC)
set_layout_rc
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# Cells first, then the pins by their connections, then the cells again.
set density 0.60
global_placement -skip_io -density $density
source flow/pair/pins.tcl
global_placement -density $density

# SCAN CHAINS
source flow/pair/scan_stitch.tcl
check_constraints $out/place_constraints.rpt

# PORT BUFFERS
# Every port that switches meets a buffer of its own, so that the top sees
# one known load or driver at each pin.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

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
