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

  logic         core_sync_rst_n;

  logic [3:0]   cfg_enable;
  logic [3:0]   cfg_adapt;
  logic [2:0]   cfg_update_offset;
  logic [3:0]   cfg_lambda_shift;
  logic [22:0]  cfg_delta;
  logic         cfg_valid;

  logic         fanout_wake;
  logic         fanout_valid;
  logic [95:0]  fanout_data;
  logic [11:0]  fanout_index;
  logic         fanout_update;
  logic [3:0]   fanout_lambda;

  logic         engine_gain_valid;
  logic [8:0]   engine_gain_subband;
  logic [1:0]   engine_gain_beat;
  logic [47:0]  engine_gain_data;
  logic         engine_ready;
  logic         engine_update_done;
  logic         engine_req_refused;
  logic         engine_req_drop;
  logic         cov_wake;
  logic         cov_read;
  logic         cov_write;
  logic [8:0]   cov_subband;
  logic [383:0] cov_write_data;
  logic [383:0] cov_read_data;
  logic         cov_ready;

  logic [3:0]   port_ready;
  logic [3:0]   port_uncancelled;
  logic [3:0]   port_update;
  logic [3:0]   port_gain_drop;
  logic [3:0]   port_error_drop;

  // core reset for the fan-out, engine and store
  ec_reset_sync #(
    .STAGES (3)
  ) u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  // register file and crossings
  ec_regfile u_regs (
    .pclk              (pclk),
    .presetn           (presetn),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_adapt         (cfg_adapt),
    .cfg_update_offset (cfg_update_offset),
    .cfg_lambda_shift  (cfg_lambda_shift),
    .cfg_delta         (cfg_delta),
    .cfg_valid         (cfg_valid),
    .port_ready        (port_ready),
    .core_ready        (engine_ready && (&port_ready)),
    .port_uncancelled  (port_uncancelled),
    .port_update       (port_update),
    .port_gain_drop    (port_gain_drop),
    .port_error_drop   (port_error_drop),
    .engine_update     (engine_update_done),
    .engine_req_drop   (engine_req_drop)
  );

  // reference fan-out
  ec_fanout u_fanout (
    .core_clk      (core_clk),
    .rst_n         (core_sync_rst_n),
    .ref_valid     (ref_valid),
    .ref_data      (ref_data),
    .ref_index     (ref_index),
    .update_offset (cfg_update_offset),
    .lambda_shift  (cfg_lambda_shift),
    .wake          (fanout_wake),
    .out_valid     (fanout_valid),
    .out_data      (fanout_data),
    .out_index     (fanout_index),
    .out_update    (fanout_update),
    .out_lambda    (fanout_lambda)
  );

  // RLS engine and covariance store
  ec_engine u_engine (
    .core_clk       (core_clk),
    .rst_n          (core_sync_rst_n),
    .scan_en        (scan_en),
    .wake           (fanout_wake),
    .req_valid      (fanout_valid && fanout_update),
    .req_subband    (fanout_index[11:3]),
    .req_x          (fanout_data),
    .req_lambda     (fanout_lambda),
    .delta          (cfg_delta),
    .cfg_valid      (cfg_valid),
    .gain_valid     (engine_gain_valid),
    .gain_subband   (engine_gain_subband),
    .gain_beat      (engine_gain_beat),
    .gain_data      (engine_gain_data),
    .ready          (engine_ready),
    .update_done    (engine_update_done),
    .req_drop       (engine_req_drop),
    .req_refused    (engine_req_refused),
    .cov_wake       (cov_wake),
    .cov_read       (cov_read),
    .cov_write      (cov_write),
    .cov_subband    (cov_subband),
    .cov_write_data (cov_write_data),
    .cov_read_data  (cov_read_data),
    .cov_ready      (cov_ready)
  );

  ec_cov_store u_cov (
    .core_clk   (core_clk),
    .rst_n      (core_sync_rst_n),
    .scan_en    (scan_en),
    .wake       (cov_wake),
    .delta      (cfg_delta),
    .cfg_valid  (cfg_valid),
    .read       (cov_read),
    .write      (cov_write),
    .subband    (cov_subband),
    .write_data (cov_write_data),
    .read_data  (cov_read_data),
    .ready      (cov_ready)
  );

  // port partitions
  ec_port u_port0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk0),
    .rx_rst_n         (rx_rst_n0),
    .tone_valid       (tone0_valid),
    .tone_ready       (tone0_ready),
    .tone_i           (tone0_i),
    .tone_q           (tone0_q),
    .tone_index       (tone0_index),
    .clean_valid      (clean0_valid),
    .clean_ready      (clean0_ready),
    .clean_i          (clean0_i),
    .clean_q          (clean0_q),
    .clean_index      (clean0_index),
    .ref_valid        (fanout_valid),
    .ref_data         (fanout_data),
    .ref_index        (fanout_index),
    .ref_update       (fanout_update),
    .ref_dropped      (engine_req_refused),
    .gain_valid       (engine_gain_valid),
    .gain_subband     (engine_gain_subband),
    .gain_beat        (engine_gain_beat),
    .gain_data        (engine_gain_data),
    .cfg_enable       (cfg_enable[0]),
    .cfg_adapt        (cfg_adapt[0]),
    .stat_ready       (port_ready[0]),
    .stat_uncancelled (port_uncancelled[0]),
    .stat_update      (port_update[0]),
    .stat_gain_drop   (port_gain_drop[0]),
    .stat_error_drop  (port_error_drop[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  ec_port u_port1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk1),
    .rx_rst_n         (rx_rst_n1),
    .tone_valid       (tone1_valid),
    .tone_ready       (tone1_ready),
    .tone_i           (tone1_i),
    .tone_q           (tone1_q),
    .tone_index       (tone1_index),
    .clean_valid      (clean1_valid),
    .clean_ready      (clean1_ready),
    .clean_i          (clean1_i),
    .clean_q          (clean1_q),
    .clean_index      (clean1_index),
    .ref_valid        (fanout_valid),
    .ref_data         (fanout_data),
    .ref_index        (fanout_index),
    .ref_update       (fanout_update),
    .ref_dropped      (engine_req_refused),
    .gain_valid       (engine_gain_valid),
    .gain_subband     (engine_gain_subband),
    .gain_beat        (engine_gain_beat),
    .gain_data        (engine_gain_data),
    .cfg_enable       (cfg_enable[1]),
    .cfg_adapt        (cfg_adapt[1]),
    .stat_ready       (port_ready[1]),
    .stat_uncancelled (port_uncancelled[1]),
    .stat_update      (port_update[1]),
    .stat_gain_drop   (port_gain_drop[1]),
    .stat_error_drop  (port_error_drop[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  ec_port u_port2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk2),
    .rx_rst_n         (rx_rst_n2),
    .tone_valid       (tone2_valid),
    .tone_ready       (tone2_ready),
    .tone_i           (tone2_i),
    .tone_q           (tone2_q),
    .tone_index       (tone2_index),
    .clean_valid      (clean2_valid),
    .clean_ready      (clean2_ready),
    .clean_i          (clean2_i),
    .clean_q          (clean2_q),
    .clean_index      (clean2_index),
    .ref_valid        (fanout_valid),
    .ref_data         (fanout_data),
    .ref_index        (fanout_index),
    .ref_update       (fanout_update),
    .ref_dropped      (engine_req_refused),
    .gain_valid       (engine_gain_valid),
    .gain_subband     (engine_gain_subband),
    .gain_beat        (engine_gain_beat),
    .gain_data        (engine_gain_data),
    .cfg_enable       (cfg_enable[2]),
    .cfg_adapt        (cfg_adapt[2]),
    .stat_ready       (port_ready[2]),
    .stat_uncancelled (port_uncancelled[2]),
    .stat_update      (port_update[2]),
    .stat_gain_drop   (port_gain_drop[2]),
    .stat_error_drop  (port_error_drop[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  ec_port u_port3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk3),
    .rx_rst_n         (rx_rst_n3),
    .tone_valid       (tone3_valid),
    .tone_ready       (tone3_ready),
    .tone_i           (tone3_i),
    .tone_q           (tone3_q),
    .tone_index       (tone3_index),
    .clean_valid      (clean3_valid),
    .clean_ready      (clean3_ready),
    .clean_i          (clean3_i),
    .clean_q          (clean3_q),
    .clean_index      (clean3_index),
    .ref_valid        (fanout_valid),
    .ref_data         (fanout_data),
    .ref_index        (fanout_index),
    .ref_update       (fanout_update),
    .ref_dropped      (engine_req_refused),
    .gain_valid       (engine_gain_valid),
    .gain_subband     (engine_gain_subband),
    .gain_beat        (engine_gain_beat),
    .gain_data        (engine_gain_data),
    .cfg_enable       (cfg_enable[3]),
    .cfg_adapt        (cfg_adapt[3]),
    .stat_ready       (port_ready[3]),
    .stat_uncancelled (port_uncancelled[3]),
    .stat_update      (port_update[3]),
    .stat_gain_drop   (port_gain_drop[3]),
    .stat_error_drop  (port_error_drop[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // the top's own chains are stitched after placement
  assign scan_out[19:16] = 4'b0000;

endmodule
