# Suleja-JD scan shift mode

# core_clk
# Both clock pins carry the same 25 MHz tester clock in phase, so the two clocks are timed together.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.75 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Test controls
# Hold test_mode high so that the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that scan flops shift and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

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

# Core ports
set core_inputs [get_ports {smp_valid smp_first smp_slot[*] smp_data[*] est_valid est_first est_last est_data[*] sym_ready scan_en scan_in[*] test_mode}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {est_ready sym_valid sym_last sym_data[*] scan_out[*]}]
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# APB ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Resets
set_input_delay {*}$core_outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 0.0 [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0.0 [get_ports apb_rst_n]
# Bound the core reset to one core_clk period. In shift it reaches every core register directly through the bypass.
set_max_delay 8.7 -ignore_clock_latency -from [get_ports core_rst_n]
# Drop hold on the core reset, which the tester holds inactive while it shifts.
set_false_path -hold -from [get_ports core_rst_n]
# Bound the APB reset to one core_clk period. In shift it reaches every APB register directly through the bypass.
set_max_delay 8.7 -ignore_clock_latency -from [get_ports apb_rst_n]
# Drop hold on the APB reset, which the tester holds inactive while it shifts.
set_false_path -hold -from [get_ports apb_rst_n]
