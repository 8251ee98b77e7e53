# soldotna_ec, scan shift (ps, fF)

# every clock pin at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period 10000 [get_ports rx_clk$port]
  set_clock_uncertainty -setup 100 [get_clocks rx_clk$port]
  set_clock_uncertainty -hold 8 [get_clocks rx_clk$port]
}
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# shift: scan enabled and the clock gates open
set_case_analysis 1 [get_ports scan_en]

# resets stay released while the chains shift
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 presetn}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival pclk]

# every port 4 ns outside, on the clock of its interface
set core_inputs [get_ports {ref_valid ref_data[*] ref_index[*] clean*_ready}]
set core_outputs [get_ports {clean*_valid clean*_i[*] clean*_q[*] clean*_index[*]}]
foreach chain {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18} {
  lappend core_inputs {*}[get_ports "scan_in[$chain]"]
  lappend core_outputs {*}[get_ports "scan_out[$chain]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

foreach port {0 1 2 3} {
  set rx [at_mean_arrival rx_clk$port]
  set chain [expr {4 * $port + 3}]
  set rx_inputs [get_ports "tone${port}_valid tone${port}_i[*] tone${port}_q[*] tone${port}_index[*] scan_in[$chain]"]
  set_input_delay {*}$rx -max 4000 $rx_inputs
  set_input_delay {*}$rx -min 0 $rx_inputs
  set rx_outputs [get_ports "tone${port}_ready scan_out[$chain]"]
  set_output_delay {*}$rx -max 4000 $rx_outputs
  set_output_delay {*}$rx -min 0 $rx_outputs
}

set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[19]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_out[19]}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# The clocks stay asynchronous in shift. Chains never change clock, and the
# functional crossings keep their synchronizers, so the same bound holds.
set_max_delay 900 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
