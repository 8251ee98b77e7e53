// restoring division of 2^40 by the divisor, one quotient bit a cycle, msb first
module ec_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [23:0] quotient
);

  logic [23:0] divisor_q;
  logic [24:0] remainder;
  logic [4:0]  count;
  logic [25:0] difference;

  // the divisor exceeds 2^16 for every legal lambda, so the first quotient bit is 2^23
  assign difference = {remainder, 1'b0} - {2'b00, divisor_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= 5'd23;
    end else if (busy) begin
      count <= count - 5'd1;
      if (count == 5'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // the quotient shifts in place, so it holds the previous result until the first step
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder <= 25'h10000;
    end else if (busy) begin
      if (difference[25]) begin
        remainder <= {remainder[23:0], 1'b0};
        quotient <= {quotient[22:0], 1'b0};
      end else begin
        remainder <= difference[24:0];
        quotient <= {quotient[22:0], 1'b1};
      end
    end
  end

endmodule
