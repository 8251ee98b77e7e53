module ec_cfg_crossing #(
  parameter int               WIDTH = 38,
  parameter logic [WIDTH-1:0] RESET_WORD = '0
) (
  // pclk side
  input  logic             pclk,
  input  logic             pclk_rst_n,
  input  logic [WIDTH-1:0] apb_word,
  input  logic             apb_write,
  output logic             apb_busy,
  output logic             apb_core_valid,

  // core side
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic [WIDTH-1:0] core_word,
  output logic             core_valid
);

  logic             pending;
  logic             request;
  logic [WIDTH-1:0] hold;
  logic             hold_fresh;
  logic             acknowledge_sync;
  logic             valid_sync;
  logic             wanted_sync;
  logic             in_flight;
  logic             start;

  logic [6:0]       core_settle;
  logic             core_settled;
  logic             request_sync;
  logic             seen;
  logic             acknowledge;
  logic             wanted;

  // send when a word was written or the core asks for a fresh copy
  assign in_flight = request != acknowledge_sync;
  assign start = !in_flight && (pending || wanted_sync);
  assign apb_busy = pending || in_flight || !valid_sync;
  assign apb_core_valid = valid_sync;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      if (apb_write) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (start) begin
        request <= !request;
      end
    end
  end

  // held word, loaded with the toggle and kept through a pclk reset so that
  // the core never samples it while it changes
  always_ff @(posedge pclk) begin
    if (start) begin
      hold <= apb_word;
      hold_fresh <= wanted_sync;
    end
  end

  ec_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  ec_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_valid_sync (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .async_in (core_valid),
    .sync_out (valid_sync)
  );

  ec_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_wanted_sync (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .async_in (wanted),
    .sync_out (wanted_sync)
  );

  // copy in the core
  ec_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // A transfer that pclk started before the core reset, or before it saw the
  // request below, can carry words older than a write made during the reset.
  // The core therefore waits 127 cycles for such a toggle to arrive, adopts
  // it without loading the word, and then raises wanted. Until it holds a
  // valid copy it loads only a transfer started while pclk saw wanted. The
  // acknowledge follows the copy by one cycle, so pclk never sees it ahead of
  // the valid level.
  assign core_settled = &core_settle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_settle <= '0;
      seen <= 1'b0;
      acknowledge <= 1'b0;
      wanted <= 1'b0;
      core_valid <= 1'b0;
      core_word <= RESET_WORD;
    end else begin
      acknowledge <= seen;
      if (!core_settled) begin
        core_settle <= core_settle + 7'd1;
        if (core_settle == 7'd126) begin
          seen <= request_sync;
          wanted <= 1'b1;
        end
      end else if (request_sync != seen) begin
        seen <= request_sync;
        if (core_valid || hold_fresh) begin
          wanted <= 1'b0;
          core_valid <= 1'b1;
          core_word <= hold;
        end
      end
    end
  end

endmodule
