# Units: ps and fF (ASAP7 Liberty)

# CLOCKS
# In shift mode the test clock mux passes ref_clk to every core-domain register, so no clock is made at the
# PLL output.
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# Forwarded core clock, here ref_clk through the mux.
create_generated_clock -name core_clk_out -source [get_ports ref_clk] -master_clock ref_clk -divide_by 1 [get_ports core_clk_out]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: the test clock mux selects ref_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]  ;# the clock mux selects ref_clk
set_case_analysis 1 [get_ports scan_en]    ;# scan flops shift

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# The last chain at the top holds the AXI4-Lite registers and shifts on axi_clk; every other chain shifts
# on ref_clk.
set core [at_mean_arrival ref_clk]
set axi [at_mean_arrival axi_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set axi_scan_in [get_ports {scan_in[34]}]
set axi_scan_out [get_ports {scan_out[34]}]
set_input_delay {*}$core -max 2500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 2500 $axi_scan_in
set_input_delay {*}$axi -min 0 $axi_scan_in
set_output_delay {*}$axi -max 2500 $axi_scan_out
set_output_delay {*}$axi -min 0 $axi_scan_out

# FUNCTION PORTS
# The streams and AXI4-Lite carry nothing while the chains shift. Only function mode budgets these ports, so
# here they take the clock of their registers in this mode and a bound of one core cycle.
set stream_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_nz_tready m_axis_offset_tready}]
set stream_out [get_ports {s_axis_tready m_axis_nz_tdata* m_axis_nz_tkeep* m_axis_nz_tlast m_axis_nz_tvalid
                            m_axis_offset_tdata* m_axis_offset_tkeep* m_axis_offset_tlast m_axis_offset_tvalid}]
set s_axil_in [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
                          s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready}]
set s_axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                           s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$core 0 $stream_in
set_output_delay {*}$core 0 $stream_out
set_input_delay {*}$axi 0 $s_axil_in
set_output_delay {*}$axi 0 $s_axil_out
set_max_delay 1176 -from [concat $stream_in $s_axil_in]  ;# idle function ports
set_max_delay 1176 -to [concat $stream_out $s_axil_out]  ;# idle function ports

# RESETS
# Both resets are asynchronous at the pins, and the synchronizers are held off in scan modes. Each takes
# the clock of the domain that it resets, and the bound of function mode replaces the check.
set_input_delay -clock ref_clk 0 [get_ports sys_rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {sys_rst_n axi_rst_n}]  ;# asynchronous reset
set_false_path -hold -from [get_ports {sys_rst_n axi_rst_n}]                     ;# asynchronous reset

# CLOCK CROSSINGS
# ref_clk clocks the core side of the register crossing in this mode. It is bounded as in function mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks axi_clk]  ;# status handshake
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks axi_clk]                     ;# status handshake
set_max_delay 1176 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks ref_clk]  ;# register handshake
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks ref_clk]                     ;# register handshake

# PLL PINS
# As in function mode: lock is synchronized where it is read, the settings are static while the PLL runs and the
# reset is asynchronous at the PLL.
set pll [get_cells -hierarchical -filter "ref_name == smb_pll"]
set pll_name [get_full_name $pll]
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
