`timescale 1ns/1ps

module ec_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int errors = 0;
  int timeout_cycles = 64;
  real last_done;
  logic aborted;

  // pready is always 1 and prdata is 0 outside a read transfer
  logic was_read = 1'b0;
  logic check_pins = 1'b0;

  always @(posedge pclk) begin
    if (check_pins && presetn === 1'b1) begin
      if (pready !== 1'b1) begin
        errors++;
        $display("ERROR %0t: pready %b", $time, pready);
      end
      if (!was_read && !(psel && !pwrite && penable) && prdata !== 32'h0) begin
        errors++;
        $display("ERROR %0t: prdata 0x%08h outside a read transfer", $time, prdata);
      end
    end
    was_read <= psel && !pwrite;
  end

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // one process drives every transfer, so each call site stays small
  logic req_write;
  logic [11:0] req_address;
  logic [31:0] req_data;
  logic req_now;
  logic [31:0] rsp_data;
  logic rsp_error;
  int req_count = 0;
  int done_count = 0;
  logic busy = 1'b0;

  initial begin
    forever begin
      wait (req_count != done_count);
      serve();
      done_count = req_count;
    end
  end

  // setup and access phases driven on the falling edge, sampled on the rising edge
  task automatic serve();
    int waited;
    if (!req_now) @(negedge pclk);
    paddr = req_address;
    pwrite = req_write;
    pwdata = req_write ? req_data : 32'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    aborted = 1'b0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1) break;
      if (pready !== 1'b0) begin
        errors++;
        $display("ERROR %0t: pready is %b during an access", $time, pready);
      end
      waited++;
      if (waited == timeout_cycles) begin
        errors++;
        $display("ERROR %0t: no pready within %0d cycles at 0x%03h", $time, waited, req_address);
        break;
      end
    end
    rsp_data = prdata;
    rsp_error = pslverr;
    last_done = $realtime;
    if (aborted) begin
      rsp_error = 1'b0;
      rsp_data = 32'h0;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    if ($isunknown(rsp_error)) begin
      errors++;
      $display("ERROR %0t: pslverr unknown at 0x%03h", $time, req_address);
    end
    if (!req_write && $isunknown(rsp_data)) begin
      errors++;
      $display("ERROR %0t: prdata unknown at 0x%03h", $time, req_address);
    end
  endtask

  // `now` starts the setup phase at once; the caller stands on a falling edge
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, input logic now = 1'b0);
    wait (!busy);
    busy = 1'b1;
    req_write = write;
    req_address = address;
    req_data = data;
    req_now = now;
    req_count++;
    wait (done_count == req_count);
    read_data = rsp_data;
    error = rsp_error;
    busy = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic now = 1'b0);
    logic [31:0] unused;
    logic error;
    transfer(1'b1, address, data, unused, error, now);
    if (error !== 1'b0) begin
      errors++;
      $display("ERROR %0t: write to 0x%03h gave pslverr", $time, address);
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) begin
      errors++;
      $display("ERROR %0t: read of 0x%03h gave pslverr", $time, address);
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string name);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask)) begin
      errors++;
      $display("ERROR %0t: %s read 0x%08h, expected 0x%08h (mask 0x%08h)", $time, name, data, value, mask);
    end
  endtask

endmodule
