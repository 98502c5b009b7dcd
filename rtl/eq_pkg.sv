package eq_pkg;

  // sizing parameter, set from the first synthesis
  parameter int LINEAR_TAPS = 3;

  // stream
  parameter int SAMPLE_W = 6;
  parameter int SYMBOLS = 24;
  parameter int WORD_W = SYMBOLS * SAMPLE_W;
  parameter int SLICES = 4;
  parameter int SLICE_SYMBOLS = SYMBOLS / SLICES;
  parameter int SOFT_W = 5;

  // kernel
  parameter int PRE_TAPS = (LINEAR_TAPS - 1) / 2;
  parameter int POST_TAPS = LINEAR_TAPS / 2;
  parameter int GROUP_TERMS = 3;
  parameter int ABS_TERMS = 2;
  parameter int COEFS = LINEAR_TAPS + GROUP_TERMS + ABS_TERMS;
  parameter int GROUP_BASE = LINEAR_TAPS;
  parameter int ABS_BASE = LINEAR_TAPS + GROUP_TERMS;

  // sample window of one slice
  parameter int LOOK_BACK = (POST_TAPS > 3) ? POST_TAPS : 3;
  parameter int LOOK_AHEAD = (PRE_TAPS > 1) ? PRE_TAPS : 1;
  parameter int WINDOW = SLICE_SYMBOLS + LOOK_BACK + LOOK_AHEAD;
  parameter int WINDOW_W = WINDOW * SAMPLE_W;
  parameter int EXTENDED = SYMBOLS + LOOK_BACK + LOOK_AHEAD;

  // term widths
  parameter int SUM3_W = SAMPLE_W + 2;
  parameter int GROUP_W = SAMPLE_W + SUM3_W - 1;
  parameter int ABS_W = SAMPLE_W + 1;

  // coefficients and store row
  parameter int ROW_W = 128;
  parameter int COEF_W = (ROW_W / COEFS < 12) ? ROW_W / COEFS : 12;
  parameter int COEF_BUS_W = COEFS * COEF_W;
  parameter int ACC_W = 24;
  parameter int MU_W = 4;

  // equalizer output
  parameter int Y_W = GROUP_W + COEF_W + 1;
  parameter int SHIFT_W = 5;
  parameter int TARGET_W = 16;

  // gradient sums, one slice
  parameter int LINEAR_GRAD_W = SAMPLE_W + 3;
  parameter int GROUP_GRAD_W = GROUP_W + 3;
  parameter int ABS_GRAD_W = ABS_W + 3;
  parameter int GRAD_BUS_W = LINEAR_TAPS * LINEAR_GRAD_W + GROUP_TERMS * GROUP_GRAD_W + ABS_TERMS * ABS_GRAD_W;

  // onu store
  parameter int ONUS = 512;
  parameter int ONU_W = 9;
  parameter int PREAMBLE_W = 12;

endpackage
