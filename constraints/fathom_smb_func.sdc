# Units: ps and fF (ASAP7 Liberty)

# CLOCKS
set pll [get_cells -hierarchical -filter "ref_name == smb_pll"]
set pll_name [get_full_name $pll]
set pll_out [get_pins $pll_name/clk_out]

# The core clock starts at the black-box PLL's output pin, which has no arc from ref_clk.
create_clock -name core_clk -period 1176 $pll_out
create_clock -name axi_clk -period 2352 [get_ports axi_clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# Forwarded core clock, so that its latency to the port can be reported against the port registers.
create_generated_clock -name core_clk_out -source $pll_out -master_clock core_clk -divide_by 1 [get_ports core_clk_out]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Function mode: the test clock mux passes the PLL and the scan chains are idle.
set_case_analysis 0 [get_ports test_mode]  ;# the clock mux selects the PLL
set_case_analysis 0 [get_ports scan_en]    ;# scan flops take functional data

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl

# NONZERO INPUT (core_clk)
set core [at_mean_arrival core_clk]
set s_axis_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 470 $s_axis_in
set_input_delay {*}$core -min 0 $s_axis_in
set_output_delay {*}$core -max 470 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# OUTPUT STREAMS (core_clk)
set m_axis_out [get_ports {m_axis_nz_tdata* m_axis_nz_tkeep* m_axis_nz_tlast m_axis_nz_tvalid
                           m_axis_offset_tdata* m_axis_offset_tkeep* m_axis_offset_tlast m_axis_offset_tvalid}]
set m_axis_in [get_ports {m_axis_nz_tready m_axis_offset_tready}]
set_output_delay {*}$core -max 590 $m_axis_out
set_output_delay {*}$core -min 0 $m_axis_out
set_input_delay {*}$core -max 590 $m_axis_in
set_input_delay {*}$core -min 0 $m_axis_in

# AXI4-LITE (axi_clk)
set axi [at_mean_arrival axi_clk]
set s_axil_in [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
                          s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready}]
set s_axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                           s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axi -max 1060 $s_axil_in
set_input_delay {*}$axi -min 0 $s_axil_in
set_output_delay {*}$axi -max 1060 $s_axil_out
set_output_delay {*}$axi -min 0 $s_axil_out

# SCAN PORTS
# The chains carry nothing while scan_en is 0. Only shift mode budgets the scan ports, so here they take the
# core clock and a bound of one cycle.
set_input_delay {*}$core 0 [get_ports scan_in*]
set_output_delay {*}$core 0 [get_ports scan_out*]
set_max_delay 1176 -from [get_ports scan_in*]  ;# idle chains
set_max_delay 1176 -to [get_ports scan_out*]   ;# idle chains

# RESETS
# Both resets are asynchronous at the pins. Each takes the clock of the domain that it resets, and the bound
# below, which keeps the release within one core cycle of every synchronizer, replaces the check.
set_input_delay -clock core_clk 0 [get_ports sys_rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {sys_rst_n axi_rst_n}]  ;# asynchronous reset
set_false_path -hold -from [get_ports {sys_rst_n axi_rst_n}]                     ;# asynchronous reset

# CLOCK CROSSINGS
# The core and AXI clocks are asynchronous. Every crossing ends in a two-flop synchronizer or in hold
# registers that a synchronized handshake qualifies, so it is bounded to one core period and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks axi_clk]  ;# status handshake
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]                     ;# status handshake
set_max_delay 1176 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks core_clk]  ;# register handshake
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]                     ;# register handshake

# PLL PINS
# The PLL's lock, reset and settings pins have no arcs. Lock is synchronized in each domain that reads it. The
# settings change only while the PLL is held in reset, since PLL_CFG closes one axi_clk edge before the register
# that releases the PLL rises, and the reset is asynchronous at the PLL. The wires are bounded and hold is not
# checked.
set pll_lock [get_pins $pll_name/lock]
set pll_reset [get_pins $pll_name/reset]
set pll_settings [get_pins [list $pll_name/mult* $pll_name/ref_div*]]
set_max_delay 1176 -ignore_clock_latency -from $pll_lock      ;# synchronized lock
set_max_delay 1176 -ignore_clock_latency -to $pll_settings    ;# static while the PLL runs
set_false_path -hold -to $pll_settings                        ;# static while the PLL runs
set_max_delay 1176 -ignore_clock_latency -to $pll_reset       ;# asynchronous at the PLL
set_false_path -hold -to $pll_reset                           ;# asynchronous at the PLL

# PARTITION CHAINS
# Every chain stage ties the upper seven bits of its empty-group count low, so the partition's view has no arc
# to them. They are held at 0 here, or the next partition's inputs that they feed would have no path.
set empty_high {}
foreach pair [get_cells -filter "ref_name == smb_lane_pair"] {
    for {set bit 1} {$bit < 8} {incr bit} {
        lappend empty_high "[get_full_name $pair]/chain_out_empty\[$bit\]"
    }
}
set_case_analysis 0 [get_pins $empty_high]  ;# tied low in every chain stage
