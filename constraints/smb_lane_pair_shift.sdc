# Times in ps, loads in fF.

# CORE CLOCK
# In shift mode the core clock is the 100 MHz reference.
set period 10000
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Shift mode holds test mode and the scan enable high.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set sender_budget 250
set output_budget [expr {$period - 35 - $sender_budget}]
set bus_budget 330
set neighbour_budget 260

# Scan chains, from the top's scan ports
set scan_budget 2800
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# The reset is asserted at once and released through the partition's own
# synchronizer, so it keeps a bound of one function-mode cycle and no hold
# check.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Index tied at the top
set_input_delay {*}$outside 0 [get_ports pair_index[*]]

# The index never switches, so it gets no budget, only a nominal bound of
# one function-mode cycle.
set_max_delay -ignore_clock_latency 1176 -from [get_ports pair_index[*]]
set_false_path -hold -from [get_ports pair_index[*]]

# Insert bus and reset from top registers
set top_inputs [get_ports {rst_n ins_valid[*] ins_data[*] ins_last}]
set_input_delay {*}$outside -max $bus_budget $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# Credits and status to the top
set top_outputs [get_ports {crd_return[*] sts_done[*] sts_drop[*]}]
set_output_delay {*}$outside -max $output_budget $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Collect and count chains from and to the neighbouring partitions
set chain_inputs [get_ports {chain_in_valid chain_in_data[*] chain_in_count[*] chain_in_eog[*] chain_in_empty[*] chain_out_ready cnt_in_valid cnt_in_data[*] cnt_out_ready}]
set_input_delay {*}$outside -max $neighbour_budget $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs

set chain_outputs [get_ports {chain_out_valid chain_out_data[*] chain_out_count[*] chain_out_eog[*] chain_out_empty[*] chain_in_ready cnt_out_valid cnt_out_data[*] cnt_in_ready}]
set_output_delay {*}$outside -max $output_budget $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs
