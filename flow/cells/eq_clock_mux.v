module eq_clock_mux (
  input  logic rx_fast,
  input  logic rx_slow,
  input  logic scan_clk,
  input  logic rate_sel,
  input  logic test_mode,
  output logic clk_out,
  output logic rate_ack
);

  logic sel_in_fast;
  logic sel_in_slow;
  logic en_slow_in_fast;
  logic en_fast_in_slow;
  logic en_fast;
  logic en_slow;
  logic fast_leg;
  logic slow_leg;
  logic mux_out;
  logic test_mode_n;

  // select into each leg
  eq_sync u_fast_select_sync (
    .clk (rx_fast),
    .d   (rate_sel),
    .q   (sel_in_fast)
  );

  eq_sync u_slow_select_sync (
    .clk (rx_slow),
    .d   (rate_sel),
    .q   (sel_in_slow)
  );

  // other leg's enable
  eq_sync u_fast_other_sync (
    .clk (rx_fast),
    .d   (en_slow),
    .q   (en_slow_in_fast)
  );

  eq_sync u_slow_other_sync (
    .clk (rx_slow),
    .d   (en_fast),
    .q   (en_fast_in_slow)
  );

  // leg enables, no reset
  always_ff @(negedge rx_fast) begin
    en_fast <= ~sel_in_fast & ~en_slow_in_fast;
  end

  always_ff @(negedge rx_slow) begin
    en_slow <= sel_in_slow & ~en_fast_in_slow;
  end

  // output gates
  AND2x2_ASAP7_75t_L u_fast_and (
    .A (rx_fast),
    .B (en_fast),
    .Y (fast_leg)
  );

  AND2x2_ASAP7_75t_L u_slow_and (
    .A (rx_slow),
    .B (en_slow),
    .Y (slow_leg)
  );

  OR2x2_ASAP7_75t_L u_rate_or (
    .A (fast_leg),
    .B (slow_leg),
    .Y (mux_out)
  );

  // the kit has no two-input mux, so the test mux is an and-or with its
  // own inverter on the select
  INVx2_ASAP7_75t_L u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_test_mux (
    .A1 (mux_out),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

  assign rate_ack = en_slow;

endmodule
