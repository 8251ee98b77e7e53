# Soldotna-EC port partition (ec_port), placed four times in soldotna_ec.
# Specification limits only. Port budgets between the levels, crossings, modes,
# macros and power sources belong to signoff/ec_port.toml.

kind = "block"
kit = "asap7"

# planned size 22,000 cells
cells = 22000

[limits]
# the 2.5% static drop per rail is shared: 0.8% here, 1.7% in soldotna_ec
ir_drop_pct = 0.8

[routing]
top_layer = "M5"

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
name = "rx_clk"
modes = ["func"]
period_ns = 4.8828125
uncertainty_ns = [0.008, 0.100]

# scan shift: every clock pin at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# sustained workload: core cycles between cleaned tones on the slowest port
[[goal]]
figure = "bench_tone_cycles"
max = 5.0

# outline frozen with the RTL: the 1:2 rectangle at 54% utilization,
# 81.54 x 163.08 um
[[goal]]
figure = "die_area_um2"
max = 13300.0
