module ec_port
  import ec_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,

  // upstream tones, rx_clk
  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [23:0] tone_i,
  input  logic [23:0] tone_q,
  input  logic [11:0] tone_index,

  // cleaned tones, core_clk
  output logic        clean_valid,
  input  logic        clean_ready,
  output logic [23:0] clean_i,
  output logic [23:0] clean_q,
  output logic [11:0] clean_index,

  // references from the fan-out
  input  logic        ref_valid,
  input  logic [95:0] ref_data,
  input  logic [11:0] ref_index,
  input  logic        ref_update,

  // gains from the engine, four beats a subband
  input  logic        gain_valid,
  input  logic [8:0]  gain_subband,
  input  logic [1:0]  gain_beat,
  input  logic [47:0] gain_data,

  // configuration and status, core_clk
  input  logic        cfg_enable,
  input  logic        cfg_adapt,
  output logic        stat_ready,
  output logic        stat_uncancelled,
  output logic        stat_update,
  output logic        stat_gain_drop,
  output logic        stat_error_drop,

  // scan, stitched after placement
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
