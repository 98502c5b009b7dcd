module eq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_low;

  // a falling-edge flop stands in for the latch of the kit's icg, so that
  // every simulator sees the enable settled before the rising edge
  always_ff @(negedge clk) begin
    enable_low <= enable | scan_en;
  end

  assign gated_clk = clk & enable_low;

endmodule
