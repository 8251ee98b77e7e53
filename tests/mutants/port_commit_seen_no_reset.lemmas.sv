  // from a core reset to the next flush the record of the last commit may
  // differ, and the partition commits no tone meanwhile, which
  // port_commit_seen_no_reset.partition.sv shows on ec_port
  reg waiting = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b1;
    end else if (flush) begin
      waiting <= 1'b0;
    end
  end

  always @* begin
    assert ((gold_commit_seen && !waiting) == (gate_commit_seen && !waiting));
  end
