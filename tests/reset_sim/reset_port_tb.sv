`timescale 1ns/1ps

module reset_port_tb;

  // core_clk 1,024 MHz, rx_clk 204.8 MHz with its own phase
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  always #0.488 core_clk = !core_clk;
  initial begin
    #0.7;
    forever #2.441 rx_clk = !rx_clk;
  end

  logic core_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;
  logic cfg_enable = 1'b0;
  logic cfg_adapt = 1'b0;
  logic tone_ready;
  logic clean_valid;
  logic [4:0] stat;
  logic [3:0] scan_out;

  ec_port dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .tone_valid       (1'b0),
    .tone_ready       (tone_ready),
    .tone_i           (24'd0),
    .tone_q           (24'd0),
    .tone_index       (12'd0),
    .clean_valid      (clean_valid),
    .clean_ready      (1'b1),
    .clean_i          (),
    .clean_q          (),
    .clean_index      (),
    .ref_valid        (1'b0),
    .ref_data         (96'd0),
    .ref_index        (12'd0),
    .ref_update       (1'b0),
    .ref_dropped      (1'b0),
    .gain_valid       (1'b0),
    .gain_subband     (9'd0),
    .gain_beat        (2'd0),
    .gain_data        (48'd0),
    .cfg_enable       (cfg_enable),
    .cfg_adapt        (cfg_adapt),
    .stat_ready       (stat[0]),
    .stat_uncancelled (stat[1]),
    .stat_update      (stat[2]),
    .stat_gain_drop   (stat[3]),
    .stat_error_drop  (stat[4]),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // the port's regional gate, by its cell in the netlist
  wire gated_clk = dut.\u_control.u_gate.u_cell .GCLK;

  // unknown control outputs and gated clock
  logic checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int unknown_by_bit [string];

  task automatic check(string name, logic [31:0] value, int width);
    string key;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        key = $sformatf("%s[%0d]", name, i);
        if (!unknown_by_bit.exists(key)) begin
          unknown_by_bit[key] = 0;
          $display("%0t ps: %s is %b", $time, key, value[i]);
        end
        unknown_by_bit[key]++;
        unknown++;
      end
    end
  endtask

  task automatic check_outputs();
    samples++;
    check("tone_ready", 32'(tone_ready), 1);
    check("clean_valid", 32'(clean_valid), 1);
    check("stat (ready, uncancelled, update, gain_drop, error_drop)", 32'(stat), 5);
    check("scan_out", 32'(scan_out), 4);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(tone_ready, clean_valid, stat, scan_out) begin
    if (checking) begin
      check_outputs();
    end
  end

  // a gate that is open must pass the high phase of the clock
  always @(posedge core_clk) begin
    if (checking) begin
      #0.1;
      check("gated_clk", 32'(gated_clk), 1);
    end
  end

  // each reset is released after its minimum width, away from its clock edge
  task automatic release_core();
    repeat (8) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
  endtask

  task automatic release_rx();
    repeat (4) @(posedge rx_clk);
    #1;
    rx_rst_n = 1'b1;
  endtask

  task automatic reset_phase(string name, bit core, bit rx);
    $display("%0t ps: %s", $time, name);
    @(negedge core_clk);
    core_rst_n = !core;
    rx_rst_n = !rx;
    fork
      if (core) release_core();
      if (rx) release_rx();
    join

    // settling: a synchronizer and one register more in each domain in turn
    repeat (3) @(posedge rx_clk);
    repeat (4) @(posedge core_clk);
    checking = 1'b1;

    // enabled and adapting
    cfg_enable = 1'b1;
    cfg_adapt = 1'b1;
    repeat (1000) @(posedge core_clk);
    $display("%0t ps: stat_ready %b, tone_ready %b", $time, stat[0], tone_ready);
  endtask

  initial begin
    // from X: clocks run for a while before any reset
    repeat (10) @(posedge rx_clk);
    reset_phase("core_rst_n and rx_rst_n together", 1'b1, 1'b1);
    reset_phase("core_rst_n alone", 1'b1, 1'b0);
    reset_phase("rx_rst_n alone", 1'b0, 1'b1);
    foreach (unknown_by_bit[key]) begin
      $display("%s unknown in %0d samples", key, unknown_by_bit[key]);
    end
    if (unknown > 0 || samples == 0) begin
      $error("reset: %0d unknown values in %0d samples", unknown, samples);
    end else begin
      $display("reset: no unknown control output or gated clock in %0d samples", samples);
    end
    $finish;
  end

endmodule
