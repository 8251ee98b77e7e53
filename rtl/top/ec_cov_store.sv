module ec_cov_store (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wake,
  input  logic [22:0]  delta,
  input  logic         cfg_valid,
  input  logic         read,
  input  logic         write,
  input  logic [8:0]   subband,
  input  logic [383:0] write_data,
  output logic [383:0] read_data,
  output logic         ready
);

  // regional clock gate
  logic gated_clk;
  logic gate_enable;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= wake || !ready;
    end
  end

  ec_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // P = DELTA * I into all 512 subbands, both banks at once
  logic        initializing;
  logic [7:0]  init_address;
  logic [22:0] init_delta;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      initializing <= 1'b0;
      init_address <= '0;
    end else if (initializing) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hFF) begin
        initializing <= 1'b0;
        ready <= 1'b1;
      end
    end else if (cfg_valid && !ready) begin
      initializing <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!initializing && !ready) begin
      init_delta <= delta;
    end
  end

  // three words per bank, bank = subband[0]
  logic [127:0] init_word [3];
  logic [127:0] bank_read [2][3];

  assign init_word[0] = {32'd0, 1'b0, init_delta, 1'b0, init_delta, 1'b0, init_delta, 1'b0, init_delta};
  assign init_word[1] = '0;
  assign init_word[2] = '0;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_enable;
    logic [7:0] bank_address;

    assign bank_enable = initializing || ((read || write) && (subband[0] == b));
    assign bank_address = initializing ? init_address : subband[8:1];

    for (genvar w = 0; w < 3; w++) begin : g_word
      ec_sram_256x128 u_sram (
        .clk        (gated_clk),
        .enable     (bank_enable),
        .write      (initializing || write),
        .address    (bank_address),
        .write_data (initializing ? init_word[w] : write_data[128*w +: 128]),
        .read_data  (bank_read[b][w])
      );
    end
  end

  // read register, loaded in the cycle after the read and held until the next one
  logic read_pending;
  logic read_bank;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read && !write && !initializing;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read) begin
      read_bank <= subband[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      read_data <= {bank_read[read_bank][2], bank_read[read_bank][1], bank_read[read_bank][0]};
    end
  end

  // checks
  init_before_access: assert property (@(posedge gated_clk) disable iff (!rst_n) (read || write) |-> ready);
  wake_before_access: assert property (@(posedge core_clk) disable iff (!rst_n) (read || write) |-> gate_enable);
  wake_after_read: assert property (@(posedge core_clk) disable iff (!rst_n) read |=> gate_enable);

endmodule
