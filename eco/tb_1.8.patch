diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -67,11 +67,14 @@
 candidates and nothing to choose passes uncancelled and leaves the port open, which passes every later
 tone. The placement begins when the tone is at the FIFO's read side and the tone before it was read, and
 the model decides each tone when it leaves, in order, over the cycles in which that can fall and in which
-each reference is counted. The model does not take the two placements of a tone that is behind
-``latest`` with its entry holding the data of its position from a reference older than the last 17, or
-that was old by its position in the cycle before its read: both follow a source that withdrew
-``tone<p>_valid`` across a symbol begin, which no run of this bench does. The partition's pin-level bench
-has a run of each.
+each reference is counted. A tone that arrived in an empty FIFO behind ``latest``, whose entry holds its
+position from one of the last 17 references counted but not from the last two, is also placed when the
+tone before it was ahead of its reference and the last reference symbol held at most 20 references, and
+it then waits for the later candidate. The model does not take the two placements of a tone that is
+behind ``latest`` with its entry holding the data of its position from a reference older than the last
+17, or that was old by its position in the cycle before its read. Both follow a source that withdrew
+``tone<p>_valid`` across a symbol begin in a way that no run of this bench gives, and the partition's
+pin-level bench has a run of each.
 
 Where a case is open, the model keeps every pairing state that it allows (at most eight) and drops those
 that the cleaned value rules out. A tone may pass uncancelled once a reference that can be the last one
@@ -152,7 +155,12 @@
                           10 (6 trials): the first tone after the enable out uncancelled at once, no
                           tone lost at the source (see Enable behind). Then, from power-on in symbols
                           of 16 tones, port 1 disabled for 400 cycles and enabled as the references
-                          reach index 0, at leads 12 to 15 (see Enable ahead)
+                          reach index 0, at leads 12 to 15 (see Enable ahead). Then, from power-on in
+                          symbols of 16 tones at lead -3 with the coefficients held, port 0's source
+                          withdraws for 16 tone periods after tone 10 of symbol 12 and then offers
+                          tone 11 of symbol 13, whose index does not fall. That tone and every later
+                          one must be cancelled with its own symbol's reference, not the previous
+                          symbol's of its index, and no port may count an uncancelled tone
    ``+test=converge``     random complex channel per port at LAMBDA_SHIFT 2 and DELTA 0x7FFFFF: every
                           port at least 12 dB under its first symbol from symbol 10 of 12; then 15
                           symbols of full-scale references along rows 0, 2 and 3 of the 4-point DFT
diff -ruN a/tb/ec_tb_pairing.svh b/tb/ec_tb_pairing.svh
--- a/tb/ec_tb_pairing.svh
+++ b/tb/ec_tb_pairing.svh
@@ -157,6 +157,123 @@
     end
   endtask
 
