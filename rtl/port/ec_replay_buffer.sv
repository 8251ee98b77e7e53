module ec_replay_buffer #(
  parameter int WIDTH = 60,
  parameter int INDEX_LSB = 48
) (
  input  logic             clk,
  input  logic             rst_n,

  // FIFO read side
  input  logic             fifo_valid,
  input  logic [WIDTH-1:0] fifo_data,
  input  logic [3:0]       fifo_pointer,
  output logic             fifo_take,

  // reference stream, from the reference buffer
  input  logic             ref_clear,
  input  logic [13:0]      ref_position,
  input  logic             ref_written,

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
  logic             loaded_written;

  // Tone positions count along the tone stream as reference positions do
  // along theirs: a tone taken from the FIFO adds its step from the last
  // tone taken, 1 to 4096. A tone is old once the references have run a
  // symbol past its position, and stays old. The chain is taken again from
  // the index alone, over half a symbol, for the first tone after the
  // buffer was cleared, for a tone more than three quarters of a symbol
  // ahead of the references, which only a step of a whole symbol missed on
  // one side gives, and for an old tone that was not waiting behind the last
  // one in the FIFO, which a live source offers at the current index.
  logic [13:0]      last_position;
  logic [11:0]      last_index;
  logic             last_old;
  logic             chain_valid;
  logic             gap;
  logic [11:0]      fifo_index;
  logic [11:0]      step;
  logic [13:0]      chained;
  logic [13:0]      chain_distance;
  logic             chain_ahead;
  logic             chain_old;
  logic             resync;
  logic [11:0]      index_distance;
  logic [13:0]      fifo_position;
  logic             fifo_old;
  logic [13:0]      head_distance;
  logic             head_old_now;

  function automatic logic aged(input logic [13:0] distance);
    // 4096 to 8191 behind the last reference
    return !distance[13] && distance[12];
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
  assign step = fifo_index - last_index;
  assign chained = last_position + {1'b0, (step == 12'd0), step};
  assign chain_distance = ref_position - chained;
  assign chain_ahead = !last_old && ($signed(chain_distance) < -14'sd3072);
  assign chain_old = last_old || aged(chain_distance);
  assign resync = !chain_valid || chain_ahead || (gap && chain_old);
  assign index_distance = ref_position[11:0] - fifo_index;
  assign fifo_position = resync ? ref_position - {{2{index_distance[11]}}, index_distance} : chained;
  assign fifo_old = !resync && chain_old;

  // the head tone as the reference buffer sees it in this cycle
  assign head_distance = ref_position - head_position;
  assign head_old_now = head_old || aged(head_distance);

  always_ff @(posedge clk) begin
    if (!rst_n || ref_clear) begin
      chain_valid <= 1'b0;
      last_old <= 1'b0;
      gap <= 1'b1;
    end else if (fifo_take) begin
      chain_valid <= 1'b1;
      last_old <= head_old_now;
      gap <= 1'b0;
    end else begin
      last_old <= last_old || (ref_written && aged(ref_position - last_position));
      gap <= gap || !fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_position <= '0;
      last_index <= '0;
      for (int i = 0; i < 4; i++) begin
        entry_position[i] <= '0;
      end
    end else if (fifo_take) begin
      last_position <= head_position;
      last_index <= head_data[INDEX_LSB +: 12];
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

  // head register, loaded every cycle from the replay entry or the FIFO;
  // it is stale for one cycle after either source moves, and after the
  // first reference since a clear, whose position it has not yet taken
  assign head_source = {replay, issue_slot, fifo_pointer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_source <= '1;
      loaded_written <= 1'b0;
      head_old <= 1'b0;
    end else begin
      loaded_source <= head_source;
      loaded_written <= ref_written;
      head_old <= replay ? entry_old[issue_slot[1:0]] : fifo_old;
    end
    head_data <= replay ? entry[issue_slot[1:0]] : fifo_data;
    head_position <= replay ? entry_position[issue_slot[1:0]] : fifo_position;
  end

  assign head_valid = (loaded_source == head_source)
                   && (replay || (new_tones && fifo_valid && !full && loaded_written));

endmodule
