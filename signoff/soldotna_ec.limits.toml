# Soldotna-EC top level (soldotna_ec), with four hardened ec_port partitions.
# Specification limits only. Crossings, modes, macros and power sources belong
# to signoff/soldotna_ec.toml.

kind = "block"
kit = "asap7"

# planned size of the top's own logic 18,000 cells
cells = 18000

[limits]
# the 2.5% static drop per rail is shared: 1.7% here, 0.8% in ec_port
ir_drop_pct = 1.7

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.5

[timing]
max_delay_ns = 0.9

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9765625
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 4.8828125
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

# scan shift: every clock pin at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

# references from the modulator across the die
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.49]

# upstream tones and their ready
[[timing.port]]
name = "tone*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# cleaned tones to the demodulator and their ready
[[timing.port]]
name = "clean*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

# APB3 register file and its interrupt
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift at 100 MHz: 40% of the period outside the block each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drive and load of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: core cycles between cleaned tones on the slowest port
[[goal]]
figure = "bench_tone_cycles"
max = 5.0

# sustained workload: core cycles per completed subband update
[[goal]]
figure = "bench_update_cycles"
max = 40.0

# outline frozen with the RTL: four partitions in a row with their channels,
# 362.88 x 270 um
[[goal]]
figure = "die_area_um2"
max = 98000.0
