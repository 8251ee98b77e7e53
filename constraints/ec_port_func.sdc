# ec_port, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 976.5625 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period 4882.8125 [get_ports rx_clk]
set_clock_uncertainty -setup 100 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# Pins from the top on core_clk get 60% of the period outside the partition
# (585.9 ps), because the top keeps that much for its wires between levels.
# Their least delay is what the top's registers give at FF. These switch at
# least 36 ps after a clock that runs at most 13 ps ahead of this
# partition's mean arrival, and with the inverter, buffers and wire behind
# them the earliest data reach the pins 54 ps after that mean on the routed
# top (gain_data; references 67 ps, configuration 80 ps). Counting 50 ps
# keeps hold buffers at these inputs out of the partition, and the top's
# hold check against the partition's timing view covers any shortfall.
set from_top [get_ports {ref_valid ref_data[*] ref_index[*] ref_update ref_dropped gain_valid gain_subband[*] gain_beat[*] gain_data[*] cfg_enable cfg_adapt}]
set_input_delay {*}$core -max 585.9375 $from_top
set_input_delay {*}$core -min 50 $from_top
set to_top [get_ports {stat_ready stat_uncancelled stat_update stat_gain_drop stat_error_drop}]
set_output_delay {*}$core -max 585.9375 $to_top
set_output_delay {*}$core -min 0 $to_top

# Cleaned tones take the top's 390 ps plus 100 ps for the strip below the
# partition (port buffer about 30 ps at SS and up to 40 um of wire).
set_input_delay {*}$core -max 490 [get_ports clean_ready]
set_input_delay {*}$core -min 0 [get_ports clean_ready]
set clean [get_ports {clean_valid clean_i[*] clean_q[*] clean_index[*]}]
set_output_delay {*}$core -max 490 $clean
set_output_delay {*}$core -min 0 $clean

# Upstream tones take the top's 2200 ps plus the same 100 ps of strip.
set tone [get_ports {tone_valid tone_i[*] tone_q[*] tone_index[*]}]
set_input_delay {*}$rx -max 2300 $tone
set_input_delay {*}$rx -min 0 $tone
set_output_delay {*}$rx -max 2300 [get_ports tone_ready]
set_output_delay {*}$rx -min 0 [get_ports tone_ready]

# scan, 40% of the chain's period outside: chains 0 to 2 on core_clk, chain 3 on rx_clk
set_input_delay {*}$core -max 390.625 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max 390.625 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$rx -max 1953.125 [get_ports {scan_in[3]}]
set_input_delay {*}$rx -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$rx -max 1953.125 [get_ports {scan_out[3]}]
set_output_delay {*}$rx -min 0 [get_ports {scan_out[3]}]

# rx_clk and core_clk are asynchronous: the tone FIFO (Gray pointers and the
# words they qualify), the core-busy and flush levels into rx_clk and the rx
# reset seen in core_clk all pass synchronizers, so bound the wire and let
# the synchronizers take care of hold.
set_max_delay 900 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# resets, on the clock of their synchronizers
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$rx 0 [get_ports rx_rst_n]

# Resets are asserted asynchronously and released through each domain's
# reset synchronizer, so bound the wire to it and leave out hold.
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]
