diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -67,7 +67,11 @@
 candidates and nothing to choose passes uncancelled and leaves the port open, which passes every later
 tone. The placement begins when the tone is at the FIFO's read side and the tone before it was read, and
 the model decides each tone when it leaves, in order, over the cycles in which that can fall and in which
-each reference is counted. A tone that arrived in an empty FIFO behind ``latest``, whose entry holds its
+each reference is counted. For a tone that arrived in an empty FIFO, which reaches the read side 3 to 5
+cycles after its transfer, the later candidate must be counted within 18 cycles of that, and the tone does
+not wait for it when ``w + N - r`` exceeds 5 (``w`` the references counted while it waited before the
+placement, ``N`` those of the last whole reference symbol and ``r`` those counted after the earlier
+candidate). A tone that arrived in an empty FIFO behind ``latest``, whose entry holds its
 position from one of the last 17 references counted but not from the last two, is also placed when the
 tone before it was ahead of its reference and the last reference symbol held at most 20 references, and
 it then waits for the later candidate. The model does not take the two placements of a tone that is
@@ -144,7 +148,11 @@
                           lead from -4 to 15 tone periods for three symbols of 160 tones, every
                           tone cancelled (see Lead range). Then, from power-on, eight receive resets
                           at leads -4 to -1 in symbols of 16 tones, the first tone after each
-                          cancelled with its own reference (see Reset behind)
+                          cancelled with its own reference (see Reset behind). Then, from power-on
+                          at lead 0 in symbols of 16 tones, both streams paused and started again
+                          with the ports at leads 15.8, 16, 17 and 2, each tone cancelled with the
+                          reference of its index inside the accepted lead and none dropped at the
+                          source (see Pause beyond a symbol)
    ``+test=config``       UPDATE_OFFSET and LAMBDA_SHIFT in mid-symbol, DELTA raised in operation
                           and lowered with the ports disabled and a core reset, ADAPT and ENABLE in
                           mid-symbol, null update tones at LAMBDA_SHIFT 2, correlated references
@@ -160,7 +168,12 @@
                           withdraws for 16 tone periods after tone 10 of symbol 12 and then offers
                           tone 11 of symbol 13, whose index does not fall. That tone and every later
                           one must be cancelled with its own symbol's reference, not the previous
-                          symbol's of its index, and no port may count an uncancelled tone
+                          symbol's of its index, and no port may count an uncancelled tone. Then,
+                          from power-on in symbols of 16 tones at lead 0, port 0's source withdraws
+                          four times after tone 7, and both streams then pause and start again at
+                          lead 2: each resumed tone out 15 to 18 cycles after its transfer and
+                          cancelled with its own reference, no tone dropped at the source (see
+                          Withdrawal at lead 0)
    ``+test=converge``     random complex channel per port at LAMBDA_SHIFT 2 and DELTA 0x7FFFFF: every
                           port at least 12 dB under its first symbol from symbol 10 of 12; then 15
                           symbols of full-scale references along rows 0, 2 and 3 of the 4-point DFT
@@ -417,30 +430,70 @@
 Enable ahead
 ------------
 
-The last part of ``+test=idle``, in four trials from power-on at leads 12, 13, 14 and 15 tone periods
-(11.98 to 14.98 as in the lead range). Every port runs symbols of subbands 0 and 1 (indices 0 to 15), one
-reference and one tone a tone period, adapting for 6 symbols, after which CTRL is written 0x0F so that the
-coefficients are held. CTRL 0x0D disables port 1 as the references reach index 0 of symbol 7, and CTRL 0x0F
-enables it 400 cycles later, as they reach index 0 of symbol 12. The port keeps its pairing offset through
-the disable, and its receive side goes on counting the symbols offered, so the first tone taken after the
-enable, whose reference came while the port was closed, must pass uncancelled, and the tones whose
-references were written must be cancelled with them, value by value in the model. In a plan of 16
-references a symbol a tone paired a symbol ahead finds the next symbol's reference of its index within
-its lead and is cancelled with it, which the model tells from its own by the cleaned value. PORT1_UNCANCELLED
-must rise by at least 1 and by no more than the lead, and by exactly the tones that the model passed
-uncancelled. The other ports must count no uncancelled tone and lose none.
+A part of ``+test=idle``, ahead of the withdrawal at lead -3, in four trials from power-on at leads 12, 13, 14
+and 15 tone periods (11.98 to 14.98 as in the lead range). Every port runs symbols of subbands 0 and 1
+(indices 0 to 15), one reference and one tone a tone period, adapting for 6 symbols, after which CTRL is
+written 0x0F so that the coefficients are held. CTRL 0x0D disables port 1 as the references reach index 0 of
+symbol 7, and CTRL 0x0F enables it 400 cycles later, as they reach index 0 of symbol 12. The port keeps its
+pairing offset through the disable, and its receive side goes on counting the symbols offered, so the first
+tone taken after the enable, whose reference came while the port was closed, must pass uncancelled, and the
+tones whose references were written must be cancelled with them, value by value in the model. In a plan of 16
+references a symbol a tone paired a symbol ahead finds the next symbol's reference of its index within its
+lead and is cancelled with it, which the model tells from its own by the cleaned value. PORT1_UNCANCELLED must
+rise by at least 1 and by no more than the lead, and by exactly the tones that the model passed uncancelled.
+The other ports must count no uncancelled tone and lose none.
 
 Reset behind
 ------------
 
