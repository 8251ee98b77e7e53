diff --git a/tb/README.rst b/tb/README.rst
index aa201cf..45c6989 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,6 +29,8 @@ Structure
                             run; included in the body of ``soldotna_ec_tb``
    ``ec_tb_counters.svh``   status period check, counter wrap run; included after
                             ``ec_tb_flow.svh``
+   ``ec_tb_ready.svh``      ready run, with reads and ``irq`` traced edge by edge; included
+                            after ``ec_tb_counters.svh``
    ======================== ==================================================================
 
 The stimulus is a schedule of (symbol, index) positions that the reference source and the four tone
@@ -85,7 +87,11 @@ Runs
                           tone lost where the stream keeps the rate; port 0 missing one update tone
                           just before the stream stops (one gain drop more and one update less than
                           the other ports); a burst that makes the engine drop requests
-                          (ENGINE_UPDATES + ENGINE_REQ_DROP against the requests)
+                          (ENGINE_UPDATES + ENGINE_REQ_DROP against the requests); the index and
+                          data pins at random in every cycle without ``ref_valid``, first with the
+                          references 3 tone periods late, so that every tone waits for its own and
+                          none may pass uncancelled, then with port 0 disabled and enabled again
+                          in mid-symbol and cancelling again afterwards
    ``+test=config``       UPDATE_OFFSET and LAMBDA_SHIFT in mid-symbol, DELTA raised in operation
                           and lowered with the ports disabled and a core reset, ADAPT and ENABLE in
                           mid-symbol, null update tones at LAMBDA_SHIFT 2, correlated references
@@ -112,10 +118,15 @@ Runs
                           symbol, at leads below 2; each port's counts exactly as the table of
                           error drops gives them for the tones that the bench's record shows
                           uncancelled and the requests that the model drops, one line a case (see
-                          Error-drop run)
+                          Error-drop run); two cases that fill the error queue to its eighth entry
+                          (see Error queue filled)
    ``+test=wrap``         PORTp_UNCANCELLED of every port, then ENGINE_REQ_DROP, taken through 2^16
                           and read at 0xFFF0, 0xFFFF, 0x0000, 0x0001 and 0x0010; the snapshot period
                           in the core from successive reads of ENGINE_REQ_DROP (see Counter wrap run)
+   ``+test=ready``        READY (IRQ_STATUS bit 13) after power-on, core resets and ``presetn``: set
+                          once per rise of CORE_READY, never on its fall or while it stays 1, its
+                          latency at the pins edge by edge, a W1C on the edge of a rise, IRQ_ENABLE
+                          bit 13 and ``irq`` as the registered OR over bits 13:0 (see Ready run)
    ====================== ========================================================================
 
 ``+seed=N`` changes the stimulus, the receive-clock phases and the random stalls. The counters are
@@ -204,6 +215,29 @@ and ``+drops_case=N`` runs case N alone. With the error queue of 4 entries of re
 with PORTp_ERROR_DROP and PORTp_GAIN_DROP up to 8 above these counts at ports with a lead of 1.5 or less,
 while the ports at leads of 4 and 12 count as they do with 8 entries.
 
+Error queue filled
+------------------
+
+Cases 32 and 33 of ``+test=drops`` fill a port's error queue to eight entries, so that entries 6 and 7
+hold errors whose gains arrive later. Symbol 0 starts with the update references of subbands 0 to 7 in
+eight consecutive tone periods. The engine is at rest, so it takes the first at once, queues the next two
+and drops the other five, whose errors wait behind the three that pair with their gains. All eight errors
+are pushed within about 60 cycles of the first reference, before its gain arrives. After 52 idle positions, the update references of subbands 8 to 10 come
+in three consecutive tone periods. The engine is at rest again and keeps all three, and their errors, pushed
+about 15 to 25 cycles after their references, take entries 5 to 7 behind the five waiting ones long before
+the gain of subband 8 arrives and drops those five. After 30 more idle positions symbol 0 goes on with
+subbands 11 to 15 at the tone rate, and symbols 1 (subbands 0 to 15) and 2 (subbands 0 to 11) follow at
+the tone rate. The two cases take the leads of cases 0 and 17 (-4, -1, 0, 1.5 and 1, -2, -3, -2.5), at
+which no tone of the burst passes uncancelled.
+
+The model must drop exactly the last five requests of the first run and keep every other one, and
+ENGINE_REQ_DROP must read 5. Each port must count PORTp_ERROR_DROP 5, PORTp_GAIN_DROP 0, no uncancelled
+tone and every other update, as the counts of one update reference give them. The coefficients that the
+model holds from the cleaned tones must show the updates of subbands 0 to 2 and 8 to 10 made in symbol 0
+in symbol 1 and none of subbands 3 to 7, and the updates of symbol 1 in symbol 2. An entry that fails to
+take or pass on its error loses the update of subband 9 or 10 or pairs a stale error, and a case then fails
+on the counts and on the cleaned tones of symbol 1.
+
 Status period check
 -------------------
 
@@ -247,24 +281,88 @@ within 23 to 34, which is 22.9 to 33.9 ns between snapshots in the core. The RTL
                                                 wrap would need 320 us of its own and double the run
    ============================================ ============================================================
 
