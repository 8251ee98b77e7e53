`timescale 1ns/1ps
module probe_tb;

  // clocks
  logic core_clk = 0;
  logic rx_clk = 0;
  real rx_phase = 0.1;
  always #0.5 core_clk = !core_clk;
  initial begin
    #(rx_phase);
    forever begin
      rx_clk = 1; #2.5; rx_clk = 0; #2.5;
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
  logic        dropped_next = 0;
  logic        gain_valid = 0;
  logic [8:0]  gain_subband = 0;
  logic [1:0]  gain_beat = 0;
  logic [47:0] gain_data = 0;
  logic        cfg_enable = 1;
  logic        cfg_adapt = 1;
  logic        stat_ready, stat_uncancelled, stat_update, stat_gain_drop, stat_error_drop;
  logic [3:0]  scan_out;

  ec_port dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .rx_clk(rx_clk), .rx_rst_n(rx_rst_n),
    .tone_valid(tone_valid), .tone_ready(tone_ready), .tone_i(tone_i), .tone_q(tone_q),
    .tone_index(tone_index),
    .clean_valid(clean_valid), .clean_ready(clean_ready), .clean_i(clean_i), .clean_q(clean_q),
    .clean_index(clean_index),
    .ref_valid(ref_valid), .ref_data(ref_data), .ref_index(ref_index), .ref_update(ref_update),
    .ref_dropped(ref_dropped), .gain_valid(gain_valid), .gain_subband(gain_subband), .gain_beat(gain_beat),
    .gain_data(gain_data),
    .cfg_enable(cfg_enable), .cfg_adapt(cfg_adapt), .stat_ready(stat_ready),
    .stat_uncancelled(stat_uncancelled), .stat_update(stat_update),
    .stat_gain_drop(stat_gain_drop), .stat_error_drop(stat_error_drop),
    .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out)
  );

  // stimulus tables, cycles counted from the base cycle
  longint ref_at [longint];     // cycle -> true position G
  longint tone_at [longint];    // tone slot -> G
  int     ready_zero [longint]; // cycle -> 1 when clean_ready is 0
  int     enable_at [longint];
  int     adapt_at [longint];
  int     rxrst_at [longint];   // cycle -> 1 assert, 0 release
  int     core_rst_at [longint];
  int     random_ready = 0;     // percent of cycles with clean_ready 1, 0 for none
  int     update_offset = 3;
  int     gain_latency = 60;
  int     engine_off = 0;
  int     strict = 0;               // a tone passed with its own reference in the entry is an error
  longint gain_skip [longint];  // G of update references whose gain never comes
  longint base = -1;
  longint cycle = 0;
  longint end_cycle = 20000;
  string  name;

  function automatic logic [95:0] rdata(longint g);
    logic [95:0] v;
    v = {g[31:0] * 32'h9e3779b1, g[31:0] * 32'h85ebca6b + 32'h1234, g[31:0] ^ 32'hdeadbeef};
    return v;
  endfunction

  function automatic logic [47:0] tdata(longint g);
    logic [47:0] v;
    v = {g[23:0] * 24'h6d2b79, g[23:0] ^ 24'h5a5a5a};
    return v;
  endfunction

  // tone data -> G
  longint tone_key [logic [47:0]];

  // ---------------------------------------------------------------- drivers
  int tone_slot = 0;
  always @(posedge rx_clk) begin
    // a tone offered at slot k is transferred at rx edge k, or dropped
    longint k;
    if (base >= 0) begin
      k = (cycle - base) / 5;
    end else begin
      k = -1;
    end
    if (tone_at.exists(k + 1)) begin
      tone_valid <= 1;
      {tone_q, tone_i} <= tdata(tone_at[k + 1]);
      tone_index <= tone_at[k + 1] % 4096;
      tone_key[tdata(tone_at[k + 1])] = tone_at[k + 1];
    end else begin
      tone_valid <= 0;
    end
  end

  // ---------------------------------------------------------------- engine model
  typedef struct { longint g; longint t; } request_t;
  request_t requests[$];
  longint next_gain_cycle = 0;
  int     beat = -1;
  longint beat_g;

  always @(posedge core_clk) begin
    longint c;
    cycle <= cycle + 1;
    c = cycle + 1 - base;   // the cycle that the next edge samples
    if (base >= 0) begin
      // the engine flags an update reference that it drops one cycle later
      ref_dropped <= dropped_next;
      dropped_next <= 0;
      if (ref_at.exists(c)) begin
        ref_valid <= 1;
        ref_index <= ref_at[c] % 4096;
        ref_data <= rdata(ref_at[c]);
        ref_update <= (ref_at[c] % 8) == update_offset;
        if ((ref_at[c] % 8) == update_offset && !gain_skip.exists(ref_at[c]) && !engine_off) begin
          requests.push_back('{ref_at[c], c + gain_latency});
        end
        dropped_next <= ((ref_at[c] % 8) == update_offset) && (gain_skip.exists(ref_at[c]) || engine_off);
      end else begin
        ref_valid <= 0;
      end
      if (random_ready > 0) begin
        clean_ready <= ($urandom_range(99) < random_ready);
      end else begin
        clean_ready <= !ready_zero.exists(c);
      end
      if (enable_at.exists(c)) cfg_enable <= enable_at[c];
      if (adapt_at.exists(c)) cfg_adapt <= adapt_at[c];
      if (rxrst_at.exists(c)) rx_rst_n <= !rxrst_at[c];
      if (core_rst_at.exists(c)) core_rst_n <= !core_rst_at[c];
      // gains, four beats, one subband each 40 cycles at most
      if (beat >= 0) begin
        beat <= (beat == 3) ? -1 : beat + 1;
        gain_valid <= 1;
        gain_beat <= beat;
        gain_subband <= (beat_g % 4096) / 8;
        gain_data <= {24'(beat_g * 3 + beat), 24'(beat_g * 7 + 5 * beat)} & {{12{1'b0}}, 12'hfff, {12{1'b0}}, 12'hfff};
        if (beat == 3) begin
          beat <= -1;
        end
      end else begin
        gain_valid <= 0;
        if (requests.size() > 0 && requests[0].t <= c && c >= next_gain_cycle) begin
          beat_g = requests[0].g;
          requests.pop_front();
          next_gain_cycle = c + 40;
          gain_valid <= 1;
          gain_beat <= 0;
          gain_subband <= (beat_g % 4096) / 8;
          gain_data <= {24'(beat_g * 3), 24'(beat_g * 7)} & {{12{1'b0}}, 12'hfff, {12{1'b0}}, 12'hfff};
          beat <= 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- monitors
  longint taken[$];          // G of tones taken, in order
  longint taken_cycle [longint];
  longint first_valid [longint];
  longint commit_seq[$];     // G of committed tones, in order
  int     commit_hit [longint];
  longint commit_cycle [longint];
  int     errors = 0;
  int     warnings = 0;
  int     uncancelled_commits = 0;
  int     cancelled_commits = 0;
  int     stat_unc_count = 0;
  int     stat_upd = 0, stat_gd = 0, stat_ed = 0;
  int     n_out = 0;

  // reference buffer model: entry -> G last written
  longint entry_g [16];
  longint written_g [longint];  // G -> cycle written
  longint input_g = -1;         // G in the input register
  longint pin_g = -1;

  typedef struct {
    longint g; logic hit; logic passed; logic [95:0] x; logic [13:0] hpos; logic hold;
    logic [13:0] rpos; longint cyc; longint own_entry; bit written_then;
  } issue_t;
  issue_t issue_hist [longint];
  longint last_commit_g = -1;
  logic   last_commit_hit;
  longint output_g = -1;
  int     output_hit;

  // queue mirrors
  longint gq[$];
  longint eq[$];
  longint prev_beat3_g = -1;
  longint beat3_g_pin;

  function automatic string gs(longint g);
    return $sformatf("G%0d(sym%0d idx%0d sb%0d)", g, g / 4096, g % 4096, (g % 4096) / 8);
  endfunction

  task automatic err(string s);
    errors++;
    if (errors < 60) $display("%0d ERROR %s", cycle - base, s);
  endtask

  task automatic warn(string s);
    warnings++;
    if (warnings < 200) $display("%0d NOTE %s", cycle - base, s);
  endtask

  always @(posedge rx_clk) begin
    if (tone_valid && tone_ready) begin
      longint g;
      g = tone_key[{tone_q, tone_i}];
      taken.push_back(g);
      taken_cycle[g] = cycle - base;
    end
  end

  longint hold_start = -1;
  always @(posedge core_clk) begin
    longint c;
    c = cycle - base;
    if (dut.rst_n === 1'b1 && base < 0) begin
      if ($isunknown({tone_ready, clean_valid, stat_ready, stat_uncancelled, stat_update,
                      stat_gain_drop, stat_error_drop, dut.u_control.state, dut.u_cancel.issue,
                      dut.fifo_take, dut.u_update.gain_push, dut.u_update.error_push, dut.u_update.start,
                      dut.u_update.gain_stale, dut.u_update.error_stale, dut.init_done, dut.queue_flush}))
        err("X during init");
    end
    if (base >= 0) begin
      // X on pins or decisions after reset
      if (dut.rst_n === 1'b1 && core_rst_n) begin
        if ($isunknown({tone_ready, clean_valid, stat_ready, stat_uncancelled, stat_update,
                        stat_gain_drop, stat_error_drop}))
          err("X on an output pin");
        if (clean_valid === 1'b1 && $isunknown({clean_i, clean_q, clean_index}))
          err("X on clean data");
        if ($isunknown({dut.u_cancel.issue, dut.u_cancel.squash, dut.u_cancel.commit,
                        dut.fifo_take, dut.u_update.gain_push, dut.u_update.error_push,
                        dut.u_update.start, dut.u_update.gain_stale, dut.u_update.error_stale,
                        dut.u_update.gain_overflow, dut.u_update.error_overflow,
                        dut.ref_wrap, dut.u_control.state}))
          err($sformatf("X on a decision: issue %b squash %b commit %b take %b gpush %b epush %b start %b gst %b est %b wrap %b",
              dut.u_cancel.issue, dut.u_cancel.squash, dut.u_cancel.commit, dut.fifo_take,
              dut.u_update.gain_push, dut.u_update.error_push, dut.u_update.start,
              dut.u_update.gain_stale, dut.u_update.error_stale, dut.ref_wrap));
        if (dut.head_valid === 1'b1 && $isunknown({dut.lookup_hit, dut.lookup_passed}))
          err("X on lookup with a valid head");
      end

      // issue records
      if (dut.u_cancel.issue === 1'b1) begin
        issue_t r;
        logic [47:0] key;
        key = dut.head_data[47:0];
        r.g = tone_key.exists(key) ? tone_key[key] : -1;
        r.hit = dut.lookup_hit;
        r.passed = dut.lookup_passed;
        r.x = dut.lookup_data;
        r.hpos = dut.head_position;
        r.hold = dut.head_old;
        r.rpos = dut.ref_position;
        r.cyc = c;
        r.own_entry = entry_g[dut.lookup_index[3:0]];
        r.written_then = written_g.exists(r.g);
        issue_hist[c] = r;
      end

      // commits
      if (dut.u_cancel.commit === 1'b1) begin
        issue_t r;
        if (!issue_hist.exists(c - 11)) begin
          err("commit without an issue 11 cycles before");
        end else begin
          r = issue_hist[c - 11];
          commit_seq.push_back(r.g);
          last_commit_g = r.g;
          if (r.hit) cancelled_commits++; else uncancelled_commits++;
          commit_hit[r.g] = r.hit;
          commit_cycle[r.g] = c;
          check_decision(r);
        end
      end

      // outputs and latency
      if (clean_valid === 1'b1) begin
        if (commit_seq.size() > 0) begin
          longint g;
          g = commit_seq[$];
          if (!first_valid.exists(g)) first_valid[g] = c;
        end
      end
      if (clean_valid === 1'b1 && clean_ready === 1'b1) n_out++;

      if (stat_uncancelled === 1'b1) stat_unc_count++;
      if (stat_update === 1'b1) stat_upd++;
      if (stat_gain_drop === 1'b1) stat_gd++;
      if (stat_error_drop === 1'b1) stat_ed++;

      // adaptation mirrors
      queue_events(c);

      // reference buffer model, after the lookups of this cycle
      if (dut.u_refs.store === 1'b1) begin
        entry_g[dut.u_refs.input_index[3:0]] = pin_g;
        written_g[pin_g] = c;
      end
      if (dut.ref_clear === 1'b1) begin
        for (int n = 0; n < 16; n++) entry_g[n] = -1;
      end
      pin_g = ref_valid ? (ref_at.exists(c) ? ref_at[c] : -2) : -1;
    end
  end

  // an issue against the tone's own reference, judged from the reference stream
  task automatic check_decision(issue_t r);
    longint own;
    own = r.own_entry;
    if (r.cyc >= win0 - 20 && r.cyc <= win1)
      $display("%0d   issue %s hit %b passed %b hold %b hpos %0d rpos %0d entry %s", r.cyc, gs(r.g), r.hit, r.passed,
               r.hold, r.hpos, r.rpos, gs(own));
    if (r.hit) begin
      if (r.x !== rdata(r.g))
        err($sformatf("tone %s cancelled with another reference (entry holds %s) hpos %0d rpos %0d",
            gs(r.g), gs(own), r.hpos, r.rpos));
    end else begin
      if (own == r.g && strict)
        err($sformatf("tone %s passed uncancelled although its own reference is in the entry (hold %b hpos %0d rpos %0d, issued %0d)",
             gs(r.g), r.hold, r.hpos, r.rpos, r.cyc));
      else if (own == r.g)
        warn($sformatf("tone %s passed uncancelled although its own reference is in the entry (hold %b hpos %0d rpos %0d, issued %0d)",
             gs(r.g), r.hold, r.hpos, r.rpos, r.cyc));
      else if (!r.written_then && ref_scheduled_later(r.g, r.cyc))
        err($sformatf("tone %s passed uncancelled before its reference was written (entry holds %s, hold %b hpos %0d rpos %0d issued %0d)",
            gs(r.g), gs(own), r.hold, r.hpos, r.rpos, r.cyc));
    end
  endtask

  longint ref_cycle_of [longint];
  function automatic bit ref_scheduled_later(longint g, longint c);
    return ref_cycle_of.exists(g) && ref_cycle_of[g] >= c - 1;
  endfunction

  task automatic queue_events(longint c);
    logic pop_g, pop_e, ovf_g, ovf_e;
    if (dut.u_update.flush === 1'b1) begin
      if (gq.size() || eq.size())
        warn($sformatf("flush clears %0d gains and %0d errors", gq.size(), eq.size()));
      gq.delete(); eq.delete();
      prev_beat3_g = (gain_valid && gain_beat == 3) ? beat_g : -1;
      return;
    end
    pop_g = dut.u_update.start || dut.u_update.gain_stale;
    pop_e = dut.u_update.start || dut.u_update.error_stale;
    ovf_g = dut.u_update.gain_overflow;
    ovf_e = dut.u_update.error_overflow;
    if (dut.u_update.start) begin
      if (gq.size() == 0 || eq.size() == 0) err("start with an empty mirror");
      else if (gq[0] != eq[0])
        err($sformatf("pair of gain %s with error %s (ages %0d %0d)", gs(gq[0]), gs(eq[0]),
            dut.u_update.gain_head_age, dut.u_update.error_head_age));
      else
        $display("%0d pair %s ages g%0d e%0d", c, gs(gq[0]), dut.u_update.gain_head_age, dut.u_update.error_head_age);
    end
    if (dut.u_update.gain_stale) begin
      if (gq[0] > eq[0])
        err($sformatf("gain %s dropped as older than error %s (ages g%0d e%0d)", gs(gq[0]), gs(eq[0]),
            dut.u_update.gain_head_age, dut.u_update.error_head_age));
      else
        $display("%0d gain drop %s against error %s ages g%0d e%0d", c, gs(gq[0]), gs(eq[0]),
                 dut.u_update.gain_head_age, dut.u_update.error_head_age);
    end
    if (dut.u_update.error_stale) begin
      if (eq[0] > gq[0])
        err($sformatf("error %s dropped as older than gain %s (ages g%0d e%0d)", gs(eq[0]), gs(gq[0]),
            dut.u_update.gain_head_age, dut.u_update.error_head_age));
      else
        $display("%0d error drop %s against gain %s ages g%0d e%0d", c, gs(eq[0]), gs(gq[0]),
                 dut.u_update.gain_head_age, dut.u_update.error_head_age);
    end
    if (ovf_g) $display("%0d gain overflow drops %s", c, gs(gq[0]));
    if (ovf_e) $display("%0d error overflow drops %s", c, gs(eq[0]));
    if ((pop_g || ovf_g) && gq.size()) void'(gq.pop_front());
    if ((pop_e || ovf_e) && eq.size()) void'(eq.pop_front());
    if (dut.u_update.gain_push) begin
      gq.push_back(prev_beat3_g);
      $display("%0d gain push %s age %0d drain %b", c, gs(prev_beat3_g), dut.u_update.gain_age, dut.drain);
    end else if (prev_beat3_g >= 0) begin
      $display("%0d gain ignored %s adapt %b drain %b waits %b", c, gs(prev_beat3_g),
               dut.u_update.gain_adapt_q, dut.drain, dut.u_update.error_waits);
    end
    if (dut.u_update.error_push) begin
      eq.push_back(last_commit_g);
      $display("%0d error push %s age %0d", c, gs(last_commit_g), dut.u_update.error_age);
    end
    prev_beat3_g = (gain_valid && gain_beat == 3) ? beat_g : -1;
  endtask

  // ---------------------------------------------------------------- scenarios
  `include "probe_cases.svh"

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "stall";
    for (int n = 0; n < 16; n++) entry_g[n] = -1;
    build(name);
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1;
    rx_rst_n <= 1;
    wait (dut.u_control.state == 3'd2);
    repeat (10) @(posedge core_clk);
    base = cycle + 1;
    while (cycle - base < end_cycle) @(posedge core_clk);
    finish_report();
    $finish;
  end

  task automatic finish_report();
    int lost = 0;
    int n = 0;
    // order: committed tones must be the taken ones in order; taken tones never committed are listed
    begin
      int j = 0;
      int skipped = 0;
      for (int i = 0; i < commit_seq.size(); i++) begin
        while (j < taken.size() && taken[j] != commit_seq[i]) begin
          skipped++;
          $display("  taken but never left: %s taken at %0d", gs(taken[j]), taken_cycle[taken[j]]);
          j++;
        end
        if (j >= taken.size()) begin
          err($sformatf("order: commit %0d %s not among the taken tones in order", i, gs(commit_seq[i])));
          break;
        end
        j++;
      end
      $display("  taken tones never left: %0d, still in the port at the end: %0d", skipped, taken.size() - j);
    end
    $display("SUMMARY %s taken %0d committed %0d out %0d cancelled %0d uncancelled %0d stat_uncancelled %0d updates %0d gain_drop %0d error_drop %0d errors %0d notes %0d",
             name, taken.size(), commit_seq.size(), n_out, cancelled_commits, uncancelled_commits,
             stat_unc_count, stat_upd, stat_gd, stat_ed, errors, warnings);
    if (stat_unc_count != uncancelled_commits)
      $display("ERROR stat_uncancelled count %0d against uncancelled commits %0d", stat_unc_count, uncancelled_commits);
    report_case();
  endtask

endmodule
