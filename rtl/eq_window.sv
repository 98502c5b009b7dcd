module eq_window
  import eq_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic [WORD_W-1:0]                  adc_sample,
  input  logic                               adc_burst,
  output logic [SLICES-1:0][WINDOW_W-1:0]    win_sample,
  output logic [SLICES-1:0]                  win_valid
);

  localparam int TAIL_W = LOOK_BACK * SAMPLE_W;
  localparam int AHEAD_W = LOOK_AHEAD * SAMPLE_W;
  localparam int STEP_W = SLICE_SYMBOLS * SAMPLE_W;

  logic [WORD_W-1:0]             word_t1;
  logic                          valid_t1;
  logic [WORD_W-1:0]             word_t2a;
  logic [TAIL_W-1:0]             tail_t2a;
  logic                          valid_t2a;
  logic [EXTENDED*SAMPLE_W-1:0]  extended;

  // capture
  always_ff @(posedge clk) begin
    word_t1 <= adc_sample;
  end

  // a word is accepted only when the reset was low in its own cycle and in
  // the next one, so the valid bit is cleared at both stages
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_t1 <= 1'b0;
      valid_t2a <= 1'b0;
    end else begin
      valid_t1 <= adc_burst;
      valid_t2a <= valid_t1;
    end
  end

  // word and the end of the word before it
  always_ff @(posedge clk) begin
    word_t2a <= word_t1;
    tail_t2a <= word_t2a[WORD_W-1 -: TAIL_W];
  end

  assign extended = {word_t1[AHEAD_W-1:0], word_t2a, tail_t2a};

  // one window register a slice. the copies are marked keep so that
  // synthesis does not merge the shared samples, because each is placed at
  // its slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    (* keep *) always_ff @(posedge clk) begin
      win_sample[slice] <= extended[slice*STEP_W +: WINDOW_W];
    end

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        win_valid[slice] <= 1'b0;
      end else begin
        win_valid[slice] <= valid_t2a;
      end
    end
  end

endmodule
