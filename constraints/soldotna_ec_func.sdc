# soldotna_ec, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 976.5625 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk0 to rx_clk3
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period 4882.8125 [get_ports rx_clk$port]
  set_clock_uncertainty -setup 100 [get_clocks rx_clk$port]
  set_clock_uncertainty -hold 8 [get_clocks rx_clk$port]
}

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# references
set references [get_ports {ref_valid ref_data[*] ref_index[*]}]
set_input_delay {*}$core -max 490 $references
set_input_delay {*}$core -min 0 $references

# upstream and cleaned tones, port by port
foreach port {0 1 2 3} {
  set rx [at_mean_arrival rx_clk$port]
  set tone [get_ports "tone${port}_valid tone${port}_i[*] tone${port}_q[*] tone${port}_index[*]"]
  set_input_delay {*}$rx -max 2200 $tone
  set_input_delay {*}$rx -min 0 $tone
  set_output_delay {*}$rx -max 2200 [get_ports tone${port}_ready]
  set_output_delay {*}$rx -min 0 [get_ports tone${port}_ready]

  set_input_delay {*}$core -max 390 [get_ports clean${port}_ready]
  set_input_delay {*}$core -min 0 [get_ports clean${port}_ready]
  set clean [get_ports "clean${port}_valid clean${port}_i[*] clean${port}_q[*] clean${port}_index[*]"]
  set_output_delay {*}$core -max 390 $clean
  set_output_delay {*}$core -min 0 $clean
}

# APB3
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan, 40% of the chain's period outside. Chains 4p to 4p+3 run through
# partition p (4p+3 on rx_clk<p>), chains 16 to 18 through the top on
# core_clk and chain 19 on pclk.
foreach chain {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18} {
  set_input_delay {*}$core -max 390.625 [get_ports "scan_in[$chain]"]
  set_input_delay {*}$core -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$core -max 390.625 [get_ports "scan_out[$chain]"]
  set_output_delay {*}$core -min 0 [get_ports "scan_out[$chain]"]
}
foreach port {0 1 2 3} {
  set rx [at_mean_arrival rx_clk$port]
  set chain [expr {4 * $port + 3}]
  set_input_delay {*}$rx -max 1953.125 [get_ports "scan_in[$chain]"]
  set_input_delay {*}$rx -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$rx -max 1953.125 [get_ports "scan_out[$chain]"]
  set_output_delay {*}$rx -min 0 [get_ports "scan_out[$chain]"]
}
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[19]}]

# pclk and core_clk are asynchronous: configuration and status cross through
# held registers and a toggle handshake, whose toggles pass synchronizers, so
# bound the wire and let the synchronizers take care of hold.
set_max_delay 900 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# resets, on the clock of their synchronizers
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
foreach port {0 1 2 3} {
  set_input_delay {*}[at_mean_arrival rx_clk$port] 0 [get_ports rx_rst_n$port]
}

# Resets are asserted asynchronously and released through each level's and
# domain's reset synchronizer, so bound the wire to it and leave out hold.
set resets [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 presetn}]
set_max_delay 900 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
