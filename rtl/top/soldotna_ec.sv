module soldotna_ec
  import ec_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic        pclk,
  input  logic        presetn,

  // port 0
  input  logic        tone0_valid,
  output logic        tone0_ready,
  input  logic [23:0] tone0_i,
  input  logic [23:0] tone0_q,
  input  logic [11:0] tone0_index,
  output logic        clean0_valid,
  input  logic        clean0_ready,
  output logic [23:0] clean0_i,
  output logic [23:0] clean0_q,
  output logic [11:0] clean0_index,

  // port 1
  input  logic        tone1_valid,
  output logic        tone1_ready,
  input  logic [23:0] tone1_i,
  input  logic [23:0] tone1_q,
  input  logic [11:0] tone1_index,
  output logic        clean1_valid,
  input  logic        clean1_ready,
  output logic [23:0] clean1_i,
  output logic [23:0] clean1_q,
  output logic [11:0] clean1_index,

  // port 2
  input  logic        tone2_valid,
  output logic        tone2_ready,
  input  logic [23:0] tone2_i,
  input  logic [23:0] tone2_q,
  input  logic [11:0] tone2_index,
  output logic        clean2_valid,
  input  logic        clean2_ready,
  output logic [23:0] clean2_i,
  output logic [23:0] clean2_q,
  output logic [11:0] clean2_index,

  // port 3
  input  logic        tone3_valid,
  output logic        tone3_ready,
  input  logic [23:0] tone3_i,
  input  logic [23:0] tone3_q,
  input  logic [11:0] tone3_index,
  output logic        clean3_valid,
  input  logic        clean3_ready,
  output logic [23:0] clean3_i,
  output logic [23:0] clean3_q,
  output logic [11:0] clean3_index,

  // references
  input  logic        ref_valid,
  input  logic [95:0] ref_data,
  input  logic [11:0] ref_index,

  // APB3
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // scan, stitched after placement
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

endmodule
