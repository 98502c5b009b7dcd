module eq_slice_gradient
  import eq_pkg::*;
(
  input  logic                                                     datapath_clk,
  input  logic                                                     gradient_clk,
  input  logic [(SLICE_SYMBOLS+POST_TAPS+LOOK_AHEAD)*SAMPLE_W-1:0] sample,
  input  logic [(SLICE_SYMBOLS+GROUP_TERMS-1)*GROUP_W-1:0]         group_term,
  input  logic [SLICE_SYMBOLS-1:0]                                 error_negative,
  output logic [GRAD_BUS_W-1:0]                                    grad_sum
);

  localparam int FIRST = LOOK_BACK - POST_TAPS;
  localparam int PASSED = WINDOW - FIRST;
  localparam int POINTS = SLICE_SYMBOLS + GROUP_TERMS - 1;
  localparam int GROUP_FIELD_BASE = LINEAR_TAPS * LINEAR_GRAD_W;
  localparam int ABS_FIELD_BASE = GROUP_FIELD_BASE + GROUP_TERMS * GROUP_GRAD_W;

  logic [PASSED-1:0][SAMPLE_W-1:0]               sample_s3;
  logic [PASSED-1:0][SAMPLE_W-1:0]               sample_s4;
  logic [PASSED-1:0][SAMPLE_W-1:0]               sample_s5;
  logic [PASSED-1:0][SAMPLE_W-1:0]               sample_s6;
  logic [POINTS-1:0][GROUP_W-1:0]                point_s4;
  logic [POINTS-1:0][GROUP_W-1:0]                point_s5;
  logic [POINTS-1:0][GROUP_W-1:0]                point_s6;
  logic [SLICE_SYMBOLS*ABS_TERMS-1:0][ABS_W-1:0] abs_s6;

  logic signed [LINEAR_GRAD_W-1:0] linear_sum [LINEAR_TAPS];
  logic signed [GROUP_GRAD_W-1:0]  group_sum [GROUP_TERMS];
  logic signed [ABS_GRAD_W-1:0]    abs_sum [ABS_TERMS];
  logic        [LINEAR_GRAD_W-1:0] negative_count;
  logic signed [LINEAR_GRAD_W-1:0] linear_phi;
  logic signed [GROUP_GRAD_W-1:0]  group_phi;
  logic signed [ABS_GRAD_W-1:0]    abs_phi;

  function automatic logic [ABS_W-1:0] magnitude(input logic signed [SAMPLE_W-1:0] first,
                                                 input logic signed [SAMPLE_W-1:0] second);
    logic signed [ABS_W-1:0] pair;
    pair = ABS_W'(first) + ABS_W'(second);
    return pair[ABS_W-1] ? ABS_W'(-pair) : pair;
  endfunction

  // regressors follow the word until its error sign is known. the
  // absolute values are formed again from the samples, which is cheaper
  // than carrying them
  always_ff @(posedge datapath_clk) begin
    sample_s3 <= sample;
    sample_s4 <= sample_s3;
    point_s4 <= group_term;
  end

  always_ff @(posedge gradient_clk) begin
    sample_s5 <= sample_s4;
    point_s5 <= point_s4;
    sample_s6 <= sample_s5;
    point_s6 <= point_s5;
    for (int symbol = 0; symbol < SLICE_SYMBOLS; symbol++) begin
      abs_s6[ABS_TERMS*symbol] <= magnitude(sample_s5[LOOK_BACK-FIRST+symbol], sample_s5[LOOK_BACK-FIRST+symbol-1]);
      abs_s6[ABS_TERMS*symbol+1] <= magnitude(sample_s5[LOOK_BACK-FIRST+symbol+1], sample_s5[LOOK_BACK-FIRST+symbol-1]);
    end
  end

  // sums of s phi. a negative sign takes the ones' complement of phi, and
  // the missing ones of all such terms are added once as a count
  always_comb begin
    negative_count = '0;
    for (int symbol = 0; symbol < SLICE_SYMBOLS; symbol++) begin
      negative_count = negative_count + LINEAR_GRAD_W'(error_negative[symbol]);
    end

    for (int tap = 0; tap < LINEAR_TAPS; tap++) begin
      linear_sum[tap] = negative_count;
      for (int symbol = 0; symbol < SLICE_SYMBOLS; symbol++) begin
        linear_phi = LINEAR_GRAD_W'(signed'(sample_s6[LOOK_BACK+PRE_TAPS-FIRST+symbol-tap]));
        linear_sum[tap] = linear_sum[tap] + (error_negative[symbol] ? ~linear_phi : linear_phi);
      end
    end

    for (int index = 0; index < GROUP_TERMS; index++) begin
      group_sum[index] = GROUP_GRAD_W'(negative_count);
      for (int symbol = 0; symbol < SLICE_SYMBOLS; symbol++) begin
        group_phi = GROUP_GRAD_W'(signed'(point_s6[symbol+2-index]));
        group_sum[index] = group_sum[index] + (error_negative[symbol] ? ~group_phi : group_phi);
      end
    end

    for (int index = 0; index < ABS_TERMS; index++) begin
      abs_sum[index] = ABS_GRAD_W'(negative_count);
      for (int symbol = 0; symbol < SLICE_SYMBOLS; symbol++) begin
        abs_phi = ABS_GRAD_W'(abs_s6[ABS_TERMS*symbol+index]);
        abs_sum[index] = abs_sum[index] + (error_negative[symbol] ? ~abs_phi : abs_phi);
      end
    end
  end

  // gradient port register
  always_ff @(posedge gradient_clk) begin
    for (int tap = 0; tap < LINEAR_TAPS; tap++) begin
      grad_sum[tap*LINEAR_GRAD_W +: LINEAR_GRAD_W] <= linear_sum[tap];
    end
    for (int index = 0; index < GROUP_TERMS; index++) begin
      grad_sum[GROUP_FIELD_BASE+index*GROUP_GRAD_W +: GROUP_GRAD_W] <= group_sum[index];
    end
    for (int index = 0; index < ABS_TERMS; index++) begin
      grad_sum[ABS_FIELD_BASE+index*ABS_GRAD_W +: ABS_GRAD_W] <= abs_sum[index];
    end
  end

endmodule
