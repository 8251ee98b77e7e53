module ec_port
  import ec_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,

  // upstream tones, rx_clk
  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [23:0] tone_i,
  input  logic [23:0] tone_q,
  input  logic [11:0] tone_index,

  // cleaned tones, core_clk
  output logic        clean_valid,
  input  logic        clean_ready,
  output logic [23:0] clean_i,
  output logic [23:0] clean_q,
  output logic [11:0] clean_index,

  // references from the fan-out
  input  logic        ref_valid,
  input  logic [95:0] ref_data,
  input  logic [11:0] ref_index,
  input  logic        ref_update,
  input  logic        ref_dropped,

  // gains from the engine, four beats a subband
  input  logic        gain_valid,
  input  logic [8:0]  gain_subband,
  input  logic [1:0]  gain_beat,
  input  logic [47:0] gain_data,

  // configuration and status, core_clk
  input  logic        cfg_enable,
  input  logic        cfg_adapt,
  output logic        stat_ready,
  output logic        stat_uncancelled,
  output logic        stat_update,
  output logic        stat_gain_drop,
  output logic        stat_error_drop,

  // scan, stitched after placement
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic         gated_clk;
  logic         rst_n;
  logic         rx_rst_sync_n;
  logic         write_allow;

  logic         write_open;
  logic         ref_write_enable;
  logic         ref_clear;
  logic         new_tones;
  logic         read_clear;
  logic         pair_clear;
  logic         queue_flush;
  logic         drain;
  logic         adapt;
  logic         init_done;
  logic         read_pending;
  logic         write_idle;
  logic         cancel_busy;
  logic         update_busy;
  logic         update_event;
  logic         gain_drop_event;
  logic         error_drop_event;

  logic [11:0]  offered_index;
  logic         offered_seen;
  logic [1:0]   offered_symbols;
  logic [1:0]   tone_symbols;

  logic         fifo_valid;
  logic [61:0]  fifo_data;
  logic [3:0]   fifo_pointer;
  logic [1:0]   fifo_held;
  logic         fifo_take;
  logic         head_valid;
  logic [61:0]  head_data;
  logic [2:0]   issue_slot;
  logic [2:0]   commit_slot;
  logic         issue;
  logic         squash;
  logic         commit;

  logic [11:0]  lookup_index;
  logic [13:0]  head_position;
  logic         head_old;
  logic [13:0]  ref_position;
  logic         ref_counted;
  logic         ref_wrap;
  logic         ref_counting;
  logic [13:0]  ref_start;
  logic         ref_young;
  logic         update_counted;
  logic [8:0]   update_subband;
  logic [1:0]   update_symbol;
  logic [11:0]  place_index;
  logic         place_recent;
  logic [4:0]   place_rank;
  logic         place_twice;
  logic         place_valid;
  logic [13:0]  place_position;
  logic [1:0]   output_symbol;
  logic         lookup_hit;
  logic         lookup_passed;
  logic [95:0]  lookup_data;
  logic         lookup_update;

  logic         prefetch_valid;
  logic [8:0]   prefetch_subband;
  logic         coef_valid;
  logic [127:0] coef_data;

  logic         commit_valid;
  logic [8:0]   commit_subband;
  logic         error_valid;
  logic [8:0]   error_subband;
  logic [23:0]  error_i;
  logic [23:0]  error_q;

  // resets, gate, enable and flush state
  ec_port_control u_control (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .cfg_adapt        (cfg_adapt),
    .ref_valid        (ref_valid),
    .ref_update       (ref_update),
    .gain_valid       (gain_valid),
    .gated_clk        (gated_clk),
    .rst_n            (rst_n),
    .rx_rst_sync_n    (rx_rst_sync_n),
    .write_allow      (write_allow),
    .write_open       (write_open),
    .ref_write_enable (ref_write_enable),
    .ref_clear        (ref_clear),
    .new_tones        (new_tones),
    .read_clear       (read_clear),
    .pair_clear       (pair_clear),
    .queue_flush      (queue_flush),
    .drain            (drain),
    .adapt            (adapt),
    .init_done        (init_done),
    .read_pending     (read_pending),
    .write_idle       (write_idle),
    .cancel_busy      (cancel_busy),
    .update_busy      (update_busy),
    .update_event     (update_event),
    .gain_drop_event  (gain_drop_event),
    .error_drop_event (error_drop_event),
    .stat_ready       (stat_ready),
    .stat_update      (stat_update),
    .stat_gain_drop   (stat_gain_drop),
    .stat_error_drop  (stat_error_drop)
  );

  // Symbols of the offered tone stream, counted at every edge with a tone
  // offered, taken or not, so that the tones that a live source drops while
  // the FIFO is full still count
  assign tone_symbols = offered_symbols + 2'(offered_seen && (tone_index < offered_index));

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_sync_n) begin
      offered_index <= '0;
      offered_seen <= 1'b0;
      offered_symbols <= '0;
    end else if (tone_valid) begin
      offered_index <= tone_index;
      offered_seen <= 1'b1;
      offered_symbols <= tone_symbols;
    end
  end

  // tone FIFO
  ec_cdc_fifo #(.WIDTH(62)) u_fifo (
    .write_clk      (rx_clk),
    .write_rst_n    (rx_rst_sync_n),
    .write_allow    (write_allow),
    .write_open     (write_open),
    .tone_valid     (tone_valid),
    .tone_ready     (tone_ready),
    .tone_data      ({tone_symbols, tone_index, tone_q, tone_i}),
    .read_clk       (gated_clk),
    .read_rst_n     (rst_n),
    .read_clear     (read_clear),
    .read_take      (fifo_take),
    .age_tick       (ref_wrap),
    .read_valid     (fifo_valid),
    .read_data      (fifo_data),
    .read_pointer   (fifo_pointer),
    .read_held      (fifo_held),
    .write_idle     (write_idle)
  );

  // tones in flight, kept for replay after a squash
  ec_replay_buffer #(.WIDTH(62), .INDEX_LSB(48), .SYMBOL_LSB(60)) u_replay (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_pointer (fifo_pointer),
    .fifo_held    (fifo_held),
    .fifo_take    (fifo_take),
    .read_clear   (read_clear),
    .pair_clear   (pair_clear),
    .ref_position (ref_position),
    .ref_counted  (ref_counted),
    .ref_counting (ref_counting),
    .ref_start    (ref_start),
    .ref_young    (ref_young),
    .place_index  (place_index),
    .place_recent (place_recent),
    .place_rank   (place_rank),
    .place_twice  (place_twice),
    .place_valid  (place_valid),
    .place_position (place_position),
    .new_tones    (new_tones),
    .issue        (issue),
    .squash       (squash),
    .commit       (commit),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_position (head_position),
    .head_old     (head_old),
    .issue_slot   (issue_slot),
    .commit_slot  (commit_slot),
    .output_symbol (output_symbol),
    .pending      (read_pending)
  );

  // reference buffer
  ec_ref_buffer u_refs (
    .clk           (gated_clk),
    .free_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (ref_clear),
    .write_enable  (ref_write_enable),
    .ref_valid     (ref_valid),
    .ref_data      (ref_data),
    .ref_index     (ref_index),
    .ref_update    (ref_update),
    .position      (ref_position),
    .counted       (ref_counted),
    .wrap          (ref_wrap),
    .counting      (ref_counting),
    .start_position (ref_start),
    .young         (ref_young),
    .update_counted (update_counted),
    .update_subband (update_subband),
    .update_symbol (update_symbol),
    .place_index   (place_index),
    .place_recent  (place_recent),
    .place_rank    (place_rank),
    .place_twice   (place_twice),
    .place_valid   (place_valid),
    .place_position (place_position),
    .lookup_index  (lookup_index),
    .lookup_position (head_position),
    .lookup_old    (head_old),
    .lookup_hit    (lookup_hit),
    .lookup_passed (lookup_passed),
    .lookup_data   (lookup_data),
    .lookup_update (lookup_update)
  );

  // cancel datapath and output register
  ec_cancel u_cancel (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_data        (head_data[59:0]),
    .issue            (issue),
    .squash           (squash),
    .commit           (commit),
    .lookup_index     (lookup_index),
    .lookup_hit       (lookup_hit),
    .lookup_passed    (lookup_passed),
    .lookup_data      (lookup_data),
    .lookup_update    (lookup_update),
    .prefetch_valid   (prefetch_valid),
    .prefetch_subband (prefetch_subband),
    .coef_data        (coef_data),
    .adapt            (adapt),
    .commit_valid     (commit_valid),
    .commit_subband   (commit_subband),
    .error_valid      (error_valid),
    .error_subband    (error_subband),
    .error_i          (error_i),
    .error_q          (error_q),
    .clean_valid      (clean_valid),
    .clean_ready      (clean_ready),
    .clean_i          (clean_i),
    .clean_q          (clean_q),
    .clean_index      (clean_index),
    .stat_uncancelled (stat_uncancelled),
    .busy             (cancel_busy)
  );

  // coefficient bank and update
  ec_coef_update u_update (
    .clk              (gated_clk),
    .free_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .prefetch_valid   (prefetch_valid),
    .prefetch_subband (prefetch_subband),
    .coef_valid       (coef_valid),
    .coef_data        (coef_data),
    .error_valid      (error_valid),
    .error_subband    (error_subband),
    .error_i          (error_i),
    .error_q          (error_q),
    .commit_valid     (commit_valid),
    .commit_subband   (commit_subband),
    .gain_valid       (gain_valid),
    .gain_subband     (gain_subband),
    .gain_beat        (gain_beat),
    .gain_data        (gain_data),
    .adapt            (adapt),
    .drain            (drain),
    .ref_wrap         (ref_wrap),
    .ref_symbol       (ref_position[13:12]),
    .update_counted   (update_counted),
    .update_subband   (update_subband),
    .update_symbol    (update_symbol),
    .update_dropped   (ref_dropped),
    .output_symbol    (output_symbol),
    .flush            (queue_flush),
    .busy             (update_busy),
    .stat_update      (update_event),
    .stat_gain_drop   (gain_drop_event),
    .stat_error_drop  (error_drop_event)
  );

  assign scan_out = '0;

  // coefficients return exactly two cycles after each prefetch
  assert property (@(posedge gated_clk) disable iff (!rst_n)
    $past(prefetch_valid, 2) |-> coef_valid);

  // a tone's first clean_valid comes at most 14 cycles after its last read
  // (from the FIFO or, for a replay, from the replay buffer); the tone in
  // the output register came from the slot just committed
  logic [2:0] output_slot;
  logic [3:0] last_read;

  assign output_slot = commit_slot - 3'd1;
  assign last_read = {issue, issue_slot};

  assert property (@(posedge gated_clk) disable iff (!rst_n)
    $rose(clean_valid) |->
         ($past(last_read, 1) == {1'b1, output_slot})
      || ($past(last_read, 2) == {1'b1, output_slot})
      || ($past(last_read, 3) == {1'b1, output_slot})
      || ($past(last_read, 4) == {1'b1, output_slot})
      || ($past(last_read, 5) == {1'b1, output_slot})
      || ($past(last_read, 6) == {1'b1, output_slot})
      || ($past(last_read, 7) == {1'b1, output_slot})
      || ($past(last_read, 8) == {1'b1, output_slot})
      || ($past(last_read, 9) == {1'b1, output_slot})
      || ($past(last_read, 10) == {1'b1, output_slot})
      || ($past(last_read, 11) == {1'b1, output_slot})
      || ($past(last_read, 12) == {1'b1, output_slot})
      || ($past(last_read, 13) == {1'b1, output_slot})
      || ($past(last_read, 14) == {1'b1, output_slot}));

endmodule