+  // Withdrawal across a symbol begin: every port at lead -3 with the plan of 16 references a symbol, and
+  // port 0's source withdraws tone0_valid for 16 tone periods right after tone 10 of a symbol and then offers
+  // the current index, tone 11 of the next symbol. The index does not fall, so the receive side counts no
+  // symbol begin, yet the tone must wait for its own reference, and so must every later tone.
+  localparam int WITHDRAW_SYMBOL = 12;
+  localparam int WITHDRAW_PERIODS = 16;
+
+  logic withdraw_watch = 1'b0;
+  int withdraw_seen;
+  int withdraw_wrong;
+
+  // port 0's tones out from schedule position `from` on, each against its own symbol's reference and the
+  // previous one's, with the coefficients held
+  task automatic watch_own_reference(int from);
+    longint tag;
+    tag = u_sb.last_tag[0];
+    while (withdraw_watch) begin
+      @(posedge core_clk);
+      if (u_sb.last_tag[0] != tag) begin
+        int n;
+        int s;
+        logic [11:0] index;
+        logic [127:0] w;
+        logic [47:0] own;
+        logic [47:0] previous;
+        string what;
+        tag = u_sb.last_tag[0];
+        if (tag < from || tag >= sched_len) continue;
+        n = sched_symbol[tag];
+        index = sched_index[tag];
+        s = int'(index[11:3]);
+        withdraw_seen++;
+        if (u_sb.base_count[0][s] != 1 || u_sb.pend_count[0][s] != 0) begin
+          withdraw_wrong++;
+          fail($sformatf("withdrawal across a symbol begin: port 0 subband %0d coefficients not settled at tone %0d of symbol %0d", s,
+                         index, n));
+          continue;
+        end
+        w = u_sb.base_w[0][s][0];
+        own = cancel(u_sb.last_y[0], ref_value(n, index), w);
+        previous = cancel(u_sb.last_y[0], ref_value(n - 1, index), w);
+        if (u_sb.last_clean[0] === own) continue;
+        withdraw_wrong++;
+        // the first three in full, the count at the end of the part
+        if (withdraw_wrong > 3) continue;
+        what = u_sb.last_clean[0] === previous ? $sformatf("cancelled with the reference of symbol %0d", n - 1)
+             : u_sb.last_clean[0] === u_sb.last_y[0] ? "uncancelled" : "not cancelled with its own reference";
+        fail($sformatf("withdrawal across a symbol begin: port 0 tone %0d of symbol %0d transferred at edge %0d, first valid at edge %0d, %s (reference at the pins at edge %0d)",
+                       index, n, sched_tone_edge[0][tag], out_first[0], what, sched_ref_edge[tag]));
+      end
+    end
+  endtask
+
+  task automatic test_withdraw_symbol();
+    real leads [4] = '{-3.0, -3.0, -3.0, -3.0};
+    int first [4][4];
+    int last [4][4];
+    int passed_before [4];
+    int passed_after [4];
+    int unchecked_before [4];
+    int unchecked_after [4];
+    int lost_before [4];
+    int placed_before [4];
+    int stop_at;
+    int resume_at;
+
+    note("withdrawal across a symbol begin: port 0 withdraws tone0_valid for 16 tone periods after tone 10, lead -3");
+    pairing_start(leads, 26, 6, first, passed_before, unchecked_before);
+    for (int p = 0; p < 4; p++) begin
+      lost_before[p] = tone_lost_count[p];
+      placed_before[p] = u_sb.missed_placed[p];
+    end
+    stop_at = sched_find(0, WITHDRAW_SYMBOL, 10);
+    resume_at = stop_at + WITHDRAW_PERIODS + 1;
+    withdraw_seen = 0;
+    withdraw_wrong = 0;
+
+    // the source stops offering once tone 10 is on the pins, and offers again at the current position
+    while (!(tone_valid[0] && tone_cur[0] == stop_at)) @(posedge core_clk);
+    tone_run[0] = 1'b0;
+    @(posedge rx_clk[0]);
+    repeat (WITHDRAW_PERIODS) @(posedge rx_clk[0]);
+    if (sched_tone_edge[0][stop_at] < 0) fail("withdrawal across a symbol begin: tone 10 before the gap not taken");
+    withdraw_watch = 1'b1;
+    fork
+      watch_own_reference(resume_at);
+    join_none
+    tone_pos[0] = resume_at;
+    tone_run[0] = 1'b1;
+
+    wait_stream(sched_len * 5 + 4000);
+    lead_watch = '0;
+    drain(3000);
+    withdraw_watch = 1'b0;
+    note($sformatf("withdrawal across a symbol begin: tone 10 of symbol %0d transferred at edge %0d, tone %0d of symbol %0d at edge %0d with its reference at the pins at edge %0d; %0d tones from it on, %0d not cancelled with their own reference",
+                   WITHDRAW_SYMBOL, sched_tone_edge[0][stop_at], sched_index[resume_at], sched_symbol[resume_at],
+                   sched_tone_edge[0][resume_at], sched_ref_edge[resume_at], withdraw_seen, withdraw_wrong));
+    if (withdraw_wrong != 0) fail($sformatf("withdrawal across a symbol begin: %0d of port 0's tones from the gap on not cancelled with their own reference", withdraw_wrong));
+    if (withdraw_seen != sched_len - resume_at) begin
+      fail($sformatf("withdrawal across a symbol begin: %0d of port 0's %0d tones after the gap seen", withdraw_seen, sched_len - resume_at));
+    end
+    check_counters("withdrawal across a symbol begin");
+    part_counts(last, passed_after, unchecked_after);
+    for (int p = 0; p < 4; p++) begin
+      if (lead_min[p] < -3.03 || lead_max[p] > -2.97) fail($sformatf("withdrawal across a symbol begin: port %0d lead %0.2f to %0.2f", p, lead_min[p], lead_max[p]));
+      if (count_delta(last[p][1], first[p][1]) != 0 || passed_after[p] != passed_before[p] || tone_lost_count[p] != lost_before[p]) begin
+        fail($sformatf("withdrawal across a symbol begin: port %0d PORT%0d_UNCANCELLED +%0d, %0d uncancelled by the model, %0d lost", p, p,
+                       count_delta(last[p][1], first[p][1]), passed_after[p] - passed_before[p], tone_lost_count[p] - lost_before[p]));
+      end
+      if (unchecked_after[p] != unchecked_before[p]) fail($sformatf("withdrawal across a symbol begin: port %0d tones out that the model could not check", p));
+      if (u_sb.missed_placed[p] - placed_before[p] != (p == 0 ? 1 : 0)) begin
+        fail($sformatf("withdrawal across a symbol begin: port %0d, %0d tone(s) placed by the model after a missed symbol begin", p,
+                       u_sb.missed_placed[p] - placed_before[p]));
+      end
+    end
+  endtask
+
   // Stalls of three symbols and more: subbands 0 to 3 at the full rate and lead 4, every port adapting,
   // clean0_ready at 0 for 560 cycles from reference 31 and for 525 cycles from reference 27. The tones held
   // in the FIFO see three reference symbols begin and are old, and the tones taken after the stall carry the