-The last part of ``+test=references``. From power-on the ports run at leads -4, -3, -2 and -1 tone periods
-in symbols of 16 tones, each reference 20 to 5 cycles after its tone, adapting for 6 symbols and then with
-ADAPT at 0. Each port's receive side is reset twice for 4 receive cycles, two symbols apart, as the next
-reference to be sent is index 8 + D and then 9 + D, at which the first tone taken after the reset is tone 0
-and then tone 1 of the next symbol. The reset clears the offset, so that tone is placed from the streams.
-The reference of its index in the symbol before comes before the last tone paired and is not a candidate,
-so the tone waits for its own reference, 4 tone periods at lead -4, and must be cancelled with it, as must
-every later tone. No port may count an uncancelled tone.
+A part of ``+test=references``, ahead of Pause beyond a symbol. From power-on the ports run at leads -4, -3,
+-2 and -1 tone periods in symbols of 16 tones, each reference 20 to 5 cycles after its tone, adapting for 6
+symbols and then with ADAPT at 0. Each port's receive side is reset twice for 4 receive cycles, two symbols
+apart, as the next reference to be sent is index 8 + D and then 9 + D, at which the first tone taken after the
+reset is tone 0 and then tone 1 of the next symbol. The reset clears the offset, so that tone is placed from
+the streams. The reference of its index in the symbol before comes before the last tone paired and is not a
+candidate, so the tone waits for its own reference, 4 tone periods at lead -4, and must be cancelled with it,
+as must every later tone. No port may count an uncancelled tone.
+
+Withdrawal at lead 0
+--------------------
+
+The last part of ``+test=idle``. From power-on every port runs 24 symbols of 16 tones at lead 0, each
+reference at the top's pins one cycle before the receive edge that transfers its tone, adapting for 6
+symbols and then with ADAPT at 0. Port 0's source withdraws ``tone0_valid`` after tone 7 of symbols 9, 12,
+15 and 18, for 16, 18, 20 and 23 tone periods, and then offers the current index, 8 to 15 of the next
+symbol. The index does not fall, so the receive side counts no symbol begin, and the tone's own reference
+is counted as the tone reaches the FIFO's read side. The resumed tone must show ``clean0_valid`` 15 to 18
+cycles after its transfer, the bound of a placed tone that does not wait for a candidate (interface
+specification, Cleaned tones), and it and every later tone of port 0 must be cancelled with its own
+symbol's reference. After index 7 of symbol 20 both streams pause and start again at lead 2, so tone 8 is
+transferred 11 cycles after its reference. On every port that tone must again leave within 15 to 18 cycles,
+and every tone from it on must be cancelled with its own reference.
+
+No port may drop a tone at the source, that is show ``tone<p>_valid`` at 1 and ``tone<p>_ready`` at 0 at a
+receive edge, and each PORTp_UNCANCELLED must rise by exactly the tones that the model passes uncancelled.
+The part prints the latency of each resumed tone, and for each port the tones dropped at the source and the
+uncancelled counts. A port that holds such a tone at the FIFO's read side while it waits 5 references for
+a later candidate lets it out about 41 cycles after its transfer, the FIFO fills, and the source drops a
+tone.
+
+Pause beyond a symbol
+---------------------
+
+The last part of ``+test=references``. From power-on every port runs symbols of 16 tones at lead 0,
+adapting for 4 symbols. Both streams pause after index 7 of symbol 8 and start again with ports 0 to 3 at
+leads of 15.8, 16, 17 and 2 tone periods. The own references of ports 0 to 2 then lie beyond the accepted
+lead, while the next symbol's reference of each index lies inside it, at -0.2, 0 and 1 tone periods. The
+first tone after the pause is placed on that reference and the later tones follow it (interface
+specification, Ordering and collisions), so every tone of ports 0 to 2 must be cancelled with the next
+symbol's reference, and every tone of port 3 with its own. The tones stop a symbol before the references.
+The first tone of ports 1 to 3 must leave within 15 to 18 cycles of its transfer, and the counts are
+checked as in Withdrawal at lead 0.
+
+The references resume on their 5-cycle grid a whole number of 40-cycle engine slots after they stopped.
+The model's engine keeps its slot grid longer after an idle spell than the RTL's, and with a pause of
+another length it counted one dropped request fewer than ENGINE_REQ_DROP. Each receive clock is moved so
+that its port takes the lead it is given.
 
 Stalls of three symbols
 -----------------------
