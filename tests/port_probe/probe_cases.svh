  // stream element s -> true position G
  longint gpos [longint];
  longint win0 = 0, win1 = -1;   // window of cycles whose outputs are listed
  int     plan_subbands = 512;

  function automatic longint plan18(longint s);
    // 18 subbands of 8 tones, subbands 28 j + 3 apart
    longint symbol, j, o;
    symbol = s / 144;
    j = (s % 144) / 8;
    o = s % 8;
    return symbol * 4096 + (j * 28 + 3) * 8 + o;
  endfunction

  task automatic full_plan(longint s0, longint s1, longint g0);
    for (longint s = s0; s <= s1; s++) gpos[s] = g0 + s - s0;
  endtask

  task automatic add_ref(longint c, longint g);
    ref_at[c] = g;
    ref_cycle_of[g] = c;
  endtask

  task automatic refs(longint s0, longint s1, longint shift = 0);
    for (longint s = s0; s <= s1; s++) if (gpos.exists(s)) add_ref(5 * s + shift, gpos[s]);
  endtask

  task automatic tones(longint s0, longint s1, longint lead, longint shift = 0);
    for (longint s = s0; s <= s1; s++) if (gpos.exists(s)) tone_at[s + lead + shift] = gpos[s];
  endtask

  task automatic stall(longint c0, longint n);
    for (longint c = c0; c < c0 + n; c++) ready_zero[c] = 1;
  endtask

  task automatic build(string n);
    case (n)
      // clean_ready stalls at full rate, lead 4
      "stall_half", "stall_whole", "stall_long16": begin
        longint len;
        len = (n == "stall_half") ? 11000 : (n == "stall_whole") ? 22000 : 45000;
        full_plan(0, 19000, 0);
        refs(0, 19000);
        tones(0, 19000, 4);
        stall(22504, len);
        win0 = 22504 + len - 5;
        win1 = 22504 + len + 400;
        end_cycle = 22504 + len + 20000;
      end
      // a backlog in the FIFO as a stall of more than a symbol begins
      "stall_whole_backlog": begin
        full_plan(0, 19000, 0);
        refs(0, 19000);
        tones(0, 19000, 4);
        stall(22400, 60);
        stall(22464, 22000);
        win0 = 22464 + 22000 - 5;
        win1 = 22464 + 22000 + 400;
        end_cycle = 22464 + 22000 + 8000;
      end
      // two jumps of 1360 within a negative lead of 4 tone periods
      "skip_neg": begin
        longint g = 0;
        for (longint s = 0; s <= 6000; s++) begin
          if (s == 3000 || s == 3002) g += 1360;
          gpos[s] = g;
          g++;
        end
        refs(0, 6000, 20);
        tones(0, 6000, 0);
        win0 = 5 * 2995;
        win1 = 5 * 3010;
        end_cycle = 32000;
      end
      // one jump of 2100 within a negative lead
      "skip_neg2", "skip_neg2_m1": begin
        longint g = 0;
        for (longint s = 0; s <= 6000; s++) begin
          if (s == 3000) g += 2100;
          gpos[s] = g;
          g++;
        end
        refs(0, 6000, (n == "skip_neg2") ? 20 : 5);
        tones(0, 6000, 0);
        win0 = 5 * 2995;
        win1 = 5 * 3010;
        end_cycle = 32000;
      end
      // random clean_ready at 85 percent, lead 4, and the bounds of the lead
      "random85", "lead15", "lead_m4": begin
        full_plan(0, 13000, 0);
        refs(0, 13000, (n == "lead_m4") ? 20 : 0);
        tones(0, 13000, (n == "lead15") ? 15 : (n == "lead_m4") ? 0 : 4);
        if (n == "random85") random_ready = 85;
        end_cycle = 64000;
      end
      // lead 10 with fast gains, and a disable while update tones are in flight
      "lead6", "drain_gain_first": begin
        for (longint s = 0; s <= 4000; s++) gpos[s] = plan18(s);
        refs(0, 4000);
        tones(0, 4000, 6);
        gain_latency = 36;
        win0 = 3490;
        win1 = 3560;
        if (n == "drain_gain_first") begin
          int d;
          if (!$value$plusargs("disable_at=%d", d)) d = 3490;
          enable_at[d] = 0;
          enable_at[5 * 700 + 2000] = 1;
        end
        end_cycle = 5 * 700 + 6000;
      end
      // tones stop for more than three symbols of the 18 subband plan while references run on
      "pause_gain3": begin
        for (longint s = 0; s <= 3000; s++) gpos[s] = plan18(s);
        refs(0, 3000);
        tones(0, 299, 4);
        tones(300 + 144 * 3 + 60, 3000, 4);
        end_cycle = 5 * 1400;
      end
      // gains left waiting without errors, then ADAPT at 0 for 3.5 symbols
      "gain_sat": begin
        for (longint s = 0; s <= 3000; s++) gpos[s] = plan18(s);
        refs(0, 3000);
        tones(0, 299, 4);
        adapt_at[1700] = 0;
        adapt_at[5 * (300 + 144 * 4 + 4)] = 1;
        tones(300 + 144 * 4, 3000, 4);
        end_cycle = 5 * 1400;
      end
      // a plan with two jumps of 1360 indices and a short stall
      "skip_stall": begin
        longint g = 0;
        for (longint s = 0; s <= 6000; s++) begin
          if (s == 3000 || s == 3003) g += 1360;
          gpos[s] = g;
          g++;
        end
        refs(0, 6000);
        tones(0, 6000, 4);
        stall(5 * 2998, 40);
        win0 = 5 * 2998 - 20;
        win1 = 5 * 2998 + 200;
        end_cycle = 32000;
      end
      // two jumps of 1361 and a stall that holds tones past their overwrite
      "skip_stall2": begin
        longint g = 0;
        for (longint s = 0; s <= 6000; s++) begin
          if (s == 3000 || s == 3003) g += 1361;
          gpos[s] = g;
          g++;
        end
        refs(0, 6000);
        tones(0, 6000, 4);
        stall(5 * 2996, 150);
        win0 = 5 * 2996 - 20;
        win1 = 5 * 2996 + 300;
        end_cycle = 32000;
      end
      // jumps every 3 tone periods without a stall
      "skip_dense": begin
        longint g = 0;
        for (longint s = 0; s <= 6000; s++) begin
          if (s >= 3000 && s < 3030 && (s % 3) == 0) g += 1360;
          gpos[s] = g;
          g++;
        end
        refs(0, 6000);
        tones(0, 6000, 4);
        stall(5 * 3010, 30);
        win0 = 5 * 2998;
        win1 = 5 * 3040;
        end_cycle = 32000;
      end
      // tones pause while the references run on, then resume at the next index
      "pause_next_half", "pause_next_whole": begin
        longint gap;
        gap = (n == "pause_next_half") ? 2500 : 5000;
        full_plan(0, 20000, 0);
        refs(0, 20000);
        tones(0, 999, 4);
        // resume at the next index, then after 300 tones jump to the live index
        tones(1000, 1299, 4, gap);
        tones(1300 + gap, 20000 - 10, 4);
        win0 = 5 * (1000 + gap) - 20;
        win1 = 5 * (1000 + gap) + 200;
        end_cycle = 5 * (1300 + gap) + 3000;
      end
      // tones pause, then resume at the current index
      "pause_cur_half", "pause_cur_whole", "pause_cur_4100": begin
        longint gap;
        gap = (n == "pause_cur_half") ? 2500 : (n == "pause_cur_whole") ? 5000 : 4100;
        full_plan(0, 20000, 0);
        refs(0, 20000);
        tones(0, 999, 4);
        tones(1000 + gap, 20000 - 10, 4);
        win0 = 5 * (1000 + gap) - 20;
        win1 = 5 * (1000 + gap) + 200;
        end_cycle = 5 * (1000 + gap) + 3000;
      end
      // references stop while tones wait, then resume at the live index
      "refstop_short", "refstop_half", "refstop_whole": begin
        longint gap;
        gap = (n == "refstop_short") ? 100 : (n == "refstop_half") ? 3000 : 5000;
        full_plan(0, 20000, 0);
        refs(0, 999);
        refs(1000 + gap, 20000);
        tones(0, 20000 - 10, 4);
        win0 = 5 * (1000 + gap) - 40;
        win1 = 5 * (1000 + gap) + 300;
        end_cycle = 5 * (1000 + gap) + 3000;
      end
      // first tones after enable with the tones ahead of the references
      "first_lead_m1": begin
        full_plan(0, 3000, 3000);
        refs(0, 3000);
        tones(0, 3000, -1);
        win0 = 0;
        win1 = 100;
        end_cycle = 3000;
      end
      // tones from index 3000 before any reference, own reference 4 tone periods later
      "first_lead_m4", "first_lead_m4_low", "first_lead_m2", "first_lead_m4_long": begin
        full_plan(0, 13000, (n == "first_lead_m4_low") ? 1000 : 3000);
        refs(0, 13000, (n == "first_lead_m2") ? 10 : 20);
        tones(0, 13000, 0);
        win0 = 0;
        win1 = 60;
        end_cycle = (n == "first_lead_m4_long") ? 60000 : 3000;
      end
      // as above, after a disable and enable at reference position 3 symbols on
      "first_after_flush": begin
        // references step 2000 a cycle to reach the fourth symbol quickly
        for (longint s = 0; s < 8; s++) add_ref(100 + s, 4096 * 1000 + s * 2000 + 100);
        enable_at[400] = 0;
        enable_at[900] = 1;
        full_plan(300, 3000, 2000);
        refs(300, 3000);
        tones(300, 3000, -1);
        win0 = 1400;
        win1 = 1900;
        end_cycle = 18000;
      end
      // port enabled while both streams run at lead -4, and with the references paused across the enable
      "enable_midstream", "enable_refpause": begin
        full_plan(0, 19000, 0);
        enable_at[5 * 2500] = 0;
        enable_at[5 * 2700] = 1;
        if (n == "enable_midstream") begin
          refs(0, 19000, 20);
        end else begin
          refs(0, 2600, 20);
          refs(2760, 19000, 20);
        end
        tones(0, 19000, 0);
        win0 = 5 * 2700;
        win1 = 5 * 2800;
        end_cycle = 5 * 5000;
      end
      // rx reset during a stall
      "rxrst_stall": begin
        full_plan(0, 19000, 0);
        refs(0, 19000);
        tones(0, 19000, 4);
        stall(10000, 12000);
        rxrst_at[15000] = 1;
        rxrst_at[15050] = 0;
        win0 = 21990;
        win1 = 22400;
        end_cycle = 40000;
      end
      // ADAPT cleared just after the error of subband 101 queued, set 0.58 symbol later
      "adapt_half": begin
        full_plan(0, 20000, 0);
        refs(0, 20000);
        tones(0, 20000, 4);
        adapt_at[5 * (4096 + 101 * 8 + 3 + 4) + 20] = 0;
        adapt_at[5 * (4096 + 101 * 8 + 3 + 4) + 20 + 12100] = 1;
        end_cycle = 5 * (4096 + 101 * 8) + 12100 + 25000;
      end
      // ADAPT cleared for one symbol less two subbands, lead -1, random ready
      "adapt_whole": begin
        full_plan(0, 20000, 0);
        refs(0, 20000);
        tones(0, 20000, -1);
        random_ready = 92;
        adapt_at[5 * (4096 + 477 * 8 + 3 - 1) + 18] = 0;
        adapt_at[5 * (4096 + 477 * 8 + 3 - 1) + 18 + 20400] = 1;
        end_cycle = 5 * (4096 + 477 * 8) + 20400 + 25000;
      end
      // ADAPT cleared for 3.5 symbols of an 18 subband plan, errors queued
      "adapt_sat": begin
        for (longint s = 0; s <= 2000; s++) gpos[s] = plan18(s);
        refs(0, 2000);
        tones(0, 2000, 4);
        gain_latency = 200;
        adapt_at[5 * 300 + 30] = 0;
        adapt_at[5 * 300 + 30 + 720 * 3 + 360] = 1;
        end_cycle = 10000;
      end
      // tones stop while references run on, then both stop and resume at subband 3 of the plan
      "pause_gain": begin
        for (longint s = 0; s <= 3000; s++) gpos[s] = plan18(s);
        // symbol 2 from index 0; tones stop at s 300, refs at 340; both resume at plan subband 3
        refs(0, 340);
        tones(0, 299, 4);
        for (longint s = 0; s < 1500; s++) gpos[2000 + s] = plan18(144 * 4 + 24 + s);
        refs(2000 + 50, 2000 + 1200, -5 * 50 + 5 * 50);
        tones(2000 + 50, 2000 + 1200, 4);
        end_cycle = 5 * 3300;
      end
      // as above, resuming at plan subband 0 of the next symbol, below the waiting gains
      "pause_gain2": begin
        for (longint s = 0; s <= 3000; s++) gpos[s] = plan18(s);
        refs(0, 340);
        tones(0, 299, 4);
        for (longint s = 0; s < 1500; s++) gpos[2000 + s] = plan18(144 * 3 + s);
        refs(2000, 2000 + 1200);
        tones(2000, 2000 + 1200, 4);
        end_cycle = 5 * 3300;
      end
      // disable drain with errors waiting for late gains
      "drain": begin
        for (longint s = 0; s <= 4000; s++) gpos[s] = plan18(s);
        refs(0, 4000);
        tones(0, 4000, 4);
        gain_latency = 150;
        enable_at[5 * 700 + 2] = 0;
        enable_at[5 * 700 + 2000] = 1;
        win0 = 5400;
        win1 = 5700;
        end_cycle = 5 * 700 + 6000;
      end
      // disable drain, one gain never comes so its error waits ahead of newer ones
      "drain_newer": begin
        for (longint s = 0; s <= 4000; s++) gpos[s] = plan18(s);
        refs(0, 4000);
        tones(0, 4000, 4);
        gain_latency = 150;
        gain_skip[plan18(683)] = 1;
        win0 = 5400;
        win1 = 5700;
        enable_at[5 * 700 + 2] = 0;
        enable_at[5 * 700 + 2000] = 1;
        end_cycle = 5 * 700 + 6000;
      end
      // plan of indices 0 to 63 and 4000 to 4095, full rate, leads -4 to -1 and 15
      "jump_m4", "jump_m3", "jump_m2", "jump_m1", "jump_p15": begin
        longint shift;
        shift = (n == "jump_m4") ? 20 : (n == "jump_m3") ? 15 : (n == "jump_m2") ? 10 : (n == "jump_m1") ? 5 : 0;
        for (longint s = 0; s <= 1600; s++) gpos[s] = (s / 160) * 4096 + ((s % 160) < 64 ? (s % 160) : 3936 + (s % 160));
        refs(0, 1600, shift);
        tones(0, 1600, (n == "jump_p15") ? 15 : 0);
        win0 = 5 * 220;
        win1 = 5 * 240;
        end_cycle = 5 * 1600 + 2000;
      end
      // same plan at lead 10, the port opened as the references pass 4002 to 4005
      "jump_enable_a", "jump_enable_b", "jump_enable_c": begin
        longint open;
        open = (n == "jump_enable_a") ? 4290 : (n == "jump_enable_b") ? 4300 : 4310;
        for (longint s = 0; s <= 1600; s++) gpos[s] = (s / 160) * 4096 + ((s % 160) < 64 ? (s % 160) : 3936 + (s % 160));
        refs(0, 1600);
        tones(0, 1600, 10);
        enable_at[3400] = 0;
        enable_at[open] = 1;
        win0 = 4300;
        win1 = 4500;
        end_cycle = 5 * 1600 + 2000;
      end
      // consecutive indices at lead -3, clean_ready held at 0 for more than a symbol
      "stall_whole_m3": begin
        full_plan(0, 19000, 0);
        refs(0, 19000, 15);
        tones(0, 19000, 0);
        stall(22504, 22000);
        win0 = 22504 + 22000 - 5;
        win1 = 22504 + 22000 + 400;
        end_cycle = 22504 + 22000 + 20000;
      end
      // subbands 0 and 1 with four empty tone periods a symbol, and subbands 0 to 2 at full rate
      "short16", "short24": begin
        longint period;
        period = (n == "short16") ? 20 : 24;
        for (longint s = 0; s <= 4000; s++) if (s % period < 16 + 8 * (n == "short24")) gpos[s] = (s / period) * 4096 + s % period;
        refs(0, 4000);
        tones(0, 4000, 4);
        gain_latency = 130;
        win0 = 800;
        win1 = 1000;
        end_cycle = 5 * 4000 + 2000;
      end
      // subbands 0 and 1 at the full rate and lead 12 to 15, the port disabled for 400 cycles and
      // opened as the references reach index 0
      "enable16_l12", "enable16_l12b", "enable16_l13", "enable16_l15": begin
        longint lead, open;
        lead = (n == "enable16_l13") ? 13 : (n == "enable16_l15") ? 15 : 12;
        open = (n == "enable16_l12b") ? 8020 : 8000;
        for (longint s = 0; s <= 3200; s++) gpos[s] = (s / 16) * 4096 + s % 16;
        refs(0, 3200);
        tones(0, 3200, lead);
        adapt_at[6000] = 0;
        enable_at[open - 400] = 0;
        enable_at[open] = 1;
        strict = 1;
        win0 = open;
        win1 = open + 300;
        end_cycle = 5 * 3200 + 1000;
      end
      // the same plan at lead -4 to -1, an rx reset of 4 rx cycles as the references reach index 3
      "rxrst16_m4", "rxrst16_m3", "rxrst16_m1", "rxrst16_0": begin
        longint lead;
        lead = (n == "rxrst16_m4") ? 4 : (n == "rxrst16_m3") ? 3 : (n == "rxrst16_m1") ? 1 : 0;
        for (longint s = 0; s <= 3200; s++) gpos[s] = (s / 16) * 4096 + s % 16;
        refs(0, 3200, 5 * lead);
        tones(0, 3200, 0);
        adapt_at[6000] = 0;
        rxrst_at[5 * (1600 + 3) + 5 * lead] = 1;
        rxrst_at[5 * (1600 + 3) + 5 * lead + 20] = 0;
        strict = 1;
        win0 = 8000;
        win1 = 8400;
        end_cycle = 5 * 3200 + 1000;
      end
      // subbands 0 to 3 at lead 4, clean_ready at 0 for 3.5 symbols from index 31, and for 525
      // cycles from index 27
      "stall32_560", "stall32_525": begin
        longint from, len;
        from = (n == "stall32_560") ? 31 : 27;
        len = (n == "stall32_560") ? 560 : 525;
        for (longint s = 0; s <= 3200; s++) gpos[s] = (s / 32) * 4096 + s % 32;
        refs(0, 3200);
        tones(0, 3200, 4);
        stall(5 * (32 * 30 + from), len);
        strict = 1;
        win0 = 5 * (32 * 30 + from);
        win1 = 5 * (32 * 30 + from) + len + 300;
        end_cycle = 5 * 3200 + 1000;
      end
      // subbands 0 and 1 with four empty tone periods a symbol; in every third symbol the engine
      // drops the requests of both subbands, after the gain of the symbol before has left subband
      // 0's request in the log
      "drop16": begin
        for (longint s = 0; s <= 4000; s++) if (s % 20 < 16) gpos[s] = (s / 20) * 4096 + s % 20;
        refs(0, 4000);
        tones(0, 4000, 4);
        gain_latency = 130;
        for (longint k = 3; k < 200; k += 3) begin
          gain_skip[k * 4096 + 3] = 1;
          gain_skip[k * 4096 + 11] = 1;
        end
        strict = 1;
        win0 = 5 * 60;
        win1 = 5 * 80;
        end_cycle = 5 * 4000 + 2000;
      end
      default: begin
        $display("unknown case %s", n);
        $finish;
      end
    endcase
  endtask

  task automatic report_case();
    int listed = 0;
    foreach (commit_cycle[g]) begin
      if (commit_cycle[g] >= win0 && commit_cycle[g] <= win1 && listed < 80) begin
        $display("  out %s taken %0d commit %0d first_valid %0d %s", gs(g), taken_cycle[g],
                 commit_cycle[g], first_valid.exists(g) ? first_valid[g] : -1,
                 commit_hit[g] ? "cancelled" : "UNCANCELLED");
        listed++;
      end
    end
  endtask
