module ec_replay_buffer #(
  parameter int WIDTH = 62,
  parameter int INDEX_LSB = 48,
  parameter int SYMBOL_LSB = 60
) (
  input  logic             clk,
  input  logic             rst_n,

  // FIFO read side
  input  logic             fifo_valid,
  input  logic [WIDTH-1:0] fifo_data,
  input  logic [3:0]       fifo_pointer,
  input  logic [1:0]       fifo_held,
  output logic             fifo_take,

  // reference stream, from the reference buffer
  input  logic             read_clear,
  input  logic             pair_clear,
  input  logic [13:0]      ref_position,
  input  logic             ref_counted,
  input  logic             ref_counting,
  input  logic [13:0]      ref_start,
  input  logic             ref_young,

  // placement from the streams
  output logic [11:0]      place_index,
  input  logic             place_recent,
  input  logic [4:0]       place_rank,
  input  logic             place_twice,
  input  logic             place_valid,
  input  logic [13:0]      place_position,

  // issue control
  input  logic             new_tones,
  input  logic             issue,
  input  logic             squash,
  input  logic             commit,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [13:0]      head_position,
  output logic             head_old,
  output logic [2:0]       issue_slot,
  output logic [2:0]       commit_slot,
  output logic [1:0]       output_symbol,
  output logic             pending
);

  localparam logic [4:0] LATER_CYCLES = 5'd19;

  // issue_slot reads, commit_slot frees, limit is one past the youngest
  // tone taken from the FIFO; slots from issue_slot to limit are replays
  logic [WIDTH-1:0] entry [4];
  logic [1:0]       entry_symbol [4];
  logic [13:0]      entry_position [4];
  logic [1:0]       head_symbol;
  logic [3:0]       entry_old;
  logic [2:0]       limit;
  logic             replay;
  logic             full;
  logic [7:0]       head_source;
  logic [7:0]       loaded_source;
  logic             loaded_counted;

  // A tone read from the FIFO takes the symbol count that the rx side gave
  // it plus the pairing offset as its upper position bits, and its index as
  // the low bits. The offset is set by a placement from the streams and
  // kept until core reset or an rx reset.
  logic             paired;
  logic [1:0]       offset;
  logic             undecided;
  logic [11:0]      fifo_index;
  logic [1:0]       fifo_symbol;
  logic [13:0]      fifo_position;
  logic [13:0]      fifo_distance;
  logic             fifo_fresh;
  logic             fifo_aged;
  logic             fifo_ahead;
  logic             fifo_old;
  logic [2:0]       fifo_wait;
  logic [4:0]       fifo_cycles;
  logic             head_from_fifo;
  logic [13:0]      head_distance;
  logic             head_old_now;
  logic             head_aged;
  logic             fifo_stale;
  logic             head_stale;
  logic             fifo_crossed;
  logic             head_crossed;
  logic             waited_ahead;
  logic             fifo_reversed;
  logic             head_reversed;
  logic             arrived_empty;
  logic             pairing_lost;
  logic             placed;
  logic             need_place;
  logic             fifo_hold;

  // last tone with a position, for the order of the candidates
  logic             last_valid;
  logic [13:0]      last_position;
  logic             last_old;
  logic             last_ahead;
  logic             head_ahead;
  logic [2:0]       since_counted;
  logic [1:0]       ref_symbol_q;
  logic [4:0]       symbol_refs;
  logic [4:0]       plan_refs;
  logic             short_plan;

  // placement
  logic             placing;
  logic             placing_q;
  logic             opened;
  logic [2:0]       place_count;
  logic             counted_q;
  logic             early_ok;
  logic [1:0]       early_symbol;
  logic             later_ok;
  logic [1:0]       later_symbol;
  logic             recorded_late;
  logic [13:0]      start_early;
  logic             start_early_ok;
  logic             found_later;
  logic             later_now;
  logic [13:0]      later_now_position;
  logic             later_far;
  logic             waited_long;
  logic             take_early_alone;
  logic             place_done;
  logic             choose_later;
  logic             choose_early;
  logic [1:0]       chosen_symbol;

  function automatic logic aged(input logic [13:0] distance);
    // 4096 to 12287 behind the last reference
    return distance[13] ^ distance[12];
  endfunction

  function automatic logic after_last(input logic [13:0] position);
    logic [13:0] step;
    step = position - last_position;
    return !last_valid || last_old || (step != 14'd0 && !step[13]);
  endfunction

  function automatic logic before_start(input logic [13:0] position);
    // only while the first references are counted
    return ref_young && ((ref_position - position) > (ref_position - ref_start));
  endfunction

  assign replay = (issue_slot != limit);
  assign full = ((limit - commit_slot) == 3'd4);
  assign pending = (commit_slot != limit);
  assign fifo_take = issue && !replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= '0;
      commit_slot <= '0;
      limit <= '0;
    end else begin
      if (squash) begin
        issue_slot <= commit_slot;
      end else if (issue) begin
        issue_slot <= issue_slot + 3'd1;
        if (!replay) begin
          limit <= limit + 3'd1;
        end
      end
      if (commit) begin
        commit_slot <= commit_slot + 3'd1;
      end
    end
  end

  // position of the tone at the FIFO's read side
  assign fifo_index = fifo_data[INDEX_LSB +: 12];
  assign fifo_symbol = fifo_data[SYMBOL_LSB +: 2];
  assign fifo_position = {fifo_symbol + offset, fifo_index};
  assign fifo_distance = ref_position - fifo_position;
  assign fifo_fresh = arrived_empty && (fifo_wait <= 3'd1);
  assign fifo_aged = aged(fifo_distance);
  assign fifo_ahead = (fifo_distance[13:12] == 2'b11);
  // A tone that waited three reference symbols in the FIFO is old, and so is
  // one that waited two and reads as ahead, since its distance has wrapped.
  assign fifo_old = undecided || opened || fifo_held[1] || (fifo_held[0] && fifo_ahead) || fifo_aged;

  // A tone read at once that is old, or behind the last reference while its
  // entry holds the data of its position from a reference older than the
  // last 17 counted, which no accepted lead gives, or a tone still ahead after 5
  // references as the 6th is counted, shows that the count missed a symbol begin, as after a
  // withdrawn source. A tone is placed once. The check reads the head
  // register, loaded from the FIFO in the cycle before, so that no FIFO word
  // reaches the issue decision in the cycle it is read. A tone is old by its
  // position when it was so as the head register took it, whose old flag
  // then lets it pass, or when it is so now: a reference counted in between
  // can move its distance from 12287 to 12288, where it reads as ahead.
  assign fifo_stale = !fifo_ahead && !fifo_aged && (fifo_distance != 14'd0)
                   && place_valid && (place_position == fifo_position) && !place_recent;
  // A tone read at once that finds its own reference at least two counted
  // references behind it, after a tone that was ahead of its reference,
  // may have crossed a symbol begin that the count missed, since a live
  // source keeps its lead across a withdrawal. It is placed, and the
  // placement then takes the side of that earlier tone. Only a plan of at
  // most 20 references a symbol can hold a second candidate, and elsewhere
  // the placement's wait for it would back up the FIFO.
  assign fifo_crossed = short_plan && last_valid && last_ahead && !fifo_ahead && !fifo_aged && (fifo_distance != 14'd0)
                     && place_valid && (place_position == fifo_position) && place_recent
                     && (place_rank >= 5'd2);
  // In the same way a tone read at once that reads as ahead, while its entry
  // holds its index from the symbol before among the last 17 references and
  // the last tone was behind its reference, is placed at once.
  assign fifo_reversed = last_valid && !last_ahead && fifo_ahead && place_valid && place_recent
                      && (place_position == {fifo_position[13:12] - 2'd1, fifo_position[11:0]});
  assign head_from_fifo = (loaded_source == head_source) && !replay;
  assign pairing_lost = !placed && !fifo_held[0]
                     && ((fifo_fresh && (head_aged || head_stale || head_crossed || head_reversed || aged(head_distance)))
                         || ((head_distance[13:12] == 2'b11 || waited_ahead) && fifo_wait >= 3'd6));
  assign need_place = new_tones && fifo_valid && head_from_fifo && ref_counted && !undecided && !opened
                   && (!paired || pairing_lost);
  assign fifo_hold = need_place || placing || placing_q;

  // References counted while the tone at the FIFO's read side waits there,
  // and whether it arrived into an empty FIFO, so that its count starts at
  // its arrival
  always_ff @(posedge clk) begin
    if (!rst_n || !fifo_valid || fifo_take) begin
      fifo_wait <= '0;
    end else if (ref_counting && fifo_wait != 3'd7) begin
      fifo_wait <= fifo_wait + 3'd1;
    end
  end

  // cycles at the read side
  always_ff @(posedge clk) begin
    if (!rst_n || !fifo_valid || fifo_take) begin
      fifo_cycles <= '0;
    end else if (fifo_cycles != 5'd31) begin
      fifo_cycles <= fifo_cycles + 5'd1;
    end
  end

  // ahead after 5 references, so that a tone whose reference comes only as
  // the 6th is placed too
  always_ff @(posedge clk) begin
    if (!rst_n || !fifo_valid || fifo_take) begin
      waited_ahead <= 1'b0;
    end else if (fifo_wait == 3'd5) begin
      waited_ahead <= fifo_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !fifo_valid) begin
      arrived_empty <= 1'b1;
    end else if (fifo_take) begin
      arrived_empty <= 1'b0;
    end
  end

  // Placement candidates. The last reference of the tone's index is the
  // earlier one, unless it came while the tone waited at the read side,
  // when it is the later one and the earlier is a symbol before it.
  // Otherwise the later one is the first of the tone's index among the next
  // 5 references.
  assign place_index = fifo_index;
  assign recorded_late = place_recent && (place_rank < 5'(fifo_wait));
  assign start_early = recorded_late ? {place_position[13:12] - 2'd1, place_position[11:0]} : place_position;
  assign start_early_ok = place_recent && (!recorded_late || place_twice)
                       && after_last(start_early) && !before_start(start_early);
  assign later_now = counted_q && (ref_position[11:0] == fifo_index) && !later_ok && (place_count != 3'd5);
  assign later_now_position = ref_position;
  assign found_later = later_ok || (later_now && after_last(later_now_position));
  // The later candidate is awaited only while it can come inside the
  // accepted lead: a reference symbol after the earlier one, and counted
  // within 18 cycles of the tone's arrival, which is a lead of -4 tone
  // periods. A longer wait fills the FIFO, and the live source drops tones.
  assign waited_long = arrived_empty && (fifo_cycles >= LATER_CYCLES);
  assign take_early_alone = early_ok && (later_far || (last_valid ? !last_ahead : ref_young));
  // A tone that arrived behind others decides at once, so that a backlog
  // left by one placement never waits again for each of its tones.
  assign place_done = placing && (found_later || place_count == 3'd5 || take_early_alone || !arrived_empty
                                  || waited_long);
  assign choose_later = found_later && (!early_ok || (last_valid && last_ahead));
  assign choose_early = early_ok && (!found_later || (last_valid ? !last_ahead : ref_young));
  assign chosen_symbol = choose_later ? (later_ok ? later_symbol : later_now_position[13:12]) : early_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_q <= 1'b0;
    end else begin
      counted_q <= ref_counting;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || read_clear) begin
      placing <= 1'b0;
      placing_q <= 1'b0;
      opened <= 1'b0;
      placed <= 1'b0;
      early_ok <= 1'b0;
      later_ok <= 1'b0;
      place_count <= '0;
      later_far <= 1'b0;
    end else begin
      placing_q <= placing;
      if (fifo_take) begin
        opened <= 1'b0;
        placed <= 1'b0;
      end
      if (need_place && !placing) begin
        placing <= 1'b1;
        place_count <= (fifo_wait > 3'd5) ? 3'd5 : fifo_wait;
        early_ok <= start_early_ok;
        later_ok <= recorded_late && after_last(place_position);
        // the later is one whole symbol of references after the earlier
        later_far <= start_early_ok && !recorded_late
                  && ({1'b0, plan_refs} + ((fifo_wait > 3'd5) ? 6'd5 : {3'b0, fifo_wait}) > 6'd5 + {1'b0, place_rank});
      end else if (placing) begin
        if (place_done) begin
          placing <= 1'b0;
          placed <= 1'b1;
          opened <= !choose_early && !choose_later;
        end
        if (counted_q && place_count != 3'd5) begin
          place_count <= place_count + 3'd1;
        end
        if (later_now && after_last(later_now_position)) begin
          later_ok <= 1'b1;
        end
      end
    end
  end

  // every candidate ends in the tone's index, so only its symbol is kept
  always_ff @(posedge clk) begin
    if (need_place && !placing) begin
      early_symbol <= start_early[13:12];
      later_symbol <= place_position[13:12];
    end else if (placing && later_now) begin
      later_symbol <= later_now_position[13:12];
    end
  end

  // pairing offset, and the open state when two candidates remain with
  // nothing to choose between them
  always_ff @(posedge clk) begin
    if (!rst_n || pair_clear) begin
      paired <= 1'b0;
      undecided <= 1'b0;
      offset <= '0;
    end else if (place_done) begin
      paired <= choose_early || choose_later;
      undecided <= found_later && early_ok && !choose_early && !choose_later;
      offset <= chosen_symbol - fifo_symbol;
    end
  end

  // the last tone with a position, and whether it was ahead of its reference
  always_ff @(posedge clk) begin
    if (!rst_n || !fifo_valid || fifo_take) begin
      head_ahead <= 1'b0;
    end else if (!fifo_hold && fifo_ahead) begin
      head_ahead <= 1'b1;
    end
  end

  // references counted in the last whole reference symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_symbol_q <= '0;
      symbol_refs <= '0;
      plan_refs <= '0;
      short_plan <= 1'b0;
    end else begin
      ref_symbol_q <= ref_position[13:12];
      if (ref_position[13:12] != ref_symbol_q) begin
        // the count holds the new symbol's first reference too
        short_plan <= (symbol_refs <= 5'd21);
        plan_refs <= (symbol_refs == 5'd0) ? 5'd0 : symbol_refs - 5'd1;
        symbol_refs <= 5'd1;
      end else if (ref_counting && symbol_refs != 5'd31) begin
        symbol_refs <= symbol_refs + 5'd1;
      end
    end
  end

  // cycles since the last reference was counted
  always_ff @(posedge clk) begin
    if (!rst_n || ref_counting) begin
      since_counted <= '0;
    end else if (since_counted != 3'd7) begin
      since_counted <= since_counted + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_position <= '0;
      last_old <= 1'b0;
      last_ahead <= 1'b0;
    end else if (fifo_take && !undecided && !opened) begin
      last_valid <= 1'b1;
      last_position <= fifo_position;
      last_old <= 1'b0;
      // A tone read within a tone period of its own reference, with no later
      // one counted, is at a lead of 0 or below, so it counts as ahead.
      if (head_ahead || fifo_ahead || ((fifo_fresh || placed) && fifo_distance == 14'd0 && since_counted < 3'd5)) begin
        last_ahead <= 1'b1;
      end else if (fifo_fresh || placed) begin
        last_ahead <= 1'b0;
      end
    end else begin
      last_old <= last_old || aged(ref_position - last_position);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry_symbol[i] <= '0;
      end
    end else if (fifo_take) begin
      entry_symbol[limit[1:0]] <= head_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_take) begin
      entry[limit[1:0]] <= head_data;
    end
  end

  // positions keep only their symbol, since their index is the tone's own
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_position[i] = {entry_symbol[i], entry[i][INDEX_LSB +: 12]};
    end
  end

  assign head_position = {head_symbol, head_data[INDEX_LSB +: 12]};

  // the head's old flag is taken as it stands in the cycle of the take

  assign head_distance = ref_position - head_position;
  assign head_old_now = head_old || aged(head_distance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_old <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (fifo_take && limit[1:0] == 2'(i)) begin
          entry_old[i] <= head_old_now;
        end else begin
          entry_old[i] <= entry_old[i] || aged(ref_position - entry_position[i]);
        end
      end
    end
  end

  // symbol of the tone in the output register, for its error's age
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_symbol <= '0;
    end else if (commit) begin
      output_symbol <= entry_position[commit_slot[1:0]][13:12];
    end
  end

  // head register, loaded every cycle from the replay entry or the FIFO;
  // it is stale for one cycle after either source moves, and after the
  // first reference since core reset, whose position it has not yet taken
  assign head_source = {replay, issue_slot, fifo_pointer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_source <= '1;
      loaded_counted <= 1'b0;
      head_old <= 1'b0;
      head_aged <= 1'b0;
      head_stale <= 1'b0;
      head_crossed <= 1'b0;
      head_reversed <= 1'b0;
    end else begin
      loaded_source <= head_source;
      loaded_counted <= ref_counted;
      head_old <= replay ? entry_old[issue_slot[1:0]] : fifo_old;
      head_aged <= fifo_aged;
      head_stale <= fifo_stale;
      head_crossed <= fifo_crossed;
      head_reversed <= fifo_reversed;
    end
    head_data <= replay ? entry[issue_slot[1:0]] : fifo_data;
    head_symbol <= replay ? entry_symbol[issue_slot[1:0]] : fifo_position[13:12];
  end

  assign head_valid = (loaded_source == head_source)
                   && (replay || (new_tones && fifo_valid && !full && loaded_counted && !fifo_hold));

endmodule
