module ec_coef_bank
  import ec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    init_done,

  // cancel prefetch
  input  logic                    prefetch_valid,
  input  logic [8:0]              prefetch_subband,
  output logic                    coef_valid,
  output logic [127:0]            coef_data,

  // update read-modify-write
  input  logic                    update_read,
  input  logic                    update_write,
  input  logic [8:0]              update_subband,
  input  logic [8*COEF_WIDTH-1:0] update_write_data,
  output logic                    update_grant,
  output logic [8*COEF_WIDTH-1:0] update_read_data
);

  // SRAM fields are 16 bits wide and hold the coefficient sign-extended
  function automatic logic [8*COEF_WIDTH-1:0] narrow(input logic [127:0] sram_word);
    for (int f = 0; f < 8; f++) begin
      narrow[f*COEF_WIDTH +: COEF_WIDTH] = sram_word[16*f +: COEF_WIDTH];
    end
  endfunction

  function automatic logic [127:0] widen(input logic [8*COEF_WIDTH-1:0] fields);
    for (int f = 0; f < 8; f++) begin
      widen[16*f +: 16] = 16'($signed(fields[f*COEF_WIDTH +: COEF_WIDTH]));
    end
  endfunction

  logic [7:0]              clear_address;
  logic                    update_blocked;
  logic [127:0]            write_data;
  logic [127:0]            read_data [2];
  logic                    prefetch_pending;
  logic                    prefetch_bank;
  logic                    prefetch_blank;
  logic [8*COEF_WIDTH-1:0] coef_fields;

  // clear both banks after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_address <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_address <= clear_address + 8'd1;
      init_done <= (clear_address == 8'hff);
    end
  end

  // a prefetch takes its bank, the update waits only when it needs the same one
  assign update_blocked = prefetch_valid && (prefetch_subband[0] == update_subband[0]);
  assign update_grant = init_done && (update_read || update_write) && !update_blocked;
  assign write_data = init_done ? widen(update_write_data) : '0;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       prefetch_hit;
    logic       update_hit;
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign prefetch_hit = init_done && prefetch_valid && (prefetch_subband[0] == b);
    assign update_hit = update_grant && (update_subband[0] == b);
    assign enable = !init_done || prefetch_hit || update_hit;
    assign write = !init_done || (update_hit && update_write);

    always_comb begin
      if (!init_done) begin
        address = clear_address;
      end else if (prefetch_hit) begin
        address = prefetch_subband[8:1];
      end else begin
        address = update_subband[8:1];
      end
    end

    ec_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[b])
    );
  end

  // the update holds its subband from read to write
  assign update_read_data = narrow(read_data[update_subband[0]]);

  // prefetch return, two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_pending <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      prefetch_pending <= prefetch_valid;
      coef_valid <= prefetch_pending;
    end
  end

  // a prefetch during the clear returns zero without touching the banks
  always_ff @(posedge clk) begin
    prefetch_bank <= prefetch_subband[0];
    prefetch_blank <= !init_done;
    if (prefetch_pending) begin
      coef_fields <= prefetch_blank ? '0 : narrow(read_data[prefetch_bank]);
    end
  end

  assign coef_data = widen(coef_fields);

endmodule
