module eq_sequencer
  import eq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   adc_burst,
  input  logic                   mac_burst_start,
  input  logic [ONU_W-1:0]       mac_onu_id,
  input  logic [PREAMBLE_W-1:0]  mac_preamble_len,

  output logic                   train_word,
  output logic                   train_first,
  output logic                   train_drop,
  input  logic                   train_busy,
  output logic                   load_set,
  output logic                   refresh,

  output logic                   writeback,
  output logic [ONU_W-1:0]       writeback_row,
  output logic                   shadow_request,
  output logic [ONU_W-1:0]       shadow_row,
  output logic                   shadow_cancel,
  input  logic                   shadow_done,

  output logic [10:0]            events_status,
  input  logic                   events_clear
);

  logic                   running_t1;
  logic                   burst_t1;
  logic                   announce_t1;
  logic [ONU_W-1:0]       onu_t1;
  logic [PREAMBLE_W-1:0]  length_t1;

  logic                   idle;
  logic                   pending;
  logic                   ready;
  logic [ONU_W-1:0]       pending_onu;
  logic [PREAMBLE_W-1:0]  pending_length;
  logic                   training;
  logic [PREAMBLE_W-1:0]  remaining;
  logic [ONU_W-1:0]       train_onu;
  logic [7:0]             unannounced_count;
  logic                   replaced;

  logic first;
  logic announced;
  logic take;
  logic unannounced;
  logic start;
  logic launch;
  logic settle;
  logic freeze;
  logic replace;

  // port registers. a transfer counts only if the reset was low in its own
  // cycle and in the next one, which is the cycle these registers are read
  always_ff @(posedge clk) begin
    if (reset) begin
      running_t1 <= 1'b0;
      burst_t1 <= 1'b0;
      announce_t1 <= 1'b0;
    end else begin
      running_t1 <= 1'b1;
      burst_t1 <= adc_burst;
      announce_t1 <= mac_burst_start;
    end
  end

  always_ff @(posedge clk) begin
    onu_t1 <= mac_onu_id;
    length_t1 <= mac_preamble_len;
  end

  // burst decode
  assign first = burst_t1 & idle;
  assign announced = pending & ready;
  assign take = first & announced;
  assign unannounced = first & ~announced;
  assign start = take & (pending_length != '0);
  assign launch = start | (training & burst_t1 & (remaining != '0));
  assign train_drop = training & ~burst_t1;
  assign settle = training & (remaining == '0) & ~train_word & ~train_busy;
  assign freeze = train_drop | settle;
  assign replace = announce_t1 & pending & ~first;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= running_t1 & ~burst_t1;
    end
  end

  // training control
  always_ff @(posedge clk) begin
    if (reset) begin
      training <= 1'b0;
      train_word <= 1'b0;
      train_first <= 1'b0;
      load_set <= 1'b0;
      writeback <= 1'b0;
    end else begin
      if (start) begin
        training <= 1'b1;
      end else if (freeze) begin
        training <= 1'b0;
      end
      train_word <= launch;
      train_first <= start;
      load_set <= take;
      writeback <= freeze;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= pending_length - 1'b1;
    end else if (launch) begin
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      train_onu <= pending_onu;
    end
  end

  assign writeback_row = train_onu;

  // pending announcement
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (announce_t1) begin
      pending <= 1'b1;
    end else if (first) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (announce_t1) begin
      pending_onu <= onu_t1;
      pending_length <= length_t1;
    end
  end

  // the frozen set is the newest value of the row, so a pending
  // announcement for the same ONU takes it in place of its own read. a new
  // announcement in the write-back cycle replaces the pending one, unless
  // that cycle is a first word, which takes the pending one first
  assign refresh = writeback & pending & (pending_onu == train_onu) & (~announce_t1 | first);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else if (announce_t1) begin
      ready <= 1'b0;
    end else if (shadow_done | refresh) begin
      ready <= 1'b1;
    end
  end

  // a first word that finds the row still being read drops the
  // announcement and runs unannounced
  assign shadow_request = announce_t1;
  assign shadow_row = onu_t1;
  assign shadow_cancel = announce_t1 | refresh | (first & pending & ~ready);

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      unannounced_count <= '0;
      replaced <= 1'b0;
    end else if (events_clear) begin
      unannounced_count <= {7'd0, unannounced};
      replaced <= replace;
    end else begin
      if (unannounced & (unannounced_count != 8'hFF)) begin
        unannounced_count <= unannounced_count + 1'b1;
      end
      if (replace) begin
        replaced <= 1'b1;
      end
    end
  end

  assign events_status = {pending, training, replaced, unannounced_count};

endmodule
