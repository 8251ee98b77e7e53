`timescale 1ns/1ps

module ec_tb_scoreboard;

  import ec_pkg::*;
  import ec_tb_pkg::*;

  // uncertainty windows in core cycles, derived from the pipeline and the crossings
  localparam int WRITE_MIN = 1;      // reference at the pins to the port buffer
  localparam int WRITE_MAX = 5;
  localparam int DECIDE_SPAN = 16;   // last FIFO read (14) plus select, before the first clean_valid
  localparam int GAIN_SPAN = 400;    // update reference to the gain at the port
  localparam int LATE_ERROR = 140;
  // a tone lost at the source this long before an update reference leaves queued gains and errors
  // whose order the pins do not show
  localparam int LOSS_SPAN = 400;
  // reference to the written coefficient: 70 to the first gain beat, two queued slots, the beats and
  // the write 20 cycles after the pair meets, with margin
  localparam int UPDATE_SPAN = 250;   // error this long after its reference: the gain may have been pushed out
  localparam int REF_RING = 1024;
  localparam int STATE_LOG = 64;

  int errors;
  int checked [PORTS];
  int unchecked [PORTS];
  int uncancelled_min [PORTS];
  int uncancelled_max [PORTS];
  int cancelled_count [PORTS];

  // core configuration copy, as the bench knows it
  int cfg_offset;
  int cfg_lambda;
  longint cfg_delta;
  int cfg_known;

  // fan-out
  int fo_count;
  int fo_started;
  int fo_offset;
  int fo_lambda;
  longint fo_blind_until;

  // engine
  logic [383:0] cov [SUBBANDS];
  logic cov_unknown [SUBBANDS];
  // request queue and slot sequencer of the engine, at three alignments of the slot against the request
  localparam int VARIANTS = 3;
  int eq_count [VARIANTS];
  int eq_sub [VARIANTS][2];
  logic eq_running [VARIANTS];
  longint eq_decision [VARIANTS];
  int eq_flight_sub [VARIANTS][2];
  longint eq_flight_until [VARIANTS][2];
  int eng_drops_min;
  int eng_drops_max;
  longint eng_ready_from;
  longint eng_maybe_until;
  int eng_updates_min;
  int eng_updates_max;
  int eng_requests_dropped_min;

  // reference ring
  longint ring_cycle [REF_RING];
  logic [11:0] ring_index [REF_RING];
  logic [95:0] ring_x [REF_RING];
  logic ring_flag [REF_RING];
  logic [191:0] ring_gain [REF_RING];
  int ring_engine [REF_RING];
  logic ring_gain_known [REF_RING];
  int ring_written [PORTS][REF_RING];
  longint ref_seq;

  // per-port state logs: write_ok (enabled and initialized) and adapt
  longint wr_from [PORTS][STATE_LOG];
  int wr_value [PORTS][STATE_LOG];
  int wr_count [PORTS];
  longint ad_from [PORTS][STATE_LOG];
  int ad_value [PORTS][STATE_LOG];
  int ad_count [PORTS];

  // buffer and queue clears (disable flush, resets), each somewhere in [lo, hi]
  longint clear_lo [PORTS][8];
  longint clear_hi [PORTS][8];
  logic clear_certain [PORTS][8];
  int clear_count [PORTS];
  logic flush_seen [PORTS];

  // coefficients: candidate values and updates not yet seen applied
  logic [127:0] base_w [PORTS][SUBBANDS][4];
  int base_count [PORTS][SUBBANDS];
  logic w_unknown [PORTS][SUBBANDS];
  logic [191:0] pend_k [PORTS][SUBBANDS][4];
  logic [47:0] pend_e [PORTS][SUBBANDS][4];
  logic pend_opt [PORTS][SUBBANDS][4];
  int pend_symbol [PORTS][SUBBANDS][4];
  longint pend_due [PORTS][SUBBANDS][4];
  int pend_count [PORTS][SUBBANDS];

  // counters
  int upd_min [PORTS];
  int upd_max [PORTS];
  int err_min [PORTS];
  int err_max [PORTS];
  int gain_min [PORTS];
  int gain_max [PORTS];

  // tones in flight per port
  logic [11:0] exp_index [PORTS][TONE_RING];
  logic [47:0] exp_y [PORTS][TONE_RING];
  longint exp_cycle [PORTS][TONE_RING];
  longint exp_tag [PORTS][TONE_RING];
  logic exp_stale [PORTS][TONE_RING];
  int exp_symbol [PORTS][TONE_RING];
  int exp_head [PORTS];
  int exp_tail [PORTS];
  longint stale_deadline [PORTS];
  longint latency_max [PORTS];
  longint latency_min [PORTS];

  // last tone seen per port, for the tests
  longint last_tag [PORTS];
  logic last_cancelled [PORTS];
  logic [47:0] last_clean [PORTS];
  logic [47:0] last_y [PORTS];
  int last_subband [PORTS];
  longint loss_edge [PORTS];
  longint core_reset_edge;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR %0t: %s", $time, text);
  endfunction

  // state logs
  function automatic void log_set(ref longint from [PORTS][STATE_LOG], ref int value [PORTS][STATE_LOG],
                                  ref int count [PORTS], input int port, input longint at, input int v);
    while (count[port] > 0 && from[port][count[port] - 1] >= at) count[port]--;
    if (count[port] == STATE_LOG) begin
      for (int i = 1; i < STATE_LOG; i++) begin
        from[port][i - 1] = from[port][i];
        value[port][i - 1] = value[port][i];
      end
      count[port]--;
    end
    from[port][count[port]] = at;
    value[port][count[port]] = v;
    count[port]++;
  endfunction

  // YES or NO when the state holds it over all of [lo, hi], else MAYBE
  function automatic int log_over(ref longint from [PORTS][STATE_LOG], ref int value [PORTS][STATE_LOG],
                                  ref int count [PORTS], input int port, input longint lo, input longint hi);
    int result;
    int v;
    result = -1;
    for (int i = 0; i < count[port]; i++) begin
      longint start;
      longint stop;
      start = from[port][i];
      stop = (i + 1 < count[port]) ? from[port][i + 1] - 1 : 64'sh3fff_ffff_ffff_ffff;
      if (stop < lo || start > hi) continue;
      v = value[port][i];
      if (result == -1) result = v;
      else if (result != v) result = MAYBE;
    end
    if (result == -1) result = NO;
    return result;
  endfunction

  function automatic void set_write_ok(int port, longint at, int v);
    log_set(wr_from, wr_value, wr_count, port, at, v);
  endfunction

  function automatic void set_adapt(int port, longint at, int v);
    log_set(ad_from, ad_value, ad_count, port, at, v);
  endfunction

  function automatic int write_ok_over(int port, longint lo, longint hi);
    return log_over(wr_from, wr_value, wr_count, port, lo, hi);
  endfunction

  function automatic int adapt_over(int port, longint lo, longint hi);
    return log_over(ad_from, ad_value, ad_count, port, lo, hi);
  endfunction

  function automatic void add_clear(int port, longint lo, longint hi, logic certain = 1'b1);
    int slot;
    slot = clear_count[port] % 8;
    clear_lo[port][slot] = lo;
    clear_hi[port][slot] = hi;
    clear_certain[port][slot] = certain;
    flush_seen[port] = 1'b1;
    clear_count[port]++;
  endfunction

  // a clear certainly inside [lo, hi]
  function automatic logic clear_within(int port, longint lo, longint hi);
    int n;
    n = clear_count[port] < 8 ? clear_count[port] : 8;
    for (int i = 0; i < n; i++) begin
      if (clear_certain[port][i] && clear_lo[port][i] >= lo && clear_hi[port][i] <= hi) return 1;
    end
    return 0;
  endfunction

  // a clear possibly inside [lo, hi]
  function automatic logic clear_touches(int port, longint lo, longint hi);
    int n;
    n = clear_count[port] < 8 ? clear_count[port] : 8;
    for (int i = 0; i < n; i++) begin
      if (clear_hi[port][i] >= lo && clear_lo[port][i] <= hi) return 1;
    end
    return 0;
  endfunction

  // whole model after a core reset
  function automatic void core_reset(longint at, longint release_at, longint delta);
    for (int s = 0; s < SUBBANDS; s++) begin
      cov[s] = cov_init(delta);
      cov_unknown[s] = 0;
      for (int p = 0; p < PORTS; p++) begin
        base_w[p][s][0] = '0;
        base_count[p][s] = 1;
        w_unknown[p][s] = 0;
        pend_count[p][s] = 0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      add_clear(p, at, release_at + 8);
      flush_seen[p] = 1'b0;
      upd_min[p] = 0;
      upd_max[p] = 0;
      err_min[p] = 0;
      err_max[p] = 0;
      gain_min[p] = 0;
      gain_max[p] = 0;
      uncancelled_min[p] = 0;
      uncancelled_max[p] = 0;
      for (int i = exp_head[p]; i != exp_tail[p]; i = (i + 1) % TONE_RING) exp_stale[p][i] = 1;
      stale_deadline[p] = release_at;
    end
    core_reset_edge = at;
    fo_count = 0;
    fo_started = 0;
    fo_blind_until = release_at + 6;
    for (int v = 0; v < VARIANTS; v++) begin
      eq_count[v] = 0;
      eq_running[v] = 0;
      eq_flight_until[v][0] = 0;
      eq_flight_until[v][1] = 0;
    end
    eng_drops_min = 0;
    eng_drops_max = 0;
    eng_updates_min = 0;
    eng_updates_max = 0;
    eng_requests_dropped_min = 0;
  endfunction

  // P of every subband after an initialization with `delta`
  function automatic void cov_reset(longint delta);
    for (int s = 0; s < SUBBANDS; s++) begin
      cov[s] = cov_init(delta);
      cov_unknown[s] = 0;
    end
  endfunction

  function automatic void init();
    errors = 0;
    ref_seq = 0;
    cfg_offset = 0;
    cfg_lambda = 6;
    cfg_delta = 64'h400000;
    cfg_known = 1;
    eng_ready_from = 64'sh3fff_ffff_ffff_ffff;
    eng_maybe_until = 64'sh3fff_ffff_ffff_ffff;
    for (int p = 0; p < PORTS; p++) begin
      wr_count[p] = 0;
      ad_count[p] = 0;
      clear_count[p] = 0;
      exp_head[p] = 0;
      exp_tail[p] = 0;
      checked[p] = 0;
      unchecked[p] = 0;
      cancelled_count[p] = 0;
      latency_max[p] = 0;
      latency_min[p] = 1000000;
      stale_deadline[p] = 0;
      last_tag[p] = -1;
      last_subband[p] = -1;
      loss_edge[p] = -100000;
      set_write_ok(p, 0, NO);
      set_adapt(p, 0, NO);
    end
    core_reset(0, 0, 64'h400000);
  endfunction

  // engine readiness: NO before lo, MAYBE in [lo, hi), YES from hi
  function automatic void set_engine_ready(longint lo, longint hi);
    eng_maybe_until = hi;
    eng_ready_from = lo;
  endfunction

  function automatic int engine_ready_at(longint at);
    if (at < eng_ready_from) return NO;
    if (at < eng_maybe_until) return MAYBE;
    return YES;
  endfunction

  // the sequencer decides in cycle 35 of each 40-cycle slot while a subband is queued or in flight, and
  // in the cycle after a request when it rests; a subband stays in flight until its write 83 cycles later
  function automatic void engine_decide(int v, longint at);
    for (int i = 0; i < 2; i++) if (eq_flight_until[v][i] <= at) eq_flight_until[v][i] = 0;
    if (eq_count[v] > 0) begin
      logic busy;
      busy = 0;
      for (int i = 0; i < 2; i++) if (eq_flight_until[v][i] != 0 && eq_flight_sub[v][i] == eq_sub[v][0]) busy = 1;
      if (!busy) begin
        int free;
        free = (eq_flight_until[v][0] == 0) ? 0 : 1;
        eq_flight_sub[v][free] = eq_sub[v][0];
        eq_flight_until[v][free] = at + 83;
        eq_sub[v][0] = eq_sub[v][1];
        eq_count[v]--;
      end
    end
    if (eq_count[v] == 0 && eq_flight_until[v][0] == 0 && eq_flight_until[v][1] == 0) eq_running[v] = 0;
  endfunction

  function automatic logic engine_arrive(int v, longint at, int subband);
    while (eq_running[v] && eq_decision[v] < at) begin
      engine_decide(v, eq_decision[v]);
      eq_decision[v] += 40;
    end
    if (eq_count[v] == 2) begin
      if (!(eq_running[v] && eq_decision[v] == at)) return 0;
      engine_decide(v, eq_decision[v]);
      eq_decision[v] += 40;
      if (eq_count[v] == 2) return 0;
    end
    eq_sub[v][eq_count[v]] = subband;
    eq_count[v]++;
    if (!eq_running[v]) begin
      eq_running[v] = 1;
      eq_decision[v] = at + 1;
    end
    return 1;
  endfunction

  // offset that the next index-0 reference will latch
  function automatic int next_offset();
    return (cfg_offset + fo_count) % 8;
  endfunction

  // a reference captured by the fan-out at edge `at`
  function automatic void ref_sent(longint at, logic [11:0] index, logic [95:0] x);
    int slot;
    int ready;
    logic [383:0] cov_next;
    logic [191:0] gain;
    logic flag;

    slot = int'(ref_seq % REF_RING);
    ref_seq++;

    if (at < fo_blind_until) begin
      if (index == 0 && at >= fo_blind_until - 3) fail("bench: index-0 reference at the fan-out reset release");
      flag = 0;
    end else begin
      if (index == 0) begin
        if (!cfg_known) fail("bench: index-0 reference while the core configuration is changing");
        fo_offset = (cfg_offset + fo_count) % 8;
        fo_lambda = cfg_lambda;
        fo_count = (fo_count + 1) % 8;
        fo_started = 1;
      end
      flag = fo_started && (index[2:0] == 3'(fo_offset));
    end

    ring_cycle[slot] = at;
    ring_index[slot] = index;
    ring_x[slot] = x;
    ring_flag[slot] = flag;
    ring_gain[slot] = '0;
    ring_engine[slot] = NO;
    ring_gain_known[slot] = 1'b1;

    // engine request
    if (flag) begin
      ready = engine_ready_at(at);
      if (ready != NO) begin
        int s;
        int taken;
        s = int'(index[11:3]);
        ring_gain_known[slot] = !cov_unknown[s];
        taken = 0;
        for (int v = 0; v < VARIANTS; v++) taken += engine_arrive(v, at + 1 + 2 * (v - 1), s);
        if (taken == 0 && ready == YES) begin
          ring_engine[slot] = NO;
          eng_drops_min++;
          eng_drops_max++;
        end else if (taken != VARIANTS || ready == MAYBE || !cfg_known) begin
          ring_engine[slot] = MAYBE;
          eng_updates_max++;
          eng_drops_max++;
        end else begin
          ring_engine[slot] = YES;
          eng_updates_min++;
          eng_updates_max++;
        end
        if (ring_engine[slot] != NO) begin
          engine_step(cov[s], x, fo_lambda, cfg_delta, cov_next, gain);
          cov[s] = cov_next;
          ring_gain[slot] = gain;
        end
        if (ring_engine[slot] == MAYBE || !ring_gain_known[slot]) cov_unknown[s] = 1;
      end
    end

    // port buffers
    for (int p = 0; p < PORTS; p++) begin
      ring_written[p][slot] = write_ok_over(p, at + WRITE_MIN, at + WRITE_MAX);
    end

    // gains reach the ports that adapt
    if (ring_engine[slot] != NO) begin
      for (int p = 0; p < PORTS; p++) begin
        int a;
        a = adapt_over(p, at, at + GAIN_SPAN);
        if (a == YES && ring_engine[slot] == YES) gain_min[p]++;
        if (a != NO) gain_max[p]++;
      end
    end
  endfunction

  // tones
  function automatic void tone_sent(int port, longint at, logic [11:0] index, logic [47:0] y, longint tag, int symbol);
    int next;
    next = (exp_tail[port] + 1) % TONE_RING;
    if (next == exp_head[port]) begin
      fail($sformatf("bench: port %0d tone ring full", port));
      return;
    end
    exp_index[port][exp_tail[port]] = index;
    exp_y[port][exp_tail[port]] = y;
    exp_cycle[port][exp_tail[port]] = at;
    exp_tag[port][exp_tail[port]] = tag;
    exp_stale[port][exp_tail[port]] = 0;
    exp_symbol[port][exp_tail[port]] = symbol;
    exp_tail[port] = next;
  endfunction

  // every tone not yet out may be discarded (disable, rx reset, core reset); none may appear after `deadline`
  function automatic void mark_stale(int port, longint deadline);
    for (int i = exp_head[port]; i != exp_tail[port]; i = (i + 1) % TONE_RING) exp_stale[port][i] = 1;
    stale_deadline[port] = deadline;
  endfunction

  function automatic int in_flight(int port);
    return (exp_tail[port] - exp_head[port] + TONE_RING) % TONE_RING;
  endfunction

  // pending updates applied to one base candidate, with `mask` bits skipping optional ones
  function automatic logic [127:0] apply_pending(int port, int s, logic [127:0] w, int count, int mask);
    logic [127:0] result;
    result = w;
    for (int i = 0; i < count; i++) begin
      if (!mask[i]) result = coef_update(result, pend_k[port][s][i], pend_e[port][s][i]);
    end
    return result;
  endfunction

  // tone out: check index order, value and the counters' model
  function automatic void tone_out(int port, longint first_edge, logic [11:0] index, logic [47:0] clean);
    int head;
    int s;
    logic [47:0] y;
    logic uncancel_ok;
    logic uncancel_match;
    logic cancel_match;
    logic [95:0] cand_x [4];
    logic cand_flag [4];
    int cand_slot [4];
    int cand_count;
    longint d_lo;
    longint d_hi;
    int m_min;
    int m_max;
    int match_count;
    int match_m [64];
    int match_b [64];
    int match_mask [64];
    int match_cand [64];
    logic [127:0] w;
    int symbol;

    // in order; stale tones past the flush are gone, earlier ones may be skipped
    while (exp_head[port] != exp_tail[port] && exp_stale[port][exp_head[port]] && first_edge > stale_deadline[port]) begin
      exp_head[port] = (exp_head[port] + 1) % TONE_RING;
    end
    head = exp_head[port];
    while (head != exp_tail[port] && exp_index[port][head] != index && exp_stale[port][head]) begin
      head = (head + 1) % TONE_RING;
    end
    if (head == exp_tail[port]) begin
      fail($sformatf("port %0d: tone %0d out with no such tone in flight", port, index));
      return;
    end
    if (exp_index[port][head] != index) begin
      int ahead;
      ahead = head;
      for (int i = 0; i < 32 && ahead != exp_tail[port] && exp_index[port][ahead] != index; i++) begin
        ahead = (ahead + 1) % TONE_RING;
      end
      if (ahead != exp_tail[port] && exp_index[port][ahead] == index) begin
        fail($sformatf("port %0d: tone %0d out, expected %0d: %0d tone(s) taken and lost", port, index,
                       exp_index[port][head], (ahead - head + TONE_RING) % TONE_RING));
        head = ahead;
      end else begin
        fail($sformatf("port %0d: tone %0d out, expected %0d", port, index, exp_index[port][head]));
        exp_head[port] = (head + 1) % TONE_RING;
        return;
      end
    end
    if (exp_stale[port][head] && first_edge > stale_deadline[port]) begin
      fail($sformatf("port %0d: stale tone %0d out at edge %0d after the flush (deadline %0d)",
                     port, index, first_edge, stale_deadline[port]));
    end
    y = exp_y[port][head];
    symbol = exp_symbol[port][head];
    last_tag[port] = exp_tag[port][head];
    last_clean[port] = clean;
    last_y[port] = y;
    if (!exp_stale[port][head]) begin
      longint latency;
      latency = first_edge - exp_cycle[port][head];
      if (latency > latency_max[port]) latency_max[port] = latency;
      if (latency < latency_min[port]) latency_min[port] = latency;
    end
    exp_head[port] = (head + 1) % TONE_RING;

    s = int'(index[11:3]);
    last_subband[port] = s;

    // a tone entering the output register as the core reset lands was cleaned before it
    if (exp_stale[port][head] && first_edge >= core_reset_edge
        && first_edge <= core_reset_edge + 3) begin
      unchecked[port]++;
      return;
    end
    d_lo = first_edge - DECIDE_SPAN;
    d_hi = first_edge - 1;

    // reference resolution windows
    cand_count = 0;
    uncancel_ok = 0;
    begin
      logic certain_present;
      logic latest_settled;
      certain_present = 0;
      latest_settled = 0;
      for (longint q = ref_seq - 1; q >= 0 && q >= ref_seq - 512; q--) begin
        int slot;
        longint at;
        int wr;
        slot = int'(q % REF_RING);
        at = ring_cycle[slot];
        wr = ring_written[port][slot];
        if (wr == NO) continue;
        if (at + WRITE_MIN > d_hi) continue;

        // every reference that can be `latest` at some point of the decision window
        if (!latest_settled) begin
          logic [11:0] ahead;
          ahead = ring_index[slot] - index;
          if (ahead >= 1 && ahead <= 2047 && !clear_within(port, at + WRITE_MAX, d_hi)) uncancel_ok = 1;
          if (wr == YES && at + WRITE_MAX <= d_lo) latest_settled = 1;
        end

        if (ring_index[slot][3:0] != index[3:0]) continue;
        if (ring_index[slot] == index) begin
          logic overwritten_before;
          logic overwritten_maybe;
          overwritten_before = 0;
          overwritten_maybe = 0;
          for (longint o = q + 1; o < ref_seq; o++) begin
            int os;
            os = int'(o % REF_RING);
            if (ring_written[port][os] == NO) continue;
            if (ring_index[os][3:0] != index[3:0]) continue;
            if (ring_cycle[os] + WRITE_MIN > d_hi) break;
            overwritten_maybe = 1;
            if (ring_written[port][os] == YES && ring_cycle[os] + WRITE_MAX < d_lo) overwritten_before = 1;
          end
          if (!overwritten_before && !clear_within(port, at + WRITE_MAX, d_lo - 1) && cand_count < 4) begin
            cand_x[cand_count] = ring_x[slot];
            cand_flag[cand_count] = ring_flag[slot];
            cand_slot[cand_count] = slot;
            cand_count++;
          end
          if (wr == YES && at + WRITE_MAX <= d_lo && !overwritten_maybe && !clear_touches(port, at, d_hi)) begin
            certain_present = 1;
          end
        end
      end
      if (certain_present) uncancel_ok = 0;
    end

    uncancel_match = uncancel_ok && (clean == y);

    // coefficient candidates
    if (w_unknown[port][s]) begin
      logic flagged;
      unchecked[port]++;
      if (uncancel_match) begin
        uncancelled_max[port]++;
        if (cand_count == 0) uncancelled_min[port]++;
      end
      flagged = 0;
      for (int c = 0; c < cand_count; c++) if (cand_flag[c] && ring_engine[cand_slot[c]] != NO) flagged = 1;
      if (flagged && adapt_over(port, first_edge - DECIDE_SPAN, first_edge + 4) != NO) begin
        err_max[port]++;
        upd_max[port]++;
      end
      return;
    end

    // updates of this symbol are not seen; those of earlier symbols are, once they had time to be written
    m_max = 0;
    while (m_max < pend_count[port][s] && pend_symbol[port][s][m_max] < symbol) m_max++;
    m_min = 0;
    while (m_min < m_max && pend_due[port][s][m_min] <= d_lo) m_min++;

    match_count = 0;
    for (int c = 0; c < cand_count; c++) begin
      for (int b = 0; b < base_count[port][s]; b++) begin
        for (int m = m_min; m <= m_max; m++) begin
          for (int mask = 0; mask < (1 << m); mask++) begin
            logic skip_ok;
            skip_ok = 1;
            for (int i = 0; i < m; i++) if (mask[i] && !pend_opt[port][s][i]) skip_ok = 0;
            if (!skip_ok) continue;
            w = apply_pending(port, s, base_w[port][s][b], m, mask);
            if (cancel(y, cand_x[c], w) == clean && match_count < 64) begin
              match_m[match_count] = m;
              match_b[match_count] = b;
              match_mask[match_count] = mask;
              match_cand[match_count] = c;
              match_count++;
            end
          end
        end
      end
    end
    cancel_match = match_count > 0;

    if (!cancel_match && !uncancel_match) begin
      string why;
      why = $sformatf("port %0d: symbol %0d tone %0d (subband %0d) clean %h, y %h, %0d reference(s) possible, uncancelled %s, %0d update(s) pending",
                      port, symbol, index, s, clean, y, cand_count, uncancel_ok ? "allowed" : "not allowed", pend_count[port][s]);
      if (cand_count > 0) begin
        w = apply_pending(port, s, base_w[port][s][0], m_min, 0);
        why = {why, $sformatf(", model %h", cancel(y, cand_x[0], w))};
        if (m_min > 0) why = {why, $sformatf(" (%h without the updates of earlier symbols)", cancel(y, cand_x[0], base_w[port][s][0]))};
      end
      why = {why, $sformatf(", first valid at edge %0d, references before it:", first_edge)};
      for (longint q = ref_seq - 1, int shown = 0; q >= 0 && q >= ref_seq - 512 && shown < 4; q--) begin
        int slot;
        slot = int'(q % REF_RING);
        if (ring_written[port][slot] == NO || ring_cycle[slot] + WRITE_MIN > d_hi) continue;
        why = {why, $sformatf(" %0d@%0d", ring_index[slot], ring_cycle[slot])};
        shown++;
      end
      fail(why);
      return;
    end
    checked[port]++;

    // uncancelled counts
    if (uncancel_match) begin
      uncancelled_max[port]++;
      if (!cancel_match) uncancelled_min[port]++;
    end
    if (cancel_match && !uncancel_match) cancelled_count[port]++;
    last_cancelled[port] = cancel_match && !uncancel_match;

    // commit the updates every match shows applied; an uncancelled match tells nothing
    if (cancel_match && !uncancel_match) begin
      int m_lo;
      logic [127:0] next_w [4];
      int next_count;
      logic overflow;
      m_lo = pend_count[port][s];
      for (int i = 0; i < match_count; i++) if (match_m[i] < m_lo) m_lo = match_m[i];
      next_count = 0;
      overflow = 0;
      for (int i = 0; i < match_count; i++) begin
        logic seen;
        w = apply_pending(port, s, base_w[port][s][match_b[i]], m_lo, match_mask[i]);
        seen = 0;
        for (int j = 0; j < next_count; j++) if (next_w[j] == w) seen = 1;
        if (!seen) begin
          if (next_count == 4) overflow = 1;
          else begin
            next_w[next_count] = w;
            next_count++;
          end
        end
      end
      for (int i = 0; i < m_lo; i++) begin
        logic applied_all;
        logic skipped_all;
        applied_all = 1;
        skipped_all = 1;
        for (int j = 0; j < match_count; j++) begin
          if (match_mask[j][i]) applied_all = 0;
          else skipped_all = 0;
        end
        if (pend_opt[port][s][i]) begin
          if (applied_all) upd_min[port]++;
          if (skipped_all) upd_max[port]--;
        end
      end
      for (int i = 0; i < next_count; i++) base_w[port][s][i] = next_w[i];
      base_count[port][s] = next_count;
      if (overflow) w_unknown[port][s] = 1;
      for (int i = m_lo; i < pend_count[port][s]; i++) begin
        pend_k[port][s][i - m_lo] = pend_k[port][s][i];
        pend_e[port][s][i - m_lo] = pend_e[port][s][i];
        pend_opt[port][s][i - m_lo] = pend_opt[port][s][i];
        pend_symbol[port][s][i - m_lo] = pend_symbol[port][s][i];
        pend_due[port][s][i - m_lo] = pend_due[port][s][i];
      end
      pend_count[port][s] -= m_lo;
    end

    // error for the update
    begin
      logic any_flag;
      logic all_flag;
      int engine;
      int adapt;
      int slot;
      logic optional;
      any_flag = 0;
      all_flag = 1;
      for (int i = 0; i < match_count; i++) begin
        if (cand_flag[match_cand[i]]) any_flag = 1;
        else all_flag = 0;
      end
      if (!cancel_match || !any_flag) return;
      slot = cand_slot[match_cand[0]];
      engine = ring_engine[slot];
      adapt = adapt_over(port, ring_cycle[slot], first_edge + 4);
      optional = uncancel_match || !all_flag || engine == MAYBE || adapt == MAYBE
                 || clear_touches(port, ring_cycle[slot], first_edge + GAIN_SPAN)
                 || (first_edge - ring_cycle[slot] > LATE_ERROR)
                 || (loss_edge[port] >= ring_cycle[slot] - LOSS_SPAN);
      if (adapt == NO) return;
      if (optional) err_max[port]++;
      else begin
        err_min[port]++;
        err_max[port]++;
      end
      if (engine == NO) return;
      if (!ring_gain_known[slot]) begin
        w_unknown[port][s] = 1;
        upd_max[port]++;
        return;
      end
      if (pend_count[port][s] == 4) begin
        w_unknown[port][s] = 1;
        upd_max[port]++;
        return;
      end
      pend_k[port][s][pend_count[port][s]] = ring_gain[slot];
      pend_e[port][s][pend_count[port][s]] = clean;
      pend_opt[port][s][pend_count[port][s]] = optional;
      pend_symbol[port][s][pend_count[port][s]] = symbol;
      pend_due[port][s][pend_count[port][s]] = (first_edge + 20 > ring_cycle[slot] + UPDATE_SPAN) ? first_edge + 20
                                                 : ring_cycle[slot] + UPDATE_SPAN;
      pend_count[port][s]++;
      upd_max[port]++;
      if (!optional) upd_min[port]++;
    end
  endfunction

  // 1 when the last tone out belongs to a subband with an update still unseen
  function automatic int held_update(int port);
    int s;
    if (last_subband[port] < 0) return 0;
    s = last_subband[port];
    for (int i = 0; i < pend_count[port][s]; i++) if (!pend_opt[port][s][i]) return 1;
    return 0;
  endfunction


endmodule
