module ec_fanout (
  input  logic        core_clk,
  input  logic        rst_n,

  // reference pins
  input  logic        ref_valid,
  input  logic [95:0] ref_data,
  input  logic [11:0] ref_index,

  // core copy of the configuration
  input  logic [2:0]  update_offset,
  input  logic [3:0]  lambda_shift,

  output logic        wake,
  output logic        out_valid,
  output logic [95:0] out_data,
  output logic [11:0] out_index,
  output logic        out_update,
  output logic [3:0]  out_lambda
);

  logic [2:0] symbol_count;
  logic       started;
  logic [2:0] offset;
  logic       symbol_start;
  logic [2:0] next_offset;
  logic       next_offset_zero;
  logic       update;

  // offset of the next symbol from registers only, so the pin path is a compare and a mux;
  // index-0 references are a symbol apart, so the value is always a cycle old at most
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_offset <= '0;
      next_offset_zero <= 1'b1;
    end else begin
      next_offset <= update_offset + symbol_count;
      next_offset_zero <= (update_offset + symbol_count) == 3'd0;
    end
  end

  // update flag from the pins
  assign symbol_start = ref_valid && (ref_index == '0);
  assign update = symbol_start ? next_offset_zero : (started && (ref_index[2:0] == offset));

  // the engine's enable register sees the flag one cycle ahead of its request
  assign wake = rst_n && ref_valid && update;

  // symbol state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      symbol_count <= '0;
      started <= 1'b0;
      offset <= '0;
      out_lambda <= 4'd6;
    end else if (symbol_start) begin
      symbol_count <= symbol_count + 3'd1;
      started <= 1'b1;
      offset <= next_offset;
      out_lambda <= lambda_shift;
    end
  end

  // input register, 109 bits with the flag
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_update <= 1'b0;
    end else begin
      out_valid <= ref_valid;
      out_update <= ref_valid && update;
    end
  end

  always_ff @(posedge core_clk) begin
    out_data <= ref_data;
    out_index <= ref_index;
  end

endmodule
