module ec_coef_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             overflow
);

  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] data [DEPTH];
  logic             advance;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] fill;

  // a push into a full queue pushes the oldest entry out
  assign overflow = push && valid[DEPTH-1] && !pop;
  assign advance = pop || overflow;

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
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else begin
      valid <= kept_valid | fill;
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
  end

  assign head_valid = valid[0];
  assign head_data = data[0];

endmodule
