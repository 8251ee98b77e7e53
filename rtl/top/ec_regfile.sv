module ec_regfile (
  // APB3
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [3:0]  cfg_enable,
  output logic [3:0]  cfg_adapt,
  output logic [2:0]  cfg_update_offset,
  output logic [3:0]  cfg_lambda_shift,
  output logic [22:0] cfg_delta,
  output logic        cfg_valid,
  input  logic [3:0]  port_ready,
  input  logic        core_ready,
  input  logic [3:0]  port_uncancelled,
  input  logic [3:0]  port_update,
  input  logic [3:0]  port_gain_drop,
  input  logic [3:0]  port_error_drop,
  input  logic        engine_update,
  input  logic        engine_req_drop
);

  localparam logic [23:0] ID_DEVICE = 24'h5EC4_07;
  localparam logic [3:0]  LAMBDA_RESET = 4'd6;
  localparam logic [22:0] DELTA_RESET = 23'h40_0000;
  localparam int          COUNTERS = 18;
  localparam int          EVENTS = 13;
  localparam int          IRQ_BITS = EVENTS + 1;
  localparam int          STATUS_WIDTH = 5 + 16 * COUNTERS;
  localparam int          CFG_WIDTH = 38;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_UPDATE = 10'h002;
  localparam logic [9:0] ADDR_DELTA = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] ADDR_COUNTER = 10'h008;

  logic                    pclk_rst_n;
  logic [31:0]             read_data;
  logic                    read_error;
  logic                    irq_line;
  logic                    core_sync_rst_n;

  logic [7:0]              ctrl;
  logic [2:0]              update_offset;
  logic [3:0]              lambda_shift;
  logic [22:0]             delta;
  logic [IRQ_BITS-1:0]     irq_status;
  logic [IRQ_BITS-1:0]     irq_enable;

  logic [9:0]              word_address;
  logic                    counter_hit;
  logic [4:0]              counter_select;
  logic                    mapped;
  logic [31:0]             read_word;
  logic [7:0]              revision;
  logic                    write_access;
  logic                    cfg_write;
  logic [IRQ_BITS-1:0]     irq_clear;
  logic                    ready_seen;
  logic                    ready_rise;
  logic                    cfg_busy;
  logic                    core_valid_apb;

  logic [CFG_WIDTH-1:0]    apb_word;
  logic [CFG_WIDTH-1:0]    core_word;
  logic [COUNTERS-1:0]     increment;
  logic [16*COUNTERS-1:0]  count;
  logic [STATUS_WIDTH-1:0] core_status;
  logic [STATUS_WIDTH-1:0] apb_status;
  logic [EVENTS-1:0]       core_event;
  logic [EVENTS-1:0]       apb_event;
  logic                    apb_load;
  logic                    snapshot_fresh;
  logic                    ready_valid;
  logic                    status_core_ready;
  logic [3:0]              status_port_ready;
  logic [16*COUNTERS-1:0]  status_count;
  logic [16*32-1:0]        status_count_padded;

  // reset synchronizers
  ec_reset_sync #(
    .STAGES (2)
  ) u_pclk_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (pclk_rst_n)
  );

  ec_reset_sync #(
    .STAGES (3)
  ) u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  // metal revision
  ec_revision_strap #(
    .REVISION (8'h00)
  ) u_revision (
    .revision (revision)
  );

  // address decode
  assign word_address = paddr[11:2];
  assign counter_hit = (word_address >= ADDR_COUNTER) && (word_address < ADDR_COUNTER + 10'(COUNTERS));
  assign counter_select = 5'(word_address - ADDR_COUNTER);

  always_comb begin
    mapped = (paddr[1:0] == 2'b00);
    read_word = '0;
    case (word_address)
      ADDR_ID: read_word = {ID_DEVICE, revision};
      ADDR_CTRL: read_word[7:0] = ctrl;
      ADDR_UPDATE: begin
        read_word[2:0] = update_offset;
        read_word[11:8] = lambda_shift;
      end
      ADDR_DELTA: read_word[22:0] = delta;
      ADDR_STATUS: begin
        read_word[0] = status_core_ready;
        read_word[7:4] = status_port_ready;
        read_word[8] = cfg_busy;
      end
      ADDR_IRQ_STATUS: read_word[IRQ_BITS-1:0] = irq_status;
      ADDR_IRQ_ENABLE: read_word[IRQ_BITS-1:0] = irq_enable;
      default: begin
        if (counter_hit) begin
          read_word[15:0] = status_count_padded[16*counter_select +: 16];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
    if (!mapped) begin
      read_word = '0;
    end
  end

  // zero wait states, with read data and error registered in the setup phase
  assign pready = 1'b1;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      read_data <= '0;
      read_error <= 1'b0;
    end else begin
      read_data <= (psel && !penable && !pwrite) ? read_word : '0;
      read_error <= psel && !penable && !mapped;
    end
  end

  // The reset synchronizer's output falls at once with presetn, with pclk
  // running or not, so the outputs are 0 from the assertion.
  assign prdata = read_data & {32{pclk_rst_n}};
  assign pslverr = read_error && pclk_rst_n;
  assign irq = irq_line && pclk_rst_n;

  // configuration registers
  assign write_access = psel && penable && pwrite && mapped;
  assign cfg_write = write_access && ((word_address == ADDR_CTRL) || (word_address == ADDR_UPDATE) || (word_address == ADDR_DELTA));

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      ctrl <= '0;
      update_offset <= '0;
      lambda_shift <= LAMBDA_RESET;
      delta <= DELTA_RESET;
      irq_enable <= '0;
    end else if (write_access) begin
      case (word_address)
        ADDR_CTRL: ctrl <= pwdata[7:0];
        ADDR_UPDATE: begin
          update_offset <= pwdata[2:0];
          lambda_shift <= (pwdata[11:8] < 4'd2) ? 4'd2 : pwdata[11:8];
        end
        ADDR_DELTA: delta <= (pwdata[22:0] == '0) ? 23'd1 : pwdata[22:0];
        ADDR_IRQ_ENABLE: irq_enable <= pwdata[IRQ_BITS-1:0];
        default: ;
      endcase
    end
  end

  // ready interrupt, on a rise of the masked CORE_READY
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= status_core_ready;
    end
  end

  assign ready_rise = status_core_ready && !ready_seen;

  // a new event wins over a clear in the same cycle
  assign irq_clear = (write_access && (word_address == ADDR_IRQ_STATUS)) ? pwdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      irq_status <= '0;
      irq_line <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {ready_rise, apb_event};
      irq_line <= |(irq_status & irq_enable);
    end
  end

  // configuration crossing
  assign apb_word = {delta, lambda_shift, update_offset, ctrl};

  ec_cfg_crossing #(
    .WIDTH      (CFG_WIDTH),
    .RESET_WORD ({DELTA_RESET, LAMBDA_RESET, 3'd0, 8'd0})
  ) u_cfg_crossing (
    .pclk           (pclk),
    .pclk_rst_n     (pclk_rst_n),
    .apb_word       (apb_word),
    .apb_write      (cfg_write),
    .apb_busy       (cfg_busy),
    .apb_core_valid (core_valid_apb),
    .core_clk       (core_clk),
    .core_rst_n     (core_sync_rst_n),
    .core_word      (core_word),
    .core_valid     (cfg_valid)
  );

  assign cfg_enable = core_word[3:0];
  assign cfg_adapt = core_word[7:4];
  assign cfg_update_offset = core_word[10:8];
  assign cfg_lambda_shift = core_word[14:11];
  assign cfg_delta = core_word[37:15];

  // counters
  for (genvar p = 0; p < 4; p++) begin : g_port_events
    assign increment[4*p] = port_update[p];
    assign increment[4*p+1] = port_uncancelled[p];
    assign increment[4*p+2] = port_gain_drop[p];
    assign increment[4*p+3] = port_error_drop[p];
  end
  assign increment[16] = engine_update;
  assign increment[17] = engine_req_drop;

  ec_counters #(
    .COUNT (COUNTERS),
    .WIDTH (16)
  ) u_counters (
    .clk       (core_clk),
    .rst_n     (core_sync_rst_n),
    .increment (increment),
    .count     (count)
  );

  // status crossing
  assign core_status = {count, port_ready, core_ready};
  assign core_event = {engine_req_drop, port_error_drop, port_gain_drop, port_uncancelled};

  ec_status_crossing #(
    .STATUS_WIDTH (STATUS_WIDTH),
    .EVENT_WIDTH  (EVENTS)
  ) u_status_crossing (
    .core_clk    (core_clk),
    .core_rst_n  (core_sync_rst_n),
    .core_status (core_status),
    .core_event  (core_event),
    .pclk        (pclk),
    .pclk_rst_n  (pclk_rst_n),
    .apb_status  (apb_status),
    .apb_event   (apb_event),
    .apb_load    (apb_load)
  );

  // A core without a valid configuration is in reset or about to initialize,
  // so the last snapshot's ready bits are masked. With pclk stopped across a
  // core reset the valid flag can return one edge ahead of the first new
  // snapshot, so the bits also wait for a snapshot loaded while it is set.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      snapshot_fresh <= 1'b0;
    end else begin
      snapshot_fresh <= core_valid_apb && (snapshot_fresh || apb_load);
    end
  end

  assign ready_valid = core_valid_apb && snapshot_fresh;
  assign status_core_ready = apb_status[0] && ready_valid;
  assign status_port_ready = apb_status[4:1] & {4{ready_valid}};
  assign status_count = apb_status[STATUS_WIDTH-1:5];
  assign status_count_padded = {{(16*(32-COUNTERS)){1'b0}}, status_count};

endmodule
