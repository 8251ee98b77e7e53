module ec_cdc_fifo #(
  parameter int WIDTH = 60
) (
  // write side, rx_clk
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_allow,
  input  logic             write_open,
  input  logic             tone_valid,
  output logic             tone_ready,
  input  logic [WIDTH-1:0] tone_data,

  // read side, gated core_clk
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_take,
  input  logic             age_tick,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic [3:0]       read_pointer,
  output logic [1:0]       read_held,
  output logic             write_idle
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] memory [8];
  logic [3:0]       read_gray;

  // write side
  logic       open;
  logic       ready;
  logic       write;
  logic       write_opened;
  logic [3:0] write_address;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_seen;
  logic [3:0] used;
  logic [3:0] used_after_write;

  ec_sync #(.WIDTH(1), .STAGES(2)) u_open_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (write_open),
    .sync_out (open)
  );

  ec_sync #(.WIDTH(4), .STAGES(2)) u_read_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  assign read_seen = from_gray(read_gray_sync);
  // write_allow is cleared asynchronously by either reset, so the pin falls
  // at once while the registered part waits for an rx edge
  assign tone_ready = ready && write_allow;
  assign write = tone_valid && tone_ready;

  // eight or more in use also covers a read pointer that jumped back to
  // zero in a flush, so the writer never runs past the reader
  assign used = write_address - read_seen;
  assign used_after_write = write_address + 4'd1 - read_seen;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_address <= '0;
      write_gray <= '0;
      write_opened <= 1'b0;
      ready <= 1'b0;
    end else begin
      write_opened <= open;
      ready <= write_allow && open && (write ? (used_after_write < 4'd8) : (used < 4'd8));
      if (!open) begin
        write_address <= '0;
        write_gray <= '0;
      end else if (write) begin
        write_address <= write_address + 4'd1;
        write_gray <= to_gray(write_address + 4'd1);
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write) begin
      memory[write_address[2:0]] <= tone_data;
    end
  end

  // read side
  logic [3:0] write_gray_sync;
  logic       write_opened_sync;
  logic [3:0] write_seen;

  ec_sync #(.WIDTH(4), .STAGES(3)) u_write_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  ec_sync #(.WIDTH(1), .STAGES(3)) u_opened_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_opened),
    .sync_out (write_opened_sync)
  );

  assign write_seen = from_gray(write_gray_sync);
  assign write_idle = !write_opened_sync && (write_gray_sync == 4'd0);

  // an entry is released as soon as it is read; the reader keeps its own
  // copy of every tone in flight
  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= to_gray(read_pointer + 4'd1);
    end
  end

  assign read_valid = (read_pointer != write_seen);
  assign read_data = memory[read_pointer[2:0]];

  // Write pointers seen at the last three reference symbol begins. A tone
  // below the second or the oldest of them has waited two or three symbol
  // begins in the FIFO. A mark is dropped once the reader reaches it.
  logic [3:0] mark [3];
  logic [2:0] mark_live;
  logic [2:0] reached;
  logic       fresh_live;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      reached[i] = read_take && (read_pointer + 4'd1 == mark[i]);
    end
  end

  assign fresh_live = (write_seen != read_pointer) && !(read_take && (read_pointer + 4'd1 == write_seen));

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_clear) begin
      mark_live <= '0;
    end else if (age_tick) begin
      mark_live <= {mark_live[1] && !reached[1], mark_live[0] && !reached[0], fresh_live};
    end else begin
      mark_live <= mark_live & ~reached;
    end
  end

  always_ff @(posedge read_clk) begin
    if (age_tick) begin
      mark[0] <= write_seen;
      mark[1] <= mark[0];
      mark[2] <= mark[1];
    end
  end

  assign read_held = mark_live[2:1];

endmodule
