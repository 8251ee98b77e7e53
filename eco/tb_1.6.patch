diff -ruN a/tb/ec_tb_counters.svh b/tb/ec_tb_counters.svh
--- a/tb/ec_tb_counters.svh
+++ b/tb/ec_tb_counters.svh
@@ -53,20 +53,24 @@
     core_reset_pulse(8.0);
     u_apb.write(REG_IRQ_ENABLE, 32'h1);
 
+    // The first tone is placed on reference 2048 and cancelled. The later ones are paired behind
+    // reference 4095 and find no reference of their own, so they pass at once.
     sched_clear();
+    sched_add(0, 2048);
     sched_add(0, 4095);
     sched_no_tone[0] = 4'hf;
+    sched_no_tone[1] = 4'hf;
     for (int i = 0; i < RENEWAL_TONES; i++) begin
       sched_add(0, 2048 + i);
       sched_no_ref[sched_len - 1] = 1'b1;
     end
     ref_pos = 0;
-    ref_stop = 1;
+    ref_stop = 2;
     ref_wait = 0;
     ref_run = 1'b1;
-    wait_cycles(8);
+    wait_cycles(16);
     ref_run = 1'b0;
-    tone_pos[0] = 1;
+    tone_pos[0] = 2;
     tone_stop[0] = sched_len;
     tone_run[0] = 1'b1;
     for (int i = 0; i < 400 && u_sb.uncancelled_min[0] < 4; i++) wait_cycles(1);
@@ -141,8 +145,8 @@
       logic [31:0] value;
       string line;
       // the references stay 64 tone periods ahead in every step
-      for (int p = 0; p < 4; p++) tone_stop[p] = wrap_steps[k];
-      ref_stop = wrap_steps[k] + UNCANCELLED_LEAD;
+      for (int p = 0; p < 4; p++) tone_stop[p] = wrap_steps[k] + UNCANCELLED_SKIP;
+      ref_stop = wrap_steps[k] + UNCANCELLED_SKIP + UNCANCELLED_LEAD;
       tone_run = 4'hf;
       do begin
         wait_cycles(16);
diff -ruN a/tb/ec_tb_flow.svh b/tb/ec_tb_flow.svh
--- a/tb/ec_tb_flow.svh
+++ b/tb/ec_tb_flow.svh
@@ -727,7 +727,10 @@
 
     // symbol 0: update references of subbands 0 to 7, then of 8 to 10, each run in consecutive tone
     // periods, with idle positions after each; symbols 1 and 2 at the tone rate
+    // Seven tones ahead of symbol 0 take the placement of the first tone, which may wait for its
+    // candidates and so delay the tones behind it past the overwrites of the burst.
     sched_clear();
+    for (int t = 4089; t < 4096; t++) sched_add(0, t);
     first_at = sched_len;
     for (int s = 0; s < FILL_FIRST; s++) sched_add(0, 8 * s);
     sched_idle(0, 8 * FILL_FIRST, FILL_GAP);
diff -ruN a/tb/ec_tb_scoreboard.sv b/tb/ec_tb_scoreboard.sv
--- a/tb/ec_tb_scoreboard.sv
+++ b/tb/ec_tb_scoreboard.sv
@@ -21,7 +21,10 @@
   localparam int READ_FIRST = 3;
   // the first reference that a port counts after core reset is at the top's pins 4 edges after the release
   localparam int COUNT_DELAY = 4;
-  localparam int HYPOTHESES = 4;
+  localparam int HYPOTHESES = 8;
+  localparam int UNPAIRED = 0;
+  localparam int PAIRED = 1;
+  localparam int OPEN = 2;
   localparam int REF_RING = 16384;
   localparam int STATE_LOG = 64;
 
@@ -92,14 +95,18 @@
   longint offer_symbols [PORTS];
   int fifo_clear_count [PORTS];
 
-  // each port's tone chain: the possible positions of the last tone read and its old flags
+  // each port's possible pairing states: unpaired, paired with an offset or open, and the last tone placed
+  // or paired, with whether it was ahead of its reference
   int chain_count [PORTS];
-  longint chain_pos [PORTS][HYPOTHESES];
-  logic chain_old_maybe [PORTS][HYPOTHESES];
-  logic chain_old_certain [PORTS][HYPOTHESES];
-  logic [11:0] chain_index [PORTS];
-  longint chain_symbols [PORTS];
-  int chain_clears [PORTS];
+  int chain_state [PORTS][HYPOTHESES];
+  longint chain_off [PORTS][HYPOTHESES];
+  logic chain_last_valid [PORTS][HYPOTHESES];
+  longint chain_last_pos [PORTS][HYPOTHESES];
+  logic chain_ahead_maybe [PORTS][HYPOTHESES];
+  logic chain_ahead_certain [PORTS][HYPOTHESES];
+  int chain_core [PORTS];
+  int chain_rx [PORTS];
+  int core_resets;
   longint chain_first [PORTS];
   longint chain_read_lo [PORTS];
   longint chain_decide_lo [PORTS];
@@ -147,7 +154,8 @@
   longint exp_tag [PORTS][TONE_RING];
   logic exp_stale [PORTS][TONE_RING];
   longint exp_symbols [PORTS][TONE_RING];
-  int exp_clears [PORTS][TONE_RING];
+  int exp_core [PORTS][TONE_RING];
+  int exp_rx [PORTS][TONE_RING];
   int exp_symbol [PORTS][TONE_RING];
   int exp_head [PORTS];
   int exp_tail [PORTS];
@@ -278,6 +286,7 @@
       stale_deadline[p] = release_at;
     end
     core_reset_edge = at;
+    core_resets++;
     count_release = release_at;
     count_from = ref_seq;
     fo_count = 0;
@@ -307,6 +316,7 @@
   function automatic void init();
     errors = 0;
     ref_seq = 0;
+    core_resets = 0;
     ref_chain_valid = 0;
     cfg_offset = 0;
     cfg_lambda = 6;
@@ -335,7 +345,13 @@
       offer_valid[p] = 0;
       offer_symbols[p] = 0;
       fifo_clear_count[p] = 0;
-      chain_count[p] = 0;
+      chain_count[p] = 1;
+      chain_state[p][0] = UNPAIRED;
+      chain_last_valid[p][0] = 0;
+      chain_core[p] = -1;
+      chain_rx[p] = 0;
+      chain_first[p] = 0;
+      chain_read_lo[p] = 0;
     end
     core_reset(0, 0, 64'h400000);
   endfunction
@@ -503,7 +519,8 @@
     exp_stale[port][exp_tail[port]] = 0;
     exp_symbol[port][exp_tail[port]] = symbol;
     exp_symbols[port][exp_tail[port]] = offer_symbols[port];
-    exp_clears[port][exp_tail[port]] = clear_count[port] + fifo_clear_count[port];
+    exp_core[port][exp_tail[port]] = core_resets;
+    exp_rx[port][exp_tail[port]] = fifo_clear_count[port];
     exp_tail[port] = next;
   endfunction
 
@@ -514,7 +531,7 @@
     offer_index[port] = index;
   endfunction
 
-  // an rx reset clears the FIFO and the receive side's count
+  // an rx reset clears the FIFO, the receive side's count and the pairing offset
   function automatic void fifo_clear(int port);
     fifo_clear_count[port]++;
     offer_valid[port] = 0;
@@ -536,67 +553,142 @@
     return q;
   endfunction
 
-  // placement of a tone from the streams against reference `latest`
-  function automatic longint place(logic [11:0] index, longint latest, logic stale);
-    longint s;
-    longint at_latest;
-    s = longint'(12'(index - ring_index[int'(latest % REF_RING)]));
-    at_latest = ring_pos[int'(latest % REF_RING)];
-    if (s >= 1 && s <= 4 && !stale) return at_latest + s;
-    for (longint q = latest; q >= count_from && q > ref_seq - REF_RING && latest - q <= 16; q--) begin
+  // reference symbols begun from cycle `lo` to `hi`, each reference counted in [cycle + WRITE_MIN, cycle +
+  // WRITE_MAX]: those certainly counted inside (`certain`) or possibly, at most 3
+  function automatic int symbols_begun(longint lo, longint hi, logic certain);
+    int n;
+    n = 0;
+    if (hi < lo) return 0;
+    for (longint q = ref_seq - 1; q > count_from && q > ref_seq - REF_RING + 1 && n < 3; q--) begin
       int slot;
+      longint at;
       slot = int'(q % REF_RING);
-      if (ring_index[slot][3:0] != index[3:0]) continue;
-      if (ring_index[slot] == index) return ring_pos[slot];
-      break;
-    end
-    if (stale || (latest - count_from < 16 && at_latest + s - 4096 < ring_pos[int'(count_from % REF_RING)])) return at_latest + s - 4096;
-    return at_latest + s;
-  endfunction
-
-  // Positions of a tone placed from the streams, which follows every reference counted while it waits at
-  // the FIFO's read side from cycle `visible` and is taken once it is no longer ahead, at the latest by
-  // cycle `hi`. The reference counted around the take may be either neighbour of that point.
-  function automatic int placements(logic [11:0] index, longint visible, longint hi, output longint pos [3]);
-    longint first;
-    longint base;
-    longint last;
-    longint stop;
-    longint previous [2];
-    int n;
-    first = latest_seq(visible, 1'b1);
-    base = latest_seq(visible, 1'b0);
-    last = latest_seq(hi, 1'b0);
-    if (last < 0) begin
-      if (count_from >= ref_seq) return 0;
-      first = count_from;
-      base = count_from - 1;
-      last = count_from;
-    end else if (first < 0) begin
-      first = count_from;
+      at = ring_cycle[slot];
+      if (at + WRITE_MAX < lo) break;
+      if ((ring_pos[slot] >>> 12) == (ring_pos[int'((q - 1) % REF_RING)] >>> 12)) continue;
+      if (certain ? (at + WRITE_MIN >= lo && at + WRITE_MAX <= hi) : (at + WRITE_MAX >= lo && at + WRITE_MIN <= hi)) n++;
     end
-    if (base < first - 1) base = first - 1;
+    return n;
+  endfunction
+
+  // references behind `pos` counted from `lo` to `hi`, certainly or possibly
+  function automatic int counted_behind(longint pos, longint lo, longint hi, logic certain);
+    int n;
     n = 0;
-    stop = -1;
-    for (longint r = first; r <= last && r - first < 64; r++) begin
-      longint p [2];
-      for (int k = 0; k < 2; k++) p[k] = place(index, r, r - (k == 0 ? base : first) > 16);
-      if (stop < 0 && (r == last || r - first == 63 || ((ring_pos[int'(r % REF_RING)] - p[0]) & 16383) < 12288)) begin
-        stop = r;
-        if (r > first) for (int k = 0; k < 2; k++) n = pos_add(pos, n, previous[k]);
-      end
-      if (stop >= 0) for (int k = 0; k < 2; k++) n = pos_add(pos, n, p[k]);
-      if (stop >= 0 && r > stop) break;
-      previous = p;
+    if (hi < lo) return 0;
+    for (longint q = ref_seq - 1; q >= count_from && q > ref_seq - REF_RING && n < 8; q--) begin
+      int slot;
+      longint at;
+      slot = int'(q % REF_RING);
+      at = ring_cycle[slot];
+      if (at + WRITE_MAX < lo) break;
+      if (((pos - ring_pos[slot]) & 16383) == 0 || ((pos - ring_pos[slot]) & 16383) >= 4096) continue;
+      if (certain ? (at + WRITE_MIN >= lo && at + WRITE_MAX <= hi) : (at + WRITE_MAX >= lo && at + WRITE_MIN <= hi)) n++;
     end
     return n;
   endfunction
 
-  function automatic int pos_add(ref longint pos [3], input int n, input longint p);
-    for (int i = 0; i < n; i++) if (pos[i] == p) return n;
-    if (n == 3) return n;
-    pos[n] = p;
-    return n + 1;
+  // `pos` taken modulo 16384 and moved next to the position of reference `q`, from 4096 ahead to 12287 behind
+  function automatic longint near_ref(longint pos, longint q);
+    longint at;
+    longint d;
+    if (q < 0) q = ref_seq - 1;
+    if (q < 0) return pos;
+    at = ring_pos[int'(q % REF_RING)];
+    d = (at - pos) & 16383;
+    if (d >= 12288) d -= 16384;
+    return at - d;
+  endfunction
+
+  // Candidates of a placement of tone `index` that begins at cycle `at`, each reference counted at its
+  // earliest or latest cycle (`late`), and the port's choice between them: 0 no candidate, 1 placed at
+  // `pos`, 2 open. Where the last tone placed or paired may or may not have been ahead, `pos_other` is the
+  // choice for the other case.
+  function automatic int place_choice(logic [11:0] index, longint at, logic late, logic last_valid, longint last_pos,
+                                      logic ahead_maybe, logic ahead_certain, output longint pos,
+                                      output int other, output longint pos_other);
+    longint latest;
+    logic early_ok;
+    logic later_ok;
+    longint early_pos;
+    longint later_pos;
+    logic young;
+    logic last_far;
+    latest = latest_seq(at, late);
+    early_ok = 0;
+    later_ok = 0;
+    early_pos = 0;
+    later_pos = 0;
+    other = -1;
+    pos_other = 0;
+    young = latest < 0 || latest - count_from < 16;
+    last_far = last_valid && latest >= 0 && is_old(ring_pos[int'(latest % REF_RING)] - last_pos);
+
+    // the earlier: the last of its index among the last 17 counted, unless counted within 5 cycles
+    if (latest >= 0) begin
+      for (longint q = latest; q >= count_from && q > ref_seq - REF_RING && latest - q <= 16; q--) begin
+        int slot;
+        slot = int'(q % REF_RING);
+        if (ring_index[slot][3:0] != index[3:0]) continue;
+        if (ring_index[slot] != index) break;
+        if (at - (ring_cycle[slot] + (late ? WRITE_MAX : WRITE_MIN)) >= 5) begin
+          early_ok = 1;
+          early_pos = ring_pos[slot];
+        end else begin
+          later_ok = 1;
+          later_pos = ring_pos[slot];
+          for (longint r = q - 1; r >= count_from && r > ref_seq - REF_RING && latest - r <= 16; r--) begin
+            if (ring_index[int'(r % REF_RING)][3:0] == index[3:0]) begin
+              early_ok = 1;
+              early_pos = ring_pos[slot] - 4096;
+              break;
+            end
+          end
+        end
+        break;
+      end
+    end
+
+    // the later: the first of its index among the next 5 counted
+    if (!later_ok) begin
+      longint first;
+      first = latest < 0 ? count_from : latest + 1;
+      if (first < count_from) first = count_from;
+      for (longint q = first; q < ref_seq && q < first + 5; q++) begin
+        if (ring_index[int'(q % REF_RING)] == index) begin
+          later_ok = 1;
+          later_pos = ring_pos[int'(q % REF_RING)];
+          break;
+        end
+      end
+    end
+
+    // before the first reference counted, or not after the last tone placed or paired
+    if (count_from < ref_seq) begin
+      if (early_ok && early_pos < ring_pos[int'(count_from % REF_RING)]) early_ok = 0;
+      if (later_ok && later_pos < ring_pos[int'(count_from % REF_RING)]) later_ok = 0;
+    end
+    if (last_valid && !last_far) begin
+      if (early_ok && !(((early_pos - last_pos) & 16383) >= 1 && ((early_pos - last_pos) & 16383) < 8192)) early_ok = 0;
+      if (later_ok && !(((later_pos - last_pos) & 16383) >= 1 && ((later_pos - last_pos) & 16383) < 8192)) later_ok = 0;
+    end
+
+    if (!early_ok && !later_ok) return 0;
+    if (early_ok != later_ok) begin
+      pos = early_ok ? early_pos : later_pos;
+      return 1;
+    end
+    if (!last_valid) begin
+      if (!young) return 2;
+      pos = early_pos;
+      return 1;
+    end
+    pos = ahead_certain ? later_pos : early_pos;
+    if (ahead_maybe && !ahead_certain) begin
+      other = 1;
+      pos_other = later_pos;
+    end
+    return 1;
   endfunction
 
   // every tone not yet out may be discarded (disable, rx reset, core reset); none may appear after `deadline`
@@ -609,25 +701,34 @@
     return (exp_tail[port] - exp_head[port] + TONE_RING) % TONE_RING;
   endfunction
 
-  // positions of the tone being judged, and what it leaves to the next tone of its port
+  // positions of the tone being judged, and the pairing state each leaves to the next tone of its port
   int hyp_count;
   longint hyp_pos [HYPOTHESES];
   logic hyp_old_maybe [HYPOTHESES];
   logic hyp_old_certain [HYPOTHESES];
   logic hyp_uncancel [HYPOTHESES];
   int hyp_mask [HYPOTHESES];
-  logic [11:0] hyp_index;
-  longint hyp_symbols;
-  int hyp_clears;
+  int hyp_state [HYPOTHESES];
+  longint hyp_off [HYPOTHESES];
+  logic hyp_last_valid [HYPOTHESES];
+  longint hyp_last_pos [HYPOTHESES];
+  logic hyp_ahead_maybe [HYPOTHESES];
+  logic hyp_ahead_certain [HYPOTHESES];
+  int hyp_core;
+  int hyp_rx;
   longint hyp_first;
   longint hyp_read_lo;
   longint hyp_decide_lo;
 
-  function automatic void hyp_add(longint pos, logic old_maybe, logic old_certain);
+  function automatic void hyp_add(longint pos, logic old_maybe, logic old_certain, int state, longint off,
+                                  logic last_valid, longint last_pos, logic ahead_maybe, logic ahead_certain);
+    off = off & 3;
     for (int h = 0; h < hyp_count; h++) begin
-      if (hyp_pos[h] == pos) begin
+      if (hyp_pos[h] == pos && hyp_state[h] == state && hyp_off[h] == off) begin
         hyp_old_maybe[h] = hyp_old_maybe[h] || old_maybe;
         hyp_old_certain[h] = hyp_old_certain[h] && old_certain;
+        hyp_ahead_maybe[h] = hyp_ahead_maybe[h] || ahead_maybe;
+        hyp_ahead_certain[h] = hyp_ahead_certain[h] && ahead_certain;
         return;
       end
     end
@@ -635,110 +736,177 @@
     hyp_pos[hyp_count] = pos;
     hyp_old_maybe[hyp_count] = old_maybe;
     hyp_old_certain[hyp_count] = old_certain;
+    hyp_state[hyp_count] = state;
+    hyp_off[hyp_count] = off;
+    hyp_last_valid[hyp_count] = last_valid;
+    hyp_last_pos[hyp_count] = last_pos;
+    hyp_ahead_maybe[hyp_count] = ahead_maybe;
+    hyp_ahead_certain[hyp_count] = ahead_certain;
     hyp_count++;
   endfunction
 
-  // Reference rule: a tone takes the upper position bits of the tone read before it plus the symbols begun
-  // since along the offered stream, and is placed from the streams instead when it is the first after a
-  // clear or when it would be old after the FIFO was empty while the tone before it was old. The FIFO was
-  // certainly empty when the tone before was read before this one could be seen, and may have been when
-  // that tone's earliest read was.
+  // whether the reference of `pos` was still to come at cycle `at`, by the latest counted then
+  function automatic logic ahead_at(longint pos, longint at, logic late);
+    longint q;
+    q = latest_seq(at, late);
+    if (q < 0) return 1'b1;
+    return ((ring_pos[int'(q % REF_RING)] - pos) & 16383) >= 12288;
+  endfunction
+
+  // Reference rule: a tone takes the symbols counted along the offered stream plus the port's pairing
+  // offset, and is placed from the streams when the port holds no offset, or when it is old by position
+  // or ahead after 6 references with no reference symbol begun while it was in the FIFO. The placement
+  // begins once the tone is at the FIFO's read side and the tone before it was read.
   function automatic void tone_hypotheses(int port, int head, logic [11:0] index, longint first_edge);
     longint transfer;
-    longint placed [3];
+    longint visible;
     longint take_lo;
     longint take_hi;
-    longint visible;
-    logic fresh;
-    logic place_it;
-    int n;
+    longint place_lo;
+    longint place_hi;
+    longint symbols;
+    longint top;
+    int states;
+    logic core_new;
+    logic rx_new;
     transfer = exp_cycle[port][head];
     visible = transfer + READ_FIRST;
     take_hi = first_edge - 12;
     take_lo = (first_edge - transfer <= 17) ? first_edge - 14 : visible;
     if (take_lo < visible) take_lo = visible;
     if (take_hi < take_lo) take_hi = take_lo;
+    place_lo = visible;
+    if (chain_read_lo[port] > place_lo) place_lo = chain_read_lo[port];
+    place_hi = visible + 2;
+    if (chain_first[port] - 12 > place_hi) place_hi = chain_first[port] - 12;
+    if (place_hi > take_hi) place_hi = take_hi;
+    if (place_lo > place_hi) place_lo = place_hi;
+    symbols = exp_symbols[port][head];
+    top = latest_seq(take_hi, 1'b0);
     hyp_count = 0;
-    hyp_index = index;
-    hyp_symbols = exp_symbols[port][head];
-    hyp_clears = exp_stale[port][head] ? -1 : exp_clears[port][head];
+    hyp_core = exp_core[port][head];
+    hyp_rx = exp_rx[port][head];
     hyp_first = first_edge;
     hyp_read_lo = take_lo;
     hyp_decide_lo = first_edge - DECIDE_SPAN;
 
-    // a tone taken around a clear may have been read before it or be the first after it
-    fresh = chain_count[port] == 0 || hyp_clears != chain_clears[port] || exp_stale[port][head];
-    place_it = fresh;
-    if (!fresh || (exp_stale[port][head] && chain_count[port] > 0)) begin
-      int begun;
-      logic empty_certain;
-      logic empty_maybe;
-      longint early;
-      longint late;
-      longint gap_early;
-      longint gap_late;
-      begun = int'((hyp_symbols - chain_symbols[port]) & 3);
-      empty_certain = chain_first[port] - 12 < visible;
-      empty_maybe = chain_read_lo[port] < visible + 2;
-      early = latest_seq(take_lo, 1'b1);
-      late = latest_seq(take_hi, 1'b0);
-      gap_early = latest_seq(visible, 1'b1);
-      gap_late = latest_seq(visible + 2, 1'b0);
-      for (int h = 0; h < chain_count[port]; h++) begin
-        longint chained;
-        logic inherit_maybe;
-        logic inherit_certain;
-        logic old_maybe;
-        logic old_certain;
-        logic gap_maybe;
-        logic gap_certain;
-        chained = ((chain_pos[port][h] >>> 12) + begun + ((begun == 0 && index <= chain_index[port]) ? 1 : 0)) * 4096
-                  + longint'(index);
-        inherit_maybe = begun == 0 && (chain_old_maybe[port][h]
-                                       || (late >= 0 && is_old(ring_pos[int'(late % REF_RING)] - chain_pos[port][h])));
-        inherit_certain = begun == 0 && ((chain_old_certain[port][h] && take_lo >= chain_decide_lo[port])
-                                         || (early >= 0 && is_old(ring_pos[int'(early % REF_RING)] - chain_pos[port][h])));
-        old_maybe = inherit_maybe || (late >= 0 && is_old(ring_pos[int'(late % REF_RING)] - chained));
-        old_certain = inherit_certain || (early >= 0 && is_old(ring_pos[int'(early % REF_RING)] - chained)
-                                          && is_old(ring_pos[int'(late % REF_RING)] - chained));
-        gap_maybe = empty_maybe && (chain_old_maybe[port][h]
-                                    || (gap_late >= 0 && is_old(ring_pos[int'(gap_late % REF_RING)] - chain_pos[port][h])));
-        gap_certain = empty_certain && ((chain_old_certain[port][h] && visible >= chain_decide_lo[port])
-                                        || (gap_early >= 0 && is_old(ring_pos[int'(gap_early % REF_RING)] - chain_pos[port][h])));
-        if (!(old_certain && gap_certain)) hyp_add(chained, inherit_maybe, inherit_certain);
-        if (old_maybe && gap_maybe) place_it = 1;
-      end
-    end
-    if (place_it) begin
-      n = placements(index, visible, take_hi, placed);
-      for (int i = 0; i < n; i++) hyp_add(placed[i], 1'b0, 1'b0);
+    // a core reset clears the offset and the last tone, an rx reset the offset alone
+    core_new = hyp_core != chain_core[port];
+    rx_new = hyp_rx != chain_rx[port];
+    states = core_new ? 1 : chain_count[port];
+    for (int h = 0; h < states; h++) begin
+      int state;
+      longint off;
+      logic last_valid;
+      longint last_pos;
+      logic ahead_maybe;
+      logic ahead_certain;
+      logic place_maybe;
+      if (core_new) begin
+        state = UNPAIRED;
+        off = 0;
+        last_valid = 0;
+        last_pos = 0;
+        ahead_maybe = 0;
+        ahead_certain = 0;
+      end else begin
+        state = (rx_new && chain_state[port][h] != UNPAIRED) ? UNPAIRED : chain_state[port][h];
+        off = chain_off[port][h];
+        last_valid = chain_last_valid[port][h];
+        last_pos = chain_last_pos[port][h];
+        ahead_maybe = chain_ahead_maybe[port][h];
+        ahead_certain = chain_ahead_certain[port][h];
+      end
+
+      // the open pairing passes every tone
+      if (state == OPEN) begin
+        hyp_add(near_ref(longint'(index), top), 1'b1, 1'b1, OPEN, off, last_valid, last_pos, ahead_maybe, ahead_certain);
+        continue;
+      end
+
+      place_maybe = state == UNPAIRED;
+      if (state == PAIRED) begin
+        longint pos;
+        longint early;
+        longint late;
+        int age_min;
+        int age_max;
+        logic aged_maybe;
+        logic aged_certain;
+        logic lost_maybe;
+        logic lost_certain;
+        pos = near_ref((symbols + off) * 4096 + longint'(index), top);
+        age_max = symbols_begun(transfer, take_hi, 1'b0);
+        age_min = symbols_begun(visible + 2, take_lo, 1'b1);
+        early = latest_seq(take_lo, 1'b1);
+        late = latest_seq(take_hi, 1'b0);
+        aged_maybe = (early >= 0 && is_old(ring_pos[int'(early % REF_RING)] - pos))
+                     || (late >= 0 && is_old(ring_pos[int'(late % REF_RING)] - pos));
+        aged_certain = early >= 0 && late >= 0 && is_old(ring_pos[int'(early % REF_RING)] - pos)
+                       && is_old(ring_pos[int'(late % REF_RING)] - pos);
+        lost_maybe = age_min == 0 && (aged_maybe || counted_behind(pos, place_lo, take_hi, 1'b0) >= 6);
+        lost_certain = age_max == 0 && (aged_certain || counted_behind(pos, place_hi, take_lo, 1'b1) >= 6);
+        if (!lost_certain) begin
+          logic keeps;
+          keeps = aged_certain || age_min >= 3;
+          hyp_add(pos, age_max >= 3, age_min >= 3, PAIRED, off, keeps ? last_valid : 1'b1, keeps ? last_pos : pos,
+                  keeps ? ahead_maybe : ahead_at(pos, place_lo, 1'b1), keeps ? ahead_certain : ahead_at(pos, place_hi, 1'b0));
+        end
+        place_maybe = lost_maybe;
+      end
+
+      // placement, over the cycles in which it may begin and the cycles in which references are counted
+      if (place_maybe) begin
+        for (int k = 0; k < 4; k++) begin
+          int outcome;
+          int other;
+          longint pos;
+          longint pos_other;
+          outcome = place_choice(index, k < 2 ? place_lo : place_hi, k[0], last_valid, last_pos, ahead_maybe,
+                                 ahead_certain, pos, other, pos_other);
+          if (outcome == 0) begin
+            hyp_add(near_ref(longint'(index), top), 1'b1, 1'b1, UNPAIRED, off, last_valid, last_pos, ahead_maybe, ahead_certain);
+          end else if (outcome == 2) begin
+            hyp_add(near_ref(longint'(index), top), 1'b1, 1'b1, OPEN, off, last_valid, last_pos, ahead_maybe, ahead_certain);
+          end else begin
+            hyp_add(pos, 1'b0, 1'b0, PAIRED, (pos >>> 12) - symbols, 1'b1, pos, ahead_at(pos, place_lo, 1'b1), 1'b0);
+            if (other >= 0) hyp_add(pos_other, 1'b0, 1'b0, PAIRED, (pos_other >>> 12) - symbols, 1'b1, pos_other,
+                                    ahead_at(pos_other, place_lo, 1'b1), 1'b0);
+          end
+        end
+      end
     end
-    if (hyp_count == 0) hyp_add(longint'(index), 1'b0, 1'b0);
   endfunction
 
-  // the hypotheses in `keep` become the chain of the port
+  // the hypotheses in `keep` become the pairing state of the port
   function automatic void chain_commit(int port, int keep);
     int n;
+    if (keep == 0) keep = (1 << hyp_count) - 1;
     n = 0;
     for (int h = 0; h < hyp_count; h++) begin
+      logic seen;
       if (!keep[h]) continue;
-      chain_pos[port][n] = hyp_pos[h];
-      chain_old_maybe[port][n] = hyp_old_maybe[h];
-      chain_old_certain[port][n] = hyp_old_certain[h];
-      n++;
-    end
-    if (n == 0) begin
-      for (int h = 0; h < hyp_count; h++) begin
-        chain_pos[port][h] = hyp_pos[h];
-        chain_old_maybe[port][h] = hyp_old_maybe[h];
-        chain_old_certain[port][h] = hyp_old_certain[h];
+      seen = 0;
+      for (int i = 0; i < n; i++) begin
+        if (chain_state[port][i] == hyp_state[h] && chain_off[port][i] == hyp_off[h]
+            && chain_last_valid[port][i] == hyp_last_valid[h] && chain_last_pos[port][i] == hyp_last_pos[h]) begin
+          chain_ahead_maybe[port][i] = chain_ahead_maybe[port][i] || hyp_ahead_maybe[h];
+          chain_ahead_certain[port][i] = chain_ahead_certain[port][i] && hyp_ahead_certain[h];
+          seen = 1;
+        end
       end
-      n = hyp_count;
+      if (seen) continue;
+      chain_state[port][n] = hyp_state[h];
+      chain_off[port][n] = hyp_off[h];
+      chain_last_valid[port][n] = hyp_last_valid[h];
+      chain_last_pos[port][n] = hyp_last_pos[h];
+      chain_ahead_maybe[port][n] = hyp_ahead_maybe[h];
+      chain_ahead_certain[port][n] = hyp_ahead_certain[h];
+      n++;
     end
     chain_count[port] = n;
-    chain_index[port] = hyp_index;
-    chain_symbols[port] = hyp_symbols;
-    chain_clears[port] = hyp_clears;
+    chain_core[port] = hyp_core;
+    chain_rx[port] = hyp_rx;
     chain_first[port] = hyp_first;
     chain_read_lo[port] = hyp_read_lo;
     chain_decide_lo[port] = hyp_decide_lo;
diff -ruN a/tb/soldotna_ec_tb.sv b/tb/soldotna_ec_tb.sv
--- a/tb/soldotna_ec_tb.sv
+++ b/tb/soldotna_ec_tb.sv
@@ -1768,7 +1768,17 @@
     wait_ready();
     write_ctrl(8'hff);
     wait_cycles(SETTLE + FLUSH);
-    resume();
+
+    // The tones whose references came before the core reset are skipped. Placed without a candidate, each
+    // would wait for five references, and every tone behind them would find its reference too old.
+    begin
+      int from;
+      from = ref_pos;
+      ref_run = 1'b1;
+      wait_cycles(3 * ref_period);
+      for (int p = 0; p < 4; p++) tone_pos[p] = from;
+      tone_run = 4'hf;
+    end
     wait_cycles(3 * 400);
 
     // ADAPT of port 1 off and on in mid-symbol
@@ -1958,18 +1968,33 @@
   endtask
 
   // registers, reset values, unmapped addresses, W1C against a new event, interrupt
+  // One tone without a reference: none of the eight references sent after its transfer has its index, so
+  // its placement finds no candidate, it passes uncancelled and the port stays unpaired. After a core
+  // reset the placement begins with the first reference counted, which takes one of the eight.
   task automatic uncancelled_tone(int index);
+    int taken_before;
     sched_clear();
     sched_add(0, index);
-    sched_add(0, (index + 1) % 4096);
     sched_no_ref[0] = 1'b1;
-    sched_no_tone[1] = 4'hf;
-    ref_pos = 0;
-    ref_stop = 2;
-    ref_wait = 0;
-    ref_run = 1'b1;
-    wait_cycles(8);
-    ref_run = 1'b0;
+    for (int k = 1; k <= 8; k++) begin
+      sched_add(0, (index + 2048 + k) % 4096);
+      sched_no_tone[k] = 4'hf;
+    end
+    taken_before = tone_taken_count[0];
+    fork
+      begin
+        wait (tone_taken_count[0] != taken_before);
+        wait_cycles(6);
+        ref_period = 2;
+        ref_pos = 1;
+        ref_stop = 9;
+        ref_wait = 0;
+        ref_run = 1'b1;
+        wait_cycles(20);
+        ref_run = 1'b0;
+        ref_period = 5;
+      end
+    join_none
   endtask
 
   task automatic test_apb();
@@ -2251,14 +2276,18 @@
   localparam int LONG_TONES = 16400;
   localparam int UNCANCELLED_LEAD = 64;
 
-  // The first 64 positions have no reference. A first tone after a clear whose reference was counted and
-  // is no longer recent is placed a symbol ahead and waits, while one older than every reference counted
-  // is placed behind them.
+  // Tone 2047 goes first and is placed on its own reference and cancelled, which pairs the port. The
+  // placement waits for the next five references, so the next six positions carry no tone. The 64
+  // positions after 2047 have no reference, so the later tones are paired behind the references.
+  localparam int UNCANCELLED_SKIP = 7;
+
   task automatic uncancelled_schedule(int count);
     sched_clear();
-    for (int i = 0; i < count; i++) begin
+    sched_add(0, 2047);
+    for (int i = 0; i < count + UNCANCELLED_SKIP - 1; i++) begin
       sched_add(0, 2048 + i % 2048);
-      if (i < UNCANCELLED_LEAD) sched_no_ref[i] = 1'b1;
+      if (i < UNCANCELLED_SKIP - 1) sched_no_tone[sched_len - 1] = 4'hf;
+      if (i < UNCANCELLED_LEAD) sched_no_ref[sched_len - 1] = 1'b1;
     end
   endtask
 
@@ -2273,7 +2302,7 @@
     lost_before = tone_lost_count[0];
     tone_hold[0] = 1'b0;
     tone_pos[0] = 0;
-    tone_stop[0] = count;
+    tone_stop[0] = count + UNCANCELLED_SKIP;
     tone_run[0] = 1'b1;
     fork
       wait_stream(count * 6 + 1000);
