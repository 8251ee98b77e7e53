// Proof model of the SRAM. A read returns free_word, which the proof script
// turns into an input that both copies of a pair proof share. That stands
// for the memory only while both copies write the same words and read at
// the same address, so the write strobe, the address and the written data
// are compared as outputs.
(* blackbox *)
module free_source (
  output logic [127:0] value
);
endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] free_word;
  (* keep *) logic         compare_write;
  (* keep *) logic [7:0]   compare_address;
  (* keep *) logic [127:0] compare_data;

  free_source u_free_word (
    .value (free_word)
  );

  assign compare_write = ce_in && we_in;
  assign compare_address = addr_in;
  assign compare_data = compare_write ? wd_in : '0;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= free_word;
    end
  end

endmodule
