# Suleja-JD functional mode

# core_clk
create_clock -name core_clk -period 8.70 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 25.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.75 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Test controls
# Hold test_mode low so that the reset synchronizers are in the functional path.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that scan flops take functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Data transitions
# Transitions stay under the cells' 1.263 ns table point, so that no delay or setup time is read from the coarse top
# interval of the tables that ends at the Liberty limit of 2.507 ns. Clock nets stay far below it.
set_max_transition 1.0 [current_design]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Sample stream, west edge
set sample_inputs [get_ports {smp_valid smp_first smp_slot[*] smp_data[*]}]
set_input_delay {*}$core_outside -max 3.5 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# Estimate port, west edge
set estimate_inputs [get_ports {est_valid est_first est_last est_data[*]}]
set_input_delay {*}$core_outside -max 3.9 $estimate_inputs
set_input_delay {*}$core_outside -min 0.0 $estimate_inputs
set_output_delay {*}$core_outside -max 3.9 [get_ports est_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports est_ready]

# Soft-symbol port, east edge
set_input_delay {*}$core_outside -max 5.65 [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_ready]
set symbol_outputs [get_ports {sym_valid sym_last sym_data[*]}]
set_output_delay {*}$core_outside -max 5.65 $symbol_outputs
set_output_delay {*}$core_outside -min 0.0 $symbol_outputs

# Scan ports, south edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 3.5 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 3.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 3.5 [get_ports test_mode]
set_input_delay {*}$core_outside -min 0.0 [get_ports test_mode]

# APB, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 12.5 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_outside -max 12.5 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Resets
set_input_delay {*}$core_outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 0.0 [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0.0 [get_ports apb_rst_n]
# Bound the asynchronous core reset to one core_clk period. It asserts at any time and releases through the synchronizer.
set_max_delay 8.7 -ignore_clock_latency -from [get_ports core_rst_n]
# Drop hold on the core reset, whose release is retimed by the synchronizer.
set_false_path -hold -from [get_ports core_rst_n]
# Bound the asynchronous APB reset to one core_clk period, the bound of every asynchronous input.
set_max_delay 8.7 -ignore_clock_latency -from [get_ports apb_rst_n]
# Drop hold on the APB reset, whose release is retimed by the synchronizer.
set_false_path -hold -from [get_ports apb_rst_n]

# Crossings between apb_clk and core_clk
# Bound the set-up transfer to core_clk by one core_clk period. Its bus is held until the synchronized request has been seen.
set_max_delay 8.7 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Drop hold on the set-up transfer, which the request synchronizer retimes.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Bound the status transfer to apb_clk by one core_clk period. Its bus is held until the synchronized request has been seen.
set_max_delay 8.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Drop hold on the status transfer, which the request synchronizer retimes.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
