// row of full adders, carry weighted one place up
module ec_engine_compressor #(
  parameter int WIDTH = 49
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0] majority;
  // verilator lint_on UNUSEDSIGNAL

  assign sum = in_a ^ in_b ^ in_c;
  assign majority = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
