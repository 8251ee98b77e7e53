module ec_coef_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int KEY_LSB = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [1:0]       push_age,
  input  logic             age_tick,
  input  logic             close_tick,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       head_age,
  output logic             head_closed,
  output logic             overflow,

  // an entry with this subband and age is queued
  input  logic [8:0]       match_key,
  input  logic [1:0]       match_age,
  output logic             match_any
);

  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] data [DEPTH];
  logic [1:0]       age [DEPTH];
  logic [1:0]       next_age [DEPTH];
  logic [DEPTH-1:0] closed;
  logic [DEPTH-1:0] next_closed;
  logic             advance;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] fill;
  logic [DEPTH-1:0] match;

  // a push into a full queue pushes the oldest entry out
  assign overflow = push && valid[DEPTH-1] && !pop;
  assign advance = pop || overflow;

  function automatic logic [1:0] older(input logic [1:0] value, input logic tick);
    // symbols since the entry's reference, saturating at 3
    return (tick && value != 2'd3) ? value + 2'd1 : value;
  endfunction

  // entry 0 is the oldest
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        kept_valid[i] = valid[i] && !advance;
      end else begin
        kept_valid[i] = advance ? valid[i+1] : valid[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        fill[i] = push && !kept_valid[i];
      end else begin
        fill[i] = push && !kept_valid[i] && kept_valid[i-1];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (fill[i]) begin
        next_age[i] = older(push_age, age_tick);
        next_closed[i] = 1'b0;
      end else if (advance && i < DEPTH - 1) begin
        next_age[i] = older(age[(i < DEPTH - 1) ? i + 1 : i], age_tick);
        next_closed[i] = closed[(i < DEPTH - 1) ? i + 1 : i] || close_tick;
      end else begin
        next_age[i] = older(age[i], age_tick);
        next_closed[i] = closed[i] || close_tick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else begin
      valid <= kept_valid | fill;
    end
  end

  // ages and closed flags are small and move in place, so they stay on the
  // queue's clock; a pushed entry is open until a later close tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        age[i] <= '0;
      end
    end else begin
      closed <= next_closed;
      for (int i = 0; i < DEPTH; i++) begin
        age[i] <= next_age[i];
      end
    end
  end

  // Each entry is on a clock gate of its own, open for a fill or a shift, and
  // a register of its generate block, as in the reference buffer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    ec_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill[i] || (advance && i < DEPTH - 1)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= fill[i] ? push_data : data[(i < DEPTH - 1) ? i + 1 : i];
    end

    assign data[i] = entry;
    assign match[i] = valid[i] && (entry[KEY_LSB +: 9] == match_key) && (age[i] == match_age);
  end

  assign head_valid = valid[0];
  assign head_data = data[0];
  assign head_age = age[0];
  assign head_closed = closed[0];
  assign match_any = |match;

endmodule
