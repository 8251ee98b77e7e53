  // no tone is committed from a core reset to the next flush
  reg waiting = 1'b0;

  always @(posedge gold_gated_clk) begin
    if (!gold_rst_n) begin
      waiting <= 1'b1;
    end else if (gold_queue_flush) begin
      waiting <= 1'b0;
    end
  end

  always @* begin
    if (waiting) assert (!gold_u_cancel_commit_valid);
  end
