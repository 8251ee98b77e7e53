include = ["signoff/soldotna_ec.limits.toml", "signoff/soldotna_ec.bumps.toml"]
design = "designs/soldotna_ec.json"

[[mode]]
name = "func"
sdc = ["constraints/soldotna_ec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/soldotna_ec_shift.sdc"]

# scan ports in functional mode keep the shift share: 40% of their chain's clock outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The chip's bumps feed the M9 pads; their points are generated from the
# bump plan into the included bumps file.

# the covariance store's SRAMs, with the project's own model
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.sv"]

# crossings between pclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_cfg_crossing.request", "u_regs.u_cfg_crossing.acknowledge", "u_regs.u_status_crossing.request", "u_regs.u_status_crossing.seen"]
reason = "toggles of the configuration and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_cfg_crossing.core_valid", "u_regs.u_cfg_crossing.wanted"]
reason = "levels: the core holds a valid configuration, and the core asks for one after its reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cfg_crossing.hold", "u_regs.u_cfg_crossing.hold_fresh"]
to = ["u_regs.u_cfg_crossing.core_word", "u_regs.u_cfg_crossing.core_valid", "u_regs.u_cfg_crossing.wanted"]
reason = "held configuration words and their fresh bit, loaded when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status_crossing.held_status", "u_regs.u_status_crossing.held_event"]
to = ["u_regs.u_status_crossing.apb_status", "u_regs.u_status_crossing.apb_event"]
reason = "held status snapshot and events, loaded when the synchronized request toggle changes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
to = ["u_core_reset_sync.stage", "u_regs.u_core_reset_sync.stage", "u_regs.u_pclk_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous resets, released by the top's and the register file's reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_port*.core_rst_n", "u_port*.rx_rst_n"]
modes = ["func"]
reason = "raw resets into the partitions, each released by the partition's own reset synchronizers, which its own sign-off checks"

# APB3 with zero wait states
[[allow]]
what = "constant_output"
names = ["pready"]
reason = "pready is tied high: every access completes in its access phase"

# no register field reaches above bit 22 (DELTA)
[[allow]]
what = "unread_input"
names = ["pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the widest writable field is DELTA, bits 22 to 0"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# release 1.2's recovery targets: block power at the workload (TT), each
# partition at its own run's power, and the top's share of the block's
# 135,000 placed cells beside four partitions of at most 25,300 each
[[goal]]
figure = "power_mw"
max = 108.0

[[goal]]
figure = "placed_cells"
max = 33800
