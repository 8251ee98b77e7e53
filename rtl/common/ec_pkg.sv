package ec_pkg;

  // word lengths
  localparam int TONE_WIDTH = 24;
  localparam int INDEX_WIDTH = 12;
  localparam int REF_WIDTH = 12;
  localparam int COEF_WIDTH = 14;
  localparam int COEF_FRAC = COEF_WIDTH - 13;
  localparam int GAIN_WIDTH = 24;
  localparam int COV_WIDTH = 24;

  // symbol structure
  localparam int TONES = 4096;
  localparam int SUBBANDS = 512;
  localparam int SUBBAND_WIDTH = 9;
  localparam int REF_ENTRIES = 16;

endpackage