@@ -596,9 +649,9 @@
 Running
 =======
 
-This folder holds the bench of release 1.0. The bench described here is release 1.6's, which is this
-folder with eco/tb.patch (release 1.1), eco/tb_1.3.1.patch, eco/tb_1.4.patch, eco/tb_1.5.patch and then
-eco/tb_1.6.patch applied. ``make build/src/tb/done`` writes it to ``build/src/tb``. The sign-off command builds the bench with Verilator (``--binary
+This folder holds the bench of release 1.0. The bench described here is release 1.9's, which is this
+folder with eco/tb.patch (release 1.1), eco/tb_1.3.1.patch and the patches of releases 1.4 to 1.9
+(eco/tb_1.4.patch to eco/tb_1.9.patch) applied in turn. ``make build/src/tb/done`` writes it to ``build/src/tb``. The sign-off command builds the bench with Verilator (``--binary
 --timing``) and runs it from the project root once per run. By hand::
 
    make build/src/tb/done
diff -ruN a/tb/ec_tb_pairing.svh b/tb/ec_tb_pairing.svh
--- a/tb/ec_tb_pairing.svh
+++ b/tb/ec_tb_pairing.svh
@@ -274,6 +274,299 @@
     end
   endtask
 
+  // first valid of a placed tone that does not wait, in cycles after its transfer
+  localparam int PLACED_FIRST_MIN = 15;
+  localparam int PLACED_FIRST_MAX = 18;
+
+  // tones of port p out from schedule position `from` on, each against the reference of its own symbol plus
+  // `shift`, with the coefficients held; the first valid edge of each is kept
+  logic [3:0] pair_watch = '0;
+  int pair_seen [4];
+  int pair_wrong [4];
+  int pair_from [4];
+  longint pair_first [int];
+
+  task automatic watch_pairing(int p, int from, int shift, string name);
+    longint tag;
+    pair_from[p] = from;
+    tag = u_sb.last_tag[p];
+    while (pair_watch[p]) begin
+      @(posedge core_clk);
+      if (u_sb.last_tag[p] != tag) begin
+        int n;
+        int s;
+        int at;
+        logic [11:0] index;
+        logic [127:0] w;
+        string what;
+        tag = u_sb.last_tag[p];
+        if (tag < from || tag >= sched_len) continue;
+        n = sched_symbol[tag] + shift;
+        index = sched_index[tag];
+        s = int'(index[11:3]);
+        pair_seen[p]++;
+        pair_first[p * SCHED_MAX + int'(tag)] = out_first[p];
+        if (u_sb.base_count[p][s] != 1 || u_sb.pend_count[p][s] != 0) begin
+          pair_wrong[p]++;
+          fail($sformatf("%s: port %0d subband %0d coefficients not settled at tone %0d of symbol %0d", name, p, s, index,
+                         sched_symbol[tag]));
+          continue;
+        end
+        w = u_sb.base_w[p][s][0];
+        if (u_sb.last_clean[p] === cancel(u_sb.last_y[p], ref_value(n, index), w)) continue;
+        pair_wrong[p]++;
+        // the first three in full, the count at the end of the part
+        if (pair_wrong[p] > 3) continue;
+        at = sched_find(int'(tag), n, int'(index));
+        what = u_sb.last_clean[p] === cancel(u_sb.last_y[p], ref_value(n - 1, index), w) ? $sformatf("cancelled with the reference of symbol %0d", n - 1)
+             : u_sb.last_clean[p] === cancel(u_sb.last_y[p], ref_value(n + 1, index), w) ? $sformatf("cancelled with the reference of symbol %0d", n + 1)
+             : u_sb.last_clean[p] === u_sb.last_y[p] ? "uncancelled" : "not cancelled with any reference of its index";
+        fail($sformatf("%s: port %0d tone %0d of symbol %0d transferred at edge %0d, first valid at edge %0d, %s, not with that of symbol %0d (at the pins at edge %0d)",
+                       name, p, index, sched_symbol[tag], sched_tone_edge[p][tag], out_first[p], what, n,
+                       at >= 0 ? sched_ref_edge[at] : -1));
+      end
+    end
+  endtask
+
+  // tones taken by port p from schedule position `from` on
+  function automatic int taken_from(int p, int from);
+    int count;
+    count = 0;
+    for (int i = from; i < sched_len; i++) if (sched_tone_edge[p][i] >= 0) count++;
+    return count;
+  endfunction
+
+  // port p's source withdraws tone_valid after the tone of position `stop_at` for `periods` tone periods and
+  // then offers the current position
+  task automatic withdraw_tones(int p, int stop_at, int periods);
+    while (!(tone_valid[p] && tone_cur[p] == stop_at)) @(posedge core_clk);
+    tone_run[p] = 1'b0;
+    @(posedge rx_clk[p]);
+    repeat (periods) @(posedge rx_clk[p]);
+    tone_pos[p] = stop_at + periods + 1;
+    tone_run[p] = 1'b1;
+  endtask
+
+  // both streams stop at position `at`
+  task automatic pause_streams(int at);
+    ref_stop = at;
+    for (int p = 0; p < 4; p++) if (tone_stop[p] > at) tone_stop[p] = at;
+    for (int p = 0; p < 4; p++) while (tone_run[p] && tone_pos[p] < at) @(posedge core_clk);
+    while (ref_pos < at) @(posedge core_clk);
+  endtask
+
+  // Both streams start again at position `from`, each port at its own lead. The references resume on their
+  // grid a multiple of 40 cycles later than without the pause, so that the engine's slots stay where the
+  // model has them. Each receive clock is moved to put its transfers 0.1 ns after core edges, and the lead
+  // is measured at its value plus 0.02 tone periods.
+  task automatic resume_at_lead(int from, int ref_to, int tone_to, real lead [4]);
+    longint first_edge;
+    real first_ns;
+    int delay [4];
+    real offset [4];
+    lead_watch = '0;
+    for (int p = 0; p < 4; p++) begin
+      delay[p] = int'($floor(5.0 * lead[p] + 0.5)) + 1;
+      offset[p] = 0.1 + real'((sched_ref_edge[from - 1] + 5 + delay[p] - 1) % 5) * period_ns;
+    end
+    align_rx_clocks(offset);
+    first_edge = sched_ref_edge[from - 1] + 5;
+    while (first_edge < cyc + 30) first_edge += 40;
+    first_ns = period_ns / 2.0 + real'(first_edge - 1) * period_ns;
+    stream_ref_ns = first_ns;
+    stream_from = from;
+    for (int p = 0; p < 4; p++) begin
+      lead_min[p] = 1.0e9;
+      lead_max[p] = -1.0e9;
+      lead_seen_ns[p] = taken_ns[p];
+    end
+    lead_watch = 4'hf;
+    fork
+      begin
+        do @(posedge core_clk); while ($realtime < first_ns - period_ns - 0.001);
+        ref_pos = from;
+        ref_stop = ref_to;
+        ref_wait = 0;
+        ref_run = 1'b1;
+      end
+      start_tones_at(0, first_ns + real'(delay[0]) * period_ns, from, tone_to);
+      start_tones_at(1, first_ns + real'(delay[1]) * period_ns, from, tone_to);
+      start_tones_at(2, first_ns + real'(delay[2]) * period_ns, from, tone_to);
+      start_tones_at(3, first_ns + real'(delay[3]) * period_ns, from, tone_to);
+    join
+  endtask
+
+  // After a pause each tone must be cancelled with the reference of its index inside the accepted lead, its
+  // own up to 15 tone periods and the next symbol's beyond. The first tone must leave as a placed tone that
+  // does not wait, unless that reference comes after its transfer.
+  task automatic check_after_pause(string name, int from, real lead [4]);
+    for (int p = 0; p < 4; p++) begin
+      longint latency;
+      real effective;
+      string which;
+      effective = lead[p] > 15.2 ? lead[p] - 16.0 : lead[p];
+      which = lead[p] > 15.2 ? "the next symbol's" : "its own";
+      latency = pair_first.exists(p * SCHED_MAX + from) ? pair_first[p * SCHED_MAX + from] - sched_tone_edge[p][from] : -1;
+      note($sformatf("%s: port %0d at lead %0.2f to %0.2f, tone %0d first valid %0d cycles after its transfer, %0d tones from the watch on, %0d not cancelled with %s reference",
+                     name, p, lead_min[p], lead_max[p], sched_index[from], latency, pair_seen[p], pair_wrong[p], which));
+      if (lead_min[p] < lead[p] - 0.01 || lead_max[p] > lead[p] + 0.03) fail($sformatf("%s: port %0d lead %0.2f to %0.2f after the pause", name, p, lead_min[p], lead_max[p]));
+      if (effective >= 0.0 && (latency < PLACED_FIRST_MIN || latency > PLACED_FIRST_MAX)) begin
+        fail($sformatf("%s: port %0d tone %0d first valid %0d cycles after its transfer, expected %0d to %0d", name, p, sched_index[from],
+                       latency, PLACED_FIRST_MIN, PLACED_FIRST_MAX));
+      end
+      if (pair_wrong[p] != 0) fail($sformatf("%s: %0d of port %0d's tones not cancelled with %s reference", name, pair_wrong[p], p, which));
+      if (pair_seen[p] != taken_from(p, pair_from[p])) begin
+        fail($sformatf("%s: %0d of port %0d's %0d tones taken from position %0d seen", name, pair_seen[p], p, taken_from(p, pair_from[p]),
+                       pair_from[p]));
+      end
+    end
+  endtask
+
+  // counts of a part: no tone dropped at the source, PORTp_UNCANCELLED as the model passes them, every tone
+  // checked by the model
+  task automatic pairing_counts(string name, int first [4][4], int passed_before [4], int unchecked_before [4],
+                                int lost_before [4]);
+    int last [4][4];
+    int passed_after [4];
+    int unchecked_after [4];
+    check_counters(name);
+    part_counts(last, passed_after, unchecked_after);
+    for (int p = 0; p < 4; p++) begin
+      int uncancelled;
+      int dropped;
+      uncancelled = count_delta(last[p][1], first[p][1]);
+      dropped = tone_lost_count[p] - lost_before[p];
+      $display("%s: port %0d, %0d tone(s) dropped at the source, PORT%0d_UNCANCELLED +%0d, %0d passed uncancelled by the model",
+               name, p, dropped, p, uncancelled, passed_after[p] - passed_before[p]);
+      if (dropped != 0) fail($sformatf("%s: port %0d dropped %0d tone(s) at the source, the last at edge %0d", name, p, dropped, u_sb.loss_edge[p]));
+      if (uncancelled != passed_after[p] - passed_before[p]) begin
+        fail($sformatf("%s: port %0d PORT%0d_UNCANCELLED +%0d, %0d passed uncancelled by the model", name, p, p, uncancelled,
+                       passed_after[p] - passed_before[p]));
+      end
+      if (unchecked_after[p] != unchecked_before[p]) fail($sformatf("%s: port %0d tones out that the model could not check", name, p));
+    end
+  endtask
+
+  // Withdrawals at lead 0: port 0's source withdraws tone0_valid after tone 7 of a symbol for 16 to 23 tone
+  // periods and then offers the current index, 8 to 15 of the next symbol, which does not fall. Its reference
+  // reaches the top's pins one cycle before its transfer. The port must pair it with that reference at once,
+  // since a wait for a later candidate holds the FIFO's read side until the live source drops tones. Then both
+  // streams pause after index 7 and start again at lead 2, where tone 8 is transferred 11 cycles after its
+  // reference.
+  localparam int LEAD0_SYMBOLS = 24;
+
+  task automatic test_withdraw_lead0();
+    real leads [4] = '{0.0, 0.0, 0.0, 0.0};
+    real after [4] = '{2.0, 2.0, 2.0, 2.0};
+    int periods [4] = '{16, 18, 20, 23};
+    int stop_at [4];
+    int resume_at [4];
+    int first [4][4];
+    int passed_before [4];
+    int unchecked_before [4];
+    int lost_before [4];
+    int from;
+    string name;
+
+    name = "withdrawal at lead 0";
+    note("withdrawal at lead 0: port 0 withdraws tone0_valid after tone 7 for 16, 18, 20 and 23 tone periods");
+    pairing_start(leads, LEAD0_SYMBOLS, 6, first, passed_before, unchecked_before);
+    for (int p = 0; p < 4; p++) begin
+      lost_before[p] = tone_lost_count[p];
+      pair_seen[p] = 0;
+      pair_wrong[p] = 0;
+    end
+    for (int k = 0; k < 4; k++) begin
+      stop_at[k] = sched_find(0, 9 + 3 * k, 7);
+      resume_at[k] = stop_at[k] + periods[k] + 1;
+    end
+    from = sched_find(0, 20, 8);
+    pair_watch = 4'hf;
+    fork
+      watch_pairing(0, resume_at[0], 0, name);
+      watch_pairing(1, from, 0, name);
+      watch_pairing(2, from, 0, name);
+      watch_pairing(3, from, 0, name);
+    join_none
+
+    for (int k = 0; k < 4; k++) withdraw_tones(0, stop_at[k], periods[k]);
+    pause_streams(from);
+    for (int p = 0; p < 4; p++) begin
+      if (lead_min[p] < -0.03 || lead_max[p] > 0.03) fail($sformatf("%s: port %0d lead %0.2f to %0.2f", name, p, lead_min[p], lead_max[p]));
+    end
+    note($sformatf("%s: both streams paused after index 7 of symbol 20, to lead 2", name));
+    resume_at_lead(from, sched_len, sched_len, after);
+    wait_stream(sched_len * 5 + 4000);
+    lead_watch = '0;
+    drain(3000);
+    pair_watch = '0;
+
+    for (int k = 0; k < 4; k++) begin
+      longint latency;
+      if (sched_tone_edge[0][stop_at[k]] < 0 || sched_tone_edge[0][resume_at[k]] < 0 || !pair_first.exists(resume_at[k])) begin
+        fail($sformatf("%s: tone %0d before or tone %0d after the withdrawal of %0d tone periods not taken or not out", name,
+                       sched_index[stop_at[k]], sched_index[resume_at[k]], periods[k]));
+        continue;
+      end
+      latency = pair_first[resume_at[k]] - sched_tone_edge[0][resume_at[k]];
+      note($sformatf("%s: %0d tone periods, tone %0d of symbol %0d transferred at edge %0d, its reference at the pins at edge %0d, first valid %0d cycles after its transfer",
+                     name, periods[k], sched_index[resume_at[k]], sched_symbol[resume_at[k]], sched_tone_edge[0][resume_at[k]],
+                     sched_ref_edge[resume_at[k]], latency));
+      if (latency < PLACED_FIRST_MIN || latency > PLACED_FIRST_MAX) begin
+        fail($sformatf("%s: tone %0d after %0d tone periods first valid %0d cycles after its transfer, expected %0d to %0d", name,
+                       sched_index[resume_at[k]], periods[k], latency, PLACED_FIRST_MIN, PLACED_FIRST_MAX));
+      end
+    end
+    check_after_pause(name, from, after);
+    pairing_counts(name, first, passed_before, unchecked_before, lost_before);
+  endtask
+
+  // Leads beyond a symbol after a pause: every port at lead 0, both streams paused after index 7 of symbol 8
+  // and started again with ports 0 to 2 at 15.8, 16 and 17 tone periods and port 3 at 2. The own reference of
+  // ports 0 to 2 lies beyond the accepted lead, so their tones must be placed on the next symbol's reference,
+  // which lies inside it. The tones stop a symbol before the references.
+  localparam int PAUSE_SYMBOLS = 13;
+
+  task automatic test_pause_lead();
+    real leads [4] = '{0.0, 0.0, 0.0, 0.0};
+    real after [4] = '{15.8, 16.0, 17.0, 2.0};
+    int first [4][4];
+    int passed_before [4];
+    int unchecked_before [4];
+    int lost_before [4];
+    int from;
+    string name;
+
+    name = "pause to leads beyond a symbol";
+    note("pause to leads beyond a symbol: ports at lead 0, then 15.8, 16, 17 and 2 tone periods");
+    pairing_start(leads, PAUSE_SYMBOLS, 4, first, passed_before, unchecked_before);
+    from = sched_find(0, 8, 8);
+    for (int p = 0; p < 4; p++) begin
+      lost_before[p] = tone_lost_count[p];
+      pair_seen[p] = 0;
+      pair_wrong[p] = 0;
+    end
+    pause_streams(from);
+    for (int p = 0; p < 4; p++) begin
+      if (lead_min[p] < -0.03 || lead_max[p] > 0.03) fail($sformatf("%s: port %0d lead %0.2f to %0.2f", name, p, lead_min[p], lead_max[p]));
+    end
+
+    pair_watch = 4'hf;
+    fork
+      watch_pairing(0, from, 1, name);
+      watch_pairing(1, from, 1, name);
+      watch_pairing(2, from, 1, name);
+      watch_pairing(3, from, 0, name);
+    join_none
+    resume_at_lead(from, sched_len, sched_len - 16, after);
+    wait_stream(sched_len * 5 + 4000);
+    lead_watch = '0;
+    drain(3000);
+    pair_watch = '0;
+    check_after_pause(name, from, after);
+    pairing_counts(name, first, passed_before, unchecked_before, lost_before);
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
-  localparam int ID_VALUE = 32'h5EC4_0600;
+  localparam int ID_VALUE = 32'h5EC4_0700;
 
   // register offsets
   localparam logic [11:0] REG_ID = 12'h000;
diff -ruN a/tb/ec_tb_scoreboard.sv b/tb/ec_tb_scoreboard.sv
--- a/tb/ec_tb_scoreboard.sv
+++ b/tb/ec_tb_scoreboard.sv
@@ -19,6 +19,9 @@
   localparam int UPDATE_SPAN = 250;   // error this long after its reference: the gain may have been pushed out
   // a tone is seen at the FIFO's read side from 3 cycles after its transfer
   localparam int READ_FIRST = 3;
+  // a tone that arrived in an empty FIFO takes a later candidate counted within 18 cycles of reaching the
+  // read side
+  localparam int LATER_WINDOW = 18;
   // the first reference that a port counts after core reset is at the top's pins 4 edges after the release
   localparam int COUNT_DELAY = 4;
   localparam int HYPOTHESES = 8;
@@ -620,12 +623,14 @@
   // `pos`, 2 open. Where the last tone placed or paired may or may not have been ahead, `pos_other` is the
   // choice for the other case.
   function automatic int place_choice(logic [11:0] index, longint at, logic late, logic last_valid, longint last_pos,
-                                      logic ahead_maybe, logic ahead_certain, output longint pos,
-                                      output int other, output longint pos_other);
+                                      logic ahead_maybe, logic ahead_certain, longint reach, logic later_closed,
+                                      output longint pos, output int other, output longint pos_other,
+                                      output logic waits);
     longint latest;
     logic early_ok;
     logic later_ok;
     longint early_pos;
+    longint early_seq;
     longint later_pos;
     logic young;
     logic last_far;
@@ -633,8 +638,10 @@
     early_ok = 0;
     later_ok = 0;
     early_pos = 0;
+    early_seq = -1;
     later_pos = 0;
     other = -1;
+    waits = 0;
     pos_other = 0;
     young = latest < 0 || latest - count_from < 16;
     // the last tone's position is kept next to the references of its read, so the distance runs on
@@ -650,6 +657,7 @@
         if (at - (ring_cycle[slot] + (late ? WRITE_MAX : WRITE_MIN)) >= 5) begin
           early_ok = 1;
           early_pos = ring_pos[slot];
+          early_seq = q;
         end else begin
           later_ok = 1;
           later_pos = ring_pos[slot];
@@ -665,15 +673,23 @@
       end
     end
 
-    // the later: the first of its index among the next 5 counted
-    if (!later_ok) begin
+    // A tone that reached the read side at `reach` does not wait for the later when it would come a whole
+    // reference symbol after the earlier one, beyond the 5 references it may wait for.
+    if (reach >= 0 && early_ok && !later_ok
+        && counted_between(reach, at, late) + plan_refs(at, late) - int'(latest - early_seq) > 5) later_closed = 1;
+
+    // the later: the first of its index among the next 5 counted, within 18 cycles of reaching the read side
+    if (!later_ok && !later_closed) begin
       longint first;
+      waits = 1;
       first = latest < 0 ? count_from : latest + 1;
       if (first < count_from) first = count_from;
       for (longint q = first; q < ref_seq && q < first + 5; q++) begin
         if (ring_index[int'(q % REF_RING)] == index) begin
-          later_ok = 1;
-          later_pos = ring_pos[int'(q % REF_RING)];
+          if (reach < 0 || ring_cycle[int'(q % REF_RING)] + (late ? WRITE_MAX : WRITE_MIN) <= reach + LATER_WINDOW) begin
+            later_ok = 1;
+            later_pos = ring_pos[int'(q % REF_RING)];
+          end
           break;
         end
       end
@@ -707,6 +723,33 @@
     return 1;
   endfunction
 
+  // references of the last whole reference symbol counted by `at`, 0 before a whole one was counted
+  function automatic int plan_refs(longint at, logic late);
+    longint q;
+    longint begins [2];
+    int found;
+    q = latest_seq(at, late);
+    found = 0;
+    for (longint r = q; r > count_from && r > ref_seq - REF_RING + 1 && q - r < 4200 && found < 2; r--) begin
+      if ((ring_pos[int'(r % REF_RING)] >>> 12) != (ring_pos[int'((r - 1) % REF_RING)] >>> 12)) begin
+        begins[found] = r;
+        found++;
+      end
+    end
+    return found == 2 ? int'(begins[0] - begins[1]) : 0;
+  endfunction
+
+  // references counted from cycle `from` to `at`, at most 5
+  function automatic int counted_between(longint from, longint at, logic late);
+    longint q_at;
+    longint q_from;
+    q_at = latest_seq(at, late);
+    q_from = latest_seq(from - 1, late);
+    if (q_at < 0) return 0;
+    if (q_from < 0) q_from = count_from - 1;
+    return q_at - q_from > 5 ? 5 : int'(q_at - q_from);
+  endfunction
+
   // whether the last whole reference symbol counted by `at` held at most 20 references
   function automatic logic short_plan(longint at);
     longint q;
@@ -953,14 +996,15 @@
             longint placed;
             longint placed_other;
             longint later;
+            logic waits;
             outcome = place_choice(index, k < 2 ? place_lo : place_hi, k[0], last_valid, last_pos, ahead_maybe,
-                                   ahead_certain, placed, other, placed_other);
+                                   ahead_certain, visible + (k[0] ? 0 : 2), 1'b0, placed, other, placed_other, waits);
             if (outcome != 1) begin
               moved_all = 0;
               continue;
             end
-            // after a tone ahead of its reference the port waits for the later candidate
-            if (ahead_certain && placed == pos && later_open(index, k < 2 ? place_lo : place_hi, k[0], later)) placed = later;
+            // after a tone ahead of its reference the port waits for the later candidate while it can come
+            if (ahead_certain && placed == pos && waits && later_open(index, k < 2 ? place_lo : place_hi, k[0], later)) placed = later;
             if (placed == pos || (other >= 0 && placed_other == pos)) moved_all = 0;
             if (placed != pos) begin
               moved = 1;
@@ -985,15 +1029,18 @@
         place_maybe = lost_maybe;
       end
 
-      // placement, over the cycles in which it may begin and the cycles in which references are counted
+      // Placement, over the cycles in which it may begin and the cycles in which references are counted. The
+      // window of the later candidate counts from the read side only for a tone that arrived in an empty FIFO.
       if (place_maybe) begin
         for (int k = 0; k < 4; k++) begin
           int outcome;
           int other;
           longint pos;
           longint pos_other;
+          logic waits;
           outcome = place_choice(index, k < 2 ? place_lo : place_hi, k[0], last_valid, last_pos, ahead_maybe,
-                                 ahead_certain, pos, other, pos_other);
+                                 ahead_certain, chain_first[port] - 12 < visible ? visible + (k[0] ? 0 : 2) : -1, 1'b0,
+                                 pos, other, pos_other, waits);
           if (outcome == 0) begin
             hyp_add(near_ref(longint'(index), top), 1'b1, 1'b1, UNPAIRED, off, last_valid, last_pos, ahead_maybe, ahead_certain);
           end else if (outcome == 2) begin
diff -ruN a/tb/soldotna_ec_tb.sv b/tb/soldotna_ec_tb.sv
--- a/tb/soldotna_ec_tb.sv
+++ b/tb/soldotna_ec_tb.sv
@@ -2446,6 +2446,7 @@
       test_references();
       test_lead_range();
       test_reset_behind();
+      test_pause_lead();
       finish_run();
     end
   end
@@ -2465,6 +2466,7 @@
       test_enable_behind();
       test_enable_ahead();
       test_withdraw_symbol();
+      test_withdraw_lead0();
       finish_run();
     end
   end
