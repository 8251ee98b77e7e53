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
  output logic             fifo_take,

  // reference stream, from the reference buffer
  input  logic             chain_clear,
  input  logic [13:0]      ref_position,
  input  logic             ref_counted,
  input  logic             ref_counting,
  input  logic [13:0]      ref_start,
  input  logic             ref_young,

  // placement from the streams
  output logic [11:0]      place_index,
  input  logic             place_recent,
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

  // issue_slot reads, commit_slot frees, limit is one past the youngest
  // tone taken from the FIFO; slots from issue_slot to limit are replays
  logic [WIDTH-1:0] entry [4];
  logic [13:0]      entry_position [4];
  logic [3:0]       entry_old;
  logic [2:0]       limit;
  logic             replay;
  logic             full;
  logic [7:0]       head_source;
  logic [7:0]       loaded_source;
  logic             loaded_counted;

  // A tone read from the FIFO takes the upper position bits of the tone
  // before it plus the symbols that the rx side saw begin in the offered
  // stream since, and its index as the low bits. The first tone after a
  // clear, and an old tone after the FIFO ran empty, are placed from what
  // the reference buffer has seen instead.
  logic [13:0]      last_position;
  logic [11:0]      last_index;
  logic [1:0]       last_symbol;
  logic             last_old;
  logic             chain_valid;
  logic             gap;
  logic [11:0]      fifo_index;
  logic [1:0]       fifo_symbol;
  logic [1:0]       begun;
  logic             carry;
  logic [1:0]       chained_symbol;
  logic [13:0]      chained;
  logic [13:0]      chain_distance;
  logic             chain_old;
  logic             resync;
  logic [11:0]      ahead_step;
  logic [1:0]       ahead_symbol;
  logic [1:0]       behind_symbol;
  logic [13:0]      start_distance;
  logic [13:0]      behind_distance;
  logic             near;
  logic             before_start;
  logic [4:0]       head_wait;
  logic             stale;
  logic [1:0]       placed_symbol;
  logic [13:0]      fifo_position;
  logic             fifo_old;
  logic [13:0]      head_distance;
  logic             head_old_now;

  function automatic logic aged(input logic [13:0] distance);
    // 4096 to 12287 behind the last reference
    return distance[13] ^ distance[12];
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
  assign begun = fifo_symbol - last_symbol;
  assign carry = (begun == 2'd0) && (fifo_index <= last_index);
  assign chained_symbol = last_position[13:12] + begun + 2'(carry);
  assign chained = {chained_symbol, fifo_index};
  assign chain_distance = ref_position - chained;
  assign chain_old = (last_old && begun == 2'd0) || aged(chain_distance);
  assign resync = !chain_valid || (gap && chain_old);

  // Placement: a few indices ahead, else its own recent reference, else
  // behind when it precedes the first references counted or has waited at
  // the read side past the time its reference stays recent, else ahead.
  // Every candidate ends in the tone's index, so only the symbol is chosen.
  assign place_index = fifo_index;
  assign ahead_step = fifo_index - ref_position[11:0];
  assign ahead_symbol = ref_position[13:12] + 2'(fifo_index < ref_position[11:0]);
  assign behind_symbol = ahead_symbol - 2'd1;
  assign near = (ahead_step != 12'd0) && (ahead_step <= 12'd4);
  assign start_distance = ref_position - ref_start;
  assign behind_distance = {1'b0, ahead_step == 12'd0, 12'd0 - ahead_step};
  assign before_start = ref_young && (behind_distance > start_distance);
  assign stale = head_wait[4] && (head_wait[3:0] != 4'd0);
  assign placed_symbol = (near && !stale) ? ahead_symbol
                       : place_recent ? place_position[13:12]
                       : (before_start || stale) ? behind_symbol
                       : ahead_symbol;
  assign fifo_position = {resync ? placed_symbol : chained_symbol, fifo_index};
  assign fifo_old = !resync && chain_old;

  // references counted while a tone waits at the FIFO's read side
  always_ff @(posedge clk) begin
    if (!rst_n || !fifo_valid || fifo_take) begin
      head_wait <= '0;
    end else if (ref_counting && !stale) begin
      head_wait <= head_wait + 5'd1;
    end
  end

  // the head tone as the reference buffer sees it in this cycle
  assign head_distance = ref_position - head_position;
  assign head_old_now = head_old || aged(head_distance);

  always_ff @(posedge clk) begin
    if (!rst_n || chain_clear) begin
      chain_valid <= 1'b0;
      last_old <= 1'b0;
      gap <= 1'b1;
    end else if (fifo_take) begin
      chain_valid <= 1'b1;
      last_old <= head_old_now;
      gap <= 1'b0;
    end else begin
      last_old <= last_old || (ref_counted && aged(ref_position - last_position));
      gap <= gap || (!fifo_valid && last_old);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_position <= '0;
      last_index <= '0;
      last_symbol <= '0;
      for (int i = 0; i < 4; i++) begin
        entry_position[i] <= '0;
      end
    end else if (fifo_take) begin
      last_position <= head_position;
      last_index <= head_data[INDEX_LSB +: 12];
      last_symbol <= head_data[SYMBOL_LSB +: 2];
      entry_position[limit[1:0]] <= head_position;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_take) begin
      entry[limit[1:0]] <= head_data;
    end
  end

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
    end else begin
      loaded_source <= head_source;
      loaded_counted <= ref_counted;
      head_old <= replay ? entry_old[issue_slot[1:0]] : fifo_old;
    end
    head_data <= replay ? entry[issue_slot[1:0]] : fifo_data;
    head_position <= replay ? entry_position[issue_slot[1:0]] : fifo_position;
  end

  assign head_valid = (loaded_source == head_source)
                   && (replay || (new_tones && fifo_valid && !full && loaded_counted));

endmodule
