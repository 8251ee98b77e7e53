  // bank 0's read data is taken only in the cycle after a read of bank 0
  wire bank0_taken = (gold_step == 3'd1 && gold_subband[0] == 1'b0)
                  || (gold_u_bank_prefetch_pending && gold_u_bank_prefetch_bank == 1'b0 && !gold_u_bank_prefetch_blank);

  always @* begin
    if (bank0_taken) assert (gold_u_bank_g_bank_0__u_sram_u_macro_rd_out == gate_u_bank_g_bank_0__u_sram_u_macro_rd_out);
  end
