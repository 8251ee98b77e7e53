`timescale 1ns/1ps

module scan_top_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + 256;

  // every clock at the 100 MHz shift rate, resets released
  logic shift_clk = 1'b0;
  always #5 shift_clk = !shift_clk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  soldotna_ec dut (
    .core_clk     (shift_clk),
    .core_rst_n   (1'b1),
    .rx_clk0      (shift_clk),
    .rx_clk1      (shift_clk),
    .rx_clk2      (shift_clk),
    .rx_clk3      (shift_clk),
    .rx_rst_n0    (1'b1),
    .rx_rst_n1    (1'b1),
    .rx_rst_n2    (1'b1),
    .rx_rst_n3    (1'b1),
    .pclk         (shift_clk),
    .presetn      (1'b1),
    .tone0_valid  (1'b0),
    .tone0_ready  (),
    .tone0_i      (24'd0),
    .tone0_q      (24'd0),
    .tone0_index  (12'd0),
    .clean0_valid (),
    .clean0_ready (1'b1),
    .clean0_i     (),
    .clean0_q     (),
    .clean0_index (),
    .tone1_valid  (1'b0),
    .tone1_ready  (),
    .tone1_i      (24'd0),
    .tone1_q      (24'd0),
    .tone1_index  (12'd0),
    .clean1_valid (),
    .clean1_ready (1'b1),
    .clean1_i     (),
    .clean1_q     (),
    .clean1_index (),
    .tone2_valid  (1'b0),
    .tone2_ready  (),
    .tone2_i      (24'd0),
    .tone2_q      (24'd0),
    .tone2_index  (12'd0),
    .clean2_valid (),
    .clean2_ready (1'b1),
    .clean2_i     (),
    .clean2_q     (),
    .clean2_index (),
    .tone3_valid  (1'b0),
    .tone3_ready  (),
    .tone3_i      (24'd0),
    .tone3_q      (24'd0),
    .tone3_index  (12'd0),
    .clean3_valid (),
    .clean3_ready (1'b1),
    .clean3_i     (),
    .clean3_q     (),
    .clean3_index (),
    .ref_valid    (1'b0),
    .ref_data     (96'd0),
    .ref_index    (12'd0),
    .paddr        (12'd0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'd0),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .irq          (),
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
