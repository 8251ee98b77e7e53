module ec_engine (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wake,
  input  logic         req_valid,
  input  logic [8:0]   req_subband,
  input  logic [95:0]  req_x,
  input  logic [3:0]   req_lambda,
  input  logic [22:0]  delta,
  input  logic         cfg_valid,
  output logic         gain_valid,
  output logic [8:0]   gain_subband,
  output logic [1:0]   gain_beat,
  output logic [47:0]  gain_data,
  output logic         ready,
  output logic         update_done,
  output logic         req_drop,
  output logic         req_refused,

  // covariance store
  output logic         cov_wake,
  output logic         cov_read,
  output logic         cov_write,
  output logic [8:0]   cov_subband,
  output logic [383:0] cov_write_data,
  input  logic [383:0] cov_read_data,
  input  logic         cov_ready
);

  localparam logic [5:0] SLOT_LAST = 6'd39;
  localparam logic [5:0] SLOT_DECIDE = 6'd35;

  localparam logic [2:0] KIND_PI = 3'd0;
  localparam logic [2:0] KIND_ALPHA = 3'd1;
  localparam logic [2:0] KIND_GAIN = 3'd2;
  localparam logic [2:0] KIND_DIAGONAL = 3'd3;
  localparam logic [2:0] KIND_CROSS = 3'd4;

  // rounding offsets preloaded into the accumulator
  localparam logic [48:0] ROUND_PI = 49'd1 << 13;
  localparam logic [48:0] ROUND_ALPHA = 49'd1 << 12;
  localparam logic [48:0] ROUND_GAIN = 49'd1 << 19;

  // regional clock gate
  logic gated_clk;
  logic gate_enable;
  logic gate_enable_next;
  logic busy;
  logic [1:0] queue_count;

  assign gate_enable_next = wake || req_valid || (queue_count != 2'd0) || busy || !cfg_valid || !cov_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= gate_enable_next;
    end
  end

  ec_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign ready = cov_ready;

  // request queue
  logic        queue_push;
  logic        queue_pop;
  logic [8:0]  head_subband;
  logic [95:0] head_reference;
  logic [3:0]  head_lambda;

  assign queue_push = req_valid && cov_ready && ((queue_count != 2'd2) || queue_pop);

  ec_engine_queue u_queue (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .push           (queue_push),
    .push_subband   (req_subband),
    .push_reference (req_x),
    .push_lambda    (req_lambda),
    .pop            (queue_pop),
    .count          (queue_count),
    .head_subband   (head_subband),
    .head_reference (head_reference),
    .head_lambda    (head_lambda)
  );

  // every request not queued, also before the covariance store is ready,
  // goes to the ports' logs; only those that found the queue full count
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      req_drop <= 1'b0;
      req_refused <= 1'b0;
    end else begin
      req_drop <= req_valid && cov_ready && !queue_push;
      req_refused <= req_valid && !queue_push;
    end
  end

  // slot sequencer
  logic [5:0]  slot;
  logic        hazard;
  logic        start;
  logic        next_valid;
  logic [8:0]  next_subband;
  logic [3:0]  next_lambda;
  logic        newer_valid;
  logic [8:0]  newer_subband;
  logic [3:0]  newer_lambda;
  logic        older_valid;
  logic [8:0]  older_subband;
  logic [3:0]  older_lambda;
  logic [95:0] reference;
  logic        pi_bank;

  // both subbands in flight still have a write of P ahead of the next read
  assign hazard = (newer_valid && (head_subband == newer_subband)) || (older_valid && (head_subband == older_subband));
  assign start = (slot == SLOT_DECIDE) && (queue_count != 2'd0) && !hazard;
  assign queue_pop = start;
  assign busy = next_valid || newer_valid || older_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot <= SLOT_DECIDE;
    end else if (!busy && !start) begin
      slot <= SLOT_DECIDE;
    end else if (slot == SLOT_LAST) begin
      slot <= '0;
    end else begin
      slot <= slot + 6'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      newer_valid <= 1'b0;
      older_valid <= 1'b0;
      pi_bank <= 1'b0;
    end else if (start) begin
      next_valid <= 1'b1;
    end else if (slot == SLOT_LAST) begin
      next_valid <= 1'b0;
      newer_valid <= next_valid;
      older_valid <= newer_valid;
      pi_bank <= !pi_bank;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      next_subband <= head_subband;
      next_lambda <= head_lambda;
      reference <= head_reference;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot == SLOT_LAST) begin
      newer_subband <= next_subband;
      newer_lambda <= next_lambda;
      older_subband <= newer_subband;
      older_lambda <= newer_lambda;
    end
  end

  // store accesses: newer read at 37, older read at 20, older write at 38
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cov_wake <= 1'b0;
      cov_read <= 1'b0;
      cov_write <= 1'b0;
      update_done <= 1'b0;
    end else begin
      cov_wake <= (older_valid && ((slot == 6'd18) || (slot == 6'd19) || (slot == 6'd36))) || start || ((slot == 6'd36) && next_valid);
      cov_read <= (older_valid && (slot == 6'd19)) || (next_valid && (slot == 6'd36));
      cov_write <= older_valid && (slot == 6'd37);
      update_done <= older_valid && (slot == 6'd37);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot == 6'd36) begin
      cov_subband <= next_subband;
    end else if ((slot == 6'd19) || (slot == 6'd37)) begin
      cov_subband <= older_subband;
    end
  end

  // operation plan, two cycles ahead of the multiply stage
  logic [5:0] plan_cycle;
  logic       plan_newer;
  logic       plan_valid;
  logic [2:0] plan_kind;
  logic [1:0] plan_row;
  logic [1:0] plan_column;
  logic [3:0] plan_field;
  logic       plan_first;
  logic       plan_last;
  logic [2:0] plan_pair;

  assign plan_cycle = (slot >= 6'd38) ? (slot - 6'd38) : (slot + 6'd2);
  assign plan_newer = (slot >= 6'd38) ? next_valid : newer_valid;
  assign plan_pair = 3'(plan_cycle - 6'd28);

  always_comb begin
    plan_valid = 1'b0;
    plan_kind = KIND_PI;
    plan_row = plan_cycle[3:2];
    plan_column = plan_cycle[1:0];
    plan_first = 1'b0;
    plan_last = 1'b0;
    if (plan_cycle < 6'd16) begin
      plan_valid = plan_newer;
      plan_first = (plan_cycle[1:0] == 2'd0);
      plan_last = (plan_cycle[1:0] == 2'd3);
    end else if (plan_cycle < 6'd20) begin
      plan_valid = plan_newer;
      plan_kind = KIND_ALPHA;
      plan_row = plan_cycle[1:0];
      plan_first = (plan_cycle[1:0] == 2'd0);
      plan_last = (plan_cycle[1:0] == 2'd3);
    end else if (plan_cycle < 6'd24) begin
      plan_valid = older_valid;
      plan_kind = KIND_GAIN;
      plan_row = plan_cycle[1:0];
    end else if (plan_cycle < 6'd28) begin
      plan_valid = older_valid;
      plan_kind = KIND_DIAGONAL;
      plan_row = plan_cycle[1:0];
      plan_column = plan_cycle[1:0];
    end else if (plan_cycle < 6'd34) begin
      plan_valid = older_valid;
      plan_kind = KIND_CROSS;
      case (plan_pair)
        3'd0: begin
          plan_row = 2'd0;
          plan_column = 2'd1;
        end
        3'd1: begin
          plan_row = 2'd0;
          plan_column = 2'd2;
        end
        3'd2: begin
          plan_row = 2'd0;
          plan_column = 2'd3;
        end
        3'd3: begin
          plan_row = 2'd1;
          plan_column = 2'd2;
        end
        3'd4: begin
          plan_row = 2'd1;
          plan_column = 2'd3;
        end
        default: begin
          plan_row = 2'd2;
          plan_column = 2'd3;
        end
      endcase
    end

    // covariance field index, diagonal j at j and pair real parts at 4 to 14
    case ({plan_row, plan_column})
      4'b0001, 4'b0100: plan_field = 4'd4;
      4'b0010, 4'b1000: plan_field = 4'd6;
      4'b0011, 4'b1100: plan_field = 4'd8;
      4'b0110, 4'b1001: plan_field = 4'd10;
      4'b0111, 4'b1101: plan_field = 4'd12;
      4'b1011, 4'b1110: plan_field = 4'd14;
      default: plan_field = {2'b00, plan_row};
    endcase
  end

  // control pipeline: select, multiply, product, sum, accumulator, result
  logic       select_valid;
  logic [2:0] select_kind;
  logic [1:0] select_row;
  logic [1:0] select_column;
  logic [3:0] select_field;
  logic       select_first;
  logic       select_last;

  logic       op_valid;
  logic [2:0] op_kind;
  logic [1:0] op_row;
  logic [1:0] op_column;
  logic [3:0] op_field;
  logic       op_first;
  logic       op_last;

  logic       product_valid;
  logic [2:0] product_kind;
  logic [1:0] product_row;
  logic [1:0] product_column;
  logic [3:0] product_field;
  logic       product_first;
  logic       product_last;

  logic       sum_stage_valid;
  logic [2:0] sum_kind;
  logic [1:0] sum_row;
  logic [1:0] sum_column;
  logic [3:0] sum_field;
  logic       sum_last;

  logic       acc_valid;
  logic [2:0] acc_kind;
  logic [1:0] acc_row;
  logic [1:0] acc_column;
  logic [3:0] acc_field;
  logic       acc_last;

  logic       result_valid;
  logic [2:0] result_kind;
  logic [1:0] result_row;
  logic [1:0] result_column;
  logic [3:0] result_field;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      op_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_stage_valid <= 1'b0;
      acc_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      select_valid <= plan_valid;
      op_valid <= select_valid;
      product_valid <= op_valid;
      sum_stage_valid <= product_valid;
      acc_valid <= sum_stage_valid;
      result_valid <= acc_valid && ((acc_kind == KIND_DIAGONAL) || (acc_kind == KIND_CROSS));
    end
  end

  always_ff @(posedge gated_clk) begin
    select_kind <= plan_kind;
    select_row <= plan_row;
    select_column <= plan_column;
    select_field <= plan_field;
    select_first <= plan_first;
    select_last <= plan_last;
    op_kind <= select_kind;
    op_row <= select_row;
    op_column <= select_column;
    op_field <= select_field;
    op_first <= select_first;
    op_last <= select_last;
    product_kind <= op_kind;
    product_row <= op_row;
    product_column <= op_column;
    product_field <= op_field;
    product_first <= op_first;
    product_last <= op_last;
    sum_kind <= product_kind;
    sum_row <= product_row;
    sum_column <= product_column;
    sum_field <= product_field;
    sum_last <= product_last;
    acc_kind <= sum_kind;
    acc_row <= sum_row;
    acc_column <= sum_column;
    acc_field <= sum_field;
    acc_last <= sum_last;
    result_kind <= acc_kind;
    result_row <= acc_row;
    result_column <= acc_column;
    result_field <= acc_field;
  end

  // covariance fields of the store's read register
  logic [23:0] field [16];

  for (genvar f = 0; f < 16; f++) begin : g_field
    assign field[f] = cov_read_data[24*f +: 24];
  end

  // pi (two banks, newer and older) and gain registers
  logic [23:0] pi_re [2][4];
  logic [23:0] pi_im [2][4];
  logic [23:0] gain_re [4];
  logic [23:0] gain_im [4];
  logic [23:0] pi_re_next;
  logic [23:0] pi_im_next;
  logic [23:0] gain_re_next;
  logic [23:0] gain_im_next;
  logic        capture_pi;
  logic        capture_gain;
  // verilator lint_off UNUSEDSIGNAL
  logic [48:0] acc_re;
  logic [48:0] acc_im;
  // verilator lint_on UNUSEDSIGNAL
  logic [23:0] quotient;
  logic        reciprocal_busy;
  logic        reciprocal_done;

  // operand select
  logic [23:0] a_re;
  logic [23:0] a_im;
  logic [23:0] b_re;
  logic [23:0] b_im;
  logic        conjugate;
  logic        negate;
  logic [1:0]  x_index;
  logic        select_bank;
  logic        forward_gain;
  logic        forward_pi;

  // results formed in the capture stage this cycle are forwarded to the operands
  assign forward_gain = capture_gain && (acc_row == select_row);
  assign forward_pi = capture_pi && (acc_row == select_row);
  assign x_index = (select_kind == KIND_PI) ? select_column : select_row;
  assign select_bank = (select_kind == KIND_ALPHA) ? pi_bank : !pi_bank;

  always_comb begin
    case (select_kind)
      KIND_PI, KIND_ALPHA: begin
        a_re = 24'($signed(reference[24*x_index +: 12]));
        a_im = 24'($signed(reference[24*x_index + 12 +: 12]));
      end
      KIND_GAIN: begin
        a_re = quotient;
        a_im = '0;
      end
      default: begin
        if (forward_gain) begin
          a_re = gain_re_next;
          a_im = gain_im_next;
        end else begin
          a_re = gain_re[select_row];
          a_im = gain_im[select_row];
        end
      end
    endcase
  end

  always_comb begin
    if (select_kind == KIND_PI) begin
      b_re = field[select_field];
      b_im = (select_row == select_column) ? 24'd0 : field[select_field + 4'd1];
    end else if ((select_kind == KIND_ALPHA) && forward_pi) begin
      b_re = pi_re_next;
      b_im = pi_im_next;
    end else if ((select_kind == KIND_ALPHA) || (select_kind == KIND_GAIN)) begin
      b_re = pi_re[select_bank][select_row];
      b_im = pi_im[select_bank][select_row];
    end else begin
      b_re = pi_re[select_bank][select_column];
      b_im = pi_im[select_bank][select_column];
    end
  end

  // pi below the diagonal takes conj(P_ji), and alpha and the P update take conj(pi)
  assign conjugate = (select_kind != KIND_GAIN) && ((select_kind != KIND_PI) || (select_row > select_column));
  assign negate = (select_kind == KIND_DIAGONAL) || (select_kind == KIND_CROSS);

  // accumulator start, one cycle after the multiply stage
  logic        accumulate;
  logic [48:0] base_re;
  logic [48:0] base_im;

  assign accumulate = ((product_kind == KIND_PI) || (product_kind == KIND_ALPHA)) && !product_first;

  // P - rnd(t, 19) = (P * 2^19 + 2^18 - 1 - t) >> 19, with -t formed by the multiplier
  always_comb begin
    case (product_kind)
      KIND_PI: begin
        base_re = ROUND_PI;
        base_im = ROUND_PI;
      end
      KIND_ALPHA: begin
        base_re = ROUND_ALPHA;
        base_im = ROUND_ALPHA;
      end
      KIND_GAIN: begin
        base_re = ROUND_GAIN;
        base_im = ROUND_GAIN;
      end
      default: begin
        base_re = {{6{field[product_field][23]}}, field[product_field], 1'b0, 18'h3FFFF};
        base_im = {{6{field[product_field + 4'd1][23]}}, field[product_field + 4'd1], 1'b0, 18'h3FFFF};
      end
    endcase
  end

  ec_cmac u_cmac (
    .clk        (gated_clk),
    .load       (select_valid),
    .conjugate  (conjugate),
    .negate     (negate),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (b_re),
    .b_im       (b_im),
    .accumulate (accumulate),
    .base_re    (base_re),
    .base_im    (base_im),
    .acc_re     (acc_re),
    .acc_im     (acc_im)
  );

  // pi and gain capture from the accumulator
  ec_engine_saturate #(.WIDTH(49), .SHIFT(14)) u_pi_re (
    .value  (acc_re),
    .result (pi_re_next)
  );

  ec_engine_saturate #(.WIDTH(49), .SHIFT(14)) u_pi_im (
    .value  (acc_im),
    .result (pi_im_next)
  );

  ec_engine_saturate #(.WIDTH(49), .SHIFT(20)) u_gain_re (
    .value  (acc_re),
    .result (gain_re_next)
  );

  ec_engine_saturate #(.WIDTH(49), .SHIFT(20)) u_gain_im (
    .value  (acc_im),
    .result (gain_im_next)
  );

  assign capture_pi = acc_valid && (acc_kind == KIND_PI) && acc_last;
  assign capture_gain = acc_valid && (acc_kind == KIND_GAIN);

  always_ff @(posedge gated_clk) begin
    if (capture_pi) begin
      pi_re[pi_bank][acc_row] <= pi_re_next;
      pi_im[pi_bank][acc_row] <= pi_im_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (capture_gain) begin
      gain_re[acc_row] <= gain_re_next;
      gain_im[acc_row] <= gain_im_next;
    end
  end

  // gain broadcast, beat j in the cycle after k_j is formed
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
      gain_subband <= '0;
      gain_beat <= '0;
      gain_data <= '0;
    end else begin
      gain_valid <= capture_gain;
      if (capture_gain) begin
        gain_subband <= older_subband;
        gain_beat <= acc_row;
        gain_data <= {gain_im_next, gain_re_next};
      end
    end
  end

  // alpha = min(2^24 - 1, lam + max(0, rnd(a, 13))), lam = 2^18 - 2^(18-L)
  logic [35:0] alpha_round;
  logic [18:0] lambda_value;
  logic [35:0] alpha_sum;
  logic [23:0] alpha;
  logic        reciprocal_start;

  assign alpha_round = acc_re[48:13];
  assign lambda_value = (19'd1 << 18) - ((19'd1 << 18) >> newer_lambda);
  assign alpha_sum = {17'd0, lambda_value} + (alpha_round[35] ? 36'd0 : alpha_round);
  assign alpha = (alpha_sum[35:24] != 12'd0) ? 24'hFFFFFF : alpha_sum[23:0];
  assign reciprocal_start = acc_valid && (acc_kind == KIND_ALPHA) && acc_last;

  ec_reciprocal u_reciprocal (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (reciprocal_start),
    .divisor  (alpha),
    .busy     (reciprocal_busy),
    .done     (reciprocal_done),
    .quotient (quotient)
  );

  // P update: M = acc >> 19, D = M + (M >>> L), both under 2^29 in magnitude
  logic [29:0] m_re_next;
  logic [29:0] m_im_next;
  logic [29:0] d_re_next;
  logic [29:0] d_im_next;
  logic [29:0] m_re;
  logic [29:0] m_im;
  logic [29:0] d_re;
  logic [29:0] d_im;
  logic [22:0] delta_q;

  assign m_re_next = acc_re[48:19];
  assign m_im_next = acc_im[48:19];
  assign d_re_next = m_re_next + 30'($signed(m_re_next) >>> older_lambda);
  assign d_im_next = m_im_next + 30'($signed(m_im_next) >>> older_lambda);

  always_ff @(posedge gated_clk) begin
    delta_q <= delta;
    if (acc_valid) begin
      m_re <= m_re_next;
      m_im <= m_im_next;
      d_re <= d_re_next;
      d_im <= d_im_next;
    end
  end

  // hold rule and clamps
  logic [3:0]  hold;
  logic        hold_now;
  logic        hold_pair;
  logic        m_above_delta;
  logic [23:0] diagonal_value;
  logic [23:0] cross_re;
  logic [23:0] cross_im;

  assign hold_now = $signed(d_re) > $signed({7'd0, delta_q});
  assign m_above_delta = $signed(m_re) > $signed({7'd0, delta_q});
  assign hold_pair = hold[result_row] || hold[result_column];

  always_comb begin
    if (hold_now) begin
      diagonal_value = m_above_delta ? {1'b0, delta_q} : m_re[23:0];
    end else begin
      diagonal_value = d_re[29] ? 24'd0 : d_re[23:0];
    end
  end

  ec_engine_saturate #(.WIDTH(30), .SHIFT(0)) u_cross_re (
    .value  (hold_pair ? m_re : d_re),
    .result (cross_re)
  );

  ec_engine_saturate #(.WIDTH(30), .SHIFT(0)) u_cross_im (
    .value  (hold_pair ? m_im : d_im),
    .result (cross_im)
  );

  always_ff @(posedge gated_clk) begin
    if (result_valid && (result_kind == KIND_DIAGONAL)) begin
      hold[result_column] <= hold_now;
    end
  end

  // write-back word by constant field selects; a variable part-select of the
  // 384-bit word became a wide shift that the mutant simulation got wrong
  always_ff @(posedge gated_clk) begin
    for (int f = 0; f < 16; f++) begin
      if (result_valid && (result_kind == KIND_DIAGONAL) && (result_field == 4'(f))) begin
        cov_write_data[24*f +: 24] <= diagonal_value;
      end else if (result_valid && (result_kind != KIND_DIAGONAL) && (result_field == 4'(f))) begin
        cov_write_data[24*f +: 24] <= cross_re;
      end else if (result_valid && (result_kind != KIND_DIAGONAL) && (result_field + 4'd1 == 4'(f))) begin
        cov_write_data[24*f +: 24] <= cross_im;
      end
    end
  end

  // checks
  reciprocal_in_time: assert property (@(posedge gated_clk) disable iff (!rst_n) (select_valid && (select_kind == KIND_GAIN)) |-> reciprocal_done);
  reciprocal_free: assert property (@(posedge gated_clk) disable iff (!rst_n) reciprocal_start |-> !reciprocal_busy);
  drop_reported: assert property (@(posedge gated_clk) disable iff (!rst_n) (req_valid && cov_ready && !queue_push) |=> req_drop);
  queue_bounded: assert property (@(posedge gated_clk) disable iff (!rst_n) (queue_count <= 2'd2) && !(queue_push && !queue_pop && (queue_count == 2'd2)));
  request_sees_clock: assert property (@(posedge core_clk) disable iff (!rst_n) req_valid |-> gate_enable);

endmodule
