module eq_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic reset_n_sync;

  eq_sync u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (reset_n_sync)
  );

  // test bypass
  assign reset = test_mode ? ~reset_n_in : ~reset_n_sync;

endmodule