diff -ruN a/tb/ec_tb_pkg.sv b/tb/ec_tb_pkg.sv
--- a/tb/ec_tb_pkg.sv
+++ b/tb/ec_tb_pkg.sv
@@ -11,7 +11,7 @@
   localparam int NO = 0;
   localparam int YES = 1;
   localparam int MAYBE = 2;
-  localparam int ID_VALUE = 32'h5EC4_0500;
+  localparam int ID_VALUE = 32'h5EC4_0600;
 
   // register offsets
   localparam logic [11:0] REG_ID = 12'h000;
diff -ruN a/tb/ec_tb_scoreboard.sv b/tb/ec_tb_scoreboard.sv
--- a/tb/ec_tb_scoreboard.sv
+++ b/tb/ec_tb_scoreboard.sv
@@ -35,6 +35,7 @@
   int uncancelled_max [PORTS];
   int cancelled_count [PORTS];
   int passed_count [PORTS];
+  int missed_placed [PORTS];
 
   // core configuration copy, as the bench knows it
   int cfg_offset;
@@ -334,6 +335,7 @@
       unchecked[p] = 0;
       cancelled_count[p] = 0;
       passed_count[p] = 0;
+      missed_placed[p] = 0;
       latency_max[p] = 0;
       latency_min[p] = 1000000;
       stale_deadline[p] = 0;
@@ -705,6 +707,54 @@
     return 1;
   endfunction
 
