module ec_ref_buffer (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        write_enable,

  // references from the partition pins
  input  logic        ref_valid,
  input  logic [95:0] ref_data,
  input  logic [11:0] ref_index,
  input  logic        ref_update,

  // position of the last reference counted along the stream
  output logic [13:0] position,
  output logic        counted,
  output logic        wrap,
  output logic        counting,
  output logic [13:0] start_position,
  output logic        young,

  // update references counted, for the gain log
  output logic        update_counted,
  output logic [8:0]  update_subband,
  output logic [1:0]  update_symbol,

  // placement of a tone from the streams
  input  logic [11:0] place_index,
  output logic        place_recent,
  output logic [4:0]  place_rank,
  output logic        place_twice,
  output logic        place_valid,
  output logic [13:0] place_position,

  // lookup by tone position
  input  logic [11:0] lookup_index,
  input  logic [13:0] lookup_position,
  input  logic        lookup_old,
  output logic        lookup_hit,
  output logic        lookup_passed,
  output logic [95:0] lookup_data,
  output logic        lookup_update
);

  localparam logic [4:0] RECENT = 5'd16;

  logic        input_valid;
  logic [95:0] input_data;
  logic [11:0] input_index;
  logic        input_update;
  logic        count_clk;
  logic [4:0]  since_start;

  // Entry n records the position of the last reference counted whose index
  // ends in n, and holds its data only when it was written. Positions count
  // every reference at the pins from core reset, so that a tone whose
  // reference came while the port was disabled still finds where it was.
  logic [15:0] entry_valid;
  logic [9:0]  entry_position [16];
  logic [16:0] recent_valid;
  logic [3:0]  recent_entry [17];
  logic [95:0] entry_data [16];
  logic        entry_update [16];
  logic        store;
  logic [11:0] step;
  logic [13:0] next_position;
  logic [3:0]  lookup_entry;
  logic [3:0]  place_entry;
  logic [13:0] distance;
  logic        due;
  logic        old;

  // Input register. Valid, index and update flag are ungated, so that a
  // disabled port still counts its references: the port's gate opens for
  // the cycle after each one. The data are taken only on the gated clock.
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ref_valid;
    end
    input_index <= ref_index;
    input_update <= ref_update;
  end

  // The data register sits behind a gate of its own, as the entries do, so
  // that its clock arrives with theirs and the copy into an entry needs no
  // hold buffers.
  logic data_clk;

  ec_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (ref_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    input_data <= ref_data;
  end

  assign store = input_valid && write_enable;

  // stream position, a step of 0 is a whole symbol
  assign step = input_index - position[11:0];
  assign next_position = !counted ? {2'b00, input_index}
                                  : position + {1'b0, (step == 12'd0), step};
  assign wrap = input_valid && counted && (next_position[13:12] != position[13:12]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      counted <= 1'b0;
      start_position <= '0;
      since_start <= '0;
    end else if (input_valid) begin
      position <= next_position;
      counted <= 1'b1;
      if (!counted) begin
        start_position <= next_position;
      end
      if (since_start <= RECENT) begin
        since_start <= since_start + 5'd1;
      end
    end
  end

  assign counting = input_valid;
  assign young = (since_start <= RECENT);

  assign update_counted = input_valid && input_update;
  assign update_subband = input_index[11:3];
  assign update_symbol = next_position[13:12];

  // data valid: set by a write, cleared by a clear or by a reference counted
  // into the entry without a write
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else if (input_valid) begin
      entry_valid[input_index[3:0]] <= write_enable;
    end
  end

  // entries of the last 17 references counted, the newest first
  ec_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (input_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[15:0], 1'b1};
    end
  end

  always_ff @(posedge count_clk) begin
    recent_entry[0] <= input_index[3:0];
    for (int i = 1; i < 17; i++) begin
      recent_entry[i] <= recent_entry[i-1];
    end
  end

  // Each entry is on clock gates of its own, open only for its reference.
  // The entries are registers of their generate block, since an array written
  // under sixteen clocks reads as a memory that the proof tools cannot map.
  for (genvar n = 0; n < 16; n++) begin : g_entry
    logic tag_clk;
    logic entry_clk;

    ec_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (input_valid && input_index[3:0] == 4'(n)),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    ec_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && input_index[3:0] == 4'(n)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [9:0]  upper;
    logic [95:0] data;
    logic        update;

    always_ff @(posedge tag_clk) begin
      upper <= next_position[13:4];
    end

    always_ff @(posedge entry_clk) begin
      data <= input_data;
      update <= input_update;
    end

    assign entry_position[n] = upper;
    assign entry_data[n] = data;
    assign entry_update[n] = update;
  end

  // the last reference of the tone's index, among the last 17 counted
  assign place_entry = place_index[3:0];

  always_comb begin
    logic seen;
    seen = 1'b0;
    place_twice = 1'b0;
    place_rank = '0;
    for (int i = 0; i < 17; i++) begin
      if (recent_valid[i] && recent_entry[i] == place_entry) begin
        place_twice = place_twice || seen;
        if (!seen) begin
          place_rank = 5'(i);
        end
        seen = 1'b1;
      end
    end
    place_recent = seen && (entry_position[place_entry][7:0] == place_index[11:4]);
  end

  assign place_position = {entry_position[place_entry], place_index[3:0]};
  assign place_valid = entry_valid[place_entry];

  // Reference rule: the tone's distance is the position of the last
  // reference counted less the tone's own. From 4096 to 12287 the tone is
  // old and passes; otherwise the entry holding the tone's position cancels
  // it, and a distance from 1 to 4095 without that entry means that its
  // reference is gone.
  assign lookup_entry = lookup_index[3:0];
  assign distance = position - lookup_position;
  assign due = (distance[13:12] != 2'b11);
  assign old = lookup_old || (distance[13] ^ distance[12]);
  assign lookup_hit = !old && entry_valid[lookup_entry]
                   && (entry_position[lookup_entry] == lookup_position[13:4]);
  assign lookup_passed = counted && !lookup_hit && (old || (due && (distance != 14'd0)));
  assign lookup_data = entry_data[lookup_entry];
  assign lookup_update = entry_update[lookup_entry];

endmodule