+Ready run
+---------
+
+``+test=ready`` numbers every ``pclk`` edge and takes ``irq`` after each one. A read starts on the falling
+edge at which the previous transfer ended, so it shows the registers as they stood after the edge before
+its setup phase, and a write acts on the second edge after its start. Before each trial IRQ_ENABLE holds bit
+13 alone and READY is cleared, which ``irq`` must show one edge after the write.
+
+.. table:: Trials of the ready run
+
+   ================================ ==================================================================
+   trial                            checks
+   ================================ ==================================================================
+   after power-on                   IRQ_STATUS reads 0x2000 and IRQ_ENABLE 0; IRQ_ENABLE written
+                                    0x2000, 0x1FFF, all ones (read 0x3FFF) and 0; with READY and
+                                    UNCANCELLED[0] set, IRQ_ENABLE 0x0001 and 0x2001 and the W1C of
+                                    each bit; ``irq`` unchanged after the edge of each write and as
+                                    the OR of bits 13:0 one edge later
+   CORE_READY staying 1             80 reads: STATUS reads CORE_READY 1, IRQ_STATUS reads 0, ``irq``
+                                    stays low
+   core reset, eight times          STATUS and IRQ_STATUS read on alternate edges through the reset
+                                    and the initialization (see below)
+   core reset with ``pclk`` stopped ``pclk`` held low from 20 to 83 ns before the assertion until
+   across it, 26 times              150, 200 and 600 ns after the release in turn (24 trials), then 0
+                                    and 100 ns, the stop one edge later in each trial; reads on
+                                    alternate edges from the restart, CORE_READY allowed at 1 for the
+                                    first 3 edges (see below)
+   ``presetn`` with the core ready, READY set before; the first access after the release reads
+   twice                            IRQ_STATUS 0, the second IRQ_ENABLE 0; then IRQ_ENABLE 0x2000 and
+                                    reads on alternate edges (see below)
+   ``presetn`` with the core ready, IRQ_ENABLE 0x2000 in the first access, then a W1C of READY on
+   twice                            every second edge for 1 us: one ``irq`` pulse
+   core reset, six times, and twice a W1C of READY on every second edge from before the assertion
+   asserted again 150 and 300 ns    to 1.2 us after the release: one ``irq`` pulse per trial
+   after the release
+   ================================ ==================================================================
+
+In a traced trial ``irq`` must rise once and stay high. A rise of CORE_READY on edge E explains the trace
+when every STATUS read after E shows CORE_READY 1 and every one before it 0 (from the fourth edge after a
+core reset's assertion, as CORE_READY may read 1 for up to 3 ``pclk`` cycles), every IRQ_STATUS read shows
+READY 1 from edge E + 1 and 0 before it, and ``irq`` rises on edge E + 2, or one edge after IRQ_ENABLE is
+written when that is later. At least one E must explain each trace. In a core reset trial ``irq`` fixes E,
+so a latency one edge off in either direction contradicts a STATUS read on E or E - 1, or an IRQ_STATUS
+read on E + 1 or E. The reads of the eight trials start 0 to 3 edges before the reset, and the run fails
+unless each of the four edges was read in some trial. The core reset of 8 ns is asserted 1 or 5 ns after a
+``pclk`` edge.
+
+With ``pclk`` stopped across a core reset the reads start at the restart, and CORE_READY may read 1 for
+the first 3 edges, as after an assertion. A design that took the valid flag alone as the mask would show
+the last snapshot before the reset as current when the flag returns ahead of the first snapshot after the
+restart. That needs the status handshake stopped at the later parity of its toggle with none in flight, and
+a restart after the core's 127 settling cycles. CORE_READY then reads 1 for an edge, irq rises, and the
+reads of 0 that follow contradict the rise. The stop moves by one edge from trial to trial over 24 trials
+with restarts after the settling cycles, which meets that point of the handshake in some of them.
+
+Under a W1C of READY on every second edge each rise gives one ``irq`` pulse, which must end one edge after
+the first clear that acts on or after its first edge. It lasts two edges when a clear acted on the edge on
+which READY was set, which the set must win, and one edge otherwise. Two sets close together would give a
+longer pulse, and a set lost to the clear would give none. The clears start on alternate edges from trial
+to trial, and the run fails unless some rise met a clear and some did not. The pulses also count the rises
+of CORE_READY. A stale snapshot taken as current around a core reset, or a rise that the second core
+reset cuts short, would add one.
+
 Running
 =======
 
-This folder holds the bench of release 1.0. The bench described here is release 1.1's, which is this
-folder with eco/tb.patch applied; ``make eco-src`` writes it, with the release 1.1 RTL, to
-``build/eco/src``. The sign-off command builds the bench with Verilator (``--binary --timing``) and runs it
-from the project root once per run. By hand::
+This folder holds the bench of release 1.0. The bench described here is release 1.3.1's, which is this
+folder with eco/tb.patch (release 1.1) and then eco/tb_1.3.1.patch applied. ``make build/src/tb/done``
+writes it to ``build/src/tb``. The sign-off command builds the bench with Verilator (``--binary
+--timing``) and runs it from the project root once per run. By hand::
 
-   make eco-src
-   cd build/eco/src
-   verilator --binary --timing -Wno-fatal -j 4 --top-module soldotna_ec_tb -Mdir ../bench \
+   make build/src/tb/done
+   verilator --binary --timing -Wno-fatal -j 4 --top-module soldotna_ec_tb -Mdir build/src/bench \
+       -Ibuild/src/tb \
        rtl/common/ec_pkg.sv rtl/common/ec_clock_gate.sv rtl/common/ec_reset_sync.sv \
        rtl/common/ec_sram_256x128.sv rtl/common/ec_sync.sv rtl/sram/fakeram_256x128.sv \
        rtl/port/*.sv rtl/top/*.sv \
-       tb/ec_tb_apb.sv tb/ec_tb_pkg.sv tb/ec_tb_scoreboard.sv tb/soldotna_ec_tb.sv \
-       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-   cd ../../..
-   build/eco/bench/Vsoldotna_ec_tb +test=workload +period_ns=0.9765625
+       build/src/tb/ec_tb_apb.sv build/src/tb/ec_tb_pkg.sv build/src/tb/ec_tb_scoreboard.sv \
+       build/src/tb/soldotna_ec_tb.sv \
+       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
+       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
+   build/src/bench/Vsoldotna_ec_tb +test=workload +period_ns=0.9765625
 
 The build takes 2 to 4 minutes with 4 to 6 jobs. The four-state simulator runs the same file list (its
 command is in tools/), also from a random start state of the design.
diff --git a/tb/ec_tb_flow.svh b/tb/ec_tb_flow.svh
index cb931ea..7107fc2 100644
--- a/tb/ec_tb_flow.svh
+++ b/tb/ec_tb_flow.svh
@@ -658,6 +658,231 @@
     drop_cases_run++;
   endtask
 
+  // Error queue filled to its eighth entry. Eight update references in consecutive tone periods find the
+  // engine at rest, which takes the first at once and queues the next two, so the other five are dropped.
+  // Their errors wait behind the three that pair with the three gains. After a gap three more update
+  // references in consecutive tone periods are all kept, and their errors are queued behind the five
+  // waiting ones, in entries 5 to 7, well before the first of their gains drops the five.
+  localparam int FILL_FIRST = 8;
+  localparam int FILL_KEPT = 3;
+  localparam int FILL_SECOND = 3;
+  localparam int FILL_GAP = 52;
+  localparam int FILL_SYMBOLS = 3;
+  localparam int FILL_SETS = 2;
+  localparam int FILL_WATCHED = 16;
+
+  logic [127:0] fill_seen_w [4][FILL_SYMBOLS][FILL_WATCHED];
+  logic fill_seen [4][FILL_SYMBOLS];
+  logic fill_watching = 1'b0;
+
+  task automatic watch_fill_symbols(int symbol_last [FILL_SYMBOLS]);
+    for (int p = 0; p < 4; p++) for (int n = 0; n < FILL_SYMBOLS; n++) fill_seen[p][n] = 1'b0;
+    fill_watching = 1'b1;
+    while (fill_watching) begin
+      for (int p = 0; p < 4; p++) begin
+        for (int n = 0; n < FILL_SYMBOLS; n++) begin
+          if (!fill_seen[p][n] && u_sb.last_tag[p] >= symbol_last[n]) begin
+            for (int s = 0; s < FILL_WATCHED; s++) fill_seen_w[p][n][s] = u_sb.base_w[p][s][0];
+            fill_seen[p][n] = 1'b1;
+          end
+        end
+      end
+      wait_cycles(1);
+    end
+  endtask
+
+  // idle positions: no tone and no reference, one tone period each
+  function automatic void sched_idle(int n, int t, int count);
+    for (int i = 0; i < count; i++) begin
+      sched_add(n, t);
+      sched_no_ref[sched_len - 1] = 1'b1;
+      sched_no_tone[sched_len - 1] = 4'hf;
+    end
+  endfunction
+
+  task automatic fill_case(int number, int set);
+    int symbol_last [FILL_SYMBOLS];
+    int first_at;
+    int second_at;
+    int flagged;
+    int requests;
+    int dropped;
+    int undecided;
+    int passed [4];
+    int missing [4];
+    int expect_updates [4];
+    int expect_gain_drop [4];
+    int expect_error_drop [4];
+    real target [4];
+    logic [31:0] value;
+    logic [31:0] irq_status;
+    int drops;
+    int engine_updates;
+    int counts [4][4];
+    string line;
+    int errors_before;
+
+    errors_before = errors + u_sb.errors + u_apb.errors;
+    power_on(8'hff);
+
+    // symbol 0: update references of subbands 0 to 7, then of 8 to 10, each run in consecutive tone
+    // periods, with idle positions after each; symbols 1 and 2 at the tone rate
+    sched_clear();
+    first_at = sched_len;
+    for (int s = 0; s < FILL_FIRST; s++) sched_add(0, 8 * s);
+    sched_idle(0, 8 * FILL_FIRST, FILL_GAP);
+    second_at = sched_len;
+    for (int s = FILL_FIRST; s < FILL_FIRST + FILL_SECOND; s++) sched_add(0, 8 * s);
+    sched_idle(0, 8 * (FILL_FIRST + FILL_SECOND), 30);
+    for (int t = 8 * (FILL_FIRST + FILL_SECOND); t < 128; t++) sched_add(0, t);
+    for (int t = 2048; t < 2064; t++) sched_add(0, t);
+    for (int t = 4080; t < 4096; t++) sched_add(0, t);
+    symbol_last[0] = sched_len - 1;
+    void'(sched_drop_symbol(1, 1, 1'b0, 0, 16, 1'b1));
+    symbol_last[1] = sched_len - 1;
+    void'(sched_drop_symbol(2, 2, 1'b0, 0, 12, 1'b0));
+    symbol_last[2] = sched_len - 1;
+
+    for (int p = 0; p < 4; p++) begin
+      target[p] = drop_leads[set == 0 ? 0 : 2][p];
+      u_sb.last_tag[p] = -1;
+    end
+    fork
+      watch_fill_symbols(symbol_last);
+    join_none
+    start_with_leads(0, sched_len, target, 1'b1);
+    wait_stream(sched_len * 5 + 4000);
+    lead_watch = '0;
+    drain(3000);
+    fill_watching = 1'b0;
+    for (int p = 0; p < 4; p++) begin
+      for (int s = 0; s < FILL_WATCHED; s++) fill_seen_w[p][FILL_SYMBOLS - 1][s] = u_sb.base_w[p][s][0];
+      fill_seen[p][FILL_SYMBOLS - 1] = 1'b1;
+    end
+
+    @(negedge pclk);
+    read_next(REG_ENGINE_REQ_DROP, value);
+    drops = int'(value[15:0]);
+    read_next(REG_ENGINE_UPDATES, value);
+    engine_updates = int'(value[15:0]);
+    read_next(REG_IRQ_STATUS, irq_status);
+    for (int p = 0; p < 4; p++) begin
+      for (int field = 0; field < 4; field++) begin
+        read_next(port_reg(p, field), value);
+        counts[p][field] = int'(value[15:0]);
+      end
+    end
+
+    // the model must drop exactly the last five of the first run and keep every other request
+    flagged = 0;
+    requests = 0;
+    dropped = 0;
+    undecided = 0;
+    for (int p = 0; p < 4; p++) begin
+      passed[p] = 0;
+      missing[p] = 0;
+      expect_updates[p] = 0;
+      expect_gain_drop[p] = 0;
+      expect_error_drop[p] = 0;
+    end
+    for (int i = 0; i < sched_len; i++) begin
+      logic drop_here;
+      if (!sched_no_ref[i] && int'(sched_index[i][2:0]) == sched_symbol[i] % 8) flagged++;
+      drop_here = i >= first_at + FILL_KEPT && i < first_at + FILL_FIRST;
+      if (sched_request[i] >= 0) requests++;
+      if (sched_request[i] == MAYBE) undecided++;
+      if (sched_request[i] == NO) dropped++;
+      if (sched_request[i] >= 0 && (sched_request[i] == NO) != drop_here) begin
+        fail($sformatf("fill case %0d: the model %s the request of index %0d", number,
+                       sched_request[i] == NO ? "dropped" : "kept", sched_index[i]));
+      end
+      for (int p = 0; p < 4; p++) begin
+        logic passes;
+        if (sched_no_tone[i][p]) continue;
+        if (sched_tone_edge[p][i] < 0) begin
+          missing[p]++;
+          continue;
+        end
+        passes = tone_passes(p, i);
+        if (passes) passed[p]++;
+        if (sched_request[i] == YES) begin
+          if (passes) expect_gain_drop[p]++;
+          else expect_updates[p]++;
+        end else if (sched_request[i] == NO && !passes) begin
+          expect_error_drop[p]++;
+        end
+      end
+    end
+
+    line = $sformatf("fill case %0d: leads", number);
+    for (int p = 0; p < 4; p++) line = {line, $sformatf(" %0.2f", lead_min[p])};
+    line = {line, $sformatf(", ENGINE_REQ_DROP %0d (model %0d to %0d), ERROR_DROP", drops, u_sb.eng_drops_min, u_sb.eng_drops_max)};
+    for (int p = 0; p < 4; p++) line = {line, $sformatf(" %0d", counts[p][3])};
+    line = {line, ", GAIN_DROP"};
+    for (int p = 0; p < 4; p++) line = {line, $sformatf(" %0d", counts[p][2])};
+    line = {line, ", UNCANCELLED"};
+    for (int p = 0; p < 4; p++) line = {line, $sformatf(" %0d", counts[p][1])};
+    line = {line, ", UPDATES"};
+    for (int p = 0; p < 4; p++) line = {line, $sformatf(" %0d", counts[p][0])};
+    line = {line, $sformatf(" of %0d, IRQ_STATUS 0x%04h", flagged, irq_status[13:0])};
+    $display("%s", line);
+
+    if (requests != flagged || undecided != 0 || dropped != FILL_FIRST - FILL_KEPT) begin
+      fail($sformatf("fill case %0d: the model decided %0d of %0d requests and dropped %0d, the slot rule drops %0d", number,
+                     requests - undecided, flagged, dropped, FILL_FIRST - FILL_KEPT));
+    end
+    if (drops != FILL_FIRST - FILL_KEPT) fail($sformatf("fill case %0d: ENGINE_REQ_DROP %0d, expected %0d", number, drops, FILL_FIRST - FILL_KEPT));
+    if (engine_updates != flagged - drops) fail($sformatf("fill case %0d: ENGINE_UPDATES %0d, expected %0d", number, engine_updates, flagged - drops));
+    if (irq_status[12] !== 1'b1) fail($sformatf("fill case %0d: IRQ_STATUS.REQ_DROP clear", number));
+
+    for (int p = 0; p < 4; p++) begin
+      if (lead_min[p] < target[p] - 0.01 || lead_max[p] > target[p] + 0.1) begin
+        fail($sformatf("fill case %0d port %0d: lead %0.2f to %0.2f, not at %0.1f", number, p, lead_min[p], lead_max[p], target[p]));
+      end
+      if (missing[p] != 0) fail($sformatf("fill case %0d port %0d: %0d tones lost at the source", number, p, missing[p]));
+      if (passed[p] != 0) fail($sformatf("fill case %0d port %0d: %0d tones uncancelled by the record", number, p, passed[p]));
+      if (counts[p][3] != expect_error_drop[p] || expect_error_drop[p] != FILL_FIRST - FILL_KEPT) begin
+        fail($sformatf("fill case %0d port %0d: PORT%0d_ERROR_DROP %0d, expected %0d", number, p, p, counts[p][3], expect_error_drop[p]));
+      end
+      if (counts[p][2] != expect_gain_drop[p]) begin
+        fail($sformatf("fill case %0d port %0d: PORT%0d_GAIN_DROP %0d, expected %0d", number, p, p, counts[p][2], expect_gain_drop[p]));
+      end
+      if (counts[p][1] != 0) fail($sformatf("fill case %0d port %0d: PORT%0d_UNCANCELLED %0d", number, p, p, counts[p][1]));
+      if (counts[p][0] != expect_updates[p] - u_sb.held_update(p)) begin
+        fail($sformatf("fill case %0d port %0d: PORT%0d_UPDATES %0d, expected %0d less %0d held", number, p, p, counts[p][0],
+                       expect_updates[p], u_sb.held_update(p)));
+      end
+      if (counts[p][0] < u_sb.upd_min[p] - u_sb.held_update(p) || counts[p][0] > u_sb.upd_max[p]) begin
+        fail($sformatf("fill case %0d port %0d: PORT%0d_UPDATES %0d, model %0d to %0d", number, p, p, counts[p][0], u_sb.upd_min[p], u_sb.upd_max[p]));
+      end
+      if (irq_status[p] !== 1'b0 || irq_status[4 + p] !== 1'b0 || irq_status[8 + p] !== 1'b1) begin
+        fail($sformatf("fill case %0d port %0d: IRQ_STATUS 0x%04h", number, p, irq_status[13:0]));
+      end
+
+      // Symbol 1 sees the updates of symbol 0 made from the kept requests, subbands 0 to 2 and 8 to 10,
+      // and none of subbands 3 to 7. Symbol 2 sees those of symbol 1 in subbands 0 to 11.
+      for (int s = 0; s < FILL_WATCHED; s++) begin
+        logic kept;
+        kept = s < FILL_KEPT || (s >= FILL_FIRST && s < FILL_FIRST + FILL_SECOND);
+        if (u_sb.w_unknown[p][s] || u_sb.base_count[p][s] != 1) begin
+          fail($sformatf("fill case %0d port %0d: subband %0d coefficients not known to the model", number, p, s));
+        end else if (!fill_seen[p][0] || !fill_seen[p][1] || !fill_seen[p][2]) begin
+          fail($sformatf("fill case %0d port %0d: the ends of the symbols not seen", number, p));
+          break;
+        end else begin
+          if (s < FILL_FIRST + FILL_SECOND && (fill_seen_w[p][1][s] != fill_seen_w[p][0][s]) != kept) begin
+            fail($sformatf("fill case %0d port %0d: subband %0d %s in symbol 0", number, p, s, kept ? "not updated" : "updated"));
+          end
+          if (s < 12 && fill_seen_w[p][2][s] == fill_seen_w[p][1][s]) begin
+            fail($sformatf("fill case %0d port %0d: subband %0d not updated in symbol 1", number, p, s));
+          end
+        end
+      end
+    end
+    if (errors + u_sb.errors + u_apb.errors != errors_before) drop_cases_failed++;
+    drop_cases_run++;
+  endtask
+
   // every case by default; +drops_case=N runs one of them
   task automatic test_drops();
     int only;
@@ -668,6 +893,10 @@
       else if (c < 3 * DROP_PHASES) drop_case(c, DROP_WAITING, c % DROP_PHASES, c % 2 == 0 ? 0 : 2);
       else drop_case(c, DROP_WRAP, c % DROP_PHASES, c % 2 == 0 ? 0 : 2);
     end
+    for (int c = DROP_CASES; c < DROP_CASES + FILL_SETS; c++) begin
+      if (only >= 0 && c != only) continue;
+      fill_case(c, c - DROP_CASES);
+    end
     $display("drops: %0d of %0d cases pass", drop_cases_run - drop_cases_failed, drop_cases_run);
   endtask
 
diff --git a/tb/ec_tb_pkg.sv b/tb/ec_tb_pkg.sv
index a29bc0f..4777347 100644
--- a/tb/ec_tb_pkg.sv
+++ b/tb/ec_tb_pkg.sv
@@ -11,7 +11,7 @@ package ec_tb_pkg;
   localparam int NO = 0;
   localparam int YES = 1;
   localparam int MAYBE = 2;
-  localparam int ID_VALUE = 32'h5EC4_0100;
+  localparam int ID_VALUE = 32'h5EC4_0101;
 
   // register offsets
   localparam logic [11:0] REG_ID = 12'h000;
@@ -24,6 +24,10 @@ package ec_tb_pkg;
   localparam logic [11:0] REG_ENGINE_UPDATES = 12'h060;
   localparam logic [11:0] REG_ENGINE_REQ_DROP = 12'h064;
 
+  // IRQ_STATUS and IRQ_ENABLE
+  localparam logic [31:0] IRQ_READY = 32'h0000_2000;
+  localparam logic [31:0] IRQ_ALL = 32'h0000_3fff;
+
   function automatic logic [11:0] port_reg(int port, int field);
     return 12'h020 + 12'(16 * port) + 12'(4 * field);
   endfunction
diff --git a/tb/ec_tb_ready.svh b/tb/ec_tb_ready.svh
new file mode 100644
index 0000000..8b41a6a
--- /dev/null
+++ b/tb/ec_tb_ready.svh
@@ -0,0 +1,452 @@
+  // READY interrupt at the pins, edge by edge
+  localparam int TRACE_EDGES = 512;
+  localparam int TRACE_READS = 256;
+  localparam int READY_TRACE_TRIALS = 8;
+  localparam int READY_CLEAR_TRIALS = 6;
+  localparam real READY_WITHIN_NS = 1000.0;
+  localparam int PCLK_STOP_TRIALS = 26;
+
+  int pclk_edge = 0;
+
+  always @(posedge pclk) pclk_edge++;
+
+  // irq after each edge of the window, and the edges on which a W1C of READY acts
+  logic trace_on = 1'b0;
+  int trace_from = 0;
+  logic trace_irq [TRACE_EDGES];
+  logic trace_clear [TRACE_EDGES];
+
+  // each read shows the registers as they stood after the edge before its setup phase
+  int trace_reads = 0;
+  int read_edge [TRACE_READS];
+  logic [11:0] read_address [TRACE_READS];
+  logic [31:0] read_value [TRACE_READS];
+
+  always @(negedge pclk) begin
+    if (trace_on && pclk_edge >= trace_from && pclk_edge < trace_from + TRACE_EDGES) begin
+      trace_irq[pclk_edge - trace_from] = (irq === 1'b1);
+    end
+  end
+
+  // how close the reads came to the rise, over the trials that pin it (see check_ready_trace)
+  int pinned [4] = '{default: 0};
+  int clear_coincident = 0;
+  int clear_apart = 0;
+
+  // the caller stands on a falling edge of pclk
+  task automatic trace_start();
+    trace_from = pclk_edge;
+    for (int k = 0; k < TRACE_EDGES; k++) begin
+      trace_irq[k] = 1'b0;
+      trace_clear[k] = 1'b0;
+    end
+    trace_irq[0] = (irq === 1'b1);
+    trace_reads = 0;
+    trace_on = 1'b1;
+  endtask
+
+  function automatic int trace_last();
+    return pclk_edge - trace_from < TRACE_EDGES ? pclk_edge - trace_from : TRACE_EDGES - 1;
+  endfunction
+
+  task automatic trace_read(logic [11:0] address);
+    logic [31:0] value;
+    int at;
+    at = pclk_edge - trace_from;
+    read_next(address, value);
+    if (trace_reads < TRACE_READS) begin
+      read_edge[trace_reads] = at;
+      read_address[trace_reads] = address;
+      read_value[trace_reads] = value;
+      trace_reads++;
+    end
+  endtask
+
+  // returns the edge, counted in the window, on which the write acts
+  task automatic trace_write(logic [11:0] address, logic [31:0] data, output int at);
+    at = pclk_edge - trace_from + 2;
+    u_apb.write(address, data, 1'b1);
+    if (address == REG_IRQ_STATUS && (data & IRQ_READY) != 0 && at >= 0 && at < TRACE_EDGES) trace_clear[at] = 1'b1;
+  endtask
+
+  // a write that acts on edge w leaves irq as it was after w and gives `expected` after w + 1
+  task automatic irq_write(logic [11:0] address, logic [31:0] data, logic expected, string what);
+    logic previous;
+    @(negedge pclk);
+    previous = irq;
+    u_apb.write(address, data, 1'b1);
+    if (irq !== previous) fail($sformatf("%s: irq %b on the edge of the write, %b before it", what, irq, previous));
+    @(negedge pclk);
+    if (irq !== expected) fail($sformatf("%s: irq %b one edge after the write, expected %b", what, irq, expected));
+  endtask
+
+  // Whether a rise of CORE_READY on edge `rise` explains the trace: STATUS reads 1 from that edge, READY
+  // from the next one, and irq rises two edges after it or one edge after IRQ_ENABLE bit 13 is written,
+  // whichever is later. STATUS reads before `low_from` may still show the core ready before its reset.
+  function automatic logic rise_explains(int rise, int low_from, int enable_at, int irq_rise);
+    for (int i = 0; i < trace_reads; i++) begin
+      if (read_address[i] == REG_STATUS && read_edge[i] >= low_from) begin
+        if (read_value[i][0] !== (read_edge[i] >= rise)) return 1'b0;
+      end
+      if (read_address[i] == REG_IRQ_STATUS) begin
+        if (read_value[i][13] !== (read_edge[i] >= rise + 1)) return 1'b0;
+      end
+    end
+    return irq_rise == ((rise + 2 > enable_at + 1) ? rise + 2 : enable_at + 1);
+  endfunction
+
+  // READY clear from edge `from` of the window and then set once: irq rises once and stays high
+  task automatic check_ready_trace(string name, int from, int low_from, int enable_at, logic tally);
+    int last;
+    int irq_rise;
+    int first;
+    int count;
+    int rise;
+    last = trace_last();
+    irq_rise = -1;
+    for (int k = from; k <= last; k++) begin
+      if (trace_irq[k] && irq_rise < 0) irq_rise = k;
+      if (!trace_irq[k] && irq_rise >= 0) begin
+        fail($sformatf("%s: irq fell %0d edges after its rise with no clear", name, k - irq_rise));
+        break;
+      end
+    end
+    if (irq_rise < 0) begin
+      fail($sformatf("%s: irq never rose within %0d pclk edges", name, last));
+      return;
+    end
+    first = -1;
+    count = 0;
+    for (int e = from; e < irq_rise; e++) begin
+      if (rise_explains(e, low_from, enable_at, irq_rise)) begin
+        if (first < 0) first = e;
+        count++;
+      end
+    end
+    if (count == 0) begin
+      string line;
+      line = $sformatf("%s: no rise of CORE_READY explains irq rising on edge %0d; reads (edge register value):", name, irq_rise);
+      for (int i = 0; i < trace_reads; i++) begin
+        if (read_edge[i] > irq_rise - 12 && read_edge[i] < irq_rise + 4) begin
+          line = {line, $sformatf(" %0d %s %08h", read_edge[i], read_address[i] == REG_STATUS ? "STATUS" : "IRQ_STATUS", read_value[i])};
+        end
+      end
+      fail(line);
+      return;
+    end
+    rise = first;
+    $display("%s: CORE_READY read 1 from edge %0d, irq rose on edge %0d, %0d rise edge(s) fit the reads", name, rise, irq_rise, count);
+
+    // a read on each side of the rise, on the edges that a latency one edge off would contradict
+    if (tally && count == 1) begin
+      for (int i = 0; i < trace_reads; i++) begin
+        if (read_address[i] == REG_STATUS && read_edge[i] == rise) pinned[0]++;
+        if (read_address[i] == REG_STATUS && read_edge[i] == rise - 1) pinned[1]++;
+        if (read_address[i] == REG_IRQ_STATUS && read_edge[i] == rise + 1) pinned[2]++;
+        if (read_address[i] == REG_IRQ_STATUS && read_edge[i] == rise) pinned[3]++;
+      end
+    end
+  endtask
+
+  // W1C of READY on every second edge: each rise gives one irq pulse, which ends one edge after the first
+  // clear that acts after the set. A clear on the edge of the set loses to it.
+  task automatic check_ready_pulses(string name, int expected);
+    int last;
+    int pulses;
+    last = trace_last();
+    pulses = 0;
+    for (int k = 1; k <= last; k++) begin
+      if (trace_irq[k] && !trace_irq[k - 1]) begin
+        int length;
+        int clear;
+        pulses++;
+        length = 0;
+        while (k + length <= last && trace_irq[k + length]) length++;
+        clear = k;
+        while (clear <= last && !trace_clear[clear]) clear++;
+        if (clear > last || length != clear + 1 - k) begin
+          fail($sformatf("%s: irq pulse of %0d edges from edge %0d, the next clear of READY acts on edge %0d", name, length,
+                         k, clear));
+        end
+        if (trace_clear[k - 1]) clear_coincident++;
+        else clear_apart++;
+      end
+    end
+    if (trace_irq[0]) fail($sformatf("%s: irq high at the start", name));
+    if (pulses != expected) fail($sformatf("%s: %0d irq pulse(s), READY set %0d time(s) expected", name, pulses, expected));
+  endtask
+
+  // READY clear, irq low
+  task automatic clear_ready(string name);
+    irq_write(REG_IRQ_STATUS, IRQ_READY, 1'b0, $sformatf("%s, W1C of READY", name));
+  endtask
+
+  // alternate reads of STATUS and IRQ_STATUS until `trace_stop`
+  logic trace_stop = 1'b0;
+
+  task automatic trace_reads_until_stop();
+    while (!trace_stop) begin
+      trace_read(REG_STATUS);
+      if (!trace_stop) trace_read(REG_IRQ_STATUS);
+    end
+  endtask
+
+  task automatic clears_until_stop();
+    int at;
+    while (!trace_stop) trace_write(REG_IRQ_STATUS, IRQ_READY, at);
+  endtask
+
+  // wait until irq has been high for `edges` edges, or `limit_ns`
+  task automatic wait_irq_then(int edges, real limit_ns);
+    real start;
+    int high;
+    start = $realtime;
+    high = 0;
+    while (high < edges && $realtime - start < limit_ns) begin
+      @(negedge pclk);
+      high = (irq === 1'b1) ? high + 1 : 0;
+    end
+  endtask
+
+  // a core reset in the trace: `shift` edges into the window, then wait for irq
+  task automatic ready_trace_core_reset(int trial);
+    string name;
+    int low_from;
+    name = $sformatf("core reset %0d, reads", trial);
+    clear_ready(name);
+    @(negedge pclk);
+    trace_start();
+    trace_stop = 1'b0;
+    fork
+      trace_reads_until_stop();
+      begin
+        repeat (trial % 4) @(posedge pclk);
+        #((1.0 + 8.0 * real'(trial / 4) / real'(READY_TRACE_TRIALS / 4)) * 1ns);
+        low_from = pclk_edge - trace_from + 4;
+        core_reset_pulse(8.0, 1'b0);
+        wait_irq_then(6, 2.0 * READY_WITHIN_NS);
+        trace_stop = 1'b1;
+      end
+    join
+    trace_on = 1'b0;
+    check_ready_trace(name, 0, low_from, -100, 1'b1);
+    wait_ready();
+  endtask
+
+  // core resets under a W1C of READY on every second edge; with `again_ns` the core reset is asserted a
+  // second time that long after the first release, before the core can be ready
+  task automatic ready_clear_core_reset(int trial, real again_ns = -1.0);
+    string name;
+    name = again_ns < 0.0 ? $sformatf("core reset %0d, W1C of READY on every second edge", trial)
+                          : $sformatf("core reset asserted again %0.0f ns after its release, W1C of READY on every second edge", again_ns);
+    clear_ready(name);
+    @(negedge pclk);
+    if (trial % 2) @(negedge pclk);
+    trace_start();
+    trace_stop = 1'b0;
+    fork
+      clears_until_stop();
+      begin
+        #(3.3 * real'(trial) * 1ns);
+        core_reset_pulse(8.0, 1'b0);
+        if (again_ns >= 0.0) begin
+          #(again_ns * 1ns);
+          core_reset_pulse(8.0, 1'b0);
+        end
+        #((READY_WITHIN_NS + 200.0) * 1ns);
+        trace_stop = 1'b1;
+      end
+    join
+    trace_on = 1'b0;
+    check_ready_pulses(name, 1);
+    wait_ready();
+  endtask
+
+  // pclk stopped low from before a core reset until `restart_ns` after its release; the ready bits may
+  // show the old snapshot for 3 edges after the restart, and then read 0 until the one rise. The stop
+  // moves by one edge a trial, so that the status handshake stops at every point of its toggle. A valid
+  // flag that returns ahead of the first snapshot after the restart needs the toggle's later parity with
+  // none in flight, and a restart after the core's 127 settling cycles.
+  task automatic ready_trace_pclk_stopped(int trial, real restart_ns);
+    string name;
+    int low_from;
+    name = $sformatf("core reset with pclk stopped until %0.0f ns after the release", restart_ns);
+    clear_ready(name);
+    repeat (trial + 1) @(negedge pclk);
+    trace_start();
+    pclk_hold = 1'b1;
+    #((20.0 + 2.5 * real'(trial)) * 1ns);
+    core_reset_pulse(8.0, 1'b0);
+    #(restart_ns * 1ns);
+    pclk_hold = 1'b0;
+    @(negedge pclk);
+    low_from = pclk_edge - trace_from + 3;
+    trace_stop = 1'b0;
+    fork
+      trace_reads_until_stop();
+      begin
+        wait_irq_then(6, 2.0 * READY_WITHIN_NS);
+        trace_stop = 1'b1;
+      end
+    join
+    trace_on = 1'b0;
+    check_ready_trace(name, 0, low_from, -100, 1'b0);
+    wait_ready();
+  endtask
+
+  // presetn with the core ready and READY set: the first reads after the release show READY and
+  // IRQ_ENABLE reset, and READY is set once when CORE_READY rises again
+  task automatic ready_trace_presetn(int trial);
+    string name;
+    int enable_at;
+    logic [31:0] value;
+    name = $sformatf("presetn %0d, reads", trial);
+    u_apb.read(REG_IRQ_STATUS, value);
+    if (!value[13] || irq !== 1'b1) fail($sformatf("%s: READY %b and irq %b before presetn", name, value[13], irq));
+    @(negedge pclk);
+    trace_start();
+    presetn = 1'b0;
+    irq_check = 1'b0;
+    #((40.0 + 2.5 * real'(trial)) * 1ns);
+    presetn = 1'b1;
+    repeat (2) @(posedge pclk);
+    @(negedge pclk);
+    trace_read(REG_IRQ_STATUS);
+    trace_read(REG_IRQ_ENABLE);
+    if (read_value[0] !== 32'h0) fail($sformatf("%s: IRQ_STATUS 0x%08h in the first access after presetn", name, read_value[0]));
+    if (read_value[1] !== 32'h0) fail($sformatf("%s: IRQ_ENABLE 0x%08h in the second access after presetn", name, read_value[1]));
+    trace_write(REG_IRQ_ENABLE, IRQ_READY, enable_at);
+    trace_stop = 1'b0;
+    fork
+      trace_reads_until_stop();
+      begin
+        wait_irq_then(6, 2.0 * READY_WITHIN_NS);
+        trace_stop = 1'b1;
+      end
+    join
+    trace_on = 1'b0;
+    // irq is reset on the first edge of presetn, and READY cannot reach it before IRQ_ENABLE is written
+    for (int k = 1; k <= enable_at && k <= trace_last(); k++) begin
+      if (trace_irq[k]) fail($sformatf("%s: irq high on edge %0d, before IRQ_ENABLE was written again", name, k));
+    end
+    check_ready_trace(name, 1, 0, enable_at, 1'b0);
+  endtask
+
+  // presetn with the core ready, IRQ_ENABLE bit 13 written in the first access after it, then a W1C of
+  // READY on every second edge: one pulse, and none while CORE_READY stays 1
+  task automatic ready_clear_presetn(int trial);
+    string name;
+    int enable_at;
+    name = $sformatf("presetn %0d, W1C of READY on every second edge", trial);
+    @(negedge pclk);
+    presetn = 1'b0;
+    irq_check = 1'b0;
+    #((40.0 + 5.0 * real'(trial)) * 1ns);
+    presetn = 1'b1;
+    repeat (2) @(posedge pclk);
+    @(negedge pclk);
+    trace_start();
+    trace_write(REG_IRQ_ENABLE, IRQ_READY, enable_at);
+    trace_stop = 1'b0;
+    fork
+      clears_until_stop();
+      begin
+        #(READY_WITHIN_NS * 1ns);
+        trace_stop = 1'b1;
+      end
+    join
+    trace_on = 1'b0;
+    check_ready_pulses(name, 1);
+  endtask
+
+  task automatic test_ready();
+    logic [31:0] value;
+    power_on(8'h00);
+
+    // the core's initialization after power-on set READY alone
+    note("READY after power-on, IRQ_ENABLE bit 13 and irq");
+    u_apb.expect_read(REG_ID, '1, ID_VALUE, "ID");
+    u_apb.expect_read(REG_IRQ_STATUS, '1, IRQ_READY, "IRQ_STATUS after power-on");
+    u_apb.expect_read(REG_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after power-on");
+    if (irq !== 1'b0) fail($sformatf("irq %b with IRQ_ENABLE 0", irq));
+    irq_write(REG_IRQ_ENABLE, IRQ_READY, 1'b1, "IRQ_ENABLE 0x2000 with READY set");
+    u_apb.expect_read(REG_IRQ_ENABLE, '1, IRQ_READY, "IRQ_ENABLE written 0x2000");
+    irq_write(REG_IRQ_ENABLE, 32'h1fff, 1'b0, "IRQ_ENABLE 0x1fff with READY alone set");
+    u_apb.expect_read(REG_IRQ_ENABLE, '1, 32'h1fff, "IRQ_ENABLE written 0x1fff");
+    irq_write(REG_IRQ_ENABLE, 32'hffff_ffff, 1'b1, "IRQ_ENABLE all ones with READY alone set");
+    u_apb.expect_read(REG_IRQ_ENABLE, '1, IRQ_ALL, "IRQ_ENABLE written all ones");
+    irq_write(REG_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE 0 with READY set");
+
+    // READY with another bit: UNCANCELLED of port 0 from one tone without a reference
+    note("READY with UNCANCELLED[0] set");
+    write_ctrl(8'h01);
+    wait_cycles(SETTLE + FLUSH);
+    uncancelled_tone(300);
+    tone_hold[0] = 1'b1;
+    tone_pos[0] = 0;
+    tone_stop[0] = 1;
+    tone_run[0] = 1'b1;
+    #200ns;
+    tone_run[0] = 1'b0;
+    #300ns;
+    u_apb.expect_read(REG_IRQ_STATUS, '1, IRQ_READY | 32'h1, "IRQ_STATUS with READY and UNCANCELLED[0]");
+    irq_write(REG_IRQ_ENABLE, 32'h1, 1'b1, "IRQ_ENABLE 0x0001, both set");
+    irq_write(REG_IRQ_ENABLE, IRQ_READY | 32'h1, 1'b1, "IRQ_ENABLE 0x2001, both set");
+    irq_write(REG_IRQ_STATUS, 32'h1, 1'b1, "W1C of UNCANCELLED[0] with READY set and enabled");
+    irq_write(REG_IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE 0x0001 with READY alone set");
+    irq_write(REG_IRQ_ENABLE, IRQ_READY, 1'b1, "IRQ_ENABLE 0x2000 with READY alone set");
+    irq_write(REG_IRQ_STATUS, IRQ_READY, 1'b0, "W1C of READY");
+    u_apb.expect_read(REG_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after the W1C of READY");
+
+    // not set again while CORE_READY stays 1
+    note("CORE_READY staying 1 sets nothing");
+    @(negedge pclk);
+    trace_start();
+    for (int i = 0; i < 80; i++) trace_read(i % 2 ? REG_IRQ_STATUS : REG_STATUS);
+    trace_on = 1'b0;
+    for (int i = 0; i < trace_reads; i++) begin
+      if (read_address[i] == REG_STATUS && read_value[i][0] !== 1'b1) fail($sformatf("STATUS 0x%08h with the core ready", read_value[i]));
+      if (read_address[i] == REG_IRQ_STATUS && read_value[i] !== 32'h0) fail($sformatf("IRQ_STATUS 0x%08h while CORE_READY stays 1", read_value[i]));
+    end
+    for (int k = 0; k <= trace_last(); k++) if (trace_irq[k]) fail($sformatf("irq high on edge %0d while CORE_READY stays 1", k));
+
+    // core resets: the fall sets nothing, the rise sets READY once, edge by edge
+    note("core resets, STATUS and IRQ_STATUS read on alternate edges");
+    for (int k = 0; k < READY_TRACE_TRIALS; k++) ready_trace_core_reset(k);
+
+    // pclk stopped across a core reset
+    note("core resets with pclk stopped from before the assertion until after the release");
+    for (int k = 0; k < PCLK_STOP_TRIALS; k++) begin
+      ready_trace_pclk_stopped(k, k < PCLK_STOP_TRIALS - 2 ? (k % 3 == 0 ? 150.0 : k % 3 == 1 ? 200.0 : 600.0)
+                                                         : (k == PCLK_STOP_TRIALS - 2 ? 0.0 : 100.0));
+    end
+
+    // presetn with the core ready
+    note("presetn with the core ready");
+    write_ctrl(8'h00);
+    wait_cycles(SETTLE + FLUSH);
+    for (int k = 0; k < 2; k++) ready_trace_presetn(k);
+    for (int k = 0; k < 2; k++) ready_clear_presetn(k);
+    u_apb.read(REG_IRQ_STATUS, value);
+    if (value !== 32'h0 || irq !== 1'b0) fail($sformatf("IRQ_STATUS 0x%08h and irq %b after presetn and the W1C", value, irq));
+
+    // several core resets in a row, and one asserted again before the core is ready
+    note("core resets under a W1C of READY on every second edge");
+    for (int k = 0; k < READY_CLEAR_TRIALS; k++) ready_clear_core_reset(k);
+    ready_clear_core_reset(READY_CLEAR_TRIALS, 150.0);
+    ready_clear_core_reset(READY_CLEAR_TRIALS + 1, 300.0);
+
+    $display("READY latency: reads on the rise edge %0d (STATUS) and %0d (IRQ_STATUS), on the edge before %0d and %0d",
+             pinned[0], pinned[2], pinned[1], pinned[3]);
+    $display("READY W1C: %0d rise(s) on the edge of a clear, %0d apart from one", clear_coincident, clear_apart);
+    for (int i = 0; i < 4; i++) if (pinned[i] == 0) fail("READY latency: the reads never came next to a rise on one side");
+    if (clear_coincident == 0 || clear_apart == 0) fail("READY W1C: the clears never met a rise, or always did");
+  endtask
+
+  initial begin
+    wait (args_ready);
+    if (test_name == "ready") begin
+      test_ready();
+      finish_run();
+    end
+  end
diff --git a/tb/soldotna_ec_tb.sv b/tb/soldotna_ec_tb.sv
index 1c50067..6c0b096 100644
--- a/tb/soldotna_ec_tb.sv
+++ b/tb/soldotna_ec_tb.sv
@@ -180,12 +180,18 @@ module soldotna_ec_tb;
     end
   end
 
+  // pclk_hold stops pclk low, and it starts again on its own grid
+  logic pclk_hold = 1'b0;
+
   initial begin
     real start;
     wait (args_ready);
     start = 1.0 + 8.0 * real'($urandom_range(0, 1000)) / 1000.0;
     #(start);
-    forever #5.0 pclk = ~pclk;
+    forever begin
+      #5.0;
+      if (pclk || !pclk_hold) pclk = ~pclk;
+    end
   end
 
   // errors and the end of a run
@@ -390,8 +396,15 @@ module soldotna_ec_tb;
   int ref_window_from = 0;
   int ref_window_to = 1 << 30;
 
+  // index and data at random in every cycle without a reference, which the pins allow
+  logic ref_junk = 1'b0;
+
   always @(negedge core_clk) begin
     ref_valid <= 1'b0;
+    if (ref_junk) begin
+      ref_index <= 12'($urandom);
+      ref_data <= {$urandom, $urandom, $urandom};
+    end
     if (ref_run && ref_pos < ref_stop) begin
       if (ref_wait > 0) begin
         ref_wait--;
@@ -1628,9 +1641,62 @@ module soldotna_ec_tb;
     pos = sched_len;
     sched_short_symbols(25, 3, 16);
     run_segment(pos, sched_len, 3, 1'b1);
+
+    moving_reference_pins();
     check_counters("references");
   endtask
 
+  // The index and data pins move in every cycle without ref_valid. With the references three tone periods
+  // late every tone waits for its own, and a buffer that took an index without ref_valid would let some
+  // pass uncancelled. Then port 0 is disabled and enabled again in mid-symbol while the pins move.
+  task automatic moving_reference_pins();
+    int pos;
+    int uncancelled_before [4];
+    int out_before;
+    int cancelled_before;
+    logic [31:0] value;
+    note("reference index and data moving between references, every tone waiting for its reference");
+    ref_junk = 1'b1;
+    for (int p = 0; p < 4; p++) begin
+      u_apb.read(port_reg(p, 1), value);
+      uncancelled_before[p] = int'(value[15:0]);
+    end
+    pos = sched_len;
+    sched_short_symbols(28, 3, 16);
+    run_segment(pos, sched_len, -3, 1'b1);
+    #400ns;
+    for (int p = 0; p < 4; p++) begin
+      u_apb.read(port_reg(p, 1), value);
+      if (int'(value[15:0]) != uncancelled_before[p]) begin
+        fail($sformatf("port %0d: %0d tones uncancelled with the reference pins moving between references", p,
+                       int'(16'(value[15:0] - 16'(uncancelled_before[p])))));
+      end
+    end
+
+    note("reference index and data moving while port 0 is disabled and after it is enabled again");
+    pos = sched_len;
+    sched_short_symbols(31, 4, 16);
+    start_stream(pos, sched_len, 3, 4'hf);
+    wait_cycles(1000);
+    wait_mid_symbol(20, 60);
+    write_ctrl(8'hfe);
+    wait_cycles(SETTLE + FLUSH + 400);
+    wait_mid_symbol(20, 60);
+    write_ctrl(8'hff);
+    wait_cycles(SETTLE + FLUSH + 200);
+    out_before = out_count[0];
+    cancelled_before = u_sb.cancelled_count[0];
+    wait_cycles(1500);
+    $display("port 0: %0d of %0d tones cancelled after it was enabled again", u_sb.cancelled_count[0] - cancelled_before,
+             out_count[0] - out_before);
+    if (out_count[0] == out_before || u_sb.cancelled_count[0] - cancelled_before < (out_count[0] - out_before) * 3 / 4) begin
+      fail("port 0: cancellation not back after it was enabled again with the reference pins moving");
+    end
+    wait_stream(sched_len * 5 + 4000);
+    drain(3000);
+    ref_junk = 1'b0;
+  endtask
+
   // configuration changes in mid-symbol
   int null_symbol_offset [256];
 
@@ -1968,7 +2034,7 @@ module soldotna_ec_tb;
     u_apb.write(REG_DELTA, 32'h0012_3456);
     u_apb.expect_read(REG_DELTA, '1, 32'h0012_3456, "DELTA 0x123456");
     u_apb.write(REG_IRQ_ENABLE, 32'hffff_ffff);
-    u_apb.expect_read(REG_IRQ_ENABLE, '1, 32'h0000_1fff, "IRQ_ENABLE all ones");
+    u_apb.expect_read(REG_IRQ_ENABLE, '1, IRQ_ALL, "IRQ_ENABLE all ones");
     u_apb.write(REG_IRQ_ENABLE, 32'h0);
 
     // read-only registers ignore writes without an error
@@ -2073,8 +2139,9 @@ module soldotna_ec_tb;
     end
     #300ns;
     u_apb.expect_read(port_reg(0, 1), '1, 32'h3, "PORT0_UNCANCELLED after three tones");
+    // READY is still set from the core's initialization after the last core reset
     u_apb.read(REG_IRQ_STATUS, value);
-    if (value !== 32'h1) fail($sformatf("IRQ_STATUS 0x%08h after uncancelled tones on port 0", value));
+    if (value !== (IRQ_READY | 32'h1)) fail($sformatf("IRQ_STATUS 0x%08h after uncancelled tones on port 0", value));
 
     // interrupt pin
     note("interrupt pin");
@@ -2087,7 +2154,7 @@ module soldotna_ec_tb;
     u_apb.write(REG_IRQ_STATUS, 32'h0000_0001);
     #30ns;
     if (irq !== 1'b0) fail("irq set after the W1C");
-    u_apb.expect_read(REG_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after W1C");
+    u_apb.expect_read(REG_IRQ_STATUS, '1, IRQ_READY, "IRQ_STATUS after W1C");
 
     // W1C against a new event around the same pclk edge: the event is never lost
     note("W1C against a new event around the same pclk edge: the event is never lost");
@@ -2252,6 +2319,7 @@ module soldotna_ec_tb;
 
   `include "ec_tb_flow.svh"
   `include "ec_tb_counters.svh"
+  `include "ec_tb_ready.svh"
 
   // per-run settings before the clocks start
   function automatic void configure_run();
@@ -2399,7 +2467,7 @@ module soldotna_ec_tb;
     configure_run();
     args_ready = 1'b1;
     if (!(test_name inside {"workload", "backpressure", "resets", "references", "config", "idle", "converge", "apb", "drops",
-                            "wrap"})) begin
+                            "wrap", "ready"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run(1'b0);
     end
