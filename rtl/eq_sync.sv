module eq_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
