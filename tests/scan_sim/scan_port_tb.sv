`timescale 1ns/1ps

module scan_port_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + 256;

  // every clock at the 100 MHz shift rate, resets released
  logic shift_clk = 1'b0;
  always #5 shift_clk = !shift_clk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  ec_port dut (
    .core_clk     (shift_clk),
    .core_rst_n   (1'b1),
    .rx_clk       (shift_clk),
    .rx_rst_n     (1'b1),
    .tone_valid   (1'b0),
    .tone_ready   (),
    .tone_i       (24'd0),
    .tone_q       (24'd0),
    .tone_index   (12'd0),
    .clean_valid  (),
    .clean_ready  (1'b1),
    .clean_i      (),
    .clean_q      (),
    .clean_index  (),
    .ref_valid    (1'b0),
    .ref_data     (96'd0),
    .ref_index    (12'd0),
    .ref_update   (1'b0),
    .ref_dropped  (1'b0),
    .gain_valid   (1'b0),
    .gain_subband (9'd0),
    .gain_beat    (2'd0),
    .gain_data    (48'd0),
    .cfg_enable   (1'b0),
    .cfg_adapt    (1'b0),
    .stat_ready       (),
    .stat_uncancelled (),
    .stat_update      (),
    .stat_gain_drop   (),
    .stat_error_drop  (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    scan_chain_check #(
      .INDEX    (k),
      .LENGTH   (CHAIN_LENGTH[k]),
      .INVERTED (CHAIN_INVERTED[k]),
      .CYCLES   (CYCLES)
    ) u_check (
      .clk      (shift_clk),
      .scan_in  (scan_in[k]),
      .scan_out (scan_out[k]),
      .done     (done[k]),
      .failed   (failed[k])
    );
  end

  initial begin
    wait (&done);
    if (|failed) begin
      $error("scan shift: %0d of %0d chains failed", $countones(failed), CHAINS);
    end else begin
      $display("scan shift: %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
