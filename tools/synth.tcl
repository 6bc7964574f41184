source flow/common/libraries.tcl

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units.
read_liberty {*}[corner_libs slow]
read_liberty {*}$macro_libs
set_dont_use $dont_use_cells

# REGISTERS
# Registers keep their names and stay even when constant or equal, so that
# sign-off's register check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# A run for the cell count by unit keeps every module apart.
if {[info exists env(SYNTH_BY_UNIT)]} {
  set_keep_hierarchy -all
}
read_rtl -top $top {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/synth.v
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/checks.rpt
report_results > $out/results.rpt
