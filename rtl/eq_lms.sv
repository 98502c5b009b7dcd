module eq_lms
  import eq_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,

  input  logic [MU_W-1:0]                           cfg_mu_linear,
  input  logic [MU_W-1:0]                           cfg_mu_group,
  input  logic [MU_W-1:0]                           cfg_mu_abs,
  input  logic [14:0]                               cfg_prbs_seed,

  input  logic                                      train_word,
  input  logic                                      train_first,
  input  logic                                      train_drop,
  output logic                                      train_busy,
  input  logic                                      load_set,
  input  logic                                      refresh,
  input  logic                                      shadow_done,
  input  logic [COEF_BUS_W-1:0]                     shadow_data,
  output logic [COEF_BUS_W-1:0]                     active_set,

  input  logic [SLICES-1:0][GRAD_BUS_W-1:0]         grad_sum,
  input  logic [SLICES-1:0]                         grad_valid,
  output logic [SLICES-1:0][COEF_BUS_W-1:0]         coef_value,
  output logic [SLICES-1:0][SLICE_SYMBOLS-1:0]      train_symbol,
  output logic [SLICES-1:0]                         train_en
);

  localparam int STAGES = 10;
  localparam int SYMBOL_STAGE = 4;
  localparam int SUM_STAGE = 9;
  localparam int UPDATE_STAGE = 10;
  localparam int GROUP_OFFSET = LINEAR_TAPS * LINEAR_GRAD_W;
  localparam int ABS_OFFSET = GROUP_OFFSET + GROUP_TERMS * GROUP_GRAD_W;

  logic [STAGES:1]                    tag;
  logic [SYMBOL_STAGE:1]              first_tag;
  logic [14:0]                        prbs_state;
  logic [14:0]                        prbs_start;
  logic [SYMBOLS-1:0]                 symbol_bits;
  logic                               update;
  logic [COEF_BUS_W-1:0]              shadow;
  logic [SLICES-1:0][GRAD_BUS_W-1:0]  gradient_e2;
  logic                               gradient_clk;
  logic                               sum_clk;

  function automatic logic [SYMBOLS-1:0] prbs_bits(input logic [14:0] state);
    logic [14:0] register;
    register = state;
    for (int step = 0; step < SYMBOLS; step++) begin
      prbs_bits[step] = register[14] ^ register[13];
      register = {register[13:0], register[14] ^ register[13]};
    end
  endfunction

  function automatic logic [14:0] prbs_advance(input logic [14:0] state);
    logic [14:0] register;
    register = state;
    for (int step = 0; step < SYMBOLS; step++) begin
      register = {register[13:0], register[14] ^ register[13]};
    end
    return register;
  endfunction

  // training word tags, one a loop stage. the end of a burst in training
  // clears them, so that no gradient in flight is applied
  always_ff @(posedge clk) begin
    if (reset | train_drop) begin
      tag <= '0;
      first_tag <= '0;
    end else begin
      tag <= {tag[STAGES-1:1], train_word};
      first_tag <= {first_tag[SYMBOL_STAGE-1:1], train_first};
    end
  end

  assign train_busy = |tag[UPDATE_STAGE-1:1];
  assign update = tag[UPDATE_STAGE] & ~train_drop;

  // training symbols, restarted from the seed at the first word
  assign prbs_start = first_tag[SYMBOL_STAGE] ? cfg_prbs_seed : prbs_state;
  assign symbol_bits = prbs_bits(prbs_start);

  always_ff @(posedge clk) begin
    if (tag[SYMBOL_STAGE]) begin
      prbs_state <= prbs_advance(prbs_start);
    end
  end

  // shadow set
  always_ff @(posedge clk) begin
    if (reset) begin
      shadow <= '0;
    end else if (refresh) begin
      shadow <= active_set;
    end else if (shadow_done) begin
      shadow <= shadow_data;
    end
  end

  // slice-facing registers, one copy a slice. the copies are marked keep so
  // that synthesis does not merge them, because each is placed at its slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        train_en[slice] <= 1'b0;
      end else begin
        train_en[slice] <= tag[SYMBOL_STAGE];
      end
    end

    always_ff @(posedge clk) begin
      if (tag[SYMBOL_STAGE]) begin
        train_symbol[slice] <= symbol_bits[slice*SLICE_SYMBOLS +: SLICE_SYMBOLS];
      end
    end

    // E5
    (* keep *) always_ff @(posedge clk) begin
      coef_value[slice] <= active_set;
    end

    // E2
    always_ff @(posedge gradient_clk) begin
      gradient_e2[slice] <= grad_sum[slice];
    end
  end

  // gradient registers run only for training words. E2 loads when all four
  // slices flag their sums, which their train_en made from the same tag
  eq_clock_gate u_gradient_gate (
    .clk       (clk),
    .enable    (&grad_valid),
    .scan_en   (scan_en),
    .gated_clk (gradient_clk)
  );

  eq_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (tag[SUM_STAGE]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // E3 and E4, one coefficient each
  for (genvar index = 0; index < COEFS; index++) begin : g_coef
    localparam int WIDTH = (index < GROUP_BASE) ? LINEAR_GRAD_W : (index < ABS_BASE) ? GROUP_GRAD_W : ABS_GRAD_W;
    localparam int OFFSET = (index < GROUP_BASE) ? index * LINEAR_GRAD_W : (index < ABS_BASE) ? GROUP_OFFSET + (index - GROUP_BASE) * GROUP_GRAD_W : ABS_OFFSET + (index - ABS_BASE) * ABS_GRAD_W;
    localparam int STEP_W = WIDTH + 2;
    localparam int HIGH_W = ACC_W - STEP_W;

    logic signed [WIDTH-1:0]   part [SLICES];
    logic signed [STEP_W-1:0]  pair_low;
    logic signed [STEP_W-1:0]  pair_high;
    logic signed [STEP_W-1:0]  total;
    logic [MU_W-1:0]           mu;
    logic signed [STEP_W-1:0]  step_e3;
    logic [ACC_W-1:0]          acc;
    logic [STEP_W:0]           low;
    logic [HIGH_W-1:0]         high;
    logic [HIGH_W-1:0]         high_next;
    logic                      carry;
    logic                      adding;
    logic                      over;
    logic                      under;
    logic [ACC_W-1:0]          acc_next;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_part
      assign part[slice] = gradient_e2[slice][OFFSET +: WIDTH];
    end

    // adder tree
    assign pair_low = STEP_W'(part[0]) + STEP_W'(part[1]);
    assign pair_high = STEP_W'(part[2]) + STEP_W'(part[3]);
    assign total = pair_low + pair_high;

    assign mu = (index < GROUP_BASE) ? cfg_mu_linear : (index < ABS_BASE) ? cfg_mu_group : cfg_mu_abs;

    // the shift by mu is taken here to shorten the accumulator path
    always_ff @(posedge sum_clk) begin
      step_e3 <= total >>> mu;
    end

    // acc - step. the step is narrower than the accumulator, so the upper
    // part moves by one at most and is chosen by the carry of the lower part.
    // this keeps the adder and the saturation as short as the step
    assign low = {1'b0, acc[STEP_W-1:0]} + {1'b0, ~step_e3} + 1'b1;
    assign carry = low[STEP_W];
    assign high = acc[ACC_W-1:STEP_W];
    assign adding = step_e3[STEP_W-1];
    assign high_next = adding ? (carry ? high + 1'b1 : high) : (carry ? high : high - 1'b1);

    // saturation
    assign over = adding & carry & (high == {1'b0, {(HIGH_W-1){1'b1}}});
    assign under = ~adding & ~carry & (high == {1'b1, {(HIGH_W-1){1'b0}}});
    assign acc_next = over ? {1'b0, {(ACC_W-1){1'b1}}} : under ? {1'b1, {(ACC_W-1){1'b0}}} : {high_next, low[STEP_W-1:0]};

    always_ff @(posedge clk) begin
      if (reset) begin
        acc <= '0;
      end else if (load_set) begin
        acc <= {shadow[index*COEF_W +: COEF_W], {(ACC_W-COEF_W){1'b0}}};
      end else if (update) begin
        acc <= acc_next;
      end
    end

    assign active_set[index*COEF_W +: COEF_W] = acc[ACC_W-1 -: COEF_W];
  end

endmodule
