// signed 24-bit multiplicand times booth digits, left in carry-save form modulo 2^49
module ec_engine_multiplier (
  input  logic [23:0] multiplicand,
  input  logic [11:0] digit_one,
  input  logic [11:0] digit_two,
  input  logic [11:0] digit_negative,
  output logic [48:0] sum,
  output logic [48:0] carry
);

  localparam int WIDTH = 49;
  localparam int DIGITS = 12;

  // sign extension of every row folded into one constant, -sum(2^(24+2k))
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 49'h1_AAAA_AB00_0000;

  logic [24:0] multiplicand_wide;
  logic [24:0] selected [DIGITS];
  logic [WIDTH-1:0] row [DIGITS+1];
  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];

  assign multiplicand_wide = {multiplicand[23], multiplicand};

  // partial product rows, sign bit inverted
  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    assign selected[k] = (({25{digit_one[k]}} & multiplicand_wide) | ({25{digit_two[k]}} & {multiplicand_wide[23:0], 1'b0})) ^ {25{digit_negative[k]}};
    if (k == 0) begin : g_first
      assign row[k] = {{(WIDTH-25){1'b0}}, ~selected[k][24], selected[k][23:0]};
    end else begin : g_shifted
      assign row[k] = {{(WIDTH-25-2*k){1'b0}}, ~selected[k][24], selected[k][23:0], {(2*k){1'b0}}};
    end
  end

  // negation carries sit in the free low bits of the constant row
  for (genvar b = 0; b < WIDTH; b++) begin : g_constant
    if (b < 2*DIGITS && b % 2 == 0) begin : g_negative
      assign row[DIGITS][b] = digit_negative[b/2];
    end else begin : g_fixed
      assign row[DIGITS][b] = SIGN_CONSTANT[b];
    end
  end

  // wallace tree, 13 rows to 2
  for (genvar g = 0; g < 4; g++) begin : g_level1
    ec_engine_compressor #(.WIDTH(WIDTH)) u_csa (
      .in_a  (row[3*g]),
      .in_b  (row[3*g+1]),
      .in_c  (row[3*g+2]),
      .sum   (level1[2*g]),
      .carry (level1[2*g+1])
    );
  end
  assign level1[8] = row[12];

  for (genvar g = 0; g < 3; g++) begin : g_level2
    ec_engine_compressor #(.WIDTH(WIDTH)) u_csa (
      .in_a  (level1[3*g]),
      .in_b  (level1[3*g+1]),
      .in_c  (level1[3*g+2]),
      .sum   (level2[2*g]),
      .carry (level2[2*g+1])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    ec_engine_compressor #(.WIDTH(WIDTH)) u_csa (
      .in_a  (level2[3*g]),
      .in_b  (level2[3*g+1]),
      .in_c  (level2[3*g+2]),
      .sum   (level3[2*g]),
      .carry (level3[2*g+1])
    );
  end

  ec_engine_compressor #(.WIDTH(WIDTH)) u_level4 (
    .in_a  (level3[0]),
    .in_b  (level3[1]),
    .in_c  (level3[2]),
    .sum   (level4[0]),
    .carry (level4[1])
  );
  assign level4[2] = level3[3];

  ec_engine_compressor #(.WIDTH(WIDTH)) u_level5 (
    .in_a  (level4[0]),
    .in_b  (level4[1]),
    .in_c  (level4[2]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
