# ec_port, scan shift (ps, fF)

# every clock pin at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 100 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# shift: scan enabled and the clock gates open
set_case_analysis 1 [get_ports scan_en]

# resets stay released while the chains shift
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has a typical view only, so it carries twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]

# every port 4 ns outside, on the clock of its interface
set core_inputs [get_ports {clean_ready scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# Pins from the top's registers keep the least delay of the functional mode
# (50 ps), since the same registers and clock tree drive them in shift.
set from_top [get_ports {ref_valid ref_data[*] ref_index[*] ref_update ref_dropped gain_valid gain_subband[*] gain_beat[*] gain_data[*] cfg_enable cfg_adapt}]
set_input_delay {*}$core -max 4000 $from_top
set_input_delay {*}$core -min 50 $from_top

set core_outputs [get_ports {stat_ready stat_uncancelled stat_update stat_gain_drop stat_error_drop clean_valid clean_i[*] clean_q[*] clean_index[*] scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set rx_inputs [get_ports {tone_valid tone_i[*] tone_q[*] tone_index[*] scan_in[3]}]
set_input_delay {*}$rx -max 4000 $rx_inputs
set_input_delay {*}$rx -min 0 $rx_inputs
set rx_outputs [get_ports {tone_ready scan_out[3]}]
set_output_delay {*}$rx -max 4000 $rx_outputs
set_output_delay {*}$rx -min 0 $rx_outputs

# The two clocks stay asynchronous in shift. Chains never change clock, and
# the functional crossings keep their synchronizers, so the same bound holds.
set_max_delay 900 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
