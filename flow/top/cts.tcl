source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/top/timing.tcl
source tools/layout_hooks.tcl
source tools/top_layout_hooks.tcl

# Both corners are loaded for repair: slow for setup, fast for hold.
set out $env(TOP_OUT)
read_top_views {slow fast}
read_db $out/place.odb
read_flow_sdc $env(TOP_SDC)
set_layout_rc
set_dont_use $layout_dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# FORWARDED CLOCK PORT
# The port gets a buffer of its own beside it. Left on the mux output, its wire and load gave the mux a
# 170 ps slew and cost the whole tree about 70 ps of insertion. The port keeps its net, which carries the
# port's name, and the mux and every sink move to a new root net.
set block [ord::get_db_block]
set mux_output [[$block findInst u_clock_mux.u_mux] findITerm Y]
set port_net [$mux_output getNet]
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set port_box [[lindex [[$block findBTerm core_clk_out] getBPins] 0] getBBox]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_core_clk_out_port]
$port_buffer setLocation [expr {[$port_box xMin] - round(2.0 * [$block getDbUnitsPerMicron])}] [$port_box yMin]
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $root_net
[$port_buffer findITerm Y] connect $port_net
detailed_placement

# CLOCK TREE
# One tree from the clock mux in the east region to the top's registers and the eight partition clock pins.
# The tree builder reads each partition's clock tree path from its view and balances the partition's
# registers, not its pin, against the top's registers, so the pins come early by the partition's own
# insertion. Placed cells keep out of the PLL halo, and the tree's wires take the blockages around it.
build_top_clock_tree $clock_buffers $clock_root $clock_skew_limit $clock_slew_aim $clock_buffer_distance

# TIMING REPAIR
# Port budgets follow the tree's mean register arrival from here on.
set ::clock_tree_built 1
read_flow_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $out/cts_clock_built.rpt

repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold repair may use the delay cells, which the bar on small drive strengths would keep out.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# A weak hold cell on a long wire can break a slew limit.
repair_design -slew_margin $slew_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros

# REPORTS
estimate_parasitics -placement
report_stage cts $out

write_db $out/cts.odb
write_def $out/cts.def
