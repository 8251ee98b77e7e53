module ec_port_control (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic scan_en,

  // configuration pins
  input  logic cfg_enable,
  input  logic cfg_adapt,
  input  logic ref_valid,
  input  logic ref_update,
  input  logic gain_valid,

  // clocks and resets for the rest of the port
  output logic gated_clk,
  output logic rst_n,
  output logic rx_rst_sync_n,
  output logic write_allow,

  // port state
  output logic write_open,
  output logic ref_write_enable,
  output logic ref_clear,
  output logic new_tones,
  output logic read_clear,
  output logic pair_clear,
  output logic queue_flush,
  output logic drain,
  output logic adapt,

  // activity
  input  logic init_done,
  input  logic read_pending,
  input  logic write_idle,
  input  logic cancel_busy,
  input  logic update_busy,

  // status
  input  logic update_event,
  input  logic gain_drop_event,
  input  logic error_drop_event,
  output logic stat_ready,
  output logic stat_update,
  output logic stat_gain_drop,
  output logic stat_error_drop
);

  typedef enum logic [2:0] {
    INIT,
    FLUSH,
    ENABLED,
    DRAIN,
    DISABLED
  } state_t;

  // the write side takes up to three rx cycles to see write_open fall and
  // three core cycles more to report it closed, so a flush waits this long
  localparam int SETTLE_CLOSED = 32;
  localparam int SETTLE_DRAIN = 4;

  state_t     state;
  logic       enable;
  logic       rx_reset_released;
  logic       rx_flush_request;
  logic       rx_flush_done;
  logic       gate_enable;
  logic       update_seen;
  logic       active;
  logic       read_clear_held;
  logic [7:0] settle;
  logic [1:0] flush_count;
  logic       flush_ready;
  logic       drain_ready;
  logic       quiet;

  // reset synchronizers
  ec_reset_sync #(.STAGES(3)) u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (rst_n)
  );

  ec_reset_sync #(.STAGES(3)) u_rx_reset_core (
    .clk         (core_clk),
    .async_rst_n (rx_rst_n),
    .sync_rst_n  (rx_reset_released)
  );

  ec_reset_sync #(.STAGES(2)) u_rx_reset (
    .clk         (rx_clk),
    .async_rst_n (rx_rst_n),
    .sync_rst_n  (rx_rst_sync_n)
  );

  // tone_ready must fall as soon as either reset is asserted, well before the
  // core's write_open reaches the rx side, so both raw resets clear this one
  ec_reset_sync #(.STAGES(2)) u_write_allow (
    .clk         (rx_clk),
    .async_rst_n (core_rst_n && rx_rst_n),
    .sync_rst_n  (write_allow)
  );

  // Ungated: enable capture, rx reset request, gate enable. The gate also
  // opens for every gain beat and for two cycles after an update reference,
  // so that a disabled port keeps its log of the engine's requests.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      rx_flush_request <= 1'b0;
      update_seen <= 1'b0;
      gate_enable <= 1'b1;
    end else begin
      enable <= cfg_enable;
      rx_flush_request <= !rx_reset_released || (rx_flush_request && !rx_flush_done);
      update_seen <= ref_valid && ref_update;
      gate_enable <= enable || !rx_reset_released || rx_flush_request || active || ref_valid
                  || update_seen || gain_valid;
    end
  end

  ec_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // port state
  assign quiet = !read_pending && !cancel_busy;
  assign flush_ready = (flush_count == 2'd3) && (settle >= 8'(SETTLE_CLOSED))
                    && read_clear_held && write_idle && !update_busy;
  // a queued gain or error can wait for a partner that never comes, so the
  // drain stops waiting for the update unit after 255 quiet cycles; the
  // flush that follows lets an update already started finish
  assign drain_ready = (settle >= 8'(SETTLE_DRAIN)) && (!update_busy || (settle == 8'hff));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= INIT;
    end else begin
      case (state)
        INIT: begin
          if (init_done) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_ready) begin
            state <= enable ? ENABLED : DISABLED;
          end
        end
        ENABLED: begin
          if (!enable) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_ready) begin
            state <= FLUSH;
          end
        end
        DISABLED: begin
          if (enable) begin
            state <= FLUSH;
          end
        end
        default: begin
          state <= INIT;
        end
      endcase
    end
  end

  assign ref_write_enable = (state == ENABLED) && enable;
  assign new_tones = (state == ENABLED) && enable && !rx_flush_request;
  assign ref_clear = (state == INIT) || (state == FLUSH);
  assign queue_flush = (state == FLUSH) || (state == DISABLED);
  assign drain = ((state == ENABLED) && !enable) || (state == DRAIN);
  assign read_clear = (state == INIT) || (state == FLUSH) || rx_flush_request;
  assign pair_clear = (state == INIT) || rx_flush_request;

  // flush timing
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      settle <= '0;
      flush_count <= '0;
      read_clear_held <= 1'b0;
      rx_flush_done <= 1'b0;
    end else begin
      if (write_open || !quiet) begin
        settle <= '0;
      end else if (settle != 8'hff) begin
        settle <= settle + 8'd1;
      end
      if (state != FLUSH) begin
        flush_count <= '0;
      end else if (flush_count != 2'd3) begin
        flush_count <= flush_count + 2'd1;
      end
      read_clear_held <= read_clear;
      rx_flush_done <= rx_flush_request && read_clear_held && write_idle;
    end
  end

  // levels and status
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_open <= 1'b0;
      active <= 1'b1;
      adapt <= 1'b0;
      stat_ready <= 1'b0;
      stat_update <= 1'b0;
      stat_gain_drop <= 1'b0;
      stat_error_drop <= 1'b0;
    end else begin
      write_open <= (state == ENABLED) && enable && !rx_flush_request;
      active <= (state != DISABLED) || !quiet || update_busy
             || update_event || gain_drop_event || error_drop_event
             || stat_update || stat_gain_drop || stat_error_drop;
      adapt <= cfg_adapt;
      stat_ready <= (state != INIT);
      stat_update <= update_event;
      stat_gain_drop <= gain_drop_event;
      stat_error_drop <= error_drop_event;
    end
  end

endmodule
