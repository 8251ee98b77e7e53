module ec_coef_update
  import ec_pkg::*;
(
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         init_done,
  input  logic         prefetch_valid,
  input  logic [8:0]   prefetch_subband,
  output logic         coef_valid,
  output logic [127:0] coef_data,
  input  logic         error_valid,
  input  logic [8:0]   error_subband,
  input  logic [23:0]  error_i,
  input  logic [23:0]  error_q,
  input  logic         commit_valid,
  input  logic [8:0]   commit_subband,
  input  logic         gain_valid,
  input  logic [8:0]   gain_subband,
  input  logic [1:0]   gain_beat,
  input  logic [47:0]  gain_data,
  input  logic         adapt,
  input  logic         drain,
  input  logic         ref_wrap,
  input  logic [1:0]   ref_symbol,
  input  logic         update_counted,
  input  logic [8:0]   update_subband,
  input  logic [1:0]   update_symbol,
  input  logic         update_dropped,
  input  logic [1:0]   output_symbol,
  input  logic         flush,
  output logic         busy,
  output logic         stat_update,
  output logic         stat_gain_drop,
  output logic         stat_error_drop
);

  localparam int SHIFT = 33 - COEF_FRAC;
  localparam int SUM_WIDTH = COEF_WIDTH + 4;
  localparam int GAIN_ENTRY = 9 + 4 * 48;
  localparam int ERROR_ENTRY = 9 + 48;
  localparam int WORD_WIDTH = 8 * COEF_WIDTH;
  localparam logic [COEF_WIDTH-1:0] COEF_MAX = COEF_WIDTH'((1 << (COEF_WIDTH - 1)) - 1);
  localparam logic [COEF_WIDTH-1:0] COEF_MIN = ~COEF_MAX;

  logic                          gain_valid_q;
  logic                          gain_adapt_q;
  logic [8:0]                    gain_subband_q;
  logic [1:0]                    gain_beat_q;
  logic [47:0]                   gain_data_q;
  logic [1:0]                    next_beat;
  logic [8:0]                    assembly_subband;
  logic [143:0]                  assembly_data;
  logic                          beat_accepted;
  logic                          gain_push;
  logic                          error_push;
  logic                          gain_ready;
  logic [GAIN_ENTRY-1:0]         gain_head;
  logic                          gain_overflow;
  logic                          error_ready;
  logic [ERROR_ENTRY-1:0]        error_head;
  logic                          error_overflow;
  logic [1:0]                    gain_age;
  logic [1:0]                    error_age;
  logic [1:0]                    gain_head_age;
  logic [1:0]                    error_head_age;
  logic                          error_waits;
  logic                          gain_match_unused;
  logic signed [11:0]            distance;
  logic                          paired;
  logic                          heads_moved;
  logic                          verdict_match;
  logic                          verdict_gain_stale;
  logic                          verdict_error_stale;
  logic                          start;
  logic                          gain_stale;
  logic                          error_stale;
  logic                          active;
  logic                          read_pending;
  logic                          write_pending;
  logic [2:0]                    step;
  logic [8:0]                    subband;
  logic [191:0]                  gain_terms;
  logic [47:0]                   error_term;
  logic                          commit_seen;
  logic [8:0]                    commit_last;
  logic [1:0]                    commit_last_symbol;
  logic                          visit_start;
  logic                          error_head_closed;
  logic                          gain_closed_unused;
  logic                          pair_open;
  logic                          commit_hold;
  logic                          write_request;
  logic [WORD_WIDTH-1:0]         word;
  logic                          bank_grant;
  logic [WORD_WIDTH-1:0]         bank_read_data;
  logic                          issue;
  logic [48:0]                   product_i;
  logic [48:0]                   product_q;
  logic [2*COEF_WIDTH-1:0]       field;
  logic                          log_clk;
  logic [7:0]                    log_valid;
  logic [2:0]                    log_ticks [8];
  logic [5:0]                    log_prescale;
  logic                          log_tick;
  logic [8:0]                    log_subband [8];
  logic [1:0]                    log_symbol [8];
  logic [7:0]                    log_match;
  logic [7:0]                    log_match_above;
  logic                          log_found;
  logic [1:0]                    log_found_symbol;
  logic                          gain_arrives;
  logic                          update_pending;
  logic [8:0]                    pending_subband;
  logic [1:0]                    pending_symbol;
  logic                          pending_dropped;
  logic                          update_logged;

  // Gain pins. Valid, beat and subband are ungated, so that a disabled port
  // whose gate opens with the first beat still sees every gain for its log.
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      gain_valid_q <= 1'b0;
    end else begin
      gain_valid_q <= gain_valid;
    end
    gain_subband_q <= gain_subband;
    gain_beat_q <= gain_beat;
  end

  always_ff @(posedge clk) begin
    gain_adapt_q <= adapt;
    gain_data_q <= gain_data;
  end

  // gain assembly, beats 0 to 3 on consecutive cycles
  assign beat_accepted = gain_valid_q
                      && (gain_beat_q == 2'd0
                          || (gain_beat_q == next_beat && gain_subband_q == assembly_subband));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      next_beat <= 2'd0;
    end else if (beat_accepted) begin
      next_beat <= gain_beat_q + 2'd1;
    end else begin
      next_beat <= 2'd0;
    end
  end

  // each beat on a clock gate of its own
  for (genvar j = 0; j < 3; j++) begin : g_beat
    logic beat_clk;

    ec_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_accepted && gain_beat_q == 2'(j)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      assembly_data[48*j +: 48] <= gain_data_q;
    end

    if (j == 0) begin : g_subband
      always_ff @(posedge beat_clk) begin
        assembly_subband <= gain_subband_q;
      end
    end
  end

  // Update reference log, newest in entry 0. It holds the update references
  // that the engine took, each logged a cycle late when the engine's drop
  // flag for it has arrived. Gains come back in the order of their requests,
  // so every gain takes the oldest update reference of its subband.
  assign gain_arrives = beat_accepted && gain_beat_q == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else begin
      update_pending <= update_counted;
    end
    pending_subband <= update_subband;
    pending_symbol <= update_symbol;
    pending_dropped <= update_dropped;
  end

  assign update_logged = update_pending && !pending_dropped;

  always_comb begin
    log_found = 1'b0;
    log_found_symbol = 2'd0;
    for (int i = 0; i < 8; i++) begin
      log_match[i] = log_valid[i] && (log_ticks[i] < 3'd6) && (log_subband[i] == gain_subband_q);
    end
    for (int i = 0; i < 8; i++) begin
      log_match_above[i] = 1'b0;
      for (int j = i + 1; j < 8; j++) begin
        log_match_above[i] = log_match_above[i] || log_match[j];
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (log_match[i]) begin
        log_found = 1'b1;
        log_found_symbol = log_symbol[i];
      end
    end
  end

  ec_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (update_logged),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    log_subband[0] <= pending_subband;
    log_symbol[0] <= pending_symbol;
    for (int i = 1; i < 8; i++) begin
      log_subband[i] <= log_subband[i-1];
      log_symbol[i] <= log_symbol[i-1];
    end
  end

  // An entry stops matching once 6 ticks of 64 cycles have passed since its
  // push, at 320 to 384 cycles while the gate is open, well beyond the 250
  // in which the engine returns a gain.
  assign log_tick = (log_prescale == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_prescale <= '0;
    end else begin
      log_prescale <= log_prescale + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (update_logged) begin
        if (i == 0) begin
          log_ticks[i] <= '0;
        end else begin
          log_ticks[i] <= log_ticks[i-1] + 3'((log_tick && log_ticks[i-1] != 3'd7) ? 1 : 0);
        end
      end else if (log_tick && log_ticks[i] != 3'd7) begin
        log_ticks[i] <= log_ticks[i] + 3'd1;
      end
    end
  end

  // the entries a gain takes leave the log, also in the cycle of a push; a
  // flush keeps the log, whose requests are still in the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (update_logged) begin
          if (i == 0) begin
            log_valid[i] <= 1'b1;
          end else begin
            log_valid[i] <= log_valid[i-1] && !(gain_arrives && log_found && !log_match_above[i-1]);
          end
        end else begin
          log_valid[i] <= log_valid[i] && !(gain_arrives && log_found && !log_match_above[i]);
        end
      end
    end
  end

  // queues
  // Flush reaches only the valid bits, the stats and the start of a sequence. Keeping it off
  // the push and pop terms keeps it off the wide data enables.
  // Each entry carries its age, the symbols that the references have begun since its update
  // reference, up to 3, and 1 more at every later wrap. An error takes it from its tone's
  // position and a gain from its logged update reference. In the disable drain a gain is
  // taken only when an error of its subband and age waits.
  assign gain_age = log_found ? ref_symbol - log_found_symbol : 2'd3;
  assign error_age = ref_symbol - output_symbol;
  assign gain_push = gain_arrives && gain_adapt_q && init_done
                  && (!drain || error_waits);
  assign error_push = error_valid && init_done;

  ec_coef_queue #(
    .WIDTH   (GAIN_ENTRY),
    .DEPTH   (2),
    .KEY_LSB (192)
  ) u_gain_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (flush),
    .push       (gain_push),
    .push_data  ({gain_subband_q, gain_data_q, assembly_data}),
    .push_age   (gain_age),
    .age_tick   (ref_wrap),
    .close_tick (1'b0),
    .pop        (start || gain_stale),
    .head_valid (gain_ready),
    .head_data  (gain_head),
    .head_age   (gain_head_age),
    .head_closed (gain_closed_unused),
    .overflow   (gain_overflow),
    .match_key  (9'd0),
    .match_age  (2'd0),
    .match_any  (gain_match_unused)
  );

  ec_coef_queue #(
    .WIDTH   (ERROR_ENTRY),
    .DEPTH   (8),
    .KEY_LSB (48)
  ) u_error_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (flush),
    .push       (error_push),
    .push_data  ({error_subband, error_q, error_i}),
    .push_age   (error_age),
    .age_tick   (ref_wrap),
    .close_tick (visit_start),
    .pop        (start || error_stale),
    .head_valid (error_ready),
    .head_data  (error_head),
    .head_age   (error_head_age),
    .head_closed (error_head_closed),
    .overflow   (error_overflow),
    .match_key  (gain_subband_q),
    .match_age  (gain_age),
    .match_any  (error_waits)
  );

  // matching by subband and age, the older of the two heads is dropped: the distance counts
  // subbands along the stream, 512 for each symbol of age
  assign distance = 12'(signed'({3'b000, error_head[56:48]})) - 12'(signed'({3'b000, gain_head[200:192]}))
                  + 12'(signed'({1'b0, gain_head_age, 9'd0})) - 12'(signed'({1'b0, error_head_age, 9'd0}));
  assign paired = gain_ready && error_ready;
  assign heads_moved = start || gain_stale || error_stale || gain_overflow || error_overflow || ref_wrap;

  // the verdict on the two heads is registered and holds only while both stay in place
  always_ff @(posedge clk) begin
    if (!rst_n || flush || heads_moved || !paired) begin
      verdict_match <= 1'b0;
      verdict_gain_stale <= 1'b0;
      verdict_error_stale <= 1'b0;
    end else begin
      verdict_match <= distance == 12'sd0;
      verdict_gain_stale <= distance > 12'sd0;
      verdict_error_stale <= distance < 12'sd0;
    end
  end

  assign start = verdict_match && !active;
  assign gain_stale = verdict_gain_stale;
  assign error_stale = verdict_error_stale;

  // read-modify-write sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_pending <= 1'b0;
      write_pending <= 1'b0;
      step <= 3'd0;
    end else if (start && !flush) begin
      active <= 1'b1;
      read_pending <= 1'b1;
    end else begin
      if (read_pending && bank_grant) begin
        read_pending <= 1'b0;
        step <= 3'd1;
      end else if (step == 3'd6) begin
        step <= 3'd0;
        write_pending <= 1'b1;
      end else if (step != 3'd0) begin
        step <= step + 3'd1;
      end
      if (write_pending && bank_grant) begin
        write_pending <= 1'b0;
        active <= 1'b0;
      end
    end
  end

  // Term j enters the multiplier in step j+1 and is added to the word in step j+3. The issue
  // starts a cycle after the grant, which keeps the prefetch pins off the wide operand enables.
  assign issue = step == 3'd1 || step == 3'd2 || step == 3'd3;

  // operands on a clock gate open at the start, gain terms also while they rotate
  logic operand_clk;
  logic terms_clk;

  ec_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  ec_clock_gate u_terms_gate (
    .clk         (clk),
    .enable      (start || issue),
    .test_enable (scan_en),
    .gated_clk   (terms_clk)
  );

  always_ff @(posedge operand_clk) begin
    subband <= gain_head[200:192];
    error_term <= error_head[47:0];
  end

  always_ff @(posedge terms_clk) begin
    gain_terms <= start ? gain_head[191:0] : {gain_terms[47:0], gain_terms[191:48]};
  end

  ec_coef_multiplier u_multiplier (
    .clk       (clk),
    .gain_i    (gain_terms[23:0]),
    .gain_q    (gain_terms[47:24]),
    .error_i   (error_term[23:0]),
    .error_q   (error_term[47:24]),
    .product_i (product_i),
    .product_q (product_q)
  );

  // round, add and saturate
  function automatic logic [COEF_WIDTH-1:0] accumulate(input logic [COEF_WIDTH-1:0] coef,
                                                       input logic [48:0] product);
    logic signed [SUM_WIDTH-1:0] sum;
    sum = SUM_WIDTH'($signed(coef))
        + SUM_WIDTH'($signed(product[48:SHIFT]))
        + SUM_WIDTH'($signed({1'b0, product[SHIFT-1]}));
    if (sum > $signed(SUM_WIDTH'($signed(COEF_MAX)))) begin
      return COEF_MAX;
    end else if (sum < $signed(SUM_WIDTH'($signed(COEF_MIN)))) begin
      return COEF_MIN;
    end else begin
      return sum[COEF_WIDTH-1:0];
    end
  endfunction

  assign field = {accumulate(word[2*COEF_WIDTH-1:COEF_WIDTH], product_q),
                   accumulate(word[COEF_WIDTH-1:0], product_i)};

  // the word turns by one term at a time, so the term being updated is always the lowest
  always_ff @(posedge clk) begin
    if (step == 3'd1) begin
      word <= bank_read_data;
    end else if (step >= 3'd3) begin
      word <= {field, word[WORD_WIDTH-1:2*COEF_WIDTH]};
    end
  end

  // visits of a subband by the committed tones
  // A visit ends with a tone of another subband, or with a tone of the same
  // subband from another symbol, by the tones' positions. Each queued error
  // is closed once a visit starts after its own.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      commit_seen <= 1'b0;
    end else if (commit_valid) begin
      commit_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      commit_last <= commit_subband;
      commit_last_symbol <= output_symbol;
    end
  end

  assign visit_start = commit_valid
                    && (!commit_seen || commit_subband != commit_last || output_symbol != commit_last_symbol);

  // The write of w(s) waits while its error's visit of s goes on, because
  // later tones of that visit, and replays of them, must still see the old
  // word.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pair_open <= 1'b0;
    end else if (start) begin
      pair_open <= !error_head_closed && !visit_start;
    end else if (visit_start) begin
      pair_open <= 1'b0;
    end
  end

  assign commit_hold = !flush && pair_open && !visit_start;
  assign write_request = write_pending && !commit_hold;

  ec_coef_bank u_bank (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_done         (init_done),
    .prefetch_valid    (prefetch_valid),
    .prefetch_subband  (prefetch_subband),
    .coef_valid        (coef_valid),
    .coef_data         (coef_data),
    .update_read       (read_pending),
    .update_write      (write_request),
    .update_subband    (subband),
    .update_write_data (word),
    .update_grant      (bank_grant),
    .update_read_data  (bank_read_data)
  );

  // status
  assign busy = active || gain_ready || error_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_update <= 1'b0;
      stat_gain_drop <= 1'b0;
      stat_error_drop <= 1'b0;
    end else begin
      stat_update <= write_pending && bank_grant;
      stat_gain_drop <= (gain_stale || gain_overflow) && !flush;
      stat_error_drop <= (error_stale || error_overflow) && !flush;
    end
  end

endmodule
