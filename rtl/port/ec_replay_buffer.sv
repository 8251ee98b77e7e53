module ec_replay_buffer #(
  parameter int WIDTH = 60
) (
  input  logic             clk,
  input  logic             rst_n,

  // FIFO read side
  input  logic             fifo_valid,
  input  logic [WIDTH-1:0] fifo_data,
  input  logic [3:0]       fifo_pointer,
  output logic             fifo_take,

  // issue control
  input  logic             new_tones,
  input  logic             issue,
  input  logic             squash,
  input  logic             commit,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       issue_slot,
  output logic [2:0]       commit_slot,
  output logic             pending
);

  // issue_slot reads, commit_slot frees, limit is one past the youngest
  // tone taken from the FIFO; slots from issue_slot to limit are replays
  logic [WIDTH-1:0] entry [4];
  logic [2:0]       limit;
  logic             replay;
  logic             full;
  logic [7:0]       head_source;
  logic [7:0]       loaded_source;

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

  always_ff @(posedge clk) begin
    if (fifo_take) begin
      entry[limit[1:0]] <= head_data;
    end
  end

  // head register, loaded every cycle from the replay entry or the FIFO;
  // it is stale for one cycle after either source moves
  assign head_source = {replay, issue_slot, fifo_pointer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_source <= '1;
    end else begin
      loaded_source <= head_source;
    end
    head_data <= replay ? entry[issue_slot[1:0]] : fifo_data;
  end

  assign head_valid = (loaded_source == head_source)
                   && (replay || (new_tones && fifo_valid && !full));

endmodule
