module eq_slice
  import eq_pkg::*;
(
  input  logic                            rx_fast,
  input  logic                            rx_slow,
  input  logic                            scan_clk,
  input  logic                            rx_rst_n,
  input  logic                            rate_sel,
  output logic                            rate_ack,
  input  logic [WINDOW_W-1:0]             win_sample,
  input  logic                            win_valid,
  input  logic [COEF_BUS_W-1:0]           coef_value,
  input  logic [SLICE_SYMBOLS-1:0]        train_symbol,
  input  logic                            train_en,
  input  logic [TARGET_W-1:0]             cfg_target,
  input  logic [SHIFT_W-1:0]              cfg_soft_shift,
  output logic [SLICE_SYMBOLS*SOFT_W-1:0] soft_value,
  output logic                            soft_valid,
  output logic [GRAD_BUS_W-1:0]           grad_sum,
  output logic                            grad_valid,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [1:0]                      scan_in,
  output logic [1:0]                      scan_out
);

  localparam int FIRST = LOOK_BACK - POST_TAPS;
  localparam int PASSED = WINDOW - FIRST;
  localparam int POINTS = SLICE_SYMBOLS + GROUP_TERMS - 1;
  localparam int LINEAR_COEF_W = LINEAR_TAPS * COEF_W;
  localparam int NONLINEAR_COEF_W = (GROUP_TERMS + ABS_TERMS) * COEF_W;

  logic clk;
  logic reset;
  logic datapath_clk;
  logic gradient_clk;

  logic [5:1] valid;
  logic       train_s4;
  logic       train_s5;
  logic       train_s6;

  logic [TARGET_W-1:0] target;
  logic [SHIFT_W-1:0]  soft_shift;

  logic [WINDOW_W-1:0]         window_s1;
  logic [COEF_BUS_W-1:0]       coef_e6;
  logic [SLICE_SYMBOLS-1:0]    train_symbol_s5;

  logic [PASSED*SAMPLE_W-1:0]               sample_s2;
  logic [POINTS*GROUP_W-1:0]                group_term_s3;
  logic [SLICE_SYMBOLS*ABS_TERMS*ABS_W-1:0] abs_term_s3;
  logic [SLICE_SYMBOLS-1:0]                 error_negative;

  // clock and reset
  eq_clock_mux u_clock_mux (
    .rx_fast   (rx_fast),
    .rx_slow   (rx_slow),
    .scan_clk  (scan_clk),
    .rate_sel  (rate_sel),
    .test_mode (test_mode),
    .clk_out   (clk),
    .rate_ack  (rate_ack)
  );

  eq_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rx_rst_n),
    .test_mode  (test_mode),
    .reset      (reset)
  );

  // valid and training pipelines. a training word that a reset has dropped
  // from the datapath is not reported
  assign train_s4 = train_en & valid[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      soft_valid <= 1'b0;
      train_s5 <= 1'b0;
      train_s6 <= 1'b0;
      grad_valid <= 1'b0;
    end else begin
      valid <= {valid[4:1], win_valid};
      soft_valid <= valid[5];
      train_s5 <= train_s4;
      train_s6 <= train_s5;
      grad_valid <= train_s6;
    end
  end

  always_ff @(posedge clk) begin
    target <= cfg_target;
    soft_shift <= cfg_soft_shift;
  end

  // clock gates. the datapath gate stays open until the last word has
  // reached stage 6, and the gradient gate while a training word is between
  // stage 5 and the gradient register
  eq_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (win_valid | (|valid)),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  eq_clock_gate u_gradient_gate (
    .clk       (clk),
    .enable    (train_s4 | train_s5 | train_s6),
    .scan_en   (scan_en),
    .gated_clk (gradient_clk)
  );

  // port registers. the grouped and absolute-value products are formed a
  // cycle after the linear ones, so they take a delayed copy of their
  // coefficients and every term of a word sees the same set
  always_ff @(posedge datapath_clk) begin
    window_s1 <= win_sample;
    coef_e6 <= coef_value;
  end

  always_ff @(posedge gradient_clk) begin
    train_symbol_s5 <= train_symbol;
  end

  // shared terms
  eq_slice_terms u_terms (
    .clk        (datapath_clk),
    .window     (window_s1),
    .sample     (sample_s2),
    .group_term (group_term_s3),
    .abs_term   (abs_term_s3)
  );

  // one lane per output symbol
  for (genvar symbol = 0; symbol < SLICE_SYMBOLS; symbol++) begin : g_lane
    logic [LINEAR_TAPS*SAMPLE_W-1:0] lane_sample;
    logic [GROUP_TERMS*GROUP_W-1:0]  lane_group_term;
    (* keep *) logic [NONLINEAR_COEF_W-1:0] lane_nonlinear_coef;

    // each lane takes its own copy of the delayed coefficients, which would
    // otherwise fan out to every lane's multipliers from one register
    always_ff @(posedge datapath_clk) begin
      lane_nonlinear_coef <= coef_e6[COEF_BUS_W-1:LINEAR_COEF_W];
    end

    for (genvar tap = 0; tap < LINEAR_TAPS; tap++) begin : g_tap
      assign lane_sample[tap*SAMPLE_W +: SAMPLE_W] = sample_s2[(LOOK_BACK+PRE_TAPS-FIRST+symbol-tap)*SAMPLE_W +: SAMPLE_W];
    end

    // h2 of index g multiplies p(n+1-g), which is point symbol+2-g
    for (genvar index = 0; index < GROUP_TERMS; index++) begin : g_group
      assign lane_group_term[index*GROUP_W +: GROUP_W] = group_term_s3[(symbol+2-index)*GROUP_W +: GROUP_W];
    end

    eq_slice_lane u_lane (
      .clk            (datapath_clk),
      .sample         (lane_sample),
      .linear_coef    (coef_e6[LINEAR_COEF_W-1:0]),
      .group_term     (lane_group_term),
      .abs_term       (abs_term_s3[symbol*ABS_TERMS*ABS_W +: ABS_TERMS*ABS_W]),
      .nonlinear_coef (lane_nonlinear_coef),
      .train_bit      (train_symbol_s5[symbol]),
      .target         (target),
      .soft_shift     (soft_shift),
      .soft_value     (soft_value[symbol*SOFT_W +: SOFT_W]),
      .error_negative (error_negative[symbol])
    );
  end

  eq_slice_gradient u_gradient (
    .datapath_clk   (datapath_clk),
    .gradient_clk   (gradient_clk),
    .sample         (sample_s2),
    .group_term     (group_term_s3),
    .error_negative (error_negative),
    .grad_sum       (grad_sum)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
