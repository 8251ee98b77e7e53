diff --git a/tb/ec_tb_counters.svh b/tb/ec_tb_counters.svh
new file mode 100644
index 0000000..3a38c3c
--- /dev/null
+++ b/tb/ec_tb_counters.svh
@@ -0,0 +1,256 @@
+  // status snapshot period from the pins
+  localparam real SNAPSHOT_MIN_NS = 22.9;
+  localparam real SNAPSHOT_MAX_NS = 33.9;
+  localparam int RENEWAL_EDGES = 3;
+  localparam int RENEWAL_WRITES = 16;
+  localparam int RENEWAL_WINDOW = 2 * RENEWAL_WRITES + 8;
+  localparam int RENEWAL_TONES = 100;
+  localparam int RENEWAL_INTERVALS = 8;
+
+  logic renewal_watch = 1'b0;
+  int renewal_edge = 0;
+  logic renewal_irq [RENEWAL_WINDOW];
+  logic renewal_clear [RENEWAL_WINDOW];
+  real renewal_ns [RENEWAL_WINDOW];
+
+  // irq as it stood before each pclk edge, and whether the edge ends a W1C of IRQ_STATUS bit 0
+  always @(posedge pclk) begin
+    if (renewal_watch && renewal_edge < RENEWAL_WINDOW) begin
+      renewal_irq[renewal_edge] = irq;
+      renewal_clear[renewal_edge] = psel && penable && pwrite && paddr == REG_IRQ_STATUS && pwdata[0];
+      renewal_ns[renewal_edge] = $realtime;
+      renewal_edge++;
+    end
+  end
+
+  // Port 0 passes a tone uncancelled every tone period, so every snapshot carries its UNCANCELLED event.
+  // IRQ_STATUS bit 0 is cleared on every second pclk edge and irq, enabled for that bit alone, shows the
+  // bit one edge later. A clear at edge j + 1 leaves the bit set only when a snapshot arrived at edge j,
+  // and between clears the bit rises only with a snapshot, so the renewal edges can be read off irq.
+  // One write in the middle takes three edges, so the clears cover both parities of the edges.
+  task automatic check_status_renewal();
+    int intervals;
+    int last;
+    int fewest;
+    int most;
+    real shortest_ns;
+    real longest_ns;
+
+    note("status renewal period from irq");
+    ref_run = 1'b0;
+    tone_run = '0;
+    tone_hold = '0;
+    pattern_kind = '{default: PATTERN_NONE};
+    contract_watch = '0;
+    lead_watch = '0;
+    clean_stall = '0;
+    for (int p = 0; p < 4; p++) begin
+      clean_ready_permille[p] = 1000;
+      tone_gap_permille[p] = 0;
+    end
+    ref_period = 5;
+    write_ctrl(8'h01);
+    core_reset_pulse(8.0);
+    u_apb.write(REG_IRQ_ENABLE, 32'h1);
+
+    sched_clear();
+    sched_add(0, 4095);
+    sched_no_tone[0] = 4'hf;
+    for (int i = 0; i < RENEWAL_TONES; i++) begin
+      sched_add(0, 2048 + i);
+      sched_no_ref[sched_len - 1] = 1'b1;
+    end
+    ref_pos = 0;
+    ref_stop = 1;
+    ref_wait = 0;
+    ref_run = 1'b1;
+    wait_cycles(8);
+    ref_run = 1'b0;
+    tone_pos[0] = 1;
+    tone_stop[0] = sched_len;
+    tone_run[0] = 1'b1;
+    for (int i = 0; i < 400 && u_sb.uncancelled_min[0] < 4; i++) wait_cycles(1);
+
+    @(negedge pclk);
+    renewal_edge = 0;
+    renewal_watch = 1'b1;
+    for (int i = 0; i < RENEWAL_WRITES; i++) u_apb.write(REG_IRQ_STATUS, 32'h1, i != RENEWAL_WRITES / 2);
+    repeat (4) @(posedge pclk);
+    renewal_watch = 1'b0;
+    tone_run[0] = 1'b0;
+    for (int i = 0; i < 100 && u_sb.exp_head[0] != u_sb.exp_tail[0]; i++) wait_cycles(4);
+    if (u_sb.exp_head[0] != u_sb.exp_tail[0]) fail("status renewal: port 0 kept tones");
+
+    intervals = 0;
+    last = -1;
+    fewest = 1 << 30;
+    most = 0;
+    shortest_ns = 1.0e9;
+    longest_ns = 0.0;
+    for (int j = 1; j + 3 < renewal_edge; j++) begin
+      logic status_before;
+      logic status_after;
+      status_before = renewal_irq[j + 2];
+      status_after = renewal_irq[j + 3];
+      if (!renewal_clear[j + 1] && status_before) continue;
+      if (!status_after) continue;
+      if (last >= 0) begin
+        int edges;
+        real ns;
+        edges = j - last;
+        ns = renewal_ns[j] - renewal_ns[last];
+        if (edges < fewest) fewest = edges;
+        if (edges > most) most = edges;
+        if (ns < shortest_ns) shortest_ns = ns;
+        if (ns > longest_ns) longest_ns = ns;
+        if (edges != RENEWAL_EDGES || ns < SNAPSHOT_MIN_NS || ns > SNAPSHOT_MAX_NS) begin
+          fail($sformatf("status renewed %0d pclk edges (%0.1f ns) after the previous one, at %0.1f ns", edges, ns, renewal_ns[j]));
+        end
+        intervals++;
+      end
+      last = j;
+    end
+    $display("status renewal: %0d intervals of %0d to %0d pclk edges (%0.1f to %0.1f ns), stated %0.1f to %0.1f ns",
+             intervals, fewest, most, shortest_ns, longest_ns, SNAPSHOT_MIN_NS, SNAPSHOT_MAX_NS);
+    if (intervals < RENEWAL_INTERVALS) fail($sformatf("status renewal: %0d intervals seen at irq", intervals));
+  endtask
+
+  // counters through 2^16, read at exact counts on both sides of the wrap
+  localparam int WRAP = 65536;
+  localparam int WRAP_STEPS = 5;
+  localparam int WRAP_READS = 40;
+  int wrap_steps [WRAP_STEPS] = '{WRAP - 16, WRAP - 1, WRAP, WRAP + 1, WRAP + 16};
+
+  // every port passes every tone uncancelled behind the one reference 4095, as long_uncancelled does
+  task automatic uncancelled_wrap();
+    int lost_before [4];
+    note("PORTp_UNCANCELLED of every port through 2^16");
+    sched_clear();
+    sched_add(0, 4095);
+    sched_no_tone[0] = 4'hf;
+    for (int i = 0; i < wrap_steps[WRAP_STEPS - 1]; i++) begin
+      sched_add(0, 2048 + i % 2047);
+      sched_no_ref[sched_len - 1] = 1'b1;
+    end
+    ref_pos = 0;
+    ref_stop = 1;
+    ref_wait = 0;
+    ref_run = 1'b1;
+    wait_cycles(8);
+    ref_run = 1'b0;
+    for (int p = 0; p < 4; p++) begin
+      lost_before[p] = tone_lost_count[p];
+      tone_pos[p] = 1;
+    end
+
+    for (int k = 0; k < WRAP_STEPS; k++) begin
+      logic busy;
+      logic [31:0] value;
+      string line;
+      for (int p = 0; p < 4; p++) tone_stop[p] = 1 + wrap_steps[k];
+      tone_run = 4'hf;
+      do begin
+        wait_cycles(16);
+        busy = 1'b0;
+        for (int p = 0; p < 4; p++) if (tone_pos[p] < tone_stop[p] || u_sb.exp_head[p] != u_sb.exp_tail[p]) busy = 1'b1;
+      end while (busy);
+      #120ns;
+      line = $sformatf("wrap: after %0d tones a port, PORTp_UNCANCELLED", wrap_steps[k]);
+      for (int p = 0; p < 4; p++) begin
+        u_apb.read(port_reg(p, 1), value);
+        line = {line, $sformatf(" 0x%04h", value[15:0])};
+        if (value[15:0] != 16'(wrap_steps[k]) || u_sb.uncancelled_min[p] != wrap_steps[k] || u_sb.uncancelled_max[p] != wrap_steps[k]) begin
+          fail($sformatf("PORT%0d_UNCANCELLED 0x%04h after %0d uncancelled tones, model %0d to %0d", p, value[15:0], wrap_steps[k],
+                         u_sb.uncancelled_min[p], u_sb.uncancelled_max[p]));
+        end
+      end
+      $display("%s", line);
+    end
+    tone_run = '0;
+    for (int p = 0; p < 4; p++) begin
+      if (tone_lost_count[p] != lost_before[p]) fail($sformatf("port %0d: %0d tones lost at the source", p, tone_lost_count[p] - lost_before[p]));
+    end
+  endtask
+
+  // Reads three pclk cycles apart see successive snapshots, and with a request arriving every cycle and
+  // one taken per 40, ENGINE_REQ_DROP rises by one a core cycle between them, one less when the engine
+  // takes a request. A snapshot 22.9 to 33.9 ns after the previous one therefore moves it by 23 to 34.
+  task automatic snapshot_interval_reads();
+    logic [31:0] value;
+    int previous;
+    int low;
+    int high;
+    int fewest;
+    int most;
+    low = int'($ceil(SNAPSHOT_MIN_NS / period_ns)) - 1;
+    high = int'($floor(SNAPSHOT_MAX_NS / period_ns));
+    fewest = 1 << 30;
+    most = 0;
+    u_apb.read(REG_ENGINE_REQ_DROP, value);
+    previous = int'(value[15:0]);
+    for (int i = 0; i < WRAP_READS; i++) begin
+      int step;
+      u_apb.read(REG_ENGINE_REQ_DROP, value);
+      step = int'(16'(value[15:0] - 16'(previous)));
+      previous = int'(value[15:0]);
+      if (step < fewest) fewest = step;
+      if (step > most) most = step;
+      if (step < low || step > high) fail($sformatf("ENGINE_REQ_DROP up by %0d between successive snapshots, expected %0d to %0d", step, low, high));
+    end
+    $display("snapshot period in the core: ENGINE_REQ_DROP up by %0d to %0d over %0d successive snapshots (stated %0d to %0d)",
+             fewest, most, WRAP_READS, low, high);
+  endtask
+
+  // Update references of subbands 1 to 511 in a loop, one a cycle, with the ports disabled so that their
+  // buffers stay out of it. The engine takes one every 40 cycles and drops the rest. Index 0 comes once,
+  // to start the symbol count at offset 0.
+  task automatic engine_drop_wrap();
+    note("ENGINE_REQ_DROP through 2^16, an update reference every cycle");
+    write_ctrl(8'h00);
+    wait_cycles(SETTLE + FLUSH);
+    sched_clear();
+    sched_add(0, 0);
+    for (int i = 0; sched_len < SCHED_MAX; i++) sched_add(0, 8 + 8 * (i % 511));
+    ref_period = 1;
+    ref_pos = 0;
+    ref_stop = sched_len;
+    ref_wait = 0;
+    for (int k = 0; k < WRAP_STEPS; k++) begin
+      logic [31:0] value;
+      ref_run = 1'b1;
+      fork
+        begin
+          while (u_sb.eng_drops_min < wrap_steps[k] && ref_pos < ref_stop) @(posedge core_clk);
+          ref_run = 1'b0;
+        end
+        if (k == 0) begin
+          wait_cycles(4000);
+          snapshot_interval_reads();
+        end
+      join
+      wait_cycles(400);
+      u_apb.read(REG_ENGINE_REQ_DROP, value);
+      $display("wrap: ENGINE_REQ_DROP 0x%04h after %0d dropped requests (model %0d to %0d)", value[15:0], wrap_steps[k],
+               u_sb.eng_drops_min, u_sb.eng_drops_max);
+      if (value[15:0] != 16'(wrap_steps[k]) || u_sb.eng_drops_min != wrap_steps[k] || u_sb.eng_drops_max != wrap_steps[k]) begin
+        fail($sformatf("ENGINE_REQ_DROP 0x%04h, expected %0d, model %0d to %0d", value[15:0], wrap_steps[k], u_sb.eng_drops_min,
+                       u_sb.eng_drops_max));
+      end
+    end
+    ref_period = 5;
+  endtask
+
+  task automatic test_wrap();
+    power_on(8'h0f);
+    uncancelled_wrap();
+    engine_drop_wrap();
+    check_counters("wrap");
+  endtask
+
+  initial begin
+    wait (args_ready);
+    if (test_name == "wrap") begin
+      test_wrap();
+      finish_run();
+    end
+  end
diff --git a/tb/ec_tb_flow.svh b/tb/ec_tb_flow.svh
index fe4380c..cb931ea 100644
--- a/tb/ec_tb_flow.svh
+++ b/tb/ec_tb_flow.svh
@@ -103,11 +103,18 @@
     tone_run[p] = 1'b1;
   endtask
 
-  // references every 5 cycles from `from`, each port's tones at its own lead
-  task automatic start_with_leads(int from, int to, real target [4]);
+  // references every 5 cycles from `from`, each port's tones at its own lead; `aligned` puts the first
+  // reference on a core edge k with k mod 5 = 4, counted from the first core edge
+  task automatic start_with_leads(int from, int to, real target [4], logic aligned = 1'b0);
     real first_ns;
     @(posedge core_clk);
     first_ns = $realtime + 30.0 * period_ns;
+    if (aligned) begin
+      longint k;
+      k = longint'(($realtime - period_ns / 2.0) / period_ns) + 30;
+      while (k % 5 != 4) k++;
+      first_ns = period_ns / 2.0 + real'(k) * period_ns;
+    end
     stream_ref_ns = first_ns;
     stream_from = from;
     for (int p = 0; p < 4; p++) begin
@@ -131,6 +138,13 @@
     join
   endtask
 
+  // a read that starts on the falling edge at which the last transfer ended, two pclk cycles each
+  task automatic read_next(logic [11:0] address, output logic [31:0] value);
+    logic error;
+    u_apb.transfer(1'b0, address, 32'h0, value, error, 1'b1);
+    if (error !== 1'b0) fail($sformatf("read of 0x%03h gave pslverr", address));
+  endtask
+
   // counters of one port
   task automatic read_port_counts(int p, output int counts [4]);
     logic [31:0] value;
@@ -288,148 +302,373 @@
     check_counters("backpressure contract");
   endtask
 
-  // error-queue drops: four update references in four consecutive tone periods
-  localparam int BURST_SUBBAND = 4;
-  // positions without tone or reference before the burst; they move the burst to the engine slot phase
-  // at which it drops the fourth request alone, as the table of error drops has it
-  localparam int BURST_GAP = 6;
 
-  task automatic test_drops();
-    real target [4];
-    int offset;
-    int burst_from;
-    int recover_from;
-    int flagged;
-    int counts [4][4];
-    logic [3:0] early;
-    logic [127:0] before_w [4][8];
-    logic before_taken;
-    logic [31:0] value;
-    logic [31:0] irq_status;
-    power_on(8'hff);
-    sched_clear();
-    sched_short_symbols(0, 2, 16);
-    before_taken = 1'b0;
-
-    // symbol 2 goes from the update index of subband 4 straight to those of 5, 6 and 7
-    offset = (u_sb.cfg_offset + 2) % 8;
-    for (int t = 0; t < 128; t++) begin
-      if (t == 8 * BURST_SUBBAND + offset) begin
-        for (int g = 0; g < BURST_GAP; g++) begin
-          sched_add(2, t);
+  // error-queue drops: four update references in four consecutive tone periods, at every phase of the
+  // engine slot against the burst and at two sets of port leads, each case from power-on
+  localparam int BURST_SUBBAND = 4;
+  localparam int BURST_SPAN = 15;
+  localparam int DROP_SUBBANDS = 10;
+  localparam int DROP_LEAD_SUBBANDS = 2;
+  localparam int DROP_PHASES = 8;
+  localparam int DROP_SETS = 3;
+  localparam int DROP_SYMBOLS = 5;
+  localparam int DROP_WATCHED = 8;
+  localparam int DROP_ARRIVALS = 128;
+
+  // kinds of case: the burst alone (offset 0, burst in symbol 0), the burst with a request waiting
+  // (offset 6, so the offset wraps from 7 to 0 as symbol 2 with the burst begins), and the burst
+  // followed by the wrap (offset 7, the wrap at the end of the burst's symbol)
+  localparam int DROP_BURST = 0;
+  localparam int DROP_WAITING = 1;
+  localparam int DROP_WRAP = 2;
+  localparam int DROP_CASES = 4 * DROP_PHASES;
+
+  // Leads in tone periods. Port 3 takes the odd half periods, as its receive clock runs half a tone period
+  // from the others. The last set, all below 2, serves the cases with a request waiting and with the wrap.
+  real drop_leads [DROP_SETS][4] = '{'{-4.0, -1.0, 0.0, 1.5}, '{1.0, 4.0, 12.0, -2.5}, '{1.0, -2.0, -3.0, -2.5}};
+
+  // one symbol: subbands 0 to `subbands` - 1, and with `whole` 16 tones past half a symbol and the last
+  // 16, which keeps every index step under half a symbol at these leads; in the burst symbol the update index of subband 4 comes after `gap` positions without tone or
+  // reference and goes straight on to those of 5, 6 and 7; returns the burst's first position
+  function automatic int sched_drop_symbol(int n, int offset, logic burst, int gap, int subbands, logic whole);
+    int burst_at;
+    burst_at = -1;
+    for (int t = 0; t < 8 * subbands; t++) begin
+      if (burst && t > 8 * BURST_SUBBAND + offset && t < 8 * (BURST_SUBBAND + 3) + offset && t % 8 != offset) continue;
+      if (burst && t == 8 * BURST_SUBBAND + offset) begin
+        for (int g = 0; g < gap; g++) begin
+          sched_add(n, t);
           sched_no_ref[sched_len - 1] = 1'b1;
           sched_no_tone[sched_len - 1] = 4'hf;
         end
+        burst_at = sched_len;
       end
-      if (t <= 8 * BURST_SUBBAND + offset || t >= 8 * (BURST_SUBBAND + 3) + offset
-          || t == 8 * (BURST_SUBBAND + 1) + offset || t == 8 * (BURST_SUBBAND + 2) + offset) begin
-        sched_add(2, t);
-        if (t == 8 * BURST_SUBBAND + offset) burst_from = sched_len - 1;
-      end
+      sched_add(n, t);
     end
-    for (int t = 2048; t < 2080; t++) sched_add(2, t);
-    for (int t = 4064; t < 4096; t++) sched_add(2, t);
-    sched_short_symbols(3, 1, 16);
-    recover_from = sched_len;
-    sched_short_symbols(4, 1, 16);
-    flagged = 0;
-    for (int i = 0; i < sched_len; i++) begin
-      if (!sched_no_ref[i] && int'(sched_index[i][2:0]) == (u_sb.cfg_offset + sched_symbol[i]) % 8) flagged++;
+    if (whole) begin
+      for (int t = 2048; t < 2064; t++) sched_add(n, t);
+      for (int t = 4080; t < 4096; t++) sched_add(n, t);
     end
+    return burst_at;
+  endfunction
 
-    // ports 0 and 1 lag the references by 2 to 4 tone periods, ports 2 and 3 lead by under 2, where the
-    // references of the burst, two positions apart in one buffer entry, are not yet overwritten
-    target[0] = lead_from_low(0, -2.5, sched_len);
-    target[1] = lead_from_low(1, -4.0, sched_len);
-    target[2] = 0.65;
-    target[3] = 0.0;
-    start_with_leads(0, sched_len, target);
+  // The engine's slots by the rules of the interface specification: the first request is decided in the
+  // cycle after it arrives, then one decision every 40 cycles, which pops the oldest request, and a
+  // request that finds two waiting is dropped. Arrivals are in cycles. It gives whether a decision falls
+  // within the burst, whether a request waits as the burst begins, whether a slot without a request
+  // comes between the burst and `wrap_at`, whether a decision falls after the wrap's first request and
+  // no later than its second, and the first decision after the burst's first request.
+  function automatic void slot_rule(int arrivals [DROP_ARRIVALS], int count, int burst_at, int wrap_at,
+                                    output logic in_burst, output logic waiting, output logic empty_slot,
+                                    output logic wrap_decided, output int next_decision);
+    int queued;
+    int decision;
+    queued = 0;
+    decision = arrivals[0] + 1;
+    in_burst = 1'b0;
+    waiting = 1'b0;
+    empty_slot = 1'b0;
+    wrap_decided = 1'b0;
+    next_decision = -1;
+    for (int i = 0; i < count; i++) begin
+      while (decision <= arrivals[i]) begin
+        if (decision > burst_at && decision <= burst_at + BURST_SPAN) in_burst = 1'b1;
+        if (decision > burst_at && next_decision < 0) next_decision = decision - burst_at;
+        if (queued == 0 && decision > burst_at + BURST_SPAN && decision < wrap_at) empty_slot = 1'b1;
+        if (i > 0 && arrivals[i - 1] == wrap_at) wrap_decided = 1'b1;
+        if (queued > 0) queued--;
+        decision += 40;
+      end
+      if (arrivals[i] == burst_at) waiting = queued > 0;
+      if (queued < 2) queued++;
+    end
+  endfunction
 
-    // the updates that a pushed-out error takes with it are unknown to the model until later tones show them
-    fork
-      begin
-        while (u_sb.last_tag[0] < burst_from + 8 || u_sb.last_tag[1] < burst_from + 8 || u_sb.last_tag[2] < burst_from + 8
-               || u_sb.last_tag[3] < burst_from + 8) wait_cycles(1);
-        for (int p = 0; p < 4; p++) begin
-          for (int s = 0; s < BURST_SUBBAND + 4; s++) begin
-            for (int i = 0; i < u_sb.pend_count[p][s]; i++) begin
-              if (u_sb.pend_symbol[p][s][i] == 2 && !u_sb.pend_opt[p][s][i]) begin
-                u_sb.pend_opt[p][s][i] = 1'b1;
-                u_sb.upd_min[p]--;
-              end
-            end
+  // A tone passes uncancelled when a newer reference to its entry reaches the pins no later than the core
+  // edge after the tone's transfer, or than its own reference when that comes later, as it is then
+  // written before the lookup. One cycle later it is written in the cycle of the earliest lookup, which
+  // only port 3 at a lead of 1.5 gives, and the table of error drops puts that lead on the cancelled side.
+  function automatic logic tone_passes(int p, int i);
+    longint lookup_edge;
+    lookup_edge = sched_tone_edge[p][i] + 1;
+    if (sched_ref_edge[i] > lookup_edge) lookup_edge = sched_ref_edge[i];
+    for (int j = i + 1; j < sched_len; j++) begin
+      if (sched_ref_edge[j] >= 0 && sched_index[j][3:0] == sched_index[i][3:0]) return sched_ref_edge[j] <= lookup_edge;
+    end
+    return 1'b0;
+  endfunction
+
+  // coefficients of subbands 0 to 7 as each port's last tone of each symbol saw them
+  logic [127:0] drop_seen_w [4][DROP_SYMBOLS][DROP_WATCHED];
+  logic drop_seen [4][DROP_SYMBOLS];
+  logic drop_watching = 1'b0;
+
+  task automatic watch_symbol_ends(int symbols, int symbol_last [DROP_SYMBOLS]);
+    for (int p = 0; p < 4; p++) for (int n = 0; n < DROP_SYMBOLS; n++) drop_seen[p][n] = 1'b0;
+    drop_watching = 1'b1;
+    while (drop_watching) begin
+      for (int p = 0; p < 4; p++) begin
+        for (int n = 0; n < symbols; n++) begin
+          if (!drop_seen[p][n] && u_sb.last_tag[p] >= symbol_last[n]) begin
+            for (int s = 0; s < DROP_WATCHED; s++) drop_seen_w[p][n][s] = u_sb.base_w[p][s][0];
+            drop_seen[p][n] = 1'b1;
           end
         end
       end
-      // each port's coefficients as its last tone of symbol 3 saw them
-      begin
-        logic [3:0] taken;
-        taken = '0;
-        while (taken != 4'hf) begin
-          for (int p = 0; p < 4; p++) begin
-            if (!taken[p] && u_sb.last_tag[p] >= recover_from - 1) begin
-              for (int s = 0; s < 8; s++) before_w[p][s] = u_sb.base_w[p][s][0];
-              taken[p] = 1'b1;
-            end
-          end
-          wait_cycles(1);
-        end
-        before_taken = 1'b1;
+      wait_cycles(1);
+    end
+  endtask
+
+  int drop_cases_run = 0;
+  int drop_cases_failed = 0;
+
+  task automatic drop_case(int number, int kind, int phase, int set);
+    string kind_name;
+    int offset;
+    int burst_symbol;
+    int symbols;
+    int burst_from;
+    int wrap_from;
+    int symbol_last [DROP_SYMBOLS];
+    int arrivals [DROP_ARRIVALS];
+    int arrival_count;
+    int burst_at;
+    int wrap_at;
+    int flagged;
+    logic in_burst;
+    logic waiting;
+    logic empty_slot;
+    logic wrap_decided;
+    int next_decision;
+    int expected;
+    int requests;
+    int dropped;
+    int undecided;
+    int missing [4];
+    int passed [4];
+    int passed_updates [4];
+    int expect_updates [4];
+    int expect_gain_drop [4];
+    int expect_error_drop [4];
+    real target [4];
+    logic [31:0] value;
+    int drops;
+    int engine_updates;
+    logic [31:0] irq_status;
+    int counts [4][4];
+    string line;
+    int errors_before;
+
+    errors_before = errors + u_sb.errors + u_apb.errors;
+    kind_name = kind == DROP_BURST ? "burst" : kind == DROP_WAITING ? "waiting" : "wrap";
+    offset = kind == DROP_BURST ? 0 : kind == DROP_WAITING ? 6 : 7;
+    burst_symbol = kind == DROP_WAITING ? 2 : 0;
+    symbols = burst_symbol + (kind == DROP_WRAP ? 4 : 3);
+    power_on(8'hff, 6, 23'h400000, offset);
+
+    // symbols before the burst only set the slot phase and are short; the last stops after subband 8,
+    // whose tones end the visits of subbands 0 to 7
+    sched_clear();
+    burst_from = -1;
+    for (int n = 0; n < symbols; n++) begin
+      int at;
+      at = sched_drop_symbol(n, (offset + n) % 8, n == burst_symbol, phase,
+                             n == symbols - 1 ? 9 : n < burst_symbol ? DROP_LEAD_SUBBANDS : DROP_SUBBANDS, n != symbols - 1);
+      if (n == burst_symbol) burst_from = at;
+      symbol_last[n] = sched_len - 1;
+    end
+
+    // update references and their arrival cycles, 5 cycles a position
+    arrival_count = 0;
+    wrap_from = -1;
+    for (int i = 0; i < sched_len; i++) begin
+      if (!sched_no_ref[i] && int'(sched_index[i][2:0]) == (offset + sched_symbol[i]) % 8) begin
+        if (arrival_count > 0 && 5 * i - arrivals[arrival_count - 1] > 75) fail($sformatf("drops case %0d: the engine would rest", number));
+        arrivals[arrival_count] = 5 * i;
+        arrival_count++;
+        if (sched_symbol[i] == burst_symbol) wrap_from = i;
       end
+    end
+    flagged = arrival_count;
+    burst_at = 5 * burst_from;
+    wrap_at = kind == DROP_WRAP ? 5 * wrap_from : 1 << 30;
+    slot_rule(arrivals, arrival_count, burst_at, wrap_at, in_burst, waiting, empty_slot, wrap_decided, next_decision);
+    expected = (in_burst ? 1 : 2) + (waiting ? 1 : 0) + ((kind == DROP_WRAP && !empty_slot && !wrap_decided) ? 1 : 0);
+
+    for (int p = 0; p < 4; p++) begin
+      target[p] = drop_leads[set][p];
+      u_sb.last_tag[p] = -1;
+    end
+    fork
+      watch_symbol_ends(symbols, symbol_last);
     join_none
+    start_with_leads(0, sched_len, target, 1'b1);
     wait_stream(sched_len * 5 + 4000);
     lead_watch = '0;
     drain(3000);
-    check_counters("drops");
-
-    // the engine drops one request, and the model agrees that it is the only one
-    u_apb.read(REG_ENGINE_REQ_DROP, value);
-    $display("drops: %0d update references, ENGINE_REQ_DROP %0d, model %0d to %0d", flagged, value[15:0],
-             u_sb.eng_drops_min, u_sb.eng_drops_max);
-    if (value[15:0] != 1 || u_sb.eng_drops_max != 1) fail($sformatf("ENGINE_REQ_DROP %0d after one burst, expected 1", value[15:0]));
-    u_apb.read(REG_ENGINE_UPDATES, value);
-    if (value[15:0] != 16'(flagged - 1)) fail($sformatf("ENGINE_UPDATES %0d, expected %0d", value[15:0], flagged - 1));
+    drop_watching = 1'b0;
+    for (int p = 0; p < 4; p++) begin
+      for (int s = 0; s < DROP_WATCHED; s++) drop_seen_w[p][symbols - 1][s] = u_sb.base_w[p][s][0];
+      drop_seen[p][symbols - 1] = 1'b1;
+    end
 
-    // counts from the table of error drops, by the lead of each port
+    // counters, each read once
+    @(negedge pclk);
+    read_next(REG_ENGINE_REQ_DROP, value);
+    drops = int'(value[15:0]);
+    read_next(REG_ENGINE_UPDATES, value);
+    engine_updates = int'(value[15:0]);
+    read_next(REG_IRQ_STATUS, irq_status);
     for (int p = 0; p < 4; p++) begin
-      int updates;
-      early[p] = lead_max[p] <= -1.0;
-      read_port_counts(p, counts[p]);
-      updates = flagged - 1 - (early[p] ? 4 : 0);
-      $display("drops port %0d: lead %0.2f to %0.2f, PORT%0d_UPDATES %0d, UNCANCELLED %0d, GAIN_DROP %0d, ERROR_DROP %0d",
-               p, lead_min[p], lead_max[p], p, counts[p][0], counts[p][1], counts[p][2], counts[p][3]);
-      if ((!early[p] && lead_min[p] <= -1.0) || lead_max[p] > 1.7 || lead_min[p] < -4.01) begin
-        fail($sformatf("drops port %0d: lead %0.2f to %0.2f", p, lead_min[p], lead_max[p]));
+      for (int field = 0; field < 4; field++) begin
+        read_next(port_reg(p, field), value);
+        counts[p][field] = int'(value[15:0]);
       end
-      if (counts[p][0] != updates && counts[p][0] != updates - u_sb.held_update(p)) begin
-        fail($sformatf("drops port %0d: PORT%0d_UPDATES %0d, expected %0d", p, p, counts[p][0], updates));
+    end
+
+    // each port's counts from the fate of its tones and of their requests
+    requests = 0;
+    dropped = 0;
+    undecided = 0;
+    for (int p = 0; p < 4; p++) begin
+      missing[p] = 0;
+      passed[p] = 0;
+      passed_updates[p] = 0;
+      expect_updates[p] = 0;
+      expect_gain_drop[p] = 0;
+      expect_error_drop[p] = 0;
+    end
+    for (int i = 0; i < sched_len; i++) begin
+      if (sched_request[i] >= 0) requests++;
+      if (sched_request[i] == NO) dropped++;
+      if (sched_request[i] == MAYBE) undecided++;
+      for (int p = 0; p < 4; p++) begin
+        logic passes;
+        if (sched_no_tone[i][p]) continue;
+        if (sched_tone_edge[p][i] < 0) begin
+          missing[p]++;
+          continue;
+        end
+        passes = tone_passes(p, i);
+        if (passes) passed[p]++;
+        if (passes && sched_request[i] >= 0) passed_updates[p]++;
+        if (sched_request[i] == YES) begin
+          if (passes) expect_gain_drop[p]++;
+          else expect_updates[p]++;
+        end else if (sched_request[i] == NO && !passes) begin
+          expect_error_drop[p]++;
+        end
       end
-      if (counts[p][1] != 0) fail($sformatf("drops port %0d: PORT%0d_UNCANCELLED %0d", p, p, counts[p][1]));
-      if (counts[p][2] != (early[p] ? 4 : 0)) fail($sformatf("drops port %0d: PORT%0d_GAIN_DROP %0d, expected %0d", p, p, counts[p][2], early[p] ? 4 : 0));
-      if (counts[p][3] != (early[p] ? 5 : 1)) fail($sformatf("drops port %0d: PORT%0d_ERROR_DROP %0d, expected %0d", p, p, counts[p][3], early[p] ? 5 : 1));
     end
 
-    // every drop sets its bit with the count
-    u_apb.read(REG_IRQ_STATUS, irq_status);
-    $display("drops: IRQ_STATUS 0x%04h", irq_status[12:0]);
-    if (irq_status[12] !== 1'b1) fail("IRQ_STATUS.REQ_DROP clear after a dropped request");
+    line = $sformatf("drops case %0d: %s, phase %0d (next decision %0d cycles into the burst", number, kind_name, phase,
+                     next_decision);
+    if (waiting) line = {line, ", a request waiting"};
+    if (wrap_decided) line = {line, ", a decision within the wrap"};
+    line = {line, "), leads"};
+    for (int p = 0; p < 4; p++) line = {line, $sformatf(" %0.2f", lead_min[p])};
+    line = {line, $sformatf(", ENGINE_REQ_DROP %0d (table %0d, model %0d to %0d), update tones uncancelled", drops, expected,
+                            u_sb.eng_drops_min, u_sb.eng_drops_max)};
+    for (int p = 0; p < 4; p++) line = {line, $sformatf(" %0d", passed_updates[p])};
+    line = {line, ", ERROR_DROP"};
+    for (int p = 0; p < 4; p++) line = {line, $sformatf(" %0d", counts[p][3])};
+    line = {line, ", GAIN_DROP"};
+    for (int p = 0; p < 4; p++) line = {line, $sformatf(" %0d", counts[p][2])};
+    line = {line, ", UNCANCELLED"};
+    for (int p = 0; p < 4; p++) line = {line, $sformatf(" %0d", counts[p][1])};
+    line = {line, ", UPDATES"};
+    for (int p = 0; p < 4; p++) line = {line, $sformatf(" %0d", counts[p][0])};
+    line = {line, $sformatf(" of %0d, IRQ_STATUS 0x%04h", flagged, irq_status[12:0])};
+    $display("%s", line);
+
+    // the engine against the table of error drops and the model
+    if (drops != expected) fail($sformatf("drops case %0d: ENGINE_REQ_DROP %0d, the table gives %0d", number, drops, expected));
+    if (drops != u_sb.eng_drops_min || drops != u_sb.eng_drops_max) begin
+      fail($sformatf("drops case %0d: ENGINE_REQ_DROP %0d, model %0d to %0d", number, drops, u_sb.eng_drops_min, u_sb.eng_drops_max));
+    end
+    if (requests != flagged || undecided != 0 || dropped != expected) begin
+      fail($sformatf("drops case %0d: the model decided %0d of %0d requests and dropped %0d, the table gives %0d of %0d",
+                     number, requests - undecided, requests, dropped, expected, flagged));
+    end
+    if (engine_updates != flagged - drops) fail($sformatf("drops case %0d: ENGINE_UPDATES %0d, expected %0d", number, engine_updates, flagged - drops));
+    if (irq_status[12] !== (drops != 0)) fail($sformatf("drops case %0d: IRQ_STATUS.REQ_DROP %b", number, irq_status[12]));
+
     for (int p = 0; p < 4; p++) begin
-      if (irq_status[p] !== 1'b0) fail($sformatf("IRQ_STATUS.UNCANCELLED[%0d] set", p));
-      if (irq_status[4 + p] !== (counts[p][2] != 0)) fail($sformatf("IRQ_STATUS.GAIN_DROP[%0d] %b with %0d gain drops", p, irq_status[4 + p], counts[p][2]));
-      if (irq_status[8 + p] !== (counts[p][3] != 0)) fail($sformatf("IRQ_STATUS.ERROR_DROP[%0d] %b with %0d error drops", p, irq_status[8 + p], counts[p][3]));
+      if (lead_min[p] < target[p] - 0.01 || lead_max[p] > target[p] + 0.1) begin
+        fail($sformatf("drops case %0d port %0d: lead %0.2f to %0.2f, not at %0.1f", number, p, lead_min[p], lead_max[p], target[p]));
+      end
+      if (missing[p] != 0) fail($sformatf("drops case %0d port %0d: %0d tones lost at the source", number, p, missing[p]));
+
+      // The record must give the table's two regimes: up to a lead of 1.5 nothing passes uncancelled, and
+      // from 2 the update tones of subbands 4 and 5 in the burst do.
+      if (target[p] <= 1.5 && passed[p] != 0) begin
+        fail($sformatf("drops case %0d port %0d: %0d tones uncancelled by the record at a lead of %0.1f", number, p, passed[p], target[p]));
+      end
+      if (target[p] >= 2.0 && !(tone_passes(p, burst_from) && tone_passes(p, burst_from + 1))) begin
+        fail($sformatf("drops case %0d port %0d: the burst's first two update tones cancelled by the record at a lead of %0.1f", number, p, target[p]));
+      end
+
+      // A kept request with an uncancelled update tone loses its gain, and a dropped one with a cancelled
+      // update tone loses its error.
+      if (counts[p][3] != expect_error_drop[p]) begin
+        fail($sformatf("drops case %0d port %0d: PORT%0d_ERROR_DROP %0d, expected %0d", number, p, p, counts[p][3], expect_error_drop[p]));
+      end
+      if (counts[p][2] != expect_gain_drop[p]) begin
+        fail($sformatf("drops case %0d port %0d: PORT%0d_GAIN_DROP %0d, expected %0d", number, p, p, counts[p][2], expect_gain_drop[p]));
+      end
+      if (counts[p][1] != passed[p]) begin
+        fail($sformatf("drops case %0d port %0d: PORT%0d_UNCANCELLED %0d, expected %0d", number, p, p, counts[p][1], passed[p]));
+      end
+      if (passed[p] < u_sb.uncancelled_min[p] || passed[p] > u_sb.uncancelled_max[p]) begin
+        fail($sformatf("drops case %0d port %0d: %0d tones uncancelled by the record, model %0d to %0d", number, p, passed[p],
+                       u_sb.uncancelled_min[p], u_sb.uncancelled_max[p]));
+      end
+      if (counts[p][0] != expect_updates[p] - u_sb.held_update(p)) begin
+        fail($sformatf("drops case %0d port %0d: PORT%0d_UPDATES %0d, expected %0d less %0d held", number, p, p, counts[p][0],
+                       expect_updates[p], u_sb.held_update(p)));
+      end
+      if (counts[p][0] < u_sb.upd_min[p] - u_sb.held_update(p) || counts[p][0] > u_sb.upd_max[p]) begin
+        fail($sformatf("drops case %0d port %0d: PORT%0d_UPDATES %0d, model %0d to %0d", number, p, p, counts[p][0], u_sb.upd_min[p], u_sb.upd_max[p]));
+      end
+      if (irq_status[p] !== (counts[p][1] != 0)) fail($sformatf("drops case %0d: IRQ_STATUS.UNCANCELLED[%0d] %b", number, p, irq_status[p]));
+      if (irq_status[4 + p] !== (counts[p][2] != 0)) fail($sformatf("drops case %0d: IRQ_STATUS.GAIN_DROP[%0d] %b", number, p, irq_status[4 + p]));
+      if (irq_status[8 + p] !== (counts[p][3] != 0)) fail($sformatf("drops case %0d: IRQ_STATUS.ERROR_DROP[%0d] %b", number, p, irq_status[8 + p]));
     end
 
-    // the next symbol's update of every subband around the burst is applied and seen by symbol 4
-    if (!before_taken) fail("drops: symbol 4 never reached every port");
+    // Adaptation resumes in the next symbol: the update of subbands 0 to 7 made in the symbol after the
+    // burst is seen by the one after it. The wrap drops the request of subband 0 in that symbol, which
+    // then comes one symbol later.
     for (int p = 0; p < 4; p++) begin
-      for (int s = 0; s < BURST_SUBBAND + 4; s++) begin
-        if (u_sb.w_unknown[p][s] || u_sb.base_count[p][s] != 1) fail($sformatf("drops port %0d: subband %0d coefficients not known to the model", p, s));
-        else if (u_sb.base_w[p][s][0] == before_w[p][s]) fail($sformatf("drops port %0d: subband %0d not updated in symbol 3", p, s));
+      for (int s = 0; s < DROP_WATCHED; s++) begin
+        int m;
+        m = burst_symbol + ((kind == DROP_WRAP && s == 0) ? 2 : 1);
+        if (u_sb.w_unknown[p][s] || u_sb.base_count[p][s] != 1) begin
+          fail($sformatf("drops case %0d port %0d: subband %0d coefficients not known to the model", number, p, s));
+        end else if (!drop_seen[p][m] || !drop_seen[p][m + 1]) begin
+          fail($sformatf("drops case %0d port %0d: symbols %0d and %0d not seen", number, p, m, m + 1));
+        end else if (drop_seen_w[p][m + 1][s] == drop_seen_w[p][m][s]) begin
+          fail($sformatf("drops case %0d port %0d: subband %0d not updated in symbol %0d", number, p, s, m));
+        end
         for (int i = 0; i < u_sb.pend_count[p][s]; i++) begin
-          if (u_sb.pend_symbol[p][s][i] <= 3) fail($sformatf("drops port %0d: subband %0d update of symbol %0d never seen", p, s, u_sb.pend_symbol[p][s][i]));
+          if (u_sb.pend_symbol[p][s][i] <= m) fail($sformatf("drops case %0d port %0d: subband %0d update of symbol %0d never seen", number, p, s, u_sb.pend_symbol[p][s][i]));
         end
       end
     end
+    if (errors + u_sb.errors + u_apb.errors != errors_before) drop_cases_failed++;
+    drop_cases_run++;
+  endtask
+
+  // every case by default; +drops_case=N runs one of them
+  task automatic test_drops();
+    int only;
+    if (!$value$plusargs("drops_case=%d", only)) only = -1;
+    for (int c = 0; c < DROP_CASES; c++) begin
+      if (only >= 0 && c != only) continue;
+      if (c < 2 * DROP_PHASES) drop_case(c, DROP_BURST, c % DROP_PHASES, c / DROP_PHASES);
+      else if (c < 3 * DROP_PHASES) drop_case(c, DROP_WAITING, c % DROP_PHASES, c % 2 == 0 ? 0 : 2);
+      else drop_case(c, DROP_WRAP, c % DROP_PHASES, c % 2 == 0 ? 0 : 2);
+    end
+    $display("drops: %0d of %0d cases pass", drop_cases_run - drop_cases_failed, drop_cases_run);
   endtask
 
   initial begin
diff --git a/tb/ec_tb_pkg.sv b/tb/ec_tb_pkg.sv
index 8a8b98d..a29bc0f 100644
--- a/tb/ec_tb_pkg.sv
+++ b/tb/ec_tb_pkg.sv
@@ -47,7 +47,10 @@ package ec_tb_pkg;
     return value;
   endfunction
 
+  // Functions with wide arguments are kept out of line. Inlined into the per-cycle monitors, their
+  // temporaries were cleared on every clock edge, which took half of each run's time.
   function automatic longint sfield(logic [383:0] word, int lsb, int width);
+    /*verilator no_inline_task*/
     logic [63:0] bits;
     bits = 64'(word >> lsb);
     bits = bits << (64 - width);
@@ -93,6 +96,7 @@ package ec_tb_pkg;
 
   // cancel
   function automatic logic [47:0] cancel(logic [47:0] y, logic [95:0] x, logic [127:0] w);
+    /*verilator no_inline_task*/
     longint acc_i;
     longint acc_q;
     acc_i = 0;
@@ -107,6 +111,7 @@ package ec_tb_pkg;
 
   // coefficient update, w += conj(k) e
   function automatic logic [127:0] coef_update(logic [127:0] w, logic [191:0] k, logic [47:0] e);
+    /*verilator no_inline_task*/
     logic [127:0] result;
     longint re_i;
     longint re_q;
@@ -138,6 +143,7 @@ package ec_tb_pkg;
   endfunction
 
   function automatic logic [383:0] cov_init(longint delta);
+    /*verilator no_inline_task*/
     logic [383:0] cov;
     cov = '0;
     for (int j = 0; j < 4; j++) begin
@@ -150,6 +156,7 @@ package ec_tb_pkg;
   function automatic void engine_step(input logic [383:0] cov, input logic [95:0] x,
                                       input int lambda_shift, input longint delta,
                                       output logic [383:0] cov_next, output logic [191:0] gain);
+    /*verilator no_inline_task*/
     longint p_re [4][4];
     longint p_im [4][4];
     longint pi_i [4];
diff --git a/tb/ec_tb_scoreboard.sv b/tb/ec_tb_scoreboard.sv
index afdf0f0..f17c111 100644
--- a/tb/ec_tb_scoreboard.sv
+++ b/tb/ec_tb_scoreboard.sv
@@ -58,6 +58,8 @@ module ec_tb_scoreboard;
   int eng_updates_min;
   int eng_updates_max;
   int eng_requests_dropped_min;
+  // outcome of the last reference's request: YES, NO or MAYBE, -1 when it made none
+  int request_outcome;
 
   // reference ring
   longint ring_cycle [REF_RING];
@@ -385,6 +387,7 @@ module ec_tb_scoreboard;
     ring_gain_known[slot] = 1'b1;
 
     // engine request
+    request_outcome = -1;
     if (flag) begin
       ready = engine_ready_at(at);
       if (ready != NO) begin
@@ -407,6 +410,7 @@ module ec_tb_scoreboard;
           eng_updates_min++;
           eng_updates_max++;
         end
+        request_outcome = ring_engine[slot];
         if (ring_engine[slot] != NO) begin
           engine_step(cov[s], x, fo_lambda, cfg_delta, cov_next, gain);
           cov[s] = cov_next;
diff --git a/tb/soldotna_ec_tb.sv b/tb/soldotna_ec_tb.sv
index 2328146..1c50067 100644
--- a/tb/soldotna_ec_tb.sv
+++ b/tb/soldotna_ec_tb.sv
@@ -201,8 +201,9 @@ module soldotna_ec_tb;
     $display("%0.1f ns, edge %0d: %s", $realtime, cyc, text);
   endfunction
 
-  task automatic finish_run();
+  task automatic finish_run(logic renewal = 1'b1);
     int total;
+    if (renewal) check_status_renewal();
     finished = 1'b1;
     total = errors + u_apb.errors + u_sb.errors;
     for (int p = 0; p < 4; p++) begin
@@ -220,11 +221,11 @@ module soldotna_ec_tb;
     wait (args_ready);
     #(watchdog_ns * 1ns);
     fail($sformatf("watchdog at %0d ns", watchdog_ns));
-    finish_run();
+    finish_run(1'b0);
   end
 
   // stimulus: a schedule of (symbol, index) positions with per-position options
-  localparam int SCHED_MAX = 20480;
+  localparam int SCHED_MAX = 73728;
   int sched_len = 0;
   int sched_symbol [SCHED_MAX];
   logic [11:0] sched_index [SCHED_MAX];
@@ -232,6 +233,12 @@ module soldotna_ec_tb;
   logic [3:0] sched_no_tone [SCHED_MAX];
   logic sched_burst [SCHED_MAX];
 
+  // record of the stream: core edge of each reference at the pins and of each tone's transfer, and the
+  // engine model's outcome of each update request (-1 for no request)
+  longint sched_ref_edge [SCHED_MAX];
+  longint sched_tone_edge [4][SCHED_MAX];
+  int sched_request [SCHED_MAX];
+
   // vectors from the reference model, when present
   localparam int VECTOR_TONES = 3 * 4096;
   logic use_vectors = 1'b0;
@@ -342,6 +349,9 @@ module soldotna_ec_tb;
     sched_no_ref[sched_len] = 1'b0;
     sched_no_tone[sched_len] = 4'b0;
     sched_burst[sched_len] = 1'b0;
+    sched_ref_edge[sched_len] = -1;
+    for (int p = 0; p < 4; p++) sched_tone_edge[p][sched_len] = -1;
+    sched_request[sched_len] = -1;
     sched_len++;
   endfunction
 
@@ -401,6 +411,8 @@ module soldotna_ec_tb;
           ref_index <= sched_index[ref_pos];
           s_before = int'(u_sb.eng_updates_max);
           u_sb.ref_sent(cyc + 1, sched_index[ref_pos], x);
+          sched_ref_edge[ref_pos] = cyc + 1;
+          sched_request[ref_pos] = u_sb.request_outcome;
           ref_sent_count++;
           if (int'(u_sb.eng_updates_max) != s_before && ref_pos >= ref_window_from && ref_pos < ref_window_to) begin
             if (ref_first_update_edge < 0) ref_first_update_edge = cyc + 1;
@@ -487,6 +499,7 @@ module soldotna_ec_tb;
         tone_taken[p] = 1'b1;
         tone_taken_count[p]++;
         taken_ns[p] = $realtime;
+        sched_tone_edge[p][tone_cur[p]] = cyc;
       end
     end
 
@@ -669,7 +682,7 @@ module soldotna_ec_tb;
   endtask
 
   // reset of the whole block at the start, every reset at a random start state
-  task automatic power_on(logic [7:0] ctrl, int shift = 6, logic [22:0] delta = 23'h400000);
+  task automatic power_on(logic [7:0] ctrl, int shift = 6, logic [22:0] delta = 23'h400000, int offset = 0);
     longint release_edge;
     #0.1ns;
     core_rst_n = 1'b0;
@@ -682,7 +695,7 @@ module soldotna_ec_tb;
     repeat (2) @(posedge pclk);
 
     // configuration written while the core is still in reset
-    write_update(0, shift);
+    write_update(offset, shift);
     write_delta(delta);
     write_ctrl(ctrl);
     for (int p = 0; p < 4; p++) begin
@@ -2237,7 +2250,8 @@ module soldotna_ec_tb;
     end
   endtask
 
-  `include "tb/ec_tb_flow.svh"
+  `include "ec_tb_flow.svh"
+  `include "ec_tb_counters.svh"
 
   // per-run settings before the clocks start
   function automatic void configure_run();
@@ -2255,8 +2269,17 @@ module soldotna_ec_tb;
           rx_start_ns[p] = 0.2 + real'($urandom_range(0, 4800)) / 1000.0;
         end
       end
+      // Every receive clock at exactly core_clk / 5, its rising edges 0.1 ns after core edges (port 3 half a
+      // tone period later), which puts each port's lead within 0.03 tone periods of its target.
+      "drops": begin
+        watchdog_ns = 400000;
+        for (int p = 0; p < 4; p++) begin
+          rx_period_ns[p] = 5.0 * period_ns;
+          rx_start_ns[p] = period_ns / 2.0 + 0.1 + (p == 3 ? 2.5 * period_ns : 0.0);
+        end
+      end
       default: begin
-        watchdog_ns = (test_name == "apb") ? 200000 : 80000;
+        watchdog_ns = (test_name == "apb") ? 200000 : (test_name == "wrap") ? 500000 : 80000;
         for (int p = 0; p < 4; p++) begin
           real ppm;
           ppm = (p % 2) ? -100.0 : 100.0;
@@ -2375,9 +2398,10 @@ module soldotna_ec_tb;
     u_sb.init();
     configure_run();
     args_ready = 1'b1;
-    if (!(test_name inside {"workload", "backpressure", "resets", "references", "config", "idle", "converge", "apb", "drops"})) begin
+    if (!(test_name inside {"workload", "backpressure", "resets", "references", "config", "idle", "converge", "apb", "drops",
+                            "wrap"})) begin
       fail($sformatf("unknown test %s", test_name));
-      finish_run();
+      finish_run(1'b0);
     end
   end
 
