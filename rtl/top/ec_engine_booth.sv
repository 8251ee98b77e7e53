// radix-4 booth digits of a signed 24-bit value, or of its negation
module ec_engine_booth (
  input  logic [23:0] value,
  input  logic        negate,
  output logic [11:0] one,
  output logic [11:0] two,
  output logic [11:0] negative
);

  logic [11:0] lower_bit;

  for (genvar k = 0; k < 12; k++) begin : g_digit
    if (k == 0) begin : g_lowest
      assign lower_bit[k] = 1'b0;
    end else begin : g_upper
      assign lower_bit[k] = value[2*k-1];
    end
    assign one[k] = value[2*k] ^ lower_bit[k];
    assign two[k] = (value[2*k+1] & ~value[2*k] & ~lower_bit[k]) | (~value[2*k+1] & value[2*k] & lower_bit[k]);
    assign negative[k] = value[2*k+1] ^ negate;
  end

endmodule
