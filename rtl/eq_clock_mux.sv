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
  logic mux_out;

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

  // the enables have no reset, so that a reset never changes the leg. from
  // an unknown start they settle within a few cycles once rate_sel is known
  always_ff @(negedge rx_fast) begin
    en_fast <= ~sel_in_fast & ~en_slow_in_fast;
  end

  always_ff @(negedge rx_slow) begin
    en_slow <= sel_in_slow & ~en_fast_in_slow;
  end

  assign mux_out = (rx_fast & en_fast) | (rx_slow & en_slow);

  // test mux
  assign clk_out = test_mode ? scan_clk : mux_out;

  assign rate_ack = en_slow;

endmodule
