module ec_status_crossing #(
  parameter int STATUS_WIDTH = 293,
  parameter int EVENT_WIDTH = 13
) (
  // core side
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic [STATUS_WIDTH-1:0] core_status,
  input  logic [EVENT_WIDTH-1:0]  core_event,

  // pclk side
  input  logic                    pclk,
  input  logic                    pclk_rst_n,
  output logic [STATUS_WIDTH-1:0] apb_status,
  output logic [EVENT_WIDTH-1:0]  apb_event,
  output logic                    apb_load
);

  logic [6:0]              settle;
  logic                    settled;
  logic                    request;
  logic                    acknowledge_sync;
  logic                    start;
  logic [EVENT_WIDTH-1:0]  sticky;
  logic [EVENT_WIDTH-1:0]  collected;
  logic [STATUS_WIDTH-1:0] held_status;
  logic [EVENT_WIDTH-1:0]  held_event;

  logic                    request_sync;
  logic                    seen;
  logic                    primed;

  // A new snapshot is taken as soon as the last one is acknowledged. After a
  // core reset pclk may still take the toggle, forced low, for a snapshot, so
  // the held registers are left alone for 127 cycles, which cover three pclk
  // periods and the acknowledge's way back.
  assign settled = &settle;
  assign start = settled && (request == acknowledge_sync);
  assign collected = sticky | core_event;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle <= '0;
      request <= 1'b0;
      sticky <= '0;
    end else begin
      if (!settled) begin
        settle <= settle + 7'd1;
      end
      if (start) begin
        request <= !request;
        sticky <= '0;
      end else begin
        sticky <= collected;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      held_status <= core_status;
      held_event <= collected;
    end
  end

  ec_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (seen),
    .sync_out (acknowledge_sync)
  );

  // snapshot into pclk
  ec_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk      (pclk),
    .rst_n    (pclk_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The first snapshot that pclk sees after its reset may have waited
  // through the reset, since the acknowledge is held low there, so it is
  // acknowledged without a load and the next one, taken after the
  // acknowledge, is the first loaded.
  assign apb_load = (request_sync != seen) && primed;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      seen <= 1'b0;
      primed <= 1'b0;
      apb_status <= '0;
      apb_event <= '0;
    end else begin
      apb_event <= '0;
      if (request_sync != seen) begin
        seen <= request_sync;
        primed <= 1'b1;
        if (primed) begin
          apb_status <= held_status;
          apb_event <= held_event;
        end
      end
    end
  end

endmodule
