module ec_counters #(
  parameter int COUNT = 18,
  parameter int WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [COUNT-1:0]       increment,
  output logic [COUNT*WIDTH-1:0] count
);

  for (genvar k = 0; k < COUNT; k++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[k*WIDTH +: WIDTH] <= '0;
      end else if (increment[k]) begin
        count[k*WIDTH +: WIDTH] <= count[k*WIDTH +: WIDTH] + 1'b1;
      end
    end
  end

endmodule
