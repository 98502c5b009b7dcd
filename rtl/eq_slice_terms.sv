module eq_slice_terms
  import eq_pkg::*;
(
  input  logic                                                     clk,
  input  logic [WINDOW_W-1:0]                                      window,
  output logic [(SLICE_SYMBOLS+POST_TAPS+LOOK_AHEAD)*SAMPLE_W-1:0] sample,
  output logic [(SLICE_SYMBOLS+GROUP_TERMS-1)*GROUP_W-1:0]         group_term,
  output logic [SLICE_SYMBOLS*ABS_TERMS*ABS_W-1:0]                 abs_term
);

  // window samples below FIRST feed only the neighbour sums
  localparam int FIRST = LOOK_BACK - POST_TAPS;
  localparam int PASSED = WINDOW - FIRST;
  localparam int POINTS = SLICE_SYMBOLS + GROUP_TERMS - 1;
  localparam int POINT_BASE = LOOK_BACK - 1;

  logic signed [SAMPLE_W-1:0] x [WINDOW];

  logic [PASSED-1:0][SAMPLE_W-1:0]               sample_s2;
  logic [POINTS-1:0][SUM3_W-1:0]                 neighbour_s2;
  logic [SLICE_SYMBOLS*ABS_TERMS-1:0][ABS_W-1:0] abs_s2;

  logic [POINTS-1:0][GROUP_W-1:0]                point_s3;
  logic [SLICE_SYMBOLS*ABS_TERMS-1:0][ABS_W-1:0] abs_s3;

  function automatic logic [ABS_W-1:0] magnitude(input logic signed [SAMPLE_W-1:0] first,
                                                 input logic signed [SAMPLE_W-1:0] second);
    logic signed [ABS_W-1:0] pair;
    pair = ABS_W'(first) + ABS_W'(second);
    return pair[ABS_W-1] ? ABS_W'(-pair) : pair;
  endfunction

  for (genvar index = 0; index < WINDOW; index++) begin : g_window
    assign x[index] = window[index*SAMPLE_W +: SAMPLE_W];
  end

  // S2 samples, neighbour sums and absolute values
  always_ff @(posedge clk) begin
    for (int index = 0; index < PASSED; index++) begin
      sample_s2[index] <= x[FIRST+index];
    end
    for (int point = 0; point < POINTS; point++) begin
      neighbour_s2[point] <= SUM3_W'(x[POINT_BASE+point]) + SUM3_W'(x[POINT_BASE+point-1]) + SUM3_W'(x[POINT_BASE+point-2]);
    end
    for (int symbol = 0; symbol < SLICE_SYMBOLS; symbol++) begin
      abs_s2[ABS_TERMS*symbol] <= magnitude(x[LOOK_BACK+symbol], x[LOOK_BACK+symbol-1]);
      abs_s2[ABS_TERMS*symbol+1] <= magnitude(x[LOOK_BACK+symbol+1], x[LOOK_BACK+symbol-1]);
    end
  end

  // S3 grouped regressors p(m), point 0 is p(6k-1)
  always_ff @(posedge clk) begin
    for (int point = 0; point < POINTS; point++) begin
      point_s3[point] <= GROUP_W'(signed'(sample_s2[POINT_BASE-FIRST+point]) * signed'(neighbour_s2[point]));
    end
    abs_s3 <= abs_s2;
  end

  assign sample = sample_s2;
  assign group_term = point_s3;
  assign abs_term = abs_s3;

endmodule
