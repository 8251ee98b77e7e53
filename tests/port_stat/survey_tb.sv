`timescale 1ns/1fs
module survey_tb;

  stat_tb bench ();

  // plan slot of every tone and reference at the pins, by their data, and
  // the core cycle of each at the pins
  longint tone_slot_of [logic [47:0]];
  longint ref_slot_of [logic [95:0]];
  longint tone_cycle [longint];
  longint ref_cycle [longint];
  int     faults = 0;

  always @(posedge bench.rx_clk) begin
    if (bench.tone_valid) begin
      tone_slot_of[{bench.tone_q, bench.tone_i}] = bench.tone_slot;
      tone_cycle[bench.tone_slot] = bench.cycle;
    end
  end

  always @(posedge bench.core_clk) begin
    if (bench.ref_valid) begin
      if (ref_slot_of.exists(bench.ref_data) && ref_slot_of[bench.ref_data] != bench.ref_slot) faults++;
      ref_slot_of[bench.ref_data] = bench.ref_slot;
      ref_cycle[bench.ref_slot] = bench.cycle;
    end
  end

  // issues in flight, from the issue to the commit 11 cycles later; a squash
  // drops them all, since each is issued again from the replay buffer
  typedef struct { longint tone; logic hit; longint reference; } issue_t;
  issue_t flight [$];
  int     judged = 0, wrong = 0, previous = 0, next = 0, uncancelled = 0, repaired = 0;
  longint first_wrong = -1;
  string  first_note = "";

  // the tone's own reference, the next symbol's for the tones after a +late pause
  function automatic longint own_reference(longint tone);
    if (bench.late > 0 && tone >= longint'(bench.late) * bench.period) return tone + bench.period;
    return tone;
  endfunction

  // After a withdrawal that changes the lead, a placement may pair a tone with
  // another symbol's reference of its index when that reference lies inside
  // the accepted leads of -4 to 15 tone periods (Interface specification,
  // Ordering and collisions). Such a tone counts as re-paired, not wrong.
  function automatic bit repaired_ok(longint tone, longint reference);
    longint lag;
    if (bench.withdraw < 0 || bench.lead_after == 1000 || bench.lead_after == bench.lead) return 0;
    if (tone < bench.withdraw + bench.withdraw_len) return 0;
    if ((reference - tone) % bench.period != 0) return 0;
    if (!tone_cycle.exists(tone) || !ref_cycle.exists(reference)) return 0;
    lag = tone_cycle[tone] - ref_cycle[reference];
    return lag >= -20 && lag <= 75;
  endfunction

  always @(posedge bench.dut.gated_clk) begin
    issue_t entry;
    if (bench.dut.u_cancel.squash === 1'b1) flight.delete();
    if (bench.dut.u_cancel.commit === 1'b1) begin
      if (flight.size() == 0) begin
        faults++;
      end else begin
        entry = flight.pop_front();
        judge(entry);
      end
    end
    if (bench.dut.u_cancel.issue === 1'b1) begin
      entry.tone = tone_slot_of.exists(bench.dut.head_data[47:0]) ? tone_slot_of[bench.dut.head_data[47:0]] : -1;
      entry.hit = bench.dut.lookup_hit;
      entry.reference = -1;
      if (bench.dut.lookup_hit === 1'b1 && ref_slot_of.exists(bench.dut.lookup_data))
        entry.reference = ref_slot_of[bench.dut.lookup_data];
      flight.push_back(entry);
    end
  end

  task automatic judge(issue_t entry);
    longint own;
    if (entry.tone < 0 || (entry.hit === 1'b1 && entry.reference < 0) || $isunknown(entry.hit)) begin
      faults++;
      return;
    end
    judged++;
    own = own_reference(entry.tone);
    if (entry.hit !== 1'b1) begin
      uncancelled++;
    end else if (entry.reference != own && repaired_ok(entry.tone, entry.reference)) begin
      repaired++;
    end else if (entry.reference != own) begin
      wrong++;
      if (entry.reference == own - bench.period) previous++;
      if (entry.reference == own + bench.period) next++;
      if (first_wrong < 0) begin
        first_wrong = entry.tone;
        first_note = $sformatf("tone %0d:%0d with reference %0d:%0d", entry.tone / bench.period,
                               entry.tone % bench.period, entry.reference / bench.period,
                               entry.reference % bench.period);
      end
    end
  endtask

  final begin
    if (judged == 0 || faults != 0)
      $display("survey_tb: MONITOR FAULT, %0d tones judged, %0d unmatched issues or data", judged, faults);
    else
      $display("survey_tb: %0d tones judged, wrong %0d, re-paired %0d, uncancelled %0d%s",
               judged, wrong, repaired, uncancelled,
               (wrong > 0) ? $sformatf(" (previous symbol %0d, next symbol %0d, other %0d, first %s)",
                                       previous, next, wrong - previous - next, first_note) : "");
  end

endmodule
