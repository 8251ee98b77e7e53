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

  // position of the last reference written, counted along the stream
  output logic [13:0] position,
  output logic        written,
  output logic        wrap,

  // lookup by tone position
  input  logic [11:0] lookup_index,
  input  logic [13:0] lookup_position,
  input  logic        lookup_old,
  output logic        lookup_hit,
  output logic        lookup_passed,
  output logic [95:0] lookup_data,
  output logic        lookup_update
);

  logic        input_valid;
  logic [95:0] input_data;
  logic [11:0] input_index;
  logic        input_update;

  // Entry n holds the reference whose index ends in n, with the upper ten
  // bits of its position. A position counts indices along the stream from
  // the first reference after the buffer was cleared: its low twelve bits
  // are the index, and each reference adds its step from the last one,
  // 1 to 4096, so the upper bits count symbols modulo 4.
  logic [15:0] entry_valid;
  logic [9:0]  entry_position [16];
  logic [95:0] entry_data [16];
  logic        entry_update [16];
  logic        store;
  logic [11:0] step;
  logic [13:0] next_position;
  logic [3:0]  lookup_entry;
  logic [13:0] distance;
  logic        due;
  logic        old;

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

  // a step of 0 is a whole symbol
  assign step = input_index - position[11:0];
  assign next_position = !written ? {2'b00, input_index}
                                  : position + {1'b0, (step == 12'd0), step};
  assign wrap = store && written && (next_position[13:12] != position[13:12]);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      written <= 1'b0;
    end else if (store) begin
      entry_valid[input_index[3:0]] <= 1'b1;
      written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (store) begin
      position <= next_position;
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

    logic [9:0]  upper;
    logic [95:0] data;
    logic        update;

    always_ff @(posedge entry_clk) begin
      upper <= next_position[13:4];
      data <= input_data;
      update <= input_update;
    end

    assign entry_position[n] = upper;
    assign entry_data[n] = data;
    assign entry_update[n] = update;
  end

  // Reference rule: the tone's distance is the position of the last
  // reference written less the tone's own. A tone whose distance has
  // reached a symbol is old and passes; otherwise the entry holding the
  // tone's position cancels it, and a positive distance without that
  // entry means that its reference is gone.
  assign lookup_entry = lookup_index[3:0];
  assign distance = position - lookup_position;
  assign due = !distance[13];
  assign old = lookup_old || (due && distance[12]);
  assign lookup_hit = !old && entry_valid[lookup_entry]
                   && (entry_position[lookup_entry] == lookup_position[13:4]);
  assign lookup_passed = written && !lookup_hit && (old || (due && (distance != 14'd0)));
  assign lookup_data = entry_data[lookup_entry];
  assign lookup_update = entry_update[lookup_entry];

endmodule
