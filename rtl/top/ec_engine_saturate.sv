// arithmetic shift right, then saturate to 24 bits
module ec_engine_saturate #(
  parameter int WIDTH = 49,
  parameter int SHIFT = 14
) (
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WIDTH-1:0] value,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]      result
);

  logic [WIDTH-SHIFT-1:0] shifted;
  logic                   overflow;

  assign shifted = value[WIDTH-1:SHIFT];
  assign overflow = (shifted[WIDTH-SHIFT-1:23] != {(WIDTH-SHIFT-23){shifted[WIDTH-SHIFT-1]}});
  assign result = overflow ? {shifted[WIDTH-SHIFT-1], {23{!shifted[WIDTH-SHIFT-1]}}} : shifted[23:0];

endmodule
