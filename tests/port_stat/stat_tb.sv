`timescale 1ns/1fs
module stat_tb;

  // clocks, tones at core_clk / 5
  logic core_clk = 0;
  logic rx_clk = 0;
  realtime half = 0.48828125ns;
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) half = period_ns * 0.5ns;
    forever #(half) core_clk = !core_clk;
  end
  initial begin
    #0.1ns;
    forever begin
      rx_clk = 1; #(5 * half); rx_clk = 0; #(5 * half);
    end
  end

  logic        core_rst_n = 0;
  logic        rx_rst_n = 0;
  logic        tone_valid = 0;
  logic        tone_ready;
  logic [23:0] tone_i = 0, tone_q = 0;
  logic [11:0] tone_index = 0;
  logic        clean_valid;
  logic        clean_ready = 1;
  logic [23:0] clean_i, clean_q;
  logic [11:0] clean_index;
  logic        ref_valid = 0;
  logic [95:0] ref_data = 0;
  logic [11:0] ref_index = 0;
  logic        ref_update = 0;
  logic        ref_dropped = 0;
  logic        gain_valid = 0;
  logic [8:0]  gain_subband = 0;
  logic [1:0]  gain_beat = 0;
  logic [47:0] gain_data = 0;
  logic        stat_ready, stat_uncancelled, stat_update, stat_gain_drop, stat_error_drop;
  logic [3:0]  scan_out;

  ec_port dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
    .tone_valid(tone_valid), .tone_ready(tone_ready), .tone_i(tone_i), .tone_q(tone_q),
    .tone_index(tone_index),
    .clean_valid(clean_valid), .clean_ready(clean_ready), .clean_i(clean_i), .clean_q(clean_q),
    .clean_index(clean_index),
    .ref_valid(ref_valid), .ref_data(ref_data), .ref_index(ref_index), .ref_update(ref_update),
    .ref_dropped(ref_dropped),
    .gain_valid(gain_valid), .gain_subband(gain_subband), .gain_beat(gain_beat),
    .gain_data(gain_data),
    .cfg_enable(1'b1), .cfg_adapt(1'b1), .stat_ready(stat_ready),
    .stat_uncancelled(stat_uncancelled), .stat_update(stat_update),
    .stat_gain_drop(stat_gain_drop), .stat_error_drop(stat_error_drop),
    .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out)
  );

  // Symbols of a few subbands, each position s of a symbol of `period`
  // tone periods carrying index s when s < `tones`. References at the full
  // rate, tones `lead` periods later, gains `latency` cycles after their
  // update references, at most one each 40 cycles. With `drops` set, the
  // engine drops the requests of every symbol that ends a group of `drops`
  // and flags each one a cycle after its reference.
  int     drops = 0;
  int     requests_dropped = 0;
  // With `lost` set, the engine takes the request of subband 0 of every
  // symbol that ends a group of `lost` but never returns its gain, so its
  // logged entry must expire before the next gain of subband 0 comes. With
  // `late` set, the tones from symbol `late` on come 17 tone periods later,
  // which at the default lead and period puts them 21 tone periods behind
  // their own references and 1 behind the next symbol's reference of their
  // index. Each must be cancelled with that next reference, so the
  // requests of symbol `late` find no error. The references run one symbol
  // longer, so that every tone taken finds its reference and leaves. With
  // `lost_subbands` set, every request of those subbands in such a symbol is
  // lost, and with `pause` set both streams stop for `pause` tone periods
  // after it, so that no newer update reference reaches the log meanwhile.
  // With `skip_lost` set the source skips the update tones of the lost
  // requests, which then leave no error behind.
  // With `withdraw` set, the source withdraws tone_valid for `withdraw_len`
  // tone periods from plan slot `withdraw` on and then offers the tone of
  // the current slot, as a live source may. The gain of each request whose
  // update tone was not taken must be dropped (Error queue drops), and every
  // other request must pair. With `lead_after` set as well, the tones
  // after the withdrawal come at that lead, and with `ref_skew` set the
  // references from slot `withdraw` on come that many core cycles later.
  // When `lead_after` is the larger lead, the references run one symbol longer
  // without update references, so that a tone that a placement pairs with the
  // next symbol's reference (Interface specification, Ordering and collisions)
  // does not wait at the end of the run for a reference that never comes.
  // With `start_earlier` set as well, the run checks the start after core
  // reset in a plan of fewer than 20 references a symbol (Interface
  // specification, Reference rule): the source withdraws from slot 0, and its
  // first tone's own reference is counted while the tone waits at the FIFO's
  // read side (`ref_skew` of 2 or 3 cycles at lead 0), so the reference of its
  // index a symbol before is the earlier candidate and its own the later. With
  // no tone yet placed and few references counted the port takes the earlier:
  // every tone taken in the first symbol offered finds its entry overwritten
  // and passes uncancelled, and every later tone pairs with its index's
  // reference of the symbol before. The last symbol's requests then have no
  // tone, and neither update nor drop.
  int     lost = 0;
  int     lost_subbands = 1;
  longint withdraw = -1;
  int     withdraw_len = 0;
  int     lead_after = 1000;
  bit     lead_raised = 0;
  int     ref_skew = 0;
  int     pause = 0;
  bit     skip_lost = 0;
  logic [11:0] gain_mask = 12'h0ff;
  int     gain_scale = 1;
  int     requests_lost = 0;
  int     late = 0;
  bit     start_earlier = 0;
  longint first_symbol = -1;
  int     first_taken = 0;
  int     tones = 16;
  int     period = 20;
  int     lead = 4;
  int     latency = 130;
  int     symbols = 40;
  int     update_offset = 3;
  longint cycle = 0;
  longint base = -1;
  int     errors = 0;
  int     updates = 0, gain_drops = 0, error_drops = 0, uncancelled = 0, requests_made = 0;

  typedef struct { int subband; longint t; } request_t;
  request_t requests[$];
  longint request_slots[$];
  bit     update_taken [longint];
  longint tone_slot = -1;
  longint ref_slot = -1;
  longint next_gain = 0;
  int     beat = -1;
  int     beat_subband;

  // tone paired with the reference of a slot, -1 for none
  function automatic longint paired_tone(longint slot);
    if (start_earlier) return slot + period;
    if (late == 0 || slot < longint'(late) * period) return slot;
    return (slot < longint'(late + 1) * period) ? -1 : slot - period;
  endfunction

  function automatic int index_at(longint slot);
    longint s;
    s = slot % period;
    return (s < tones) ? int'(s) : -1;
  endfunction

  // slot of the plan at a tone period of either stream, -1 in a pause
  function automatic longint plan_slot(longint slot);
    longint group, offset;
    if (pause == 0 || lost == 0 || slot < 0) return slot;
    group = slot / (longint'(lost) * period + pause);
    offset = slot % (longint'(lost) * period + pause);
    return (offset < longint'(lost) * period) ? group * lost * period + offset : -1;
  endfunction

  bit dropped_next = 0;

  always @(posedge core_clk) begin
    longint c, cr, p;
    int idx;
    bit update;
    cycle <= cycle + 1;
    c = cycle + 1 - base;
    ref_valid <= 0;
    ref_dropped <= dropped_next;
    dropped_next = 0;
    // from slot `withdraw` on, the references may come `ref_skew` cycles later
    cr = c;
    if (withdraw >= 0 && ref_skew > 0 && c >= 0 && plan_slot(c / 5) >= withdraw)
      cr = c - ref_skew;
    p = plan_slot(cr / 5);
    if (base >= 0 && cr >= 0 && cr % 5 == 0 && p >= 0
        && p < longint'(symbols + (late > 0 || lead_raised ? 1 : 0)) * period) begin
      idx = index_at(p);
      if (idx >= 0) begin
        update = (idx % 8) == update_offset && !(lead_raised && p >= longint'(symbols) * period);
        ref_valid <= 1;
        ref_slot <= p;
        ref_index <= 12'(idx);
        ref_data <= {32'(c * 32'h9e3779b1), 32'(c * 32'h85ebca6b), 32'(c ^ 32'hdeadbeef)} & {8{12'h7ff}};
        ref_update <= update;
        if (update && drops > 0 && (p / period) % drops == drops - 1) begin
          dropped_next = 1;
          requests_dropped++;
        end else if (update && idx / 8 < lost_subbands && lost > 0
                     && (p / period) % lost == lost - 1) begin
          requests_lost++;
        end else if (update) begin
          requests.push_back('{idx / 8, c + latency});
          request_slots.push_back(p);
          requests_made++;
        end
      end
    end
    gain_valid <= 0;
    if (beat >= 0) begin
      gain_valid <= 1;
      gain_beat <= 2'(beat);
      gain_subband <= 9'(beat_subband);
      gain_data <= {24'((beat * 11 + beat_subband) * gain_scale), 24'((beat * 7 + 3) * gain_scale)} & {{12{1'b0}}, gain_mask, {12{1'b0}}, gain_mask};
      beat <= (beat == 3) ? -1 : beat + 1;
    end else if (base >= 0 && requests.size() > 0 && requests[0].t <= c && c >= next_gain) begin
      beat_subband = requests[0].subband;
      requests.pop_front();
      next_gain = c + 40;
      gain_valid <= 1;
      gain_beat <= 0;
      gain_subband <= 9'(beat_subband);
      gain_data <= {24'(beat_subband * gain_scale), 24'(3 * gain_scale)} & {{12{1'b0}}, gain_mask, {12{1'b0}}, gain_mask};
      beat <= 1;
    end
  end

  // core cycle count at the rx edges, modulo 5
  int rx_phase = 0;

  initial begin
    @(posedge rx_clk);
    @(posedge rx_clk);
    rx_phase = int'(cycle % 5);
  end

  // tones, one slot per rx edge
  always @(posedge rx_clk) begin
    longint k;
    int idx;
    tone_valid <= 0;
    if (base >= 0) begin
      k = plan_slot((cycle - base) / 5 - lead + 1);
      // stop at slot `withdraw`, go on after the withdrawal at the new lead
      if (withdraw >= 0 && lead_after != 1000) begin
        if (plan_slot((cycle - base) / 5 - lead_after + 1) >= withdraw + withdraw_len)
          k = plan_slot((cycle - base) / 5 - lead_after + 1);
        else if (k >= withdraw)
          k = -1;
      end
      // a pause of 17 tone periods, after which the stream goes on where it stopped
      if (late > 0 && k >= longint'(late) * period) k = (k < longint'(late) * period + 17) ? -1 : k - 17;
      if (k >= 0 && k < longint'(symbols) * period) begin
        idx = index_at(k);
        if (skip_lost && lost > 0 && idx >= 0 && (idx % 8) == update_offset && idx / 8 < lost_subbands
            && (k / period) % lost == lost - 1)
          idx = -1;
        if (withdraw >= 0 && k >= withdraw && k < withdraw + withdraw_len) idx = -1;
        if (idx >= 0) begin
          tone_valid <= 1;
          tone_slot <= k;
          tone_index <= 12'(idx);
          tone_i <= 24'(k * 24'h6d2b79);
          tone_q <= 24'(k ^ 24'h5a5a5a);
        end
      end
    end
  end

  // tones taken and tones out
  int tones_taken = 0, tones_out = 0;

  always @(posedge rx_clk) begin
    if (tone_valid && tone_ready) tones_taken++;
    if (tone_valid && tone_ready && first_symbol < 0) first_symbol = tone_slot / period;
    if (tone_valid && tone_ready && tone_slot / period == first_symbol) first_taken++;
    if (tone_valid && tone_ready && (tone_index % 8) == update_offset) update_taken[tone_slot] = 1;
  end

  always @(posedge core_clk) begin
    if (clean_valid && clean_ready) tones_out++;
  end

  // tones dropped at the source
  // The source is live from `base` on, well after both resets and the port's
  // initialization, so from then on every tone offered and not taken is lost.
  int     tones_dropped = 0;
  longint first_dropped = -1;

  function automatic bit below_lead();
    return withdraw >= 0 && lead_after != 1000 && 5 * lead_after - ref_skew < -20;
  endfunction

  always @(posedge rx_clk) begin
    if (base >= 0 && core_rst_n && rx_rst_n && tone_valid === 1'b1 && tone_ready !== 1'b1) begin
      tones_dropped++;
      if (first_dropped < 0) first_dropped = tone_slot;
    end
  end

  always @(posedge core_clk) begin
    if (base >= 0) begin
      if (stat_update) updates++;
      if (stat_gain_drop) gain_drops++;
      if (stat_error_drop) error_drops++;
      if (stat_uncancelled) uncancelled++;
    end
  end

  initial begin
    int untaken = 0;
    int unpaired = 0;
    void'($value$plusargs("tones=%d", tones));
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("drops=%d", drops));
    void'($value$plusargs("lost=%d", lost));
    void'($value$plusargs("lost_subbands=%d", lost_subbands));
    void'($value$plusargs("pause=%d", pause));
    skip_lost = $test$plusargs("skip_lost");
    void'($value$plusargs("late=%d", late));
    start_earlier = $test$plusargs("start_earlier");
    void'($value$plusargs("withdraw=%d", withdraw));
    void'($value$plusargs("withdraw_len=%d", withdraw_len));
    void'($value$plusargs("lead_after=%d", lead_after));
    void'($value$plusargs("ref_skew=%d", ref_skew));
    lead_raised = withdraw >= 0 && lead_after != 1000 && lead_after > lead;
    void'($value$plusargs("gain_mask=%h", gain_mask));
    void'($value$plusargs("gain_scale=%d", gain_scale));
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1;
    rx_rst_n <= 1;
    wait (stat_ready === 1'b1);
    repeat (200) @(posedge core_clk);
    // Start the plan on a core cycle that holds an rx_clk edge, so that a lead
    // is exact in tone periods. The port's start-up time differs by a cycle
    // between simulators.
    while ((cycle + 1) % 5 != rx_phase) @(posedge core_clk);
    base = cycle + 1;
    while (cycle - base < (longint'(symbols) * period + (lost > 0 ? symbols / lost * pause : 0)) * 5 + 2000)
      @(posedge core_clk);
    // every request made its gain, and each pairs with its own error
    $display("stat_tb: %0d tones a symbol of %0d periods, lead %0d, gain latency %0d: %0d requests, %0d updates, %0d gain drops, %0d error drops, %0d uncancelled",
             tones, period, lead, latency, requests_made, updates, gain_drops, error_drops, uncancelled);
    // requests left without an error: no tone pairs with the reference, or the source did
    // not offer the tone, or the port did not take it
    // with `start_earlier`, a request whose tone is in the first symbol taken
    // finds it uncancelled, and one whose tone lies past the stream has none
    foreach (request_slots[i]) begin
      longint pt;
      pt = paired_tone(request_slots[i]);
      if (start_earlier && pt >= longint'(symbols) * period) unpaired++;
      else if (!update_taken.exists(pt) || (start_earlier && pt / period == first_symbol)) untaken++;
    end
    if (gain_drops != untaken) begin
      $display("stat_tb: %0d gains dropped, expected %0d (update tones not taken)", gain_drops, untaken);
      errors++;
    end
    // the error of each dropped or lost request is dropped when a newer gain comes
    if (error_drops != requests_dropped + (skip_lost ? 0 : requests_lost)) begin
      $display("stat_tb: %0d errors dropped, expected %0d", error_drops,
               requests_dropped + (skip_lost ? 0 : requests_lost));
      errors++;
    end
    // the last pair is written only once its visit ends, and no tone follows it
    if (updates != requests_made - 1 - untaken - unpaired) begin
      $display("stat_tb: %0d updates, expected %0d", updates, requests_made - 1 - untaken - unpaired);
      errors++;
    end
    if (start_earlier && uncancelled != first_taken) begin
      $display("stat_tb: %0d tones uncancelled, expected %0d (the first symbol's)", uncancelled, first_taken);
      errors++;
    end
    if (!start_earlier && uncancelled != 0) begin
      $display("stat_tb: %0d tones uncancelled, expected none", uncancelled);
      errors++;
    end
    // below a lead of -4 tone periods the FIFO fills and the source drops tones
    // (Interface specification, Reference lead)
    if (below_lead()) $display("stat_tb: %0d tones dropped at the source, allowed below a lead of -4", tones_dropped);
    else $display("stat_tb: %0d tones dropped at the source", tones_dropped);
    if (tones_dropped > 0) begin
      $display("stat_tb: first tone dropped %0d:%0d", first_dropped / period, first_dropped % period);
      if (!below_lead()) errors++;
    end
    if (late > 0 && tones_out != tones_taken) begin
      $display("stat_tb: %0d of %0d tones taken left the port", tones_out, tones_taken);
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("stat_tb: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
