`timescale 1ns/1ps

module reset_top_tb;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_UNMAPPED = 12'hffc;

  // core_clk 1,024 MHz, each rx_clk 204.8 MHz with its own phase, pclk 100 MHz
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic [3:0] rx_clk = '0;
  always #0.488 core_clk = !core_clk;
  always #5 pclk = !pclk;
  for (genvar p = 0; p < 4; p++) begin : g_rx
    initial begin
      #(0.7 * (p + 1));
      forever #2.441 rx_clk[p] = !rx_clk[p];
    end
  end

  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [3:0] rx_rst_n = '1;

  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [3:0] tone_ready;
  logic [3:0] clean_valid;
  logic [19:0] scan_out;

  soldotna_ec dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk0      (rx_clk[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_rst_n3    (rx_rst_n[3]),
    .pclk         (pclk),
    .presetn      (presetn),
    .tone0_valid  (1'b0),
    .tone0_ready  (tone_ready[0]),
    .tone0_i      (24'd0),
    .tone0_q      (24'd0),
    .tone0_index  (12'd0),
    .clean0_valid (clean_valid[0]),
    .clean0_ready (1'b1),
    .clean0_i     (),
    .clean0_q     (),
    .clean0_index (),
    .tone1_valid  (1'b0),
    .tone1_ready  (tone_ready[1]),
    .tone1_i      (24'd0),
    .tone1_q      (24'd0),
    .tone1_index  (12'd0),
    .clean1_valid (clean_valid[1]),
    .clean1_ready (1'b1),
    .clean1_i     (),
    .clean1_q     (),
    .clean1_index (),
    .tone2_valid  (1'b0),
    .tone2_ready  (tone_ready[2]),
    .tone2_i      (24'd0),
    .tone2_q      (24'd0),
    .tone2_index  (12'd0),
    .clean2_valid (clean_valid[2]),
    .clean2_ready (1'b1),
    .clean2_i     (),
    .clean2_q     (),
    .clean2_index (),
    .tone3_valid  (1'b0),
    .tone3_ready  (tone_ready[3]),
    .tone3_i      (24'd0),
    .tone3_q      (24'd0),
    .tone3_index  (12'd0),
    .clean3_valid (clean_valid[3]),
    .clean3_ready (1'b1),
    .clean3_i     (),
    .clean3_q     (),
    .clean3_index (),
    .ref_valid    (1'b0),
    .ref_data     (96'd0),
    .ref_index    (12'd0),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // gated clocks of the four partitions, the engine and the covariance store
  wire [5:0] gated_clk = {
    dut.u_cov.u_gate.gated_clk,
    dut.u_engine.u_gate.gated_clk,
    dut.u_port3.u_control.u_gate.gated_clk,
    dut.u_port2.u_control.u_gate.gated_clk,
    dut.u_port1.u_control.u_gate.gated_clk,
    dut.u_port0.u_control.u_gate.gated_clk
  };

  // unknown control outputs and gated clocks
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
    check("tone_ready", 32'(tone_ready), 4);
    check("clean_valid", 32'(clean_valid), 4);
    check("pready", 32'(pready), 1);
    check("pslverr", 32'(pslverr), 1);
    check("irq", 32'(irq), 1);
    check("scan_out", 32'(scan_out), 20);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(tone_ready, clean_valid, pready, pslverr, irq, scan_out) begin
    if (checking) begin
      check_outputs();
    end
  end

  // a gate that is open must pass the high phase of the clock
  always @(posedge core_clk) begin
    if (checking) begin
      #0.1;
      check("gated_clk (port 0 to 3, engine, store)", 32'(gated_clk), 6);
    end
  end

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    paddr <= address;
    pwdata <= data;
    pwrite <= 1'b1;
    psel <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    paddr <= address;
    pwrite <= 1'b0;
    psel <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    data = prdata;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // each reset is released after its minimum width, away from its clock edge
  task automatic release_core();
    repeat (8) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
  endtask

  task automatic release_rx(int port);
    repeat (4) @(posedge rx_clk[port]);
    #1;
    rx_rst_n[port] = 1'b1;
  endtask

  task automatic release_apb();
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
  endtask

  task automatic reset_phase(string name, bit core, bit [3:0] rx, bit apb);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] unmapped;
    $display("%0t ps: %s", $time, name);
    @(negedge core_clk);
    core_rst_n = !core;
    rx_rst_n = rx_rst_n & ~rx;
    presetn = !apb;
    fork
      if (core) release_core();
      if (rx[0]) release_rx(0);
      if (rx[1]) release_rx(1);
      if (rx[2]) release_rx(2);
      if (rx[3]) release_rx(3);
      if (apb) release_apb();
    join

    // settling: a synchronizer and one register more in each domain in turn
    repeat (3) @(posedge pclk);
    repeat (3) @(posedge rx_clk[0]);
    repeat (4) @(posedge core_clk);
    checking = 1'b1;

    // interrupts on, ports enabled and adapting, then an unmapped access
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_1fff);
    apb_write(ADDR_CTRL, 32'h0000_00ff);
    apb_read(ADDR_UNMAPPED, unmapped);
    repeat (1000) @(posedge core_clk);
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_IRQ_STATUS, events);
    $display("%0t ps: STATUS %h, IRQ_STATUS %h, tone_ready %b, irq %b", $time, status, events, tone_ready, irq);
  endtask

  // The design's assertions are disabled by its synchronized resets, which
  // are unknown until the first reset, so they wait for it.
  initial begin
    $assertoff;
    repeat (10) @(posedge pclk);
    reset_phase("all resets together", 1'b1, 4'hf, 1'b1);
    $asserton;
    reset_phase("core_rst_n alone", 1'b1, 4'h0, 1'b0);
    for (int p = 0; p < 4; p++) begin
      reset_phase($sformatf("rx_rst_n%0d alone", p), 1'b0, 4'(1 << p), 1'b0);
    end
    reset_phase("presetn alone", 1'b0, 4'h0, 1'b1);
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