+  // whether the last whole reference symbol counted by `at` held at most 20 references
+  function automatic logic short_plan(longint at);
+    longint q;
+    longint begins [2];
+    int found;
+    q = latest_seq(at, 1'b1);
+    found = 0;
+    for (longint r = q; r > count_from && r > ref_seq - REF_RING + 1 && q - r < 64 && found < 2; r--) begin
+      if ((ring_pos[int'(r % REF_RING)] >>> 12) != (ring_pos[int'((r - 1) % REF_RING)] >>> 12)) begin
+        begins[found] = r;
+        found++;
+      end
+    end
+    return found == 2 && begins[0] - begins[1] <= 20;
+  endfunction
+
+  // whether tone `pos` is behind the last reference counted at `at`, with its entry written by the reference
+  // of its position among the last 17 and at least two references before the last
+  function automatic logic crossed_entry(int port, longint pos, longint at, logic late);
+    longint latest;
+    longint distance;
+    latest = latest_seq(at, late);
+    if (latest < 0) return 0;
+    distance = (ring_pos[int'(latest % REF_RING)] - pos) & 16383;
+    if (distance == 0 || distance >= 4096) return 0;
+    for (longint q = latest; q >= count_from && q > ref_seq - REF_RING && latest - q <= 16; q--) begin
+      int slot;
+      slot = int'(q % REF_RING);
+      if (ring_index[slot][3:0] != pos[3:0]) continue;
+      return ring_pos[slot] == pos && ring_written[port][slot] != NO && latest - q >= 2;
+    end
+    return 0;
+  endfunction
+
+  // whether the later candidate of tone `index` may still come, with fewer than 5 references sent after the
+  // last one counted at `at` and none of its index, and the position that it would take
+  function automatic logic later_open(logic [11:0] index, longint at, logic late, output longint pos);
+    longint latest;
+    longint step;
+    pos = 0;
+    latest = latest_seq(at, late);
+    if (latest < 0 || ref_seq - latest - 1 >= 5) return 0;
+    for (longint q = latest + 1; q < ref_seq; q++) if (ring_index[int'(q % REF_RING)] == index) return 0;
+    step = (longint'(index) - longint'(ring_index[int'(latest % REF_RING)])) & 4095;
+    pos = ring_pos[int'(latest % REF_RING)] + (step == 0 ? 4096 : step);
+    return 1;
+  endfunction
+
   // every tone not yet out may be discarded (disable, rx reset, core reset); none may appear after `deadline`
   function automatic void mark_stale(int port, longint deadline);
     for (int i = exp_head[port]; i != exp_tail[port]; i = (i + 1) % TONE_RING) exp_stale[port][i] = 1;
@@ -829,6 +879,8 @@
       logic ahead_maybe;
       logic ahead_certain;
       logic place_maybe;
+      logic moved;
+      logic moved_all;
       if (core_new) begin
         state = UNPAIRED;
         off = 0;
@@ -885,7 +937,45 @@
                            || counted_behind(pos, place_lo, fresh_end, 1'b0) >= 6);
         end
         lost_certain = age_max == 0 && (aged_certain || counted_behind(pos, place_hi, take_lo, 1'b1) >= 6);
-        if (!lost_certain) begin
+
+        // A fresh tone behind latest with its own reference among the last 17 counted and at least two back,
+        // after a tone ahead of its reference and in a plan of at most 20 references a symbol, may follow a
+        // source that withdrew across a symbol begin that the count missed, so it is placed.
+        moved = 0;
+        moved_all = 0;
+        if (!lost_certain && last_valid && ahead_maybe && chain_first[port] - 12 < visible
+            && symbols_begun(transfer, place_hi, 1'b0) == 0 && short_plan(place_lo)
+            && crossed_entry(port, pos, place_lo, 1'b1) && crossed_entry(port, pos, place_hi, 1'b0)) begin
+          moved_all = 1;
+          for (int k = 0; k < 4; k++) begin
+            int outcome;
+            int other;
+            longint placed;
+            longint placed_other;
+            longint later;
+            outcome = place_choice(index, k < 2 ? place_lo : place_hi, k[0], last_valid, last_pos, ahead_maybe,
+                                   ahead_certain, placed, other, placed_other);
+            if (outcome != 1) begin
+              moved_all = 0;
+              continue;
+            end
+            // after a tone ahead of its reference the port waits for the later candidate
+            if (ahead_certain && placed == pos && later_open(index, k < 2 ? place_lo : place_hi, k[0], later)) placed = later;
+            if (placed == pos || (other >= 0 && placed_other == pos)) moved_all = 0;
+            if (placed != pos) begin
+              moved = 1;
+              hyp_add(placed, 1'b0, 1'b0, PAIRED, placed_offset(port, placed, symbols), 1'b1, placed,
+                      ahead_at(placed, place_lo, 1'b1), 1'b0);
+            end
+            if (other >= 0 && placed_other != pos) begin
+              moved = 1;
+              hyp_add(placed_other, 1'b0, 1'b0, PAIRED, placed_offset(port, placed_other, symbols), 1'b1, placed_other,
+                      ahead_at(placed_other, place_lo, 1'b1), 1'b0);
+            end
+          end
+        end
+        if (moved) missed_placed[port]++;
+        if (!lost_certain && !moved_all) begin
           logic keeps;
           // an old tone is not the last tone paired, and one that may be old leaves the last one too
           keeps = aged_maybe || age_max >= 3;
diff -ruN a/tb/soldotna_ec_tb.sv b/tb/soldotna_ec_tb.sv
--- a/tb/soldotna_ec_tb.sv
+++ b/tb/soldotna_ec_tb.sv
@@ -2464,6 +2464,7 @@
       test_idle();
       test_enable_behind();
       test_enable_ahead();
+      test_withdraw_symbol();
       finish_run();
     end
   end
