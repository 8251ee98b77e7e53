module ec_cancel
  import ec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // tone at the head of the FIFO
  input  logic         head_valid,
  input  logic [59:0]  head_data,
  output logic         issue,
  output logic         squash,
  output logic         commit,

  // reference lookup
  output logic [11:0]  lookup_index,
  input  logic         lookup_hit,
  input  logic         lookup_passed,
  input  logic [95:0]  lookup_data,
  input  logic         lookup_update,

  // coefficients, two cycles after the prefetch
  output logic         prefetch_valid,
  output logic [8:0]   prefetch_subband,
  input  logic [127:0] coef_data,

  // entry into the output register and error for adaptation
  input  logic         adapt,
  output logic         commit_valid,
  output logic [8:0]   commit_subband,
  output logic         error_valid,
  output logic [8:0]   error_subband,
  output logic [23:0]  error_i,
  output logic [23:0]  error_q,

  // cleaned tones
  output logic         clean_valid,
  input  logic         clean_ready,
  output logic [23:0]  clean_i,
  output logic [23:0]  clean_q,
  output logic [11:0]  clean_index,
  output logic         stat_uncancelled,
  output logic         busy
);

  // a complex product needs COEF_WIDTH + 12 bits and four of them two more
  localparam int ACC_WIDTH = COEF_WIDTH + 15;
  localparam int DIFF_WIDTH = 29;
  localparam logic signed [ACC_WIDTH-1:0] ROUND = ACC_WIDTH'(1) <<< (COEF_FRAC - 1);

  localparam logic signed [DIFF_WIDTH-1:0] CLEAN_MAX = DIFF_WIDTH'((2 ** 23) - 1);
  localparam logic signed [DIFF_WIDTH-1:0] CLEAN_MIN = -DIFF_WIDTH'(2 ** 23);

  function automatic logic [23:0] saturate(input logic signed [DIFF_WIDTH-1:0] value);
    if (value > CLEAN_MAX) begin
      return 24'h7fffff;
    end else if (value < CLEAN_MIN) begin
      return 24'h800000;
    end else begin
      return value[23:0];
    end
  endfunction

  // stage[k] marks a tone issued k cycles ago
  logic [11:1] stage;
  logic [1:0]  spacing;
  logic        arrive;

  // issue context, held until the first MAC issue
  logic [23:0] issue_i;
  logic [23:0] issue_q;
  logic [11:0] issue_index;
  logic        issue_cancel;
  logic        issue_update;
  logic [95:0] issue_x;

  // MAC context, terms 1 to 3
  logic [6*COEF_WIDTH-1:0] mac_w;
  logic [71:0] mac_x;
  logic [23:0] mac_i;
  logic [23:0] mac_q;
  logic [11:0] mac_index;
  logic        mac_cancel;
  logic        mac_update;

  // accumulate context
  logic [23:0] sum_i;
  logic [23:0] sum_q;
  logic [11:0] sum_index;
  logic        sum_cancel;
  logic        sum_update;

  // multiplier pipeline
  logic [2*COEF_WIDTH-1:0]      next_w;
  logic [23:0]                  next_x;
  logic signed [COEF_WIDTH-1:0] operand_w_i;
  logic signed [COEF_WIDTH-1:0] operand_w_q;
  logic signed [11:0]           operand_x_i;
  logic signed [11:0]           operand_x_q;
  logic signed [COEF_WIDTH+11:0] product_ii;
  logic signed [COEF_WIDTH+11:0] product_qq;
  logic signed [COEF_WIDTH+11:0] product_iq;
  logic signed [COEF_WIDTH+11:0] product_qi;
  logic signed [COEF_WIDTH+12:0] term_i;
  logic signed [COEF_WIDTH+12:0] term_q;
  logic signed [ACC_WIDTH-1:0]  acc_i;
  logic signed [ACC_WIDTH-1:0]  acc_q;

  // subtract and saturate
  logic signed [DIFF_WIDTH-1:0] diff_i;
  logic signed [DIFF_WIDTH-1:0] diff_q;
  logic [11:0]                  result_index;
  logic                         result_cancel;
  logic                         result_update;

  // issue, at most one tone every four cycles
  assign lookup_index = head_data[59:48];
  assign arrive = stage[11];
  assign squash = arrive && clean_valid;
  assign commit = arrive && !clean_valid;
  assign issue = head_valid && (spacing == 2'd0) && !squash && (lookup_hit || lookup_passed);

  always_ff @(posedge clk) begin
    if (!rst_n || squash) begin
      stage <= '0;
    end else begin
      stage <= {stage[10:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= '0;
      prefetch_valid <= 1'b0;
    end else begin
      if (issue) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
      prefetch_valid <= issue && lookup_hit;
    end
  end

  // an uncancelled tone runs through with x = 0, so it leaves as y
  always_ff @(posedge clk) begin
    if (issue) begin
      issue_i <= head_data[23:0];
      issue_q <= head_data[47:24];
      issue_index <= lookup_index;
      issue_cancel <= lookup_hit;
      issue_update <= lookup_hit && lookup_update;
      issue_x <= lookup_hit ? lookup_data : '0;
      prefetch_subband <= lookup_index[11:3];
    end
  end

  // coefficients arrive with stage 3: term 0 goes straight to the
  // multiplier and terms 1 to 3 are kept
  always_ff @(posedge clk) begin
    if (stage[3]) begin
      for (int j = 0; j < 6; j++) begin
        mac_w[COEF_WIDTH*j +: COEF_WIDTH] <= issue_cancel ? coef_data[32 + 16*j +: COEF_WIDTH] : '0;
      end
      mac_x <= issue_x[95:24];
      mac_i <= issue_i;
      mac_q <= issue_q;
      mac_index <= issue_index;
      mac_cancel <= issue_cancel;
      mac_update <= issue_update;
    end
  end

  // MAC issue, one term a cycle in stages 3 to 6
  always_comb begin
    if (stage[3]) begin
      next_w = issue_cancel ? {coef_data[16 +: COEF_WIDTH], coef_data[0 +: COEF_WIDTH]} : '0;
      next_x = issue_x[23:0];
    end else if (stage[4]) begin
      next_w = mac_w[0 +: 2*COEF_WIDTH];
      next_x = mac_x[23:0];
    end else if (stage[5]) begin
      next_w = mac_w[2*COEF_WIDTH +: 2*COEF_WIDTH];
      next_x = mac_x[47:24];
    end else begin
      next_w = mac_w[4*COEF_WIDTH +: 2*COEF_WIDTH];
      next_x = mac_x[71:48];
    end
  end

  always_ff @(posedge clk) begin
    if (|stage[6:3]) begin
      operand_w_i <= next_w[0 +: COEF_WIDTH];
      operand_w_q <= next_w[COEF_WIDTH +: COEF_WIDTH];
      operand_x_i <= next_x[11:0];
      operand_x_q <= next_x[23:12];
    end
  end

  // multiply, combine, accumulate
  always_ff @(posedge clk) begin
    product_ii <= operand_w_i * operand_x_i;
    product_qq <= operand_w_q * operand_x_q;
    product_iq <= operand_w_i * operand_x_q;
    product_qi <= operand_w_q * operand_x_i;
    term_i <= (COEF_WIDTH+13)'(product_ii) - (COEF_WIDTH+13)'(product_qq);
    term_q <= (COEF_WIDTH+13)'(product_iq) + (COEF_WIDTH+13)'(product_qi);
  end

  // the rounding constant seeds the sum, so rounding is a plain shift later
  always_ff @(posedge clk) begin
    if (stage[6]) begin
      acc_i <= ROUND + ACC_WIDTH'(term_i);
      acc_q <= ROUND + ACC_WIDTH'(term_q);
    end else if (|stage[9:7]) begin
      acc_i <= acc_i + ACC_WIDTH'(term_i);
      acc_q <= acc_q + ACC_WIDTH'(term_q);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      sum_i <= mac_i;
      sum_q <= mac_q;
      sum_index <= mac_index;
      sum_cancel <= mac_cancel;
      sum_update <= mac_update;
    end
  end

  // subtract
  always_ff @(posedge clk) begin
    if (stage[10]) begin
      diff_i <= DIFF_WIDTH'(signed'(sum_i)) - DIFF_WIDTH'(acc_i >>> COEF_FRAC);
      diff_q <= DIFF_WIDTH'(signed'(sum_q)) - DIFF_WIDTH'(acc_q >>> COEF_FRAC);
      result_index <= sum_index;
      result_cancel <= sum_cancel;
      result_update <= sum_update;
    end
  end

  // output register: a tone arriving while it is occupied is squashed with
  // every younger tone and issued again from the replay buffer; only the
  // clean_valid register sees clean_ready, so a tone arriving in the cycle
  // the consumer takes the previous one is squashed too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_valid <= 1'b0;
      commit_valid <= 1'b0;
      stat_uncancelled <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      clean_valid <= clean_valid ? !clean_ready : commit;
      commit_valid <= commit;
      stat_uncancelled <= commit && !result_cancel;
      error_valid <= commit && result_cancel && result_update && adapt;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      clean_i <= saturate(diff_i);
      clean_q <= saturate(diff_q);
      clean_index <= result_index;
    end
  end

  // entry and error, the cycle after entry, from the output register
  assign commit_subband = clean_index[11:3];
  assign error_subband = clean_index[11:3];
  assign error_i = clean_i;
  assign error_q = clean_q;

  assign busy = (|stage) || prefetch_valid || clean_valid || commit_valid || error_valid || stat_uncancelled;

endmodule
