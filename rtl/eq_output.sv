module eq_output
  import eq_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic [SLICES-1:0][SLICE_SYMBOLS*SOFT_W-1:0]   soft_value,
  input  logic [SLICES-1:0]                             soft_valid,
  output logic [SYMBOLS*SOFT_W-1:0]                     ldpc_soft,
  output logic                                          ldpc_valid
);

  logic word_valid;

  assign word_valid = &soft_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      ldpc_valid <= 1'b0;
    end else begin
      ldpc_valid <= word_valid;
    end
  end

  // the soft values are zero whenever the valid is low, after a reset too
  always_ff @(posedge clk) begin
    if (word_valid & ~reset) begin
      ldpc_soft <= soft_value;
    end else begin
      ldpc_soft <= '0;
    end
  end

endmodule
