module ec_ref_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        write_enable,

  // references from the partition pins
  input  logic        ref_valid,
  input  logic [95:0] ref_data,
  input  logic [11:0] ref_index,
  input  logic        ref_update,

  // lookup by tone index
  input  logic [11:0] lookup_index,
  output logic        lookup_hit,
  output logic        lookup_passed,
  output logic [95:0] lookup_data,
  output logic        lookup_update
);

  logic        input_valid;
  logic [95:0] input_data;
  logic [11:0] input_index;
  logic        input_update;

  // entry n holds the reference whose index ends in n, so only the upper
  // eight index bits are kept
  logic [15:0] entry_valid;
  logic [7:0]  entry_index [16];
  logic [95:0] entry_data [16];
  logic        entry_update [16];
  logic [11:0] latest;
  logic        written;
  logic        store;
  logic [3:0]  lookup_entry;
  logic [11:0] distance;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ref_valid;
    end
    input_data <= ref_data;
    input_index <= ref_index;
    input_update <= ref_update;
  end

  assign store = input_valid && write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      written <= 1'b0;
    end else if (store) begin
      entry_valid[input_index[3:0]] <= 1'b1;
      written <= 1'b1;
    end
  end

  // Each entry is on a clock gate of its own, open only for its store. The
  // entries are registers of their generate block, since an array written
  // under sixteen clocks reads as a memory that the proof tools cannot map.
  for (genvar n = 0; n < 16; n++) begin : g_entry
    logic entry_clk;

    ec_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && input_index[3:0] == 4'(n)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0]  index;
    logic [95:0] data;
    logic        update;

    always_ff @(posedge entry_clk) begin
      index <= input_index[11:4];
      data <= input_data;
      update <= input_update;
    end

    assign entry_index[n] = index;
    assign entry_data[n] = data;
    assign entry_update[n] = update;
  end

  always_ff @(posedge clk) begin
    if (store) begin
      latest <= input_index;
    end
  end

  // reference rule: the entry holds this tone's reference, or a newer one
  // (over half a symbol) has been written and this tone's will never come
  assign lookup_entry = lookup_index[3:0];
  assign distance = latest - lookup_index;
  assign lookup_hit = entry_valid[lookup_entry] && (entry_index[lookup_entry] == lookup_index[11:4]);
  assign lookup_passed = written && (distance != 12'd0) && !distance[11];
  assign lookup_data = entry_data[lookup_entry];
  assign lookup_update = entry_update[lookup_entry];

endmodule
