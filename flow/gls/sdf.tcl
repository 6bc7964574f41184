source flow/common/libraries.tcl

set corner $env(SDF_CORNER)
set out $env(SDF_OUT)

# ROUTED TOP
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $env(PAIR_LEF)
read_lef $env(PLL_LEF)
foreach lib [corner_libs $corner] { read_liberty $lib }
read_liberty $env(PAIR_LIB)
read_liberty $env(PLL_LIB)
read_def $env(SDF_DEF)

# CONSTRAINTS
# Only the port drivers and the propagated tree matter here. The late delays are written without the
# sign-off derate, so the simulation runs on plain corner delays.
set ::clock_tree_built 1
read_sdc $env(SDF_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# The reset synchronizer's clear to output arc carries the reset, so timing passes through it.
set sta_preset_clear_arcs_enabled 1

# PARASITICS
# A SPEF from an older state of the layout leaves some loads of a changed net without wires, so a partly
# annotated net stops the stage.
read_spef $env(SDF_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation - partial] || $partial > 0} {
    puts "FAIL sdf: the parasitics do not match the layout, see the list of partly annotated drivers"
    exit 1
}

# PATHS OF DESIGN REVIEW L18
# From the AXI reset port to the request flop and to some hold registers, for the record beside the SDF
foreach flop {u_regs.request u_regs.write u_regs.address[4] u_regs.write_data[0]} {
    report_checks -from [get_ports axi_rst_n] -to [get_pins "$flop\$_DFFE_PP_/D"] -unconstrained -path_delay min_max \
        -fields {slew cap} -digits 1
}

# SDF
write_sdf -divider . -digits 2 -compute_unused_arcs $out
