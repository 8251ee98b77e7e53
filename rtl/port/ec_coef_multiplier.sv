module ec_coef_multiplier (
  input  logic        clk,
  input  logic [23:0] gain_i,
  input  logic [23:0] gain_q,
  input  logic [23:0] error_i,
  input  logic [23:0] error_q,
  output logic [48:0] product_i,
  output logic [48:0] product_q
);

  // conj(gain) * error, with the gain split into a signed upper and an
  // unsigned lower half of 12 bits so that each stage holds half the tree
  logic signed [11:0] upper_gain_i;
  logic signed [11:0] upper_gain_q;
  logic signed [12:0] lower_gain_i;
  logic signed [12:0] lower_gain_q;
  logic signed [23:0] signed_error_i;
  logic signed [23:0] signed_error_q;
  logic signed [35:0] upper [4];
  logic signed [36:0] lower [4];

  assign upper_gain_i = gain_i[23:12];
  assign upper_gain_q = gain_q[23:12];
  assign lower_gain_i = {1'b0, gain_i[11:0]};
  assign lower_gain_q = {1'b0, gain_q[11:0]};
  assign signed_error_i = error_i;
  assign signed_error_q = error_q;

  // partial products
  always_ff @(posedge clk) begin
    upper[0] <= upper_gain_i * signed_error_i;
    upper[1] <= upper_gain_q * signed_error_q;
    upper[2] <= upper_gain_i * signed_error_q;
    upper[3] <= upper_gain_q * signed_error_i;
    lower[0] <= lower_gain_i * signed_error_i;
    lower[1] <= lower_gain_q * signed_error_q;
    lower[2] <= lower_gain_i * signed_error_q;
    lower[3] <= lower_gain_q * signed_error_i;
  end

  // real part adds, imaginary part subtracts the gain's quadrature term
  always_ff @(posedge clk) begin
    product_i <= ((49'(upper[0]) + 49'(upper[1])) <<< 12) + 49'(lower[0]) + 49'(lower[1]);
    product_q <= ((49'(upper[2]) - 49'(upper[3])) <<< 12) + 49'(lower[2]) - 49'(lower[3]);
  end

endmodule
