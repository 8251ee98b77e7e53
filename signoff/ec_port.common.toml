include = "signoff/ec_port.limits.toml"
design = "designs/ec_port.json"

[[mode]]
name = "func"
sdc = ["constraints/ec_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_port_shift.sdc"]

# Port budgets of the partition. The top keeps 60% of the core period for its
# wires between levels, and the strip under the partition adds 0.1 ns to the
# top's own budgets on the tone and cleaned-tone pins.
[[timing.port]]
name = ["ref_*", "gain_*", "cfg_*"]
modes = ["func"]
input_ns = [0.05, 0.5859375]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.5859375]

[[timing.port]]
name = "clean*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

[[timing.port]]
name = "tone*"
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.3]

# scan ports in functional mode keep the shift share: 40% of their chain's clock outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# pins driven from the top's registers: their data come at least 50 ps after the clock
[[timing.port]]
name = ["ref_*", "gain_*", "cfg_*"]
modes = ["shift"]
input_ns = [0.05, 4.0]

# scan shift at 100 MHz: 40% of the period outside the partition each way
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

# the coefficient banks, with the project's own model
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.sv"]

# crossings between rx_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers: one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_opened", "u_control.write_open"]
reason = "levels: the rx side is open, and the core side takes tones (out of reset, initialized, enabled, not flushing)"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.memory"]
to = ["u_replay.head_data", "u_replay.head_symbol", "u_replay.head_old", "u_replay.offset",
      "u_replay.paired", "u_replay.undecided", "u_replay.placing", "u_replay.placed", "u_replay.opened",
      "u_replay.early_ok", "u_replay.later_ok", "u_replay.early_symbol", "u_replay.later_symbol",
      "u_replay.last_position", "u_replay.last_ahead", "u_replay.head_ahead",
      "u_replay.head_aged", "u_replay.head_stale", "u_replay.head_crossed", "u_replay.head_reversed",
      "u_replay.waited_ahead", "u_replay.later_far"]
reason = "FIFO words, written before the synchronized write pointer shows them and read only below it; the tone's position, old flag, its placement flags and placement come from its index and symbol count in the same cycle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released by the partition's own reset synchronizers (rx_rst_n also into core_clk)"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# release 1.2's recovery targets: a partition's share of the block's
# 135,000 placed cells, four partitions beside a top of at most 33,800.
# Release 1.5's stream counts added about 1,300 cells a partition, so the
# shares moved from 25,500 and 33,000 to 25,800 and 31,800; release 1.8's
# partition at high effort places about 24,500 and its top about 32,500, so
# they moved again to 25,000 and 35,000. Release 1.9's partition places about
# 25,100 and its top about 31,900, so they are 25,300 and 33,800, the block's
# total unchanged.
[[goal]]
figure = "placed_cells"
max = 25300

# The partition alone at its pins: symbols of two and three subbands, where
# a gain comes back after the references have returned to its subband, with
# gains 80 to 250 cycles after their update references, and runs in which the
# engine drops both requests of every third symbol, or takes a request of
# subband 0 and never answers it; every gain must pair with its own error, and
# each dropped or lost request's error must be dropped
# (stat_update, stat_gain_drop and stat_error_drop counted at the pins).
# In the last run every request of every third symbol of five subbands is
# lost, its update tones are skipped and both streams pause 30 tone periods,
# so the next gain of subband 0 comes about 430 cycles after the lost request
# of that subband and must find that entry gone from the log.
# In the first two withdrawal runs the tone source withdraws tone_valid
# across symbol begins of symbols of 24 references, which the rx side's count
# misses, and every tone after it must still be cancelled: across three
# begins with the references a core cycle later from then on, so that one is
# counted between the FIFO's read and the head register's load, and across
# one at a lead of -2 tone periods, where the first tone after it finds its
# entry recording its position from a reference a symbol old.
# In the last run the source withdraws tone_valid for 16 tone periods from
# tone 11 of a symbol of 16 references, at a lead of -3 tone periods, and
# then offers tone 11 of the next symbol, whose begin the count misses. That
# tone and every later one must wait for its own reference. A tone cancelled
# with the previous symbol's reference hands its error to that symbol's
# request, so the gains of the two requests whose update tones were
# withdrawn are not dropped.
[[extra_bench]]
top = "stat_tb"
files = ["tests/port_stat/stat_tb.sv"]
plusargs = ["+latency=130", "+tones=24 +period=24", "+latency=80",
            "+tones=24 +period=24 +latency=250", "+tones=16 +period=20 +latency=250",
            "+drops=3", "+drops=3 +latency=250", "+lost=3 +period=60 +symbols=30",
            "+tones=40 +period=40 +latency=80 +lost=3 +lost_subbands=5 +pause=30 +symbols=31 +skip_lost",
            "+tones=24 +period=24 +lead=0 +withdraw=243 +withdraw_len=92 +ref_skew=1",
            "+tones=24 +period=24 +lead=-2 +withdraw=243 +withdraw_len=32",
            "+tones=16 +period=16 +lead=-3 +withdraw=171 +withdraw_len=16"]

# Tones resumed 5 tone periods ahead of their references after a withdrawal
# in a plan of 24 references, with the references 2 cycles later from then
# on: a tone still ahead after 5 references is placed as the 6th is counted.
[[extra_bench]]
top = "stat_tb"
files = ["tests/port_stat/stat_tb.sv"]
plusargs = ["+tones=24 +period=24 +lead=0 +withdraw=243 +withdraw_len=20 +lead_after=-5 +ref_skew=2"]

# Start after core reset in a plan of 7 references in a symbol of 8 tone
# periods: the source withdraws its first 10 tone periods and then offers
# tones at a lead of 0, with the references 2 cycles later, so each tone's own
# reference is counted while it waits at the FIFO's read side and its index's
# reference a symbol before is the earlier candidate, inside the accepted
# leads. With no tone placed and the references just started the port takes
# the earlier (Interface specification, Reference rule, candidates): the
# first symbol's tones pass uncancelled and every later tone pairs with the
# reference of the symbol before.
[[extra_bench]]
top = "stat_tb"
files = ["tests/port_stat/stat_tb.sv"]
plusargs = ["+tones=7 +period=8 +lead=0 +withdraw=0 +withdraw_len=10 +ref_skew=2 +start_earlier"]

# A withdrawal of 16 tone periods at a lead of 0 in a plan of 16 references:
# the first tone after it, tone 8 of the next symbol, is placed, and its
# earlier candidate is its own reference, counted just before it. The later
# one lies a symbol away, past the accepted lead, so the tone takes the
# earlier at once; a wait for the later backs up the FIFO and the source
# drops tones, which fails the run.
[[extra_bench]]
top = "stat_tb"
files = ["tests/port_stat/stat_tb.sv"]
plusargs = ["+tones=16 +period=16 +lead=0 +withdraw=168 +withdraw_len=16"]
