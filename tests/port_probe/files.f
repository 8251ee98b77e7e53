tests/mutants/icg_latch.sv
rtl/common/ec_pkg.sv
rtl/common/ec_clock_gate.sv
rtl/common/ec_sync.sv
rtl/common/ec_reset_sync.sv
rtl/common/ec_sram_256x128.sv
rtl/sram/fakeram_256x128.sv
rtl/port/ec_cdc_fifo.sv
rtl/port/ec_replay_buffer.sv
rtl/port/ec_ref_buffer.sv
rtl/port/ec_cancel.sv
rtl/port/ec_coef_multiplier.sv
rtl/port/ec_coef_queue.sv
rtl/port/ec_coef_bank.sv
rtl/port/ec_coef_update.sv
rtl/port/ec_port_control.sv
rtl/port/ec_port.sv
tests/port_probe/probe_tb.sv
