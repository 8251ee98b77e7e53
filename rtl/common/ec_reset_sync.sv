// asserted at once, released after STAGES edges of clk
module ec_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign sync_rst_n = stage[STAGES-1];

endmodule
