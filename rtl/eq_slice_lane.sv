module eq_slice_lane
  import eq_pkg::*;
(
  input  logic                                      clk,
  input  logic [LINEAR_TAPS*SAMPLE_W-1:0]           sample,
  input  logic [LINEAR_TAPS*COEF_W-1:0]             linear_coef,
  input  logic [GROUP_TERMS*GROUP_W-1:0]            group_term,
  input  logic [ABS_TERMS*ABS_W-1:0]                abs_term,
  input  logic [(GROUP_TERMS+ABS_TERMS)*COEF_W-1:0] nonlinear_coef,
  input  logic                                      train_bit,
  input  logic [TARGET_W-1:0]                       target,
  input  logic [SHIFT_W-1:0]                        soft_shift,
  output logic [SOFT_W-1:0]                         soft_value,
  output logic                                      error_negative
);

  localparam int SUM_W = Y_W + 1;
  localparam int LINEAR_PRODUCT_W = COEF_W + SAMPLE_W;
  localparam int GROUP_PRODUCT_W = COEF_W + GROUP_W;
  localparam int ABS_PRODUCT_W = COEF_W + ABS_W;
  localparam logic signed [SUM_W-1:0] SOFT_MAX = SUM_W'((1 << (SOFT_W - 1)) - 1);
  localparam logic signed [SUM_W-1:0] SOFT_MIN = -SUM_W'(1 << (SOFT_W - 1));

  logic signed [SAMPLE_W-1:0] x [LINEAR_TAPS];
  logic signed [COEF_W-1:0]   h1 [LINEAR_TAPS];
  logic signed [GROUP_W-1:0]  p [GROUP_TERMS];
  logic signed [COEF_W-1:0]   h2 [GROUP_TERMS];
  logic        [ABS_W-1:0]    magnitude [ABS_TERMS];
  logic signed [COEF_W-1:0]   g [ABS_TERMS];

  logic [LINEAR_TAPS-1:0][LINEAR_PRODUCT_W-1:0] linear_s3;
  logic [LINEAR_TAPS-1:0][LINEAR_PRODUCT_W-1:0] linear_s4;
  logic [GROUP_TERMS-1:0][GROUP_PRODUCT_W-1:0]  group_s4;
  logic [ABS_TERMS-1:0][ABS_PRODUCT_W-1:0]      abs_s4;

  logic [COEFS*SUM_W-1:0] term;
  logic [SUM_W-1:0]       tree_sum;
  logic [SUM_W-1:0]       tree_carry;
  logic [SUM_W-1:0]       sum_s5;
  logic [SUM_W-1:0]       carry_s5;

  logic signed [SUM_W-1:0] y;
  logic signed [SUM_W-1:0] shifted;
  logic        [SUM_W-1:0] target_term;
  logic        [SUM_W-1:0] error_sum;
  logic        [SUM_W-1:0] error_carry;
  logic signed [SUM_W-1:0] error;
  logic        [SOFT_W-1:0] soft_next;

  for (genvar tap = 0; tap < LINEAR_TAPS; tap++) begin : g_linear
    assign x[tap] = sample[tap*SAMPLE_W +: SAMPLE_W];
    assign h1[tap] = linear_coef[tap*COEF_W +: COEF_W];
  end

  for (genvar index = 0; index < GROUP_TERMS; index++) begin : g_group
    assign p[index] = group_term[index*GROUP_W +: GROUP_W];
    assign h2[index] = nonlinear_coef[index*COEF_W +: COEF_W];
  end

  for (genvar index = 0; index < ABS_TERMS; index++) begin : g_abs
    assign magnitude[index] = abs_term[index*ABS_W +: ABS_W];
    assign g[index] = nonlinear_coef[(GROUP_TERMS+index)*COEF_W +: COEF_W];
  end

  // S3 linear products
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < LINEAR_TAPS; tap++) begin
      linear_s3[tap] <= LINEAR_PRODUCT_W'(h1[tap] * x[tap]);
    end
  end

  // S4 grouped and absolute-value products
  always_ff @(posedge clk) begin
    linear_s4 <= linear_s3;
    for (int index = 0; index < GROUP_TERMS; index++) begin
      group_s4[index] <= GROUP_PRODUCT_W'(h2[index] * p[index]);
    end
    for (int index = 0; index < ABS_TERMS; index++) begin
      abs_s4[index] <= ABS_PRODUCT_W'(g[index] * signed'({1'b0, magnitude[index]}));
    end
  end

  // S5 carry-save sum of all terms
  for (genvar tap = 0; tap < LINEAR_TAPS; tap++) begin : g_linear_term
    assign term[tap*SUM_W +: SUM_W] = SUM_W'(signed'(linear_s4[tap]));
  end

  for (genvar index = 0; index < GROUP_TERMS; index++) begin : g_group_term
    assign term[(GROUP_BASE+index)*SUM_W +: SUM_W] = SUM_W'(signed'(group_s4[index]));
  end

  for (genvar index = 0; index < ABS_TERMS; index++) begin : g_abs_term
    assign term[(ABS_BASE+index)*SUM_W +: SUM_W] = SUM_W'(signed'(abs_s4[index]));
  end

  eq_slice_csa u_csa (
    .term  (term),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    sum_s5 <= tree_sum;
    carry_s5 <= tree_carry;
  end

  // S6 slicer
  assign y = sum_s5 + carry_s5;
  assign shifted = y >>> soft_shift;

  assign soft_next = (shifted > SOFT_MAX) ? SOFT_MAX[SOFT_W-1:0]
                   : (shifted < SOFT_MIN) ? SOFT_MIN[SOFT_W-1:0]
                   : shifted[SOFT_W-1:0];

  // error sign of y - A d, in parallel with the final add of y. the carry-in
  // of -A for a training bit of 1 goes into the carry vector's free low bit
  assign target_term = train_bit ? ~SUM_W'(target) : SUM_W'(target);
  assign error_sum = sum_s5 ^ carry_s5 ^ target_term;
  assign error_carry = ((sum_s5 & carry_s5) | (sum_s5 & target_term) | (carry_s5 & target_term)) << 1 | SUM_W'(train_bit);
  assign error = error_sum + error_carry;

  always_ff @(posedge clk) begin
    soft_value <= soft_next;
    error_negative <= error[SUM_W-1];
  end

endmodule
