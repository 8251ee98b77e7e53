// two-entry request queue, entry 0 is the head
module ec_engine_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [8:0]   push_subband,
  input  logic [95:0]  push_reference,
  input  logic [3:0]   push_lambda,
  input  logic         pop,
  output logic [1:0]   count,
  output logic [8:0]   head_subband,
  output logic [95:0]  head_reference,
  output logic [3:0]   head_lambda
);

  logic [8:0]  second_subband;
  logic [95:0] second_reference;
  logic [3:0]  second_lambda;
  logic        write_head;
  logic        write_second;
  logic        shift;

  assign shift = pop && (count == 2'd2);
  assign write_head = push && ((count == 2'd0) || (pop && (count == 2'd1)));
  assign write_second = push && (((count == 2'd1) && !pop) || ((count == 2'd2) && pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 2'd1;
    end else if (pop && !push) begin
      count <= count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_head) begin
      head_subband <= push_subband;
      head_reference <= push_reference;
      head_lambda <= push_lambda;
    end else if (shift) begin
      head_subband <= second_subband;
      head_reference <= second_reference;
      head_lambda <= second_lambda;
    end
  end

  always_ff @(posedge clk) begin
    if (write_second) begin
      second_subband <= push_subband;
      second_reference <= push_reference;
      second_lambda <= push_lambda;
    end
  end

endmodule
