`timescale 1ns/1ps

module scan_chain_check #(
  parameter int INDEX = 0,
  parameter int LENGTH = 1,
  parameter bit INVERTED = 1'b0,
  parameter int CYCLES = 2
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic failed
);

  logic [31:0] state;
  logic        sent [CYCLES + 1];
  int          compared;
  int          wrong;
  int          unknown;

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    return result ^ (result << 5);
  endfunction

  initial begin
    done = 1'b0;
    failed = 1'b0;
    compared = 0;
    wrong = 0;
    unknown = 0;
    state = 32'h9e3779b9 ^ (INDEX * 32'h01000193);
    sent[0] = state[0];
    scan_in = sent[0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      // each bit comes out LENGTH edges after it went in
      if (cycle >= LENGTH) begin
        compared++;
        if ($isunknown(scan_out)) begin
          unknown++;
        end else if (scan_out !== (sent[cycle - LENGTH] ^ INVERTED)) begin
          wrong++;
        end
      end
      state = next_state(state);
      sent[cycle] = state[0];
      scan_in = sent[cycle];
    end
    failed = (compared == 0) || (wrong != 0) || (unknown != 0);
    $display("chain %0d: %0d registers, %s, %0d bits compared, %0d wrong, %0d unknown: %s", INDEX, LENGTH,
             INVERTED ? "inverting" : "not inverting", compared, wrong, unknown, failed ? "FAIL" : "PASS");
    done = 1'b1;
  end

endmodule
