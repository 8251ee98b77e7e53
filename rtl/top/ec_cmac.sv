module ec_cmac (
  input  logic        clk,

  // operands, registered here
  input  logic        load,
  input  logic        conjugate,
  input  logic        negate,
  input  logic [23:0] a_re,
  input  logic [23:0] a_im,
  input  logic [23:0] b_re,
  input  logic [23:0] b_im,

  // accumulator start, given in the cycle of the final product add
  input  logic        accumulate,
  input  logic [48:0] base_re,
  input  logic [48:0] base_im,

  // accumulator
  output logic [48:0] acc_re,
  output logic [48:0] acc_im
);

  // operand registers, b kept as booth digits with conj(b) and -b folded into their signs
  logic [11:0] b_re_one;
  logic [11:0] b_re_two;
  logic [11:0] b_re_negative;
  logic [11:0] b_im_one;
  logic [11:0] b_im_two;
  logic [11:0] b_im_negative;

  ec_engine_booth u_booth_re (
    .value    (b_re),
    .negate   (negate),
    .one      (b_re_one),
    .two      (b_re_two),
    .negative (b_re_negative)
  );

  ec_engine_booth u_booth_im (
    .value    (b_im),
    .negate   (negate ^ conjugate),
    .one      (b_im_one),
    .two      (b_im_two),
    .negative (b_im_negative)
  );

  logic [23:0] operand_a_re;
  logic [23:0] operand_a_im;
  logic [11:0] operand_re_one;
  logic [11:0] operand_re_two;
  logic [11:0] operand_re_negative;
  logic [11:0] operand_im_one;
  logic [11:0] operand_im_two;
  logic [11:0] operand_im_negative;

  always_ff @(posedge clk) begin
    if (load) begin
      operand_a_re <= a_re;
      operand_a_im <= a_im;
      operand_re_one <= b_re_one;
      operand_re_two <= b_re_two;
      operand_re_negative <= b_re_negative;
      operand_im_one <= b_im_one;
      operand_im_two <= b_im_two;
      operand_im_negative <= b_im_negative;
    end
  end

  // stage 1: four real products in carry-save form
  logic [48:0] rr_sum;
  logic [48:0] rr_carry;
  logic [48:0] qq_sum;
  logic [48:0] qq_carry;
  logic [48:0] rq_sum;
  logic [48:0] rq_carry;
  logic [48:0] qr_sum;
  logic [48:0] qr_carry;

  ec_engine_multiplier u_mul_rr (
    .multiplicand   (operand_a_re),
    .digit_one      (operand_re_one),
    .digit_two      (operand_re_two),
    .digit_negative (operand_re_negative),
    .sum            (rr_sum),
    .carry          (rr_carry)
  );

  ec_engine_multiplier u_mul_qq (
    .multiplicand   (operand_a_im),
    .digit_one      (operand_im_one),
    .digit_two      (operand_im_two),
    .digit_negative (operand_im_negative),
    .sum            (qq_sum),
    .carry          (qq_carry)
  );

  ec_engine_multiplier u_mul_rq (
    .multiplicand   (operand_a_re),
    .digit_one      (operand_im_one),
    .digit_two      (operand_im_two),
    .digit_negative (operand_im_negative),
    .sum            (rq_sum),
    .carry          (rq_carry)
  );

  ec_engine_multiplier u_mul_qr (
    .multiplicand   (operand_a_im),
    .digit_one      (operand_re_one),
    .digit_two      (operand_re_two),
    .digit_negative (operand_re_negative),
    .sum            (qr_sum),
    .carry          (qr_carry)
  );

  // the stages after the operands load every cycle, so no enable sits in front of their registers
  logic [48:0] partial_rr_sum;
  logic [48:0] partial_rr_carry;
  logic [48:0] partial_qq_sum;
  logic [48:0] partial_qq_carry;
  logic [48:0] partial_rq_sum;
  logic [48:0] partial_rq_carry;
  logic [48:0] partial_qr_sum;
  logic [48:0] partial_qr_carry;

  always_ff @(posedge clk) begin
    partial_rr_sum <= rr_sum;
    partial_rr_carry <= rr_carry;
    partial_qq_sum <= qq_sum;
    partial_qq_carry <= qq_carry;
    partial_rq_sum <= rq_sum;
    partial_rq_carry <= rq_carry;
    partial_qr_sum <= qr_sum;
    partial_qr_carry <= qr_carry;
  end

  // stage 2: re = rr - qq, im = qr + rq, one carry-propagate add each
  logic [48:0] re_sum1;
  logic [48:0] re_carry1;
  logic [48:0] re_sum2;
  // verilator lint_off UNUSEDSIGNAL
  logic [48:0] re_carry2;
  // verilator lint_on UNUSEDSIGNAL
  logic [48:0] im_sum1;
  logic [48:0] im_carry1;
  logic [48:0] im_sum2;
  logic [48:0] im_carry2;
  logic [48:0] product_re_next;
  logic [48:0] product_im_next;

  ec_engine_compressor #(.WIDTH(49)) u_re_csa1 (
    .in_a  (partial_rr_sum),
    .in_b  (partial_rr_carry),
    .in_c  (~partial_qq_sum),
    .sum   (re_sum1),
    .carry (re_carry1)
  );

  ec_engine_compressor #(.WIDTH(49)) u_re_csa2 (
    .in_a  (re_sum1),
    .in_b  (re_carry1),
    .in_c  (~partial_qq_carry),
    .sum   (re_sum2),
    .carry (re_carry2)
  );

  ec_engine_compressor #(.WIDTH(49)) u_im_csa1 (
    .in_a  (partial_qr_sum),
    .in_b  (partial_qr_carry),
    .in_c  (partial_rq_sum),
    .sum   (im_sum1),
    .carry (im_carry1)
  );

  ec_engine_compressor #(.WIDTH(49)) u_im_csa2 (
    .in_a  (im_sum1),
    .in_b  (im_carry1),
    .in_c  (partial_rq_carry),
    .sum   (im_sum2),
    .carry (im_carry2)
  );

  // the two inverted qq rows need +2, given as the free carry bit and the carry-in
  assign product_re_next = re_sum2 + {re_carry2[48:1], 1'b1} + 49'd1;
  assign product_im_next = im_sum2 + im_carry2;

  logic [48:0] product_re;
  logic [48:0] product_im;
  logic        start_accumulate;
  logic [48:0] start_re;
  logic [48:0] start_im;

  always_ff @(posedge clk) begin
    product_re <= product_re_next;
    product_im <= product_im_next;
    start_accumulate <= accumulate;
    start_re <= base_re;
    start_im <= base_im;
  end

  // stage 3: accumulate
  logic [48:0] addend_re;
  logic [48:0] addend_im;
  logic [48:0] sum_re;
  logic [48:0] sum_im;

  assign addend_re = start_accumulate ? acc_re : start_re;
  assign addend_im = start_accumulate ? acc_im : start_im;
  assign sum_re = addend_re + product_re;
  assign sum_im = addend_im + product_im;

  always_ff @(posedge clk) begin
    acc_re <= sum_re;
    acc_im <= sum_im;
  end

endmodule
