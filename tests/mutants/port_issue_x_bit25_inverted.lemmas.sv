  // the inverted bit of a tone without a reference meets only zero coefficients
  always @* begin
    if (gold_issue_x[25] != gate_issue_x[25]) assert (!gold_issue_cancel);
    if (gold_mac_x[1] != gate_mac_x[1]) assert (gold_mac_w == 0);
    if (gold_operand_x_i[1] != gate_operand_x_i[1]) assert (gold_operand_w_i == 0 && gold_operand_w_q == 0);
  end
