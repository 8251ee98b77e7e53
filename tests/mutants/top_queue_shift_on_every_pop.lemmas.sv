  // The mutant copies the second entry into the head at a pop from one
  // entry, which leaves the queue empty; the head of an empty queue is
  // written again before it is read, so the heads agree whenever an
  // entry is held.
  always @* begin
    if (gold_u_queue_count != 2'd0) begin
      assert (gold_u_queue_head_subband == gate_u_queue_head_subband);
      assert (gold_u_queue_head_reference == gate_u_queue_head_reference);
      assert (gold_u_queue_head_lambda == gate_u_queue_head_lambda);
    end
  end
