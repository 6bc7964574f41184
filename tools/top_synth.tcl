source flow/common/libraries.tcl

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units. The partition and the PLL are black boxes
# timed by their own views.
read_liberty {*}[corner_libs slow]
read_liberty {*}$env(SYNTH_BLOCK_LIBS)
set_dont_use $dont_use_cells

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set boxes {}
foreach name $env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $name }
read_rtl -top $top {*}$boxes {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/synth.v
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/checks.rpt
report_results > $out/results.rpt
