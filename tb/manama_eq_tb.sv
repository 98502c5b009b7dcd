`timescale 1ns/1ps

module manama_eq_tb;

  import eq_pkg::*;

  localparam int MAX_LINES = 1 << 16;
  localparam int MAX_OPS = 1 << 12;
  localparam int LATENCY = 10;
  localparam int HISTORY = 64;
  localparam int MAX_FAILURES = 10;
  localparam int AHB_WAIT_LIMIT = 400;
  localparam int ROW_BITS = COEFS * COEF_W;
  localparam logic [127:0] ROW_MASK = (128'd1 << ROW_BITS) - 128'd1;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_RATE = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_EVENTS = 16'h000C;
  localparam logic [15:0] ADDR_TRAIN_CFG = 16'h0010;
  localparam logic [15:0] ADDR_SOFT_CFG = 16'h0014;
  localparam logic [15:0] ADDR_PRBS_SEED = 16'h0018;
  localparam logic [15:0] ADDR_IRQ = 16'h001C;

  // bench timing
  localparam real RX_DRIVE_NS = 0.1;
  localparam real RX_SAMPLE_NS = 0.1;
  localparam real HCLK_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.371;
  localparam real H_DRIVE_NS = 0.3;
  localparam real H_SAMPLE_NS = 0.2;
  localparam real SCAN_NS = 10.0;

  // ports
  logic rx_fast = 1'b0;
  logic rx_slow = 1'b0;
  logic scan_clk = 1'b0;
  logic hclk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic [143:0] adc_sample = '0;
  logic adc_burst = 1'b0;
  logic mac_burst_start = 1'b0;
  logic [8:0] mac_onu_id = '0;
  logic [11:0] mac_preamble_len = '0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  wire [119:0] ldpc_soft;
  wire ldpc_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  manama_eq dut (
    .rx_fast(rx_fast),
    .rx_slow(rx_slow),
    .scan_clk(scan_clk),
    .rx_rst_n(rx_rst_n),
    .adc_sample(adc_sample),
    .adc_burst(adc_burst),
    .mac_burst_start(mac_burst_start),
    .mac_onu_id(mac_onu_id),
    .mac_preamble_len(mac_preamble_len),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .ldpc_soft(ldpc_soft),
    .ldpc_valid(ldpc_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection
  string test_name = "workload";
  string rate_name = "25g";
  string cases_dir = "";
  bit slow_rate = 1'b0;
  real period_ns = 0.9645;

  // test mode runs the rx and AHB sides on scan_clk, with the reset synchronizers bypassed
  bit test_clocking = 1'b0;
  bit run_started = 1'b0;
  int reset_sync_cycles = 2;
  realtime ahb_period_ns = HCLK_NS;
  wire ahb_clock = test_clocking ? scan_clk : hclk;

  // failures
  int errors = 0;
  realtime deadline_ns = 20000.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_FAILURES) $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    if (errors == MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures", errors);
      $finish;
    end
  endfunction

  // $finish ends the run only after the current time step, so the caller is held here
  task automatic abort_run(string message);
    fail(message);
    $display("BENCH FAIL: run aborted");
    $finish;
    forever #(1000.0);
  endtask

  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic void report(string name, string detail, bit passed);
    string verdict;
    verdict = pick(passed, "ok", "FAILED");
    $display("CHECK %s: %s: %s", name, detail, verdict);
    if (!passed) fail({"check ", name});
  endfunction

  initial begin : watchdog
    forever begin
      #(100.0);
      if ($realtime > deadline_ns) begin
        $display("BENCH FAIL: watchdog expired at %0.1f ns", $realtime);
        $finish;
      end
    end
  end

  // clocks
  initial begin : rx_clocks
    longint half;
    half = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      half++;
      #(half * period_ns / 2.0 - $realtime);
      if (test_clocking) continue;
      if (half % 2 == 1) begin
        rx_fast = 1'b1;
        rx_slow = ~rx_slow;
      end else begin
        rx_fast = 1'b0;
      end
    end
  end

  initial begin : fabric_clock
    #(HCLK_PHASE_NS);
    forever begin
      if (!test_clocking) hclk = 1'b1;
      #(HCLK_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_NS / 2.0);
    end
  end

  initial begin : shift_clock
    forever begin
      #(SCAN_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // edges of the functional clocks, which the test mode run keeps stopped
  longint rx_fast_edges = 0;
  longint rx_slow_edges = 0;
  longint hclk_edges = 0;
  always @(posedge rx_fast) rx_fast_edges++;
  always @(posedge rx_slow) rx_slow_edges++;
  always @(posedge hclk) hclk_edges++;

  // rx stimulus state
  bit bench_slow = 1'b0;
  longint rx_cycle = 0;
  bit use_vectors = 1'b0;
  bit stream_request = 1'b0;
  bit stream_running = 1'b0;
  bit stream_done = 1'b0;
  int stream_index = 0;
  int stream_length = 0;
  logic [167:0] hold_line = '0;
  logic [15:0] rst_history = '0;
  bit rx_defined = 1'b0;
  bit power_up_done = 1'b0;
  longint first_reset_cycle = -1;

  bit rx_reset_ended = 1'b0;
  logic [31:0] snooped_train_cfg = '0;
  realtime rx_fell_ns = -1.0;
  realtime rx_rose_ns = -1.0;

  always @(negedge rx_rst_n) rx_fell_ns = $realtime;
  always @(posedge rx_rst_n) rx_rose_ns = $realtime;

  // vectors
  logic [171:0] stim [MAX_LINES];
  logic [127:0] expected_lines [MAX_LINES];
  logic [120:0] port_lines [MAX_LINES];
  logic [163:0] ahb_ops [MAX_OPS];
  logic [31:0] length_line [1];
  int op_count = 0;

  // generated traffic
  bit gen_rst_n = 1'b0;
  longint rx_pulse_cycle = -1;
  longint rx_low_from = -1;
  longint rx_low_until = -1;
  bit gen_traffic = 1'b0;
  int gen_count = 0;
  bit gen_announce = 1'b0;
  logic [8:0] gen_onu = '0;
  logic [11:0] gen_preamble = '0;
  logic [31:0] gen_random = 32'h1234_5678;
  bit gen_checking = 1'b0;

  // reference of generated traffic
  logic [127:0] store_model [ONUS];
  logic [127:0] model_set = '0;
  bit model_pending = 1'b0;
  logic [8:0] model_pending_onu = '0;
  int model_unannounced = 0;
  int model_shift = 0;
  logic [143:0] hist_word [HISTORY];
  bit hist_burst [HISTORY];
  bit hist_valid [HISTORY];
  logic [127:0] hist_set [HISTORY];
  bit hist_output_valid [HISTORY];

  // statistics
  longint compared_cycles = 0;
  longint compared_valid = 0;
  longint rx_mismatches = 0;
  longint r13_failures = 0;
  longint reset_valid_failures = 0;
  longint scan_failures = 0;
  longint soft_count [32];
  longint in_words = 0;
  longint out_words = 0;
  bit valid_in_previous = 1'b0;
  bit valid_out_previous = 1'b0;
  int burst_starts [$];
  int latency_first = -1;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_unpaired = 0;

  // training symbols of the first trained burst, for the error trend
  localparam int TREND_BLOCK = 50;
  localparam int TREND_BLOCKS = 64;
  int training_first_word = -1;
  int training_preamble = 0;
  int training_target = 0;
  int training_shift = 0;
  bit training_bits [$];
  longint trend_error [TREND_BLOCKS];
  int trend_words [TREND_BLOCKS];

  function automatic int training_level(int word, int symbol);
    longint level;
    level = training_bits[24 * word + symbol] ? training_target : -training_target;
    level = level >>> training_shift;
    if (level > 15) return 15;
    if (level < -16) return -16;
    return int'(level);
  endfunction

  // kernel
  function automatic int sample_of(logic [143:0] word, int index);
    return int'($signed(word[6 * index +: 6]));
  endfunction

  function automatic longint coef_of(logic [127:0] row, int index);
    logic signed [COEF_W-1:0] value;
    value = row[COEF_W * index +: COEF_W];
    return longint'(value);
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic logic [4:0] sat5(longint value);
    if (value > 15) return 5'd15;
    if (value < -16) return 5'h10;
    return value[4:0];
  endfunction

  function automatic logic [119:0] equalize(logic [143:0] previous_word, logic [143:0] word,
                                            logic [143:0] next_word, logic [127:0] row, int shift);
    int x [72];
    logic [119:0] decisions;
    for (int i = 0; i < 24; i++) begin
      x[i] = sample_of(previous_word, i);
      x[24 + i] = sample_of(word, i);
      x[48 + i] = sample_of(next_word, i);
    end
    for (int j = 0; j < 24; j++) begin
      int n;
      longint y;
      n = 24 + j;
      y = 0;
      for (int i = 0; i < LINEAR_TAPS; i++) y += coef_of(row, i) * longint'(x[n + PRE_TAPS - i]);
      for (int g = 0; g < GROUP_TERMS; g++) begin
        int m;
        m = n + 1 - g;
        y += coef_of(row, GROUP_BASE + g) * longint'(x[m] * (x[m] + x[m - 1] + x[m - 2]));
      end
      y += coef_of(row, ABS_BASE) * longint'(magnitude(x[n] + x[n - 1]));
      y += coef_of(row, ABS_BASE + 1) * longint'(magnitude(x[n + 1] + x[n - 1]));
      decisions[5 * j +: 5] = sat5(y >>> shift);
    end
    return decisions;
  endfunction

  function automatic int soft_symbol(logic [119:0] decisions, int index);
    return int'($signed(decisions[5 * index +: 5]));
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // rx cycle loop
  task automatic drive_rx();
    logic [167:0] line;
    logic [159:0] samples;
    int slot;
    bit accepted, accepted_previous, valid, first_word;
    if (use_vectors) begin
      if (stream_request && !stream_running && !stream_done) begin
        stream_running = 1'b1;
        stream_index = 0;
      end
      if (stream_running) line = stim[stream_index][167:0];
      else if (stream_done) line = hold_line;
      else line = {stim[0][167:166], 1'b0, stim[0][164:0]};
    end else begin
      line = '0;
      line[167] = gen_rst_n && rx_cycle != rx_pulse_cycle && !(rx_cycle >= rx_low_from && rx_cycle < rx_low_until);
      line[166] = gen_traffic && (gen_count % 40 >= 10);
      if (gen_traffic) gen_count++;
      else gen_count = 0;
      if (gen_announce) begin
        line[165] = 1'b1;
        line[164:156] = gen_onu;
        line[155:144] = gen_preamble;
        gen_announce = 1'b0;
      end
      for (int i = 0; i < 5; i++) begin
        gen_random = next_random(gen_random);
        samples[32 * i +: 32] = gen_random;
      end
      line[143:0] = samples[143:0];
    end

    rx_rst_n = line[167];
    adc_burst = line[166];
    mac_burst_start = line[165];
    mac_onu_id = line[164:156];
    mac_preamble_len = line[155:144];
    adc_sample = line[143:0];

    rst_history = {rst_history[14:0], line[167]};
    if (!line[167] && first_reset_cycle < 0) first_reset_cycle = rx_cycle;
    if (reset_sync_cycles == 0) begin
      accepted = rst_history[0];
      accepted_previous = rst_history[1];
    end else begin
      accepted = rst_history[1] && rst_history[2];
      accepted_previous = rst_history[2] && rst_history[3];
    end
    valid = line[166] && accepted;

    if (use_vectors && stream_running) begin
      if (line[167] && !rst_history[1] && stream_index > 20) rx_reset_ended = 1'b1;
      if (valid && stream_index + LATENCY < stream_length) in_words++;
      if (valid && !valid_in_previous) burst_starts.push_back(stream_index);
    end
    valid_in_previous = valid;

    // reference state of generated traffic
    slot = int'(rx_cycle % HISTORY);
    first_word = valid && accepted_previous && !hist_burst[(slot + HISTORY - 1) % HISTORY];
    if (!line[167]) begin
      model_set = '0;
      model_pending = 1'b0;
      model_unannounced = 0;
    end else begin
      if (first_word) begin
        if (model_pending) begin
          model_set = store_model[model_pending_onu];
          model_pending = 1'b0;
        end else begin
          model_unannounced++;
        end
      end
      if (line[165] && accepted) begin
        model_pending = 1'b1;
        model_pending_onu = line[164:156];
      end
    end
    hist_word[slot] = line[143:0];
    hist_burst[slot] = line[166];
    hist_valid[slot] = valid;
    hist_set[slot] = model_set;
  endtask

  // rx_rst_n low in any cycle from first to last cycles before the current one
  function automatic bit rx_low_within(int first, int last);
    for (int i = first; i <= last; i++)
      if (!rst_history[i]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_rx();
    logic [127:0] expected;
    logic [119:0] expected_soft;
    bit expected_valid;
    int slot, word_slot;

    if (power_up_done && first_reset_cycle >= 0 && rx_cycle >= first_reset_cycle + 3) rx_defined = 1'b1;

    if (rx_defined) begin
      if (scan_out !== 8'h00) begin
        scan_failures++;
        fail($sformatf("rx cycle %0d: scan_out expected 00, got %h", rx_cycle, scan_out));
      end
      if (ldpc_valid !== 1'b1 && ldpc_soft !== '0) begin
        r13_failures++;
        fail($sformatf("rx cycle %0d: ldpc_soft expected 0 while ldpc_valid is low, got %h", rx_cycle, ldpc_soft));
      end
      if (ldpc_valid !== 1'b0 && rx_low_within(1 + reset_sync_cycles, LATENCY + reset_sync_cycles)) begin
        reset_valid_failures++;
        fail($sformatf("rx cycle %0d: ldpc_valid expected low after rx_rst_n was low within %0d to %0d cycles before",
                       rx_cycle, 1 + reset_sync_cycles, LATENCY + reset_sync_cycles));
      end
    end

    if (use_vectors && stream_running) begin
      expected = expected_lines[stream_index];
      if (expected[121]) begin
        compared_cycles++;
        if (ldpc_valid !== expected[120] || ldpc_soft !== expected[119:0]) begin
          rx_mismatches++;
          fail($sformatf("stream cycle %0d: ldpc_valid/ldpc_soft expected %b/%h, got %b/%h",
                         stream_index, expected[120], expected[119:0], ldpc_valid, ldpc_soft));
        end
        if (ldpc_valid === 1'b1 && training_preamble > 0 && latency_first > 0) begin
          int word;
          word = stream_index - latency_first - training_first_word;
          if (word >= 0 && word < training_preamble && word / TREND_BLOCK < TREND_BLOCKS) begin
            for (int i = 0; i < 24; i++) begin
              trend_error[word / TREND_BLOCK] += magnitude(soft_symbol(ldpc_soft, i) - training_level(word, i));
            end
            trend_words[word / TREND_BLOCK]++;
          end
        end
        if (ldpc_valid === 1'b1) begin
          out_words++;
          compared_valid++;
          for (int i = 0; i < 24; i++) soft_count[soft_symbol(ldpc_soft, i) + 16]++;
          if (!valid_out_previous) begin
            if (burst_starts.size() > 0) begin
              int latency;
              latency = stream_index - burst_starts.pop_front();
              if (latency_first < 0) latency_first = latency;
              if (latency < latency_min) latency_min = latency;
              if (latency > latency_max) latency_max = latency;
            end else begin
              latency_unpaired++;
            end
          end
        end
        valid_out_previous = (ldpc_valid === 1'b1);
      end
      port_lines[stream_index] = {ldpc_valid === 1'b1, ldpc_soft};
      stream_index++;
      if (stream_index == stream_length) begin
        stream_running = 1'b0;
        stream_done = 1'b1;
      end
    end

    if (!use_vectors && gen_checking && rx_cycle > LATENCY + 1) begin
      slot = int'(rx_cycle % HISTORY);
      word_slot = (slot + HISTORY - LATENCY) % HISTORY;
      expected_valid = hist_valid[word_slot] && !rx_low_within(1 + reset_sync_cycles, LATENCY);
      expected_soft = '0;
      if (expected_valid)
        expected_soft = equalize(hist_word[(word_slot + HISTORY - 1) % HISTORY], hist_word[word_slot],
                                 hist_word[(word_slot + 1) % HISTORY], hist_set[word_slot], model_shift);
      compared_cycles++;
      if (ldpc_valid !== expected_valid || ldpc_soft !== expected_soft) begin
        rx_mismatches++;
        fail($sformatf("rx cycle %0d (word of cycle %0d): ldpc_valid/ldpc_soft expected %b/%h, got %b/%h",
                       rx_cycle, rx_cycle - LATENCY, expected_valid, expected_soft, ldpc_valid, ldpc_soft));
      end
      if (expected_valid) begin
        compared_valid++;
        for (int i = 0; i < 24; i++) soft_count[soft_symbol(expected_soft, i) + 16]++;
      end
    end

    hist_output_valid[int'(rx_cycle % HISTORY)] = (ldpc_valid === 1'b1);
  endtask

  initial begin : rx_loop
    realtime cycle_ns;
    for (int i = 0; i < 32; i++) soft_count[i] = 0;
    for (int i = 0; i < HISTORY; i++) begin
      hist_word[i] = '0;
      hist_burst[i] = 1'b0;
      hist_valid[i] = 1'b0;
      hist_set[i] = '0;
      hist_output_valid[i] = 1'b0;
    end
    wait (run_started);
    forever begin
      if (test_clocking) @(posedge scan_clk);
      else if (bench_slow) @(posedge rx_slow);
      else @(posedge rx_fast);
      cycle_ns = rx_period_ns();
      #(RX_DRIVE_NS);
      drive_rx();
      #(cycle_ns - RX_DRIVE_NS - RX_SAMPLE_NS);
      check_rx();
      rx_cycle++;
    end
  end

  function automatic realtime rx_period_ns();
    if (test_clocking) return SCAN_NS;
    return bench_slow ? 2.0 * period_ns : period_ns;
  endfunction

  task automatic wait_rx_cycles(int count);
    longint target;
    target = rx_cycle + count;
    wait (rx_cycle >= target);
  endtask

  // AHB master, one transfer at a time
  longint hcycle = 0;
  realtime ahb_last_end = 0.0;
  int ahb_waits = 0;

  task automatic hclk_drive_point();
    @(posedge ahb_clock);
    #(H_DRIVE_NS);
  endtask

  task automatic hclk_sample_point();
    #(ahb_period_ns - H_DRIVE_NS - H_SAMPLE_NS);
  endtask

  task automatic hclk_idle(int count);
    repeat (count) begin
      hclk_drive_point();
      hclk_sample_point();
    end
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error);
    int waits;
    hclk_drive_point();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    hclk_sample_point();
    if (ahb_hready !== 1'b1) fail($sformatf("address phase of %h with hready low", address));
    hclk_drive_point();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    if (write) ahb_hwdata = data;
    waits = 0;
    forever begin
      hclk_sample_point();
      if (ahb_hreadyout === 1'b1) break;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB %s of %h: no response within %0d hclk cycles", pick(write, "write", "read"),
                       address, AHB_WAIT_LIMIT));
        break;
      end
      hclk_drive_point();
    end
    read_data = ahb_hrdata;
    error = (ahb_hresp === 1'b1);
    ahb_last_end = $realtime + H_SAMPLE_NS;
    ahb_waits = waits;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, address, data, 3'd2, unused, error);
    if (error != expect_error)
      fail($sformatf("AHB write of %h to %h: response expected %s, got %s", data, address,
                     pick(expect_error, "ERROR", "OKAY"), pick(error, "ERROR", "OKAY")));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    ahb_access(1'b0, address, 32'h0, 3'd2, data, error);
    if (error != expect_error)
      fail($sformatf("AHB read of %h: response expected %s, got %s", address,
                     pick(expect_error, "ERROR", "OKAY"), pick(error, "ERROR", "OKAY")));
  endtask

  task automatic ahb_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %h expected %h under mask %h, got %h", what, address, expected, mask, data));
  endtask

  task automatic release_hresetn();
    hclk_drive_point();
    hresetn = 1'b1;
    hclk_sample_point();
    hclk_drive_point();
    hclk_sample_point();
  endtask

  // AHB protocol monitor
  logic [3:0] hresetn_history = '1;
  bit monitor_on = 1'b0;
  bit data_phase = 1'b0;
  bit error_first = 1'b0;
  bit monitor_skip = 1'b0;
  longint ahb_protocol_failures = 0;
  bit irq_previous = 1'b0;
  realtime irq_rise = -1.0;
  longint irq_high_samples = 0;

  function automatic void protocol_fail(string message);
    ahb_protocol_failures++;
    fail($sformatf("hclk cycle %0d: %s", hcycle, message));
  endfunction

  always @(posedge ahb_clock) begin : ahb_monitor
    bit address_phase, in_reset;
    #(ahb_period_ns - H_SAMPLE_NS);
    hcycle++;
    hresetn_history = {hresetn_history[2:0], hresetn};
    address_phase = ahb_hsel && ahb_htrans[1] && (ahb_hready === 1'b1);
    in_reset = !hresetn_history[2] && !hresetn_history[3];
    if (in_reset) begin
      monitor_on = 1'b1;
      monitor_skip = 1'b0;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        protocol_fail($sformatf("slave in reset drives hreadyout/hresp %b/%b, expected 1/0", ahb_hreadyout, ahb_hresp));
      data_phase = address_phase;
      error_first = 1'b0;
    end else if (monitor_on) begin
      if (!hresetn_history[0]) monitor_skip = 1'b1;
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
        protocol_fail("X on hreadyout, hresp or irq");
      if (!monitor_skip) begin
        if (error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
          protocol_fail($sformatf("second ERROR cycle expected hreadyout/hresp 1/1, got %b/%b", ahb_hreadyout, ahb_hresp));
        if (!error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
          protocol_fail("ERROR with hreadyout high in its first cycle");
        if (!data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          protocol_fail($sformatf("no transfer in data phase, hreadyout/hresp %b/%b, expected 1/0", ahb_hreadyout, ahb_hresp));
        error_first = data_phase && ahb_hresp === 1'b1 && ahb_hreadyout !== 1'b1;
        data_phase = (data_phase && ahb_hreadyout !== 1'b1) || address_phase;
      end
    end
    if (monitor_on) begin
      if (ahb_irq === 1'b1 && !irq_previous) irq_rise = $realtime + H_SAMPLE_NS;
      if (ahb_irq === 1'b1) irq_high_samples++;
      irq_previous = (ahb_irq === 1'b1);
    end
  end

  // vectors
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string folder);
    string names [4];
    names = '{"length.hex", "stim.hex", "expect.hex", "ahb.hex"};
    foreach (names[i])
      if (!file_exists({folder, "/", names[i]})) abort_run($sformatf("vector file %s/%s is missing", folder, names[i]));
    length_line[0] = '1;
    $readmemh({folder, "/length.hex"}, length_line);
    stream_length = int'(length_line[0]);
    if (stream_length <= 0 || stream_length >= MAX_LINES)
      abort_run($sformatf("%s: length %0d outside 1 to %0d", folder, stream_length, MAX_LINES - 1));
    // the top bit marks entries that the file did not fill
    for (int i = 0; i < MAX_LINES; i++) begin
      stim[i] = {4'h8, 168'h0};
      expected_lines[i] = {4'h8, 124'h0};
    end
    for (int i = 0; i < MAX_OPS; i++) ahb_ops[i] = {4'h8, 160'h0};
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expected_lines);
    $readmemh({folder, "/ahb.hex"}, ahb_ops);
    for (int i = 0; i < stream_length; i++) begin
      if (stim[i][171])
        abort_run($sformatf("%s/stim.hex has %0d lines, length says %0d", folder, i, stream_length));
      if (expected_lines[i][127])
        abort_run($sformatf("%s/expect.hex has %0d lines, length says %0d", folder, i, stream_length));
      if (expected_lines[i][123:122] != 2'b00)
        fail($sformatf("%s/expect.hex line %0d: top bits not zero", folder, i));
    end
    if (!stim[stream_length][171] || !expected_lines[stream_length][127])
      abort_run($sformatf("%s: more lines than the length of %0d", folder, stream_length));
    op_count = -1;
    for (int i = 0; i < MAX_OPS; i++) begin
      if (ahb_ops[i][163]) break;
      if (ahb_ops[i][127:112] == 16'd0) begin
        op_count = i;
        break;
      end
    end
    if (op_count < 0)
      abort_run($sformatf("%s/ahb.hex has no end of list", folder));
    if (stim[0][167]) fail($sformatf("%s: the stream does not start with rx_rst_n low", folder));
    hold_line = stim[stream_length - 1][167:0];
    hold_line[165] = 1'b0;
    $display("INFO case %s: %0d rx cycles, %0d AHB operations", folder, stream_length, op_count);
  endtask

  // stimulus survey for the named checks
  int survey_announcements = 0;
  int survey_bursts = 0;
  int survey_preamble16 = 0;
  int survey_gap40 = 0;
  int survey_resets_mid = 0;
  int survey_reset_rise [$];
  int survey_max_burst = 0;

  task automatic survey_stimulus();
    int low_run, burst_start, burst_preamble, pending_preamble, candidate_end;
    bit traffic_seen, in_burst_previous;
    low_run = 0;
    burst_start = 0;
    burst_preamble = -1;
    pending_preamble = -1;
    candidate_end = -1;
    traffic_seen = 1'b0;
    in_burst_previous = 1'b0;
    for (int i = 0; i <= stream_length; i++) begin
      logic [167:0] line;
      line = (i < stream_length) ? stim[i][167:0] : '0;
      if (line[166] && !in_burst_previous || i == stream_length) begin
        if (candidate_end >= 0 && i - candidate_end == 40 && i < stream_length) survey_gap40++;
        candidate_end = -1;
      end
      if (i == stream_length) break;
      if (line[165]) begin
        survey_announcements++;
        pending_preamble = int'(line[155:144]);
      end
      if (line[166] && !in_burst_previous) begin
        survey_bursts++;
        burst_start = i;
        burst_preamble = pending_preamble;
        pending_preamble = -1;
      end
      if (!line[166] && in_burst_previous) begin
        if (i - burst_start > survey_max_burst) survey_max_burst = i - burst_start;
        if (burst_preamble == 16 && i - burst_start >= 16 + 11) begin
          survey_preamble16++;
          candidate_end = i;
        end
      end
      if (line[166]) traffic_seen = 1'b1;
      if (!line[167]) low_run++;
      else begin
        if (low_run > 0 && traffic_seen) begin
          survey_resets_mid++;
          survey_reset_rise.push_back(i);
        end
        low_run = 0;
      end
      in_burst_previous = line[166];
    end
  endtask

  // the first announced burst with a preamble, its PRBS15 training bits and target level
  task automatic prepare_training_trend();
    logic [14:0] state;
    int announced_length;
    announced_length = 0;
    training_first_word = -1;
    for (int i = 1; i < stream_length && training_first_word < 0; i++) begin
      if (stim[i][165] && stim[i][155:144] != 0 && announced_length == 0) announced_length = int'(stim[i][155:144]);
      if (announced_length > 0 && stim[i][166] && !stim[i - 1][166]) training_first_word = i;
    end
    if (training_first_word < 0) return;
    state = 15'h7FFF;
    for (int i = 0; i < op_count; i++) begin
      logic [159:0] op;
      op = ahb_ops[i][159:0];
      if (op[127:112] == 16'd1 && int'(op[159:128]) < training_first_word) begin
        if (op[111:96] == ADDR_PRBS_SEED) state = op[78:64];
        if (op[111:96] == ADDR_TRAIN_CFG) training_target = int'(op[79:64]);
        if (op[111:96] == ADDR_SOFT_CFG) training_shift = int'(op[68:64]);
      end
    end
    training_preamble = announced_length;
    for (int step = 0; step < 24 * training_preamble; step++) begin
      bit bit_in;
      bit_in = state[14] ^ state[13];
      state = {state[13:0], bit_in};
      training_bits.push_back(bit_in);
    end
    for (int i = 0; i < TREND_BLOCKS; i++) begin
      trend_error[i] = 0;
      trend_words[i] = 0;
    end
  endtask

  // announced bursts with a preamble: first word, ONU, length and end
  int trained_first [$];
  int trained_onu [$];
  int trained_preamble [$];
  int trained_end [$];

  task automatic survey_trained_bursts();
    int pending_onu, pending_length;
    pending_onu = 0;
    pending_length = -1;
    for (int i = 1; i < stream_length; i++) begin
      if (stim[i][166] && !stim[i - 1][166]) begin
        if (pending_length > 0) begin
          int last;
          last = i;
          while (last < stream_length && stim[last][166]) last++;
          trained_first.push_back(i);
          trained_onu.push_back(pending_onu);
          trained_preamble.push_back(pending_length);
          trained_end.push_back(last);
        end
        pending_length = -1;
      end
      if (stim[i][165]) begin
        pending_onu = int'(stim[i][164:156]);
        pending_length = int'(stim[i][155:144]);
      end
    end
  endtask

  // the last value of each training register written before a stream cycle
  task automatic settings_before(input int cycle, output logic [14:0] seed, output int target, output int shift);
    seed = 15'h7FFF;
    target = 0;
    shift = 0;
    for (int i = 0; i < op_count; i++) begin
      logic [159:0] op;
      op = ahb_ops[i][159:0];
      if (op[127:112] == 16'd1 && int'(op[159:128]) < cycle) begin
        if (op[111:96] == ADDR_PRBS_SEED) seed = op[78:64];
        if (op[111:96] == ADDR_TRAIN_CFG) target = int'(op[79:64]);
        if (op[111:96] == ADDR_SOFT_CFG) shift = int'(op[68:64]);
      end
    end
  endtask

  // the row that the AHB operations before a stream cycle last committed
  task automatic committed_row(input int onu, input int cycle, output logic [127:0] row, output bit found);
    logic [95:0] staged;
    staged = '0;
    row = '0;
    found = 1'b0;
    for (int i = 0; i < op_count; i++) begin
      logic [159:0] op;
      op = ahb_ops[i][159:0];
      if (op[127:112] == 16'd1 && int'(op[159:128]) < cycle && op[111:96] >= 16'h2000 && op[111:96] <= 16'h3FFF) begin
        if (op[99:98] != 2'd3) staged[32 * op[99:98] +: 32] = op[95:64];
        else if (int'(op[108:100]) == onu) begin
          row = {op[95:64], staged};
          found = 1'b1;
        end
      end
    end
  endtask

  // The first trained burst is equalized with its loaded row until the first update shows. Word w
  // is equalized with the accumulators of cycle w + 3, and its error sign sits in the slicer
  // register in the cycle before its soft value is on ldpc_soft.
  localparam int COEF_READ = 3;
  localparam int AFTER_SLICER = 1;

  task automatic measure_training_loop();
    logic [127:0] row;
    logic [14:0] seed;
    int first, latency, target, shift, seen;
    bit found, clean;
    seen = -1;
    found = 1'b0;
    latency = latency_max;
    first = trained_first.size() > 0 ? trained_first[0] : -1;
    clean = first > 0;
    for (int i = 1; i < first; i++)
      if (stim[i][166]) clean = 1'b0;
    if (clean) begin
      settings_before(first, seed, target, shift);
      committed_row(trained_onu[0], first, row, found);
    end
    if (found && latency_first > 0 && latency_min == latency_max) begin
      for (int i = 0; i < trained_preamble[0] && seen < 0; i++) begin
        logic [120:0] line;
        line = port_lines[first + i + latency];
        if (!line[120]) break;
        if (line[119:0] !== equalize(stim[first + i - 1][143:0], stim[first + i][143:0], stim[first + i + 1][143:0],
                                     row, shift))
          seen = i;
      end
    end
    if (seen > 0)
      report("training loop",
             $sformatf("burst at stream cycle %0d: preamble words 0 to %0d equalized with the loaded row, the first update seen in word %0d, latency %0d cycles",
                       first, seen - 1, seen, latency),
             1'b1);
    else
      report("training loop", $sformatf("burst at stream cycle %0d: no update seen against a loaded row", first), 1'b0);
    if (seen > 0) $display("FIGURE training_loop_cycles %0d", seen + COEF_READ - (latency - AFTER_SLICER));
  endtask

  // Each trained burst is held against its PRBS at every symbol offset of one word. The offset
  // that fits the first words best is the alignment of the symbols sent.
  localparam int ALIGN_BLOCK = 50;
  localparam int LATE_SYMBOLS = 5;

  task automatic report_preamble_alignment();
    int late_bursts;
    late_bursts = 0;
    foreach (trained_first[b]) begin
      logic [14:0] seed, state;
      int first, preamble, target, shift, block, best;
      longint error_sum [2][SYMBOLS];
      longint error_count [2][SYMBOLS];
      longint hard [SYMBOLS];
      bit bits [$];
      real mean [2][SYMBOLS];
      first = trained_first[b];
      preamble = trained_preamble[b];
      block = preamble < ALIGN_BLOCK ? preamble : ALIGN_BLOCK;
      settings_before(first, seed, target, shift);
      state = seed;
      for (int step = 0; step < SYMBOLS * preamble; step++) begin
        bit bit_in;
        bit_in = state[14] ^ state[13];
        state = {state[13:0], bit_in};
        bits.push_back(bit_in);
      end
      for (int o = 0; o < SYMBOLS; o++) begin
        error_sum[0][o] = 0;
        error_sum[1][o] = 0;
        error_count[0][o] = 0;
        error_count[1][o] = 0;
        hard[o] = 0;
      end
      for (int i = 0; i < preamble; i++) begin
        logic [120:0] line;
        line = port_lines[first + i + latency_max];
        if (!line[120]) continue;
        for (int j = 0; j < SYMBOLS; j++) begin
          int value;
          value = soft_symbol(line[119:0], j);
          for (int o = 0; o < SYMBOLS; o++) begin
            int n, level;
            n = SYMBOLS * i + j - o;
            if (n < 0) continue;
            level = int'($signed(sat5((bits[n] ? longint'(target) : -longint'(target)) >>> shift)));
            if (i < block) begin
              error_sum[0][o] += magnitude(value - level);
              error_count[0][o]++;
            end
            if (i >= preamble - block) begin
              error_sum[1][o] += magnitude(value - level);
              error_count[1][o]++;
            end
            if ((value < 0) != !bits[n]) hard[o]++;
          end
        end
      end
      best = 0;
      for (int o = 0; o < SYMBOLS; o++) begin
        for (int k = 0; k < 2; k++)
          mean[k][o] = error_count[k][o] > 0 ? real'(error_sum[k][o]) / real'(error_count[k][o]) : 99.0;
        if (mean[0][o] < mean[0][best]) best = o;
      end
      $display("INFO preamble of ONU %0d, %0d words from stream cycle %0d: the symbols sent follow the PRBS %0d symbols late; mean |soft error| %0.2f in the first %0d words and %0.2f in the last against the PRBS that the design trains on, %0.2f and %0.2f against the symbols sent, %0d hard decisions differ from them",
               trained_onu[b], preamble, first, best, mean[0][0], block, mean[1][0], mean[0][best], mean[1][best],
               hard[best]);
      if (best == LATE_SYMBOLS) late_bursts++;
    end
    report("late preamble", $sformatf("%0d trained bursts, %0d of them %0d symbols late", trained_first.size(),
                                      late_bursts, LATE_SYMBOLS),
           late_bursts > 0);
  endtask

  // same-ONU announcements around the freeze of a trained burst, by their cycle minus the freeze
  task automatic survey_refresh_offsets();
    bit normal [int];
    bit early [int];
    bit covered;
    string normal_list, early_list;
    foreach (trained_first[b]) begin
      int first, freeze, next_first;
      bit cut;
      first = trained_first[b];
      cut = trained_end[b] <= first + trained_preamble[b] + 10;
      freeze = cut ? trained_end[b] : first + trained_preamble[b] + 11;
      next_first = stream_length;
      for (int i = trained_end[b]; i < stream_length; i++)
        if (stim[i][166]) begin
          next_first = i;
          break;
        end
      for (int i = first + 1; i < next_first; i++)
        if (stim[i][165] && int'(stim[i][164:156]) == trained_onu[b] && i - freeze >= -8 && i - freeze <= 3) begin
          if (cut) early[i - freeze] = 1'b1;
          else normal[i - freeze] = 1'b1;
        end
    end
    covered = 1'b1;
    normal_list = "";
    early_list = "";
    for (int offset = -8; offset <= 3; offset++) begin
      if (normal.exists(offset)) normal_list = {normal_list, $sformatf(" %0d", offset)};
      if (early.exists(offset)) early_list = {early_list, $sformatf(" %0d", offset)};
      if (offset >= -6 && offset <= 1 && !normal.exists(offset)) covered = 1'b0;
      if (offset >= -5 && offset <= 1 && !early.exists(offset)) covered = 1'b0;
    end
    report("announcements around the freeze",
           $sformatf("same-ONU announcements at%s cycles from a normal freeze and at%s from a burst end", normal_list,
                     early_list),
           covered);
  endtask

  // same-ONU bursts one idle cycle after an early freeze, whose first word announces another ONU
  task automatic survey_first_word_refresh(output int trained, output int untrained);
    trained = 0;
    untrained = 0;
    foreach (trained_first[b]) begin
      int end_cycle, taken;
      end_cycle = trained_end[b];
      if (end_cycle > trained_first[b] + trained_preamble[b] + 10 || end_cycle + 1 >= stream_length) continue;
      if (!stim[end_cycle + 1][166] || !stim[end_cycle + 1][165]) continue;
      if (int'(stim[end_cycle + 1][164:156]) == trained_onu[b]) continue;
      taken = -1;
      for (int i = trained_first[b] + 1; i <= end_cycle; i++)
        if (stim[i][165]) taken = i;
      if (taken < 0 || int'(stim[taken][164:156]) != trained_onu[b] || end_cycle + 1 - taken < 16) continue;
      if (stim[taken][155:144] != 0) trained++;
      else untrained++;
    end
  endtask

  // vector runs
  int ops_done = 0;
  int ops_compared = 0;
  int ops_error_expected = 0;

  // an rx access from the first hclk cycle after rx_rst_n rises, repeated while STATUS[8] still refuses it
  int after_reset_accesses = 0;
  int after_reset_refused = 0;

  task automatic access_after_rx_reset();
    logic [31:0] data;
    bit error;
    int tries;
    rx_reset_ended = 1'b0;
    tries = 0;
    do begin
      ahb_access(1'b0, ADDR_TRAIN_CFG, 32'h0, 3'd2, data, error);
      tries++;
    end while (error && tries < 20);
    after_reset_accesses++;
    after_reset_refused += tries - 1;
    if (error) fail("TRAIN_CFG read after an rx reset still refused after 20 tries");
    else if (data !== snooped_train_cfg)
      fail($sformatf("TRAIN_CFG read after an rx reset: expected %h, got %h", snooped_train_cfg, data));
  endtask

  task automatic play_ops();
    for (int i = 0; i < op_count; i++) begin
      logic [31:0] at_cycle, data, expected, mask, read_data;
      logic [15:0] kind, address;
      {at_cycle, kind, address, data, expected, mask} = ahb_ops[i][159:0];
      while (!(stream_done || stream_index >= int'(at_cycle))) begin
        if (rx_reset_ended) access_after_rx_reset();
        else hclk_idle(1);
      end
      case (kind)
        16'd1: begin
          ahb_write(address, data);
          if (address == ADDR_TRAIN_CFG) snooped_train_cfg = data;
        end
        16'd2: begin
          ahb_read(address, read_data);
          ops_compared++;
          if ((read_data & mask) !== (expected & mask))
            fail($sformatf("AHB operation %0d at stream cycle %0d: read of %h expected %h under mask %h, got %h",
                           i, stream_index, address, expected, mask, read_data));
        end
        16'd3: ahb_read(address, read_data);
        16'd4: begin
          ahb_write(address, data, 1'b1);
          ops_error_expected++;
        end
        16'd5: begin
          ahb_read(address, read_data, 1'b1);
          ops_error_expected++;
        end
        default: fail($sformatf("AHB operation %0d has unknown kind %0d", i, kind));
      endcase
      ops_done++;
    end
  endtask

  task automatic check_id_rate_status();
    logic [31:0] status;
    logic [31:0] mask;
    ahb_check(ADDR_ID, {16'h4D45, 8'(LINEAR_TAPS), 8'(COEF_W)}, 32'hFFFF_FFFF, "ID");
    ahb_check(ADDR_RATE, {31'h0, slow_rate}, 32'hFFFF_FFFF, "RATE kept");
    ahb_read(ADDR_STATUS, status);
    // the mux enables have no reset and their clocks never run in test mode, so the acknowledges are left out
    mask = test_clocking ? 32'h100 : 32'h11F;
    if ((status & mask) !== ({23'h0, 1'b0, 3'h0, slow_rate ? 5'h1F : 5'h00} & mask))
      fail($sformatf("STATUS expected acknowledges %b and rx domain out of reset under mask %h, got %h",
                     slow_rate ? 5'h1F : 5'h00, mask, status));
  endtask

  task automatic wait_rate(input bit slow, output realtime seen, input bit watch_irq = 1'b0);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      if (watch_irq && status[4:0] !== (slow ? 5'h1F : 5'h00) && ahb_irq === 1'b1)
        fail($sformatf("ahb_irq high while STATUS[4:0] still reads %b", status[4:0]));
      polls++;
      if (polls > 200) begin
        fail($sformatf("STATUS[4:0] did not reach %b, last %b", slow ? 5'h1F : 5'h00, status[4:0]));
        break;
      end
    end while (status[4:0] !== (slow ? 5'h1F : 5'h00));
    seen = $realtime + H_SAMPLE_NS;
  endtask

  task automatic power_up_slow();
    realtime seen;
    release_hresetn();
    ahb_write(ADDR_RATE, 32'h1);
    wait_rate(1'b1, seen);
    wait_rx_cycles(2);
    bench_slow = 1'b1;
  endtask

  task automatic print_soft_levels();
    $display("INFO soft values compared: -16 %0d, -1 %0d, 0 %0d, +15 %0d, others %0d",
             soft_count[0], soft_count[15], soft_count[16], soft_count[31],
             compared_valid * 24 - soft_count[0] - soft_count[15] - soft_count[16] - soft_count[31]);
  endtask

  // the refresh case starts with an rx reset of its own and writes its configuration and rows, so
  // only the counters of the bench start again
  task automatic run_refresh_case();
    string rate_label;
    int trained, untrained;
    rate_label = pick(slow_rate, "12.5G", "25G");
    compared_cycles = 0;
    compared_valid = 0;
    rx_mismatches = 0;
    ops_done = 0;
    ops_compared = 0;
    ops_error_expected = 0;
    burst_starts.delete();
    trained_first.delete();
    trained_onu.delete();
    trained_preamble.delete();
    trained_end.delete();
    load_case({cases_dir, "/refresh"});
    survey_trained_bursts();
    survey_first_word_refresh(trained, untrained);
    deadline_ns = $realtime + 200.0 + stream_length * 2.0 * rx_period_ns() + op_count * 100.0 * ahb_period_ns;
    stream_index = 0;
    stream_done = 1'b0;
    play_ops();
    wait (stream_done);

    report({"vectors refresh ", rate_label},
           $sformatf("%0d cycles compared, %0d valid words, %0d mismatches", compared_cycles, compared_valid,
                     rx_mismatches), rx_mismatches == 0 && compared_valid > 0);
    report("AHB operations", $sformatf("%0d of %0d done, %0d reads compared", ops_done, op_count, ops_compared),
           ops_done == op_count);
    report({"same-ONU refresh in a first word ", rate_label},
           $sformatf("%0d bursts one idle cycle after an early freeze of their ONU with a preamble, %0d without, each first word announcing another ONU",
                     trained, untrained),
           trained > 0 && untrained > 0);
  endtask

  task automatic run_vectors(input string case_name);
    string folder;
    string rate_label;
    folder = {cases_dir, "/", case_name};
    use_vectors = 1'b1;
    load_case(folder);
    survey_stimulus();
    survey_trained_bursts();
    if (case_name == "training") prepare_training_trend();
    deadline_ns = 200.0 + 40.0 * ahb_period_ns + stream_length * 2.0 * rx_period_ns() * (slow_rate ? 2.0 : 1.0)
                  + op_count * 100.0 * ahb_period_ns;
    rate_label = test_clocking ? "in test mode" : pick(slow_rate, "12.5G", "25G");

    hresetn = 1'b0;
    repeat (16) @(posedge ahb_clock);
    power_up_done = 1'b1;
    if (slow_rate) power_up_slow();
    stream_request = 1'b1;
    if (!slow_rate) begin
      wait (stream_index >= 4);
      release_hresetn();
    end
    play_ops();
    wait (stream_done);
    if (hold_line[167]) check_id_rate_status();

    report({"vectors ", case_name, " ", rate_label},
           $sformatf("%0d cycles compared, %0d valid words, %0d mismatches", compared_cycles, compared_valid,
                     rx_mismatches), rx_mismatches == 0 && compared_valid > 0);
    report("ldpc_soft zero while ldpc_valid low",
           $sformatf("%0d rx cycles, %0d failures", rx_cycle, r13_failures), r13_failures == 0);
    report("ldpc_valid low after rx reset", $sformatf("%0d failures", reset_valid_failures),
           reset_valid_failures == 0);
    report("scan_out low", $sformatf("%0d failures", scan_failures), scan_failures == 0);
    report("AHB operations", $sformatf("%0d of %0d done, %0d reads compared, %0d ERROR responses expected",
                                        ops_done, op_count, ops_compared, ops_error_expected),
           ops_done == op_count);
    report("AHB-Lite protocol", $sformatf("%0d hclk cycles, %0d failures", hcycle, ahb_protocol_failures),
           ahb_protocol_failures == 0);
    print_soft_levels();

    case (case_name)
      "workload": begin
        real symbols;
        symbols = in_words > 0 ? 24.0 * real'(out_words) / real'(in_words) : 0.0;
        report({"sustained workload ", rate_label},
               $sformatf("%0d valid words in, %0d out, %0d bursts, longest %0d words", in_words, out_words,
                         survey_bursts, survey_max_burst),
               in_words > 0 && out_words == in_words);
        report({"latency ", rate_label},
               $sformatf("first burst %0d cycles, range %0d to %0d, %0d unpaired", latency_first, latency_min,
                         latency_max, latency_unpaired),
               latency_first > 0 && latency_min == latency_max && latency_unpaired == 0
               && (!test_clocking || latency_max == LATENCY));
        if (!test_clocking) begin
          $display("FIGURE symbols_per_cycle_%s %0.3f", pick(slow_rate, "12g5", "25g"), symbols);
          $display("FIGURE latency_cycles %0d", latency_max);
        end
      end
      "training": begin
        string trend;
        int blocks;
        real first_mean, last_mean;
        trend = "";
        blocks = 0;
        for (int i = 0; i < TREND_BLOCKS; i++)
          if (trend_words[i] > 0) begin
            last_mean = real'(trend_error[i]) / real'(24 * trend_words[i]);
            if (blocks == 0) first_mean = last_mean;
            trend = {trend, $sformatf(" %0.2f", last_mean)};
            blocks++;
          end
        $display("INFO mean |soft error| over %0d-word blocks of the %0d-word preamble:%s", TREND_BLOCK,
                 training_preamble, trend);
        report("training convergence",
               $sformatf("preamble from stream cycle %0d, mean |soft error| %0.2f in the first block, %0.2f in the last",
                         training_first_word, first_mean, last_mean),
               blocks >= 2 && last_mean < first_mean / 2.0);
        measure_training_loop();
        report_preamble_alignment();
      end
      "store":
        report("store cases", $sformatf("%0d store and register reads compared", ops_compared), ops_compared > 0);
      "sequence": begin
        report("sequencing cases", $sformatf("%0d announcements, %0d bursts, %0d reads compared",
                                             survey_announcements, survey_bursts, ops_compared),
               survey_announcements > 0 && survey_bursts > survey_announcements);
        survey_refresh_offsets();
      end
      "pipeline": begin
        report("16-word preamble and 40-cycle gap",
               $sformatf("%0d bursts of a 16-word preamble and 27 words or more, %0d followed by exactly 40 idle cycles and a burst",
                         survey_preamble16, survey_gap40),
               survey_preamble16 > 0 && survey_gap40 > 0);
        report("slicer values", $sformatf("%0d soft values of -1 and %0d of 0 compared", soft_count[15],
                                          soft_count[16]),
               soft_count[15] > 0 && soft_count[16] > 0);
      end
      "reset_rx": begin
        string rises;
        rises = "";
        foreach (survey_reset_rise[i]) rises = {rises, $sformatf(" %0d", survey_reset_rise[i])};
        report({"rx reset alone in mid-traffic ", rate_label},
               $sformatf("rx_rst_n rises at stream cycles%s, RATE and acknowledges read back", rises),
               survey_resets_mid > 0);
        report({"access in the first cycle after an rx reset ", rate_label},
               $sformatf("%0d TRAIN_CFG reads kept the applied value, %0d refused first while STATUS[8] was set",
                         after_reset_accesses, after_reset_refused),
               after_reset_accesses > 0);
        if (!test_clocking) run_refresh_case();
      end
      default: ;
    endcase
  endtask

  // generated traffic runs
  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [127:0] pattern_row(int row, int version);
    logic [127:0] value;
    for (int w = 0; w < 4; w++) value[32 * w +: 32] = mix(32'(row * 8 + version * 4096 + w + 1));
    return value & ROW_MASK;
  endfunction

  function automatic logic [127:0] equalizer_row(int seed);
    logic [127:0] row;
    logic [31:0] value;
    int coefficient;
    row = '0;
    for (int i = 0; i < COEFS; i++) begin
      value = mix(32'(seed * 64 + i));
      if (i == PRE_TAPS) coefficient = 160 + int'(value % 80);
      else if (i < LINEAR_TAPS) coefficient = int'(value % 97) - 48;
      else if (i < ABS_BASE) coefficient = int'(value % 3) - 1;
      else coefficient = int'(value % 25) - 12;
      row[COEF_W * i +: COEF_W] = COEF_W'(coefficient);
    end
    return row;
  endfunction

  task automatic write_row(input int row, input logic [127:0] value);
    for (int w = 0; w < 4; w++) ahb_write(16'h2000 | 16'(row << 4) | 16'(w << 2), value[32 * w +: 32]);
    store_model[row] = value;
  endtask

  task automatic read_row(input int row, output logic [127:0] value);
    for (int w = 0; w < 4; w++) begin
      logic [31:0] data;
      ahb_read(16'h2000 | 16'(row << 4) | 16'(w << 2), data);
      value[32 * w +: 32] = data;
    end
  endtask

  task automatic check_row(input int row, input logic [127:0] expected, input string what);
    logic [127:0] value;
    read_row(row, value);
    if (value !== expected) fail($sformatf("%s: row %0d expected %h, got %h", what, row, expected, value));
  endtask

  task automatic gen_power_up();
    use_vectors = 1'b0;
    gen_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (16) @(posedge ahb_clock);
    power_up_done = 1'b1;
    if (slow_rate) power_up_slow();
    else release_hresetn();
    gen_rst_n = 1'b1;
    wait_rx_cycles(12);
    gen_checking = 1'b1;
  endtask

  task automatic gen_configure(input int shift);
    ahb_write(ADDR_SOFT_CFG, 32'(shift));
    ahb_check(ADDR_SOFT_CFG, 32'(shift), 32'h1F, "SOFT_CFG");
    model_shift = shift;
  endtask

  task automatic gen_load_set(input int onu, input int seed);
    write_row(onu, equalizer_row(seed));
    check_row(onu, store_model[onu], "coefficient row");
    wait_rx_cycles(4);
    gen_onu = 9'(onu);
    gen_preamble = 12'd0;
    gen_announce = 1'b1;
    wait_rx_cycles(20);
  endtask

  task automatic gen_stop();
    gen_traffic = 1'b0;
    wait_rx_cycles(LATENCY + 8);
  endtask

  task automatic check_events(input string what);
    logic [31:0] events, irq;
    int count;
    count = model_unannounced > 255 ? 255 : model_unannounced;
    ahb_read(ADDR_EVENTS, events);
    if (events[10:0] !== {3'b000, 8'(count)})
      fail($sformatf("%s: EVENTS expected %h, got %h", what, {3'b000, 8'(count)}, events[10:0]));
    ahb_read(ADDR_IRQ, irq);
    if (irq[1] !== (count != 0)) fail($sformatf("%s: IRQ[1] expected %b, got %b", what, count != 0, irq[1]));
    report({"events of ", what}, $sformatf("%0d unannounced bursts counted", count), events[7:0] == 8'(count));
  endtask

  task automatic report_generated(input string what);
    report({"rx outputs ", what},
           $sformatf("%0d cycles compared with the bench kernel, %0d valid words, %0d mismatches",
                     compared_cycles, compared_valid, rx_mismatches),
           rx_mismatches == 0 && compared_valid > 0);
    report("ldpc_soft zero while ldpc_valid low", $sformatf("%0d rx cycles, %0d failures", rx_cycle, r13_failures),
           r13_failures == 0);
    report("scan_out low", $sformatf("%0d failures", scan_failures), scan_failures == 0);
    report("AHB-Lite protocol", $sformatf("%0d hclk cycles, %0d failures", hcycle, ahb_protocol_failures),
           ahb_protocol_failures == 0);
    print_soft_levels();
  endtask

  // hresetn falls in the data phase of a write, offset cycles after its first data-phase cycle
  task automatic write_under_hresetn(input logic [15:0] address, input logic [31:0] data, input int offset,
                                     output bit completed);
    hclk_drive_point();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    hclk_sample_point();
    completed = 1'b0;
    for (int j = 0; j <= offset; j++) begin
      hclk_drive_point();
      if (j == 0) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = data;
      end
      if (j == offset) hresetn = 1'b0;
      hclk_sample_point();
      if (j < offset && !completed && ahb_hreadyout === 1'b1) begin
        completed = 1'b1;
        if (ahb_hresp !== 1'b0) fail($sformatf("write of %h to %h before hresetn: ERROR", data, address));
      end
    end
    hclk_idle(5);
  endtask

  task automatic hresetn_low(input int cycles);
    hclk_drive_point();
    hresetn = 1'b0;
    hclk_sample_point();
    hclk_idle(cycles - 1);
  endtask

  // size, alignment and unmapped addresses end with ERROR and no effect
  task automatic check_error_responses(input logic [31:0] train_cfg);
    logic [31:0] data;
    bit error;
    int errors_before;
    errors_before = errors;
    ahb_access(1'b1, ADDR_TRAIN_CFG, ~train_cfg & 32'h0FFF_FFFF, 3'd1, data, error);
    if (!error) fail("halfword write to TRAIN_CFG: OKAY, expected ERROR");
    ahb_access(1'b1, ADDR_TRAIN_CFG | 16'h2, ~train_cfg & 32'h0FFF_FFFF, 3'd2, data, error);
    if (!error) fail("unaligned write to TRAIN_CFG: OKAY, expected ERROR");
    ahb_access(1'b0, 16'h0020, 32'h0, 3'd2, data, error);
    if (!error) fail("read of unmapped 0x0020: OKAY, expected ERROR");
    ahb_access(1'b1, 16'h1FFC, 32'h0, 3'd2, data, error);
    if (!error) fail("write of unmapped 0x1FFC: OKAY, expected ERROR");
    ahb_access(1'b0, 16'h2000, 32'h0, 3'd0, data, error);
    if (!error) fail("byte read of the store: OKAY, expected ERROR");
    ahb_check(ADDR_TRAIN_CFG, train_cfg, 32'hFFFF_FFFF, "TRAIN_CFG after refused writes");
    report("ERROR responses", "halfword, byte, unaligned and unmapped accesses refused with no effect",
           errors == errors_before);
  endtask

  // hresetn falls in the cycle before the address phase, so the data phase sees the slave in reset
  task automatic write_after_hresetn_fall(input logic [15:0] address, input logic [31:0] data);
    hclk_drive_point();
    hresetn = 1'b0;
    hclk_sample_point();
    hclk_drive_point();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    hclk_sample_point();
    hclk_drive_point();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    hclk_sample_point();
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("write to %h with hresetn low: hreadyout/hresp %b/%b, expected 1/0", address, ahb_hreadyout,
                     ahb_hresp));
    hclk_idle(4);
    release_hresetn();
  endtask

  task automatic writes_into_hresetn();
    logic [127:0] row;
    int errors_before, onu;
    errors_before = errors;
    write_after_hresetn_fall(ADDR_RATE, {31'h0, ~slow_rate});
    ahb_check(ADDR_RATE, {31'h0, slow_rate}, 32'hFFFF_FFFF, "RATE after a write whose data phase saw hresetn");
    onu = 200;
    row = pattern_row(onu, 2);
    for (int w = 0; w < 3; w++) ahb_write(16'h2000 | 16'(onu << 4) | 16'(w << 2), row[32 * w +: 32]);
    write_after_hresetn_fall(16'h2000 | 16'(onu << 4), ~row[31:0]);
    ahb_write(16'h2000 | 16'(onu << 4) | 16'hC, row[127:96]);
    store_model[onu] = row;
    check_row(onu, row, "row committed after a staged write whose data phase saw hresetn");
    report("writes whose data phase sees hresetn", "RATE write and staged word 0 write had no effect",
           errors == errors_before);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
    end while ((status & mask) !== value && polls < 100);
    if ((status & mask) !== value)
      fail($sformatf("%s: STATUS expected %h under mask %h, got %h", what, value, mask, status));
  endtask

  // rx_rst_n falls so that the rx domain enters reset within a few ns of the start of the data
  // phase: late enough that STATUS[8] is still clear there, early enough that the rx side never
  // takes the request
  task automatic write_into_rx_reset(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    realtime rx_period;
    rx_period = bench_slow ? 2.0 * period_ns : period_ns;
    hclk_drive_point();
    fork
      begin
        #(2.0 * HCLK_NS - H_DRIVE_NS - 1.5 * rx_period);
        gen_rst_n = 1'b0;
      end
    join_none
    hclk_sample_point();
    ahb_access(1'b1, address, data, 3'd2, unused, error);
  endtask

  task automatic rx_reset_accesses();
    logic [31:0] status, train_cfg, soft_cfg, data;
    bit error;
    int errors_before;
    errors_before = errors;
    ahb_read(ADDR_TRAIN_CFG, train_cfg);
    ahb_read(ADDR_SOFT_CFG, soft_cfg);

    // refused with STATUS[8] set, back to back, then an hclk access
    gen_rst_n = 1'b0;
    wait_status(32'h100, 32'h100, "rx_rst_n low", status);
    if (status[9] !== 1'b0) fail("STATUS[9] set with no rx request made");
    ahb_access(1'b0, ADDR_TRAIN_CFG, 32'h0, 3'd2, data, error);
    if (!error) fail("TRAIN_CFG read in rx reset: OKAY, expected ERROR");
    ahb_access(1'b1, ADDR_SOFT_CFG, ~soft_cfg & 32'h1F, 3'd2, data, error);
    if (!error) fail("SOFT_CFG write in rx reset: OKAY, expected ERROR");
    ahb_access(1'b0, 16'h2000 | 16'(37 << 4), 32'h0, 3'd2, data, error);
    if (!error) fail("row read in rx reset: OKAY, expected ERROR");
    ahb_check(ADDR_ID, {16'h4D45, 8'(LINEAR_TAPS), 8'(COEF_W)}, 32'hFFFF_FFFF, "ID between refused rx accesses");
    ahb_read(ADDR_STATUS, status);
    if (status[9:8] !== 2'b01) fail($sformatf("STATUS[9:8] expected 01 after refused rx accesses, got %b", status[9:8]));
    gen_rst_n = 1'b1;
    wait_status(32'h300, 32'h0, "rx_rst_n high again", status);
    ahb_check(ADDR_SOFT_CFG, soft_cfg, 32'hFFFF_FFFF, "SOFT_CFG after a write refused in rx reset");
    report("rx accesses refused in rx reset",
           "three back to back with ERROR at once, ID read OKAY after them, STATUS[9] clear, no effect",
           errors == errors_before);

    // a request caught by the rx reset is held until the reset ends
    errors_before = errors;
    write_into_rx_reset(ADDR_TRAIN_CFG, ~train_cfg & 32'h0FFF_FFFF, error);
    if (!error) fail("TRAIN_CFG write caught by rx reset: OKAY, expected ERROR");
    ahb_read(ADDR_STATUS, status);
    if (status[9:8] !== 2'b11)
      fail($sformatf("STATUS[9:8] expected 11 with a request caught by rx reset, got %b", status[9:8]));
    ahb_access(1'b0, ADDR_TRAIN_CFG, 32'h0, 3'd2, data, error);
    if (!error) fail("TRAIN_CFG read with the rx domain in reset: OKAY, expected ERROR");
    wait_rx_cycles(24);
    ahb_read(ADDR_STATUS, status);
    if (status[9:8] !== 2'b11)
      fail($sformatf("STATUS[9:8] expected 11 while the rx reset holds the request, got %b", status[9:8]));
    gen_rst_n = 1'b1;
    wait_status(32'h300, 32'h0, "request answered after the rx reset", status);
    ahb_check(ADDR_TRAIN_CFG, train_cfg, 32'hFFFF_FFFF, "TRAIN_CFG after a write caught by rx reset");
    report("request caught by rx reset",
           "ERROR, STATUS[9] set through the reset and clear after it, the write not performed",
           errors == errors_before);
  endtask

  // hresetn low for two cycles from offset cycles after the first data-phase cycle of an access
  task automatic access_cut_by_hresetn(input bit write, input logic [15:0] address, input logic [31:0] data,
                                       input int offset);
    hclk_drive_point();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    hclk_sample_point();
    for (int j = 0; j <= offset + 1; j++) begin
      hclk_drive_point();
      if (j == 0) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        if (write) ahb_hwdata = data;
      end
      if (j == offset) hresetn = 1'b0;
      hclk_sample_point();
    end
    release_hresetn();
  endtask

  // hresetn alone while an rx handshake is up, then a new access in cycle r + 2, which must end
  // with its own response
  task automatic access_after_cut_handshake(input logic [31:0] train_cfg);
    logic [127:0] old_row, new_row;
    logic [31:0] data, seed;
    logic [95:0] words;
    bit error;
    int errors_before, waits_alone;
    string waits;
    errors_before = errors;
    old_row = pattern_row(50, 4);
    new_row = pattern_row(51, 4);
    write_row(50, old_row);
    write_row(51, new_row);
    ahb_access(1'b0, ADDR_SOFT_CFG, 32'h0, 3'd2, data, error);
    waits_alone = ahb_waits;
    waits = "";
    for (int offset = 0; offset < 4; offset++) begin
      // a register read after a register read
      access_cut_by_hresetn(1'b0, ADDR_TRAIN_CFG, 32'h0, offset);
      ahb_access(1'b0, ADDR_SOFT_CFG, 32'h0, 3'd2, data, error);
      waits = {waits, $sformatf(" %0d", ahb_waits)};
      if (error || data !== 32'(model_shift))
        fail($sformatf("SOFT_CFG read after hresetn cut a TRAIN_CFG read at offset %0d: %s with %h, expected OKAY with %h",
                       offset, pick(error, "ERROR", "OKAY"), data, model_shift));

      // a row read after a row read
      access_cut_by_hresetn(1'b0, 16'h2000 | 16'(50 << 4), 32'h0, offset);
      ahb_access(1'b0, 16'h2000 | 16'(51 << 4), 32'h0, 3'd2, data, error);
      waits = {waits, $sformatf("/%0d", ahb_waits)};
      for (int w = 1; w < 4; w++) ahb_read(16'h2000 | 16'(51 << 4) | 16'(w << 2), words[32 * (w - 1) +: 32]);
      if (error || {words, data} !== new_row)
        fail($sformatf("row 51 read after hresetn cut a row 50 read at offset %0d: %s with %h, expected OKAY with %h",
                       offset, pick(error, "ERROR", "OKAY"), {words, data}, new_row));

      // a register read after a register write, which completes with its own data
      seed = 32'(15'h1234 + 15'(offset));
      access_cut_by_hresetn(1'b1, ADDR_PRBS_SEED, seed, offset);
      ahb_access(1'b0, ADDR_TRAIN_CFG, 32'h0, 3'd2, data, error);
      waits = {waits, $sformatf("/%0d", ahb_waits)};
      if (error || data !== train_cfg)
        fail($sformatf("TRAIN_CFG read after hresetn cut a PRBS_SEED write at offset %0d: %s with %h, expected OKAY with %h",
                       offset, pick(error, "ERROR", "OKAY"), data, train_cfg));
      ahb_check(ADDR_PRBS_SEED, seed, 32'h7FFF, "PRBS_SEED written by a write that hresetn cut");
    end
    report("access after hresetn cut an rx handshake",
           $sformatf("own data in every read; wait states at offsets 0 to 3 (SOFT_CFG/row 51/TRAIN_CFG):%s, %0d for a read alone",
                     waits, waits_alone),
           errors == errors_before);
  endtask

  // A commit caught by an rx reset holds its request until the reset ends. The staged words are
  // free while the rx domain is in reset, and a staged write placed after the reset must wait until
  // the request has been answered. The write goes out 0 to 7 hclk cycles after rx_rst_n rises.
  task automatic staged_writes_behind_caught_commit();
    logic [127:0] first_row, second_row;
    logic [31:0] status;
    bit error;
    int errors_before, waited;
    string waits;
    errors_before = errors;
    waited = 0;
    waits = "";
    for (int delay = 0; delay < 8; delay++) begin
      int row;
      row = 96 + delay;
      first_row = pattern_row(row, 5);
      second_row = pattern_row(row, 6);
      write_row(row, first_row);
      for (int w = 0; w < 3; w++) ahb_write(16'h2000 | 16'(row << 4) | 16'(w << 2), second_row[32 * w +: 32]);
      write_into_rx_reset(16'h2000 | 16'(row << 4) | 16'hC, second_row[127:96], error);
      if (!error) fail($sformatf("commit of row %0d caught by rx reset: OKAY, expected ERROR", row));
      wait_rx_cycles(8);
      hclk_drive_point();
      gen_rst_n = 1'b1;
      hclk_sample_point();
      hclk_idle(delay);
      ahb_access(1'b1, 16'h2000 | 16'(row << 4), ~second_row[31:0], 3'd2, status, error);
      if (error) fail($sformatf("staged write %0d hclk cycles after rx_rst_n rose: ERROR", delay));
      waits = {waits, $sformatf(" %0d", ahb_waits)};
      waited += ahb_waits > 0;
      wait_status(32'h300, 32'h0, "caught commit answered", status);
      check_row(row, first_row, "row whose commit an rx reset caught");
      ahb_write(16'h2000 | 16'(row << 4) | 16'hC, second_row[127:96]);
      store_model[row] = {second_row[127:32], ~second_row[31:0]};
      check_row(row, store_model[row], "row committed after the rx reset");
    end
    report("staged writes behind a commit caught by rx reset",
           $sformatf("wait states of the staged write 0 to 7 hclk cycles after rx_rst_n rose:%s", waits),
           errors == errors_before && waited > 0);
  endtask

  // a one-cycle rx reset 1 to 16 rx cycles into a row read: the read ends with ERROR, or with OKAY
  // and the new row, and the snapshot is one row or the other
  task automatic rx_pulses_into_reads();
    logic [127:0] old_row, new_row;
    logic [95:0] words;
    logic [31:0] data, status;
    bit error;
    int errors_before, refused;
    errors_before = errors;
    refused = 0;
    old_row = pattern_row(40, 3);
    new_row = pattern_row(41, 3);
    write_row(40, old_row);
    write_row(41, new_row);
    for (int offset = 1; offset <= 16; offset++) begin
      check_row(40, old_row, "row read before an rx reset pulse");
      hclk_drive_point();
      rx_pulse_cycle = rx_cycle + offset;
      hclk_sample_point();
      ahb_access(1'b0, 16'h2000 | 16'(41 << 4), 32'h0, 3'd2, data, error);
      wait_rx_cycles(offset + 4);
      wait_status(32'h300, 32'h0, "after an rx reset pulse", status);
      for (int w = 1; w < 4; w++) begin
        ahb_read(16'h2000 | 16'(41 << 4) | 16'(w << 2), words[32 * (w - 1) +: 32]);
      end
      if (!error && {words, data} !== new_row)
        fail($sformatf("row read with an rx reset pulse %0d cycles in: OKAY with %h, expected %h", offset,
                       {words, data}, new_row));
      if (error && words !== old_row[127:32] && words !== new_row[127:32])
        fail($sformatf("row read with an rx reset pulse %0d cycles in: words 1 to 3 %h match neither row", offset,
                       words));
      refused += error;
      $display("INFO rx reset pulse %0d rx cycles into a row read: %s", offset, pick(error, "ERROR", "OKAY"));
    end
    rx_pulse_cycle = -1;
    report("rx reset pulse during a row read",
           $sformatf("16 offsets, %0d ended with ERROR, the others with OKAY and the new row", refused),
           errors == errors_before);
  endtask

  // back-to-back transfers
  localparam int CHAIN_MAX = 40;
  bit chain_write [CHAIN_MAX];
  logic [15:0] chain_address [CHAIN_MAX];
  logic [31:0] chain_wdata [CHAIN_MAX];
  logic [31:0] chain_rdata [CHAIN_MAX];
  bit chain_error [CHAIN_MAX];
  realtime chain_start_ns [CHAIN_MAX];
  realtime chain_end_ns [CHAIN_MAX];
  int chain_length = 0;

  function automatic void chain_add(input bit write, input logic [15:0] address, input logic [31:0] data = 32'h0);
    chain_write[chain_length] = write;
    chain_address[chain_length] = address;
    chain_wdata[chain_length] = data;
    chain_length++;
  endfunction

  task automatic chain_address_phase(input int index);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = chain_address[index];
    ahb_hwrite = chain_write[index];
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_chain(input int offset = 0, input int width = 0);
    int waits;
    hclk_drive_point();
    if (width > 0) begin
      rx_low_from = rx_cycle + 1 + offset;
      rx_low_until = rx_low_from + width;
    end
    chain_address_phase(0);
    hclk_sample_point();
    if (ahb_hready !== 1'b1) fail($sformatf("address phase of %h with hready low", chain_address[0]));
    for (int i = 0; i < chain_length; i++) begin
      hclk_drive_point();
      chain_start_ns[i] = $realtime - H_DRIVE_NS;
      if (chain_write[i]) ahb_hwdata = chain_wdata[i];
      if (i + 1 < chain_length) begin
        chain_address_phase(i + 1);
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      waits = 0;
      forever begin
        hclk_sample_point();
        if (ahb_hreadyout === 1'b1) break;
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB %s of %h in a chain: no response within %0d hclk cycles",
                         pick(chain_write[i], "write", "read"), chain_address[i], AHB_WAIT_LIMIT));
          break;
        end
        hclk_drive_point();
      end
      chain_rdata[i] = ahb_hrdata;
      chain_error[i] = (ahb_hresp === 1'b1);
      chain_end_ns[i] = $realtime + H_SAMPLE_NS;
    end
    ahb_last_end = chain_end_ns[chain_length - 1];
  endtask

  // STATUS[8] clears within two rx and two hclk cycles of the rise of rx_rst_n, and one more of each
  // is allowed for the clock edges
  function automatic bit reset_meets(input int index);
    realtime clear_ns;
    if (rx_fell_ns < 0.0 || rx_rose_ns < rx_fell_ns) return 1'b0;
    clear_ns = rx_rose_ns + 3.0 * rx_period_ns() + 3.0 * ahb_period_ns;
    return rx_fell_ns < chain_end_ns[index] && chain_start_ns[index] < clear_ns;
  endfunction

  function automatic bit reset_during(input int index);
    if (rx_fell_ns < 0.0 || rx_rose_ns < rx_fell_ns) return 1'b0;
    return rx_fell_ns < chain_end_ns[index] && rx_rose_ns > chain_start_ns[index] - ahb_period_ns;
  endfunction

  // hclk cycles from a response until STATUS[9] reads 0
  int release_most [2] = '{-1, -1};
  int release_count [2] = '{0, 0};

  task automatic record_release(input int index);
    int cycles, group;
    logic [31:0] status;
    cycles = -1;
    for (int i = index + 1; i < chain_length && cycles < 0; i++)
      if (chain_address[i] == ADDR_STATUS && chain_rdata[i][9] === 1'b0) cycles = i - index;
    if (cycles < 0) begin
      wait_status(32'h200, 32'h0, "STATUS[9] after an rx access", status);
      cycles = int'(($realtime + H_SAMPLE_NS - chain_end_ns[index]) / ahb_period_ns + 0.5);
    end
    group = reset_during(index);
    release_count[group]++;
    if (cycles > release_most[group]) release_most[group] = cycles;
  endtask

  // rx accesses back to back through an rx reset
  localparam int PULSE_OFFSETS = 13;
  localparam int PULSE_WIDTH_MIN = 2;
  localparam int PULSE_WIDTH_MAX = 4;
  localparam int PULSE_PHASES = 8;
  localparam int RELEASE_POLLS = 16;

  // idle until the hclk edge of the next address phase lies within a few tens of ps of the given
  // phase of the rx clock, so that each placement of the reset meets the same phases whatever ran
  // before it
  localparam int ALIGN_SEARCH = 48;

  task automatic align_to_rx(input int part);
    realtime edge_ns, target, phase, distance, best;
    int idle;
    target = (real'(part) + 0.5) * rx_period_ns() / PULSE_PHASES;
    edge_ns = HCLK_PHASE_NS + HCLK_NS * ($floor(($realtime - HCLK_PHASE_NS) / HCLK_NS) + 1.0);
    best = rx_period_ns();
    idle = 0;
    for (int k = 0; k < ALIGN_SEARCH; k++) begin
      phase = edge_ns + k * HCLK_NS - period_ns / 2.0;
      phase = phase - rx_period_ns() * $floor(phase / rx_period_ns());
      distance = phase > target ? phase - target : target - phase;
      if (rx_period_ns() - distance < distance) distance = rx_period_ns() - distance;
      if (distance < best) begin
        best = distance;
        idle = k;
      end
    end
    hclk_idle(idle);
  endtask

  task automatic back_to_back_through_rx_reset();
    logic [127:0] row, staged_row, old_row;
    logic [31:0] train_cfg, seed, data, status;
    logic [95:0] words, snapshot;
    int errors_before, trial, refused, okay, unexpected;
    int row_read, commit, train_write, seed_write;
    errors_before = errors;
    refused = 0;
    okay = 0;
    unexpected = 0;
    row = pattern_row(44, 9);
    write_row(44, row);
    write_row(45, pattern_row(45, 9));
    check_row(45, store_model[45], "row before the rx reset pulses");
    snapshot = store_model[45][127:32];
    ahb_write(ADDR_EVENTS, 32'h1FF);
    ahb_check(ADDR_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS with traffic stopped");
    ahb_read(ADDR_TRAIN_CFG, train_cfg);
    ahb_read(ADDR_PRBS_SEED, seed);
    trial = 0;

    for (int width = PULSE_WIDTH_MIN; width <= PULSE_WIDTH_MAX; width++) begin
      for (int offset = 0; offset < PULSE_OFFSETS; offset++) begin
        for (int part = 0; part < PULSE_PHASES; part++) begin
          for (int variant = 0; variant < 2; variant++) begin
            logic [31:0] new_train, new_seed;
            string placement;
            trial++;
            placement = $sformatf("rx reset of %0d rx cycles %0d rx cycles after the first address phase, hclk edge at phase %0d of %0d of the rx period",
                                  width, offset, part, PULSE_PHASES);
            new_train = {4'h0, 12'(trial * 37 + 5), 16'h6000 | 16'(trial)};
            new_seed = {17'h0, 15'h4000 | 15'(trial)};
            old_row = store_model[45];
            staged_row = pattern_row(45, 16 + trial);
            row_read = -1;
            commit = -1;
            train_write = -1;
            seed_write = -1;
            chain_length = 0;
            if (variant == 0) begin
              chain_add(1'b0, ADDR_TRAIN_CFG);
              row_read = chain_length;
              chain_add(1'b0, 16'h2000 | 16'(44 << 4));
              chain_add(1'b0, ADDR_EVENTS);
              seed_write = chain_length;
              chain_add(1'b1, ADDR_PRBS_SEED, new_seed);
              chain_add(1'b0, ADDR_SOFT_CFG);
            end else begin
              for (int w = 0; w < 3; w++) ahb_write(16'h2000 | 16'(45 << 4) | 16'(w << 2), staged_row[32 * w +: 32]);
              chain_add(1'b0, ADDR_SOFT_CFG);
              commit = chain_length;
              chain_add(1'b1, 16'h2000 | 16'(45 << 4) | 16'hC, staged_row[127:96]);
              train_write = chain_length;
              chain_add(1'b1, ADDR_TRAIN_CFG, new_train);
              row_read = chain_length;
              chain_add(1'b0, 16'h2000 | 16'(44 << 4));
              chain_add(1'b0, ADDR_EVENTS);
            end
            for (int i = 0; i < RELEASE_POLLS; i++) chain_add(1'b0, ADDR_STATUS);
            align_to_rx(part);
            ahb_chain(offset, width);
            wait (rx_cycle > rx_low_until + 2);
            record_release(chain_length - RELEASE_POLLS - 1);

            // responses
            for (int i = 0; i < chain_length - RELEASE_POLLS; i++) begin
              logic [31:0] own;
              if (chain_error[i]) begin
                refused++;
                if (!reset_meets(i)) begin
                  unexpected++;
                  fail($sformatf("%s: %s of %h in place %0d ended with ERROR, although the reset had ended",
                                 placement, pick(chain_write[i], "write", "read"), chain_address[i], i));
                end
                continue;
              end
              okay++;
              if (chain_write[i]) continue;
              case (chain_address[i])
                ADDR_TRAIN_CFG: own = train_cfg;
                ADDR_SOFT_CFG: own = 32'(model_shift);
                ADDR_EVENTS: own = 32'h0;
                default: own = row[31:0];
              endcase
              if (chain_rdata[i] !== own)
                fail($sformatf("%s: read of %h in place %0d ended with OKAY and %h, expected %h",
                               placement, chain_address[i], i, chain_rdata[i], own));
            end

            // read back
            wait_status(32'h300, 32'h0, "after back-to-back rx accesses", status);
            for (int w = 1; w < 4; w++) ahb_read(16'h2000 | 16'(44 << 4) | 16'(w << 2), words[32 * (w - 1) +: 32]);
            if (!chain_error[row_read] && words !== row[127:32])
              fail($sformatf("%s: snapshot words 1 to 3 after an OKAY read of row 44 %h, expected %h",
                             placement, words, row[127:32]));
            if (chain_error[row_read] && words !== row[127:32] && words !== snapshot)
              fail($sformatf("%s: snapshot words 1 to 3 %h match neither row 44 nor the snapshot before",
                             placement, words));
            ahb_read(ADDR_TRAIN_CFG, data);
            if (data !== train_cfg && !(train_write >= 0 && data === new_train))
              fail($sformatf("%s: TRAIN_CFG reads %h, expected %h or the write of %h",
                             placement, data, train_cfg, new_train));
            if (train_write >= 0 && !chain_error[train_write] && data !== new_train)
              fail($sformatf("%s: TRAIN_CFG write ended with OKAY but reads %h, expected %h",
                             placement, data, new_train));
            train_cfg = data;
            ahb_read(ADDR_PRBS_SEED, data);
            if (data !== seed && !(seed_write >= 0 && data === new_seed))
              fail($sformatf("%s: PRBS_SEED reads %h, expected %h or the write of %h",
                             placement, data, seed, new_seed));
            if (seed_write >= 0 && !chain_error[seed_write] && data !== new_seed)
              fail($sformatf("%s: PRBS_SEED write ended with OKAY but reads %h, expected %h",
                             placement, data, new_seed));
            seed = data;
            snapshot = words;
            if (commit >= 0) begin
              logic [127:0] value;
              read_row(45, value);
              if (value !== old_row && value !== staged_row)
                fail($sformatf("%s: row 45 reads %h, expected %h or the commit of %h",
                               placement, value, old_row, staged_row));
              if (!chain_error[commit] && value !== staged_row)
                fail($sformatf("%s: commit of row 45 ended with OKAY but the row reads %h, expected %h",
                               placement, value, staged_row));
              store_model[45] = value;
              snapshot = value[127:32];
            end
          end
        end
      end
    end
    rx_low_from = -1;
    rx_low_until = -1;
    report("back-to-back rx accesses through an rx reset",
           $sformatf("%0d chains of five with resets of %0d to %0d rx cycles at %0d offsets and %0d phases, %0d accesses OKAY with their own data or write, %0d ERROR met by the reset, %0d ERROR after it",
                     trial, PULSE_WIDTH_MIN, PULSE_WIDTH_MAX, PULSE_OFFSETS, PULSE_PHASES, okay, refused - unexpected,
                     unexpected),
           errors == errors_before && refused > 0);
  endtask

  // single rx accesses with and without an rx reset
  task automatic request_release_times();
    logic [31:0] train_cfg, status;
    int errors_before;
    errors_before = errors;
    ahb_read(ADDR_TRAIN_CFG, train_cfg);
    for (int width = 0; width <= PULSE_WIDTH_MAX; width++) begin
      if (width == 1) continue;
      for (int offset = 0; offset < (width == 0 ? 1 : PULSE_OFFSETS); offset++) begin
        for (int kind = 0; kind < 2; kind++) begin
          chain_length = 0;
          chain_add(1'b0, kind == 0 ? ADDR_TRAIN_CFG : 16'h2000 | 16'(44 << 4));
          for (int i = 0; i < RELEASE_POLLS; i++) chain_add(1'b0, ADDR_STATUS);
          ahb_chain(offset, width);
          if (width > 0) wait (rx_cycle > rx_low_until + 2);
          record_release(0);
          if (chain_error[0] && !reset_meets(0))
            fail($sformatf("single %s read with an rx reset of %0d rx cycles %0d cycles in: ERROR after the reset had ended",
                           pick(kind == 0, "TRAIN_CFG", "row"), width, offset));
          if (!chain_error[0] && chain_rdata[0] !== (kind == 0 ? train_cfg : store_model[44][31:0]))
            fail($sformatf("single %s read with an rx reset of %0d rx cycles %0d cycles in: OKAY with %h",
                           pick(kind == 0, "TRAIN_CFG", "row"), width, offset, chain_rdata[0]));
          wait_status(32'h300, 32'h0, "after a single rx access", status);
        end
      end
    end
    rx_low_from = -1;
    rx_low_until = -1;
    $display("INFO STATUS[9] read 0 at most %0d hclk cycles after the response of an rx access without an rx reset (%0d accesses), at most %0d with an rx reset during the access (%0d accesses)",
             release_most[0], release_count[0], release_most[1], release_count[1]);
    report("STATUS[9] after rx accesses", $sformatf("%0d accesses measured", release_count[0] + release_count[1]),
           errors == errors_before && release_count[0] > 0 && release_count[1] > 0);
  endtask

  task automatic run_reset_h();
    string rate_label;
    logic [31:0] old_cfg, new_cfg, value;
    logic [127:0] old_row, new_row, row_value;
    bit completed;
    int errors_before;
    rate_label = pick(slow_rate, "12.5G", "25G");
    deadline_ns = 400000.0;
    gen_power_up();
    gen_configure(9);
    gen_load_set(37, 1);
    gen_traffic = 1'b1;
    wait_rx_cycles(60);

    old_cfg = 32'h0A5A_5A5A;
    ahb_write(ADDR_TRAIN_CFG, old_cfg);
    ahb_check(ADDR_TRAIN_CFG, old_cfg, 32'hFFFF_FFFF, "TRAIN_CFG");
    for (int offset = 0; offset < 4; offset++) begin
      errors_before = errors;
      new_cfg = ~old_cfg & 32'h0FFF_FFFF;
      write_under_hresetn(ADDR_TRAIN_CFG, new_cfg, offset, completed);
      release_hresetn();
      ahb_read(ADDR_TRAIN_CFG, value);
      if (value !== old_cfg && value !== new_cfg)
        fail($sformatf("TRAIN_CFG after hresetn at offset %0d: expected %h or %h, got %h", offset, old_cfg, new_cfg,
                       value));
      if (completed && value !== new_cfg)
        fail($sformatf("TRAIN_CFG write completed before hresetn but reads %h", value));
      ahb_check(ADDR_RATE, {31'h0, slow_rate}, 32'hFFFF_FFFF, "RATE kept through hresetn");
      ahb_check(ADDR_STATUS, {23'h0, 1'b0, 3'h0, slow_rate ? 5'h1F : 5'h00}, 32'h0000_011F, "STATUS after hresetn");
      report($sformatf("hresetn %0d hclk cycles into a TRAIN_CFG write", offset),
             $sformatf("reads %s, RATE %0d kept, read in cycle r+2 OKAY", pick(value === new_cfg, "new", "old"),
                       slow_rate),
             errors == errors_before);
      old_cfg = value;
    end

    for (int offset = 0; offset < 4; offset++) begin
      int row;
      row = 64 + 4 * offset;
      errors_before = errors;
      write_row(row - 1, pattern_row(row - 1, 0));
      write_row(row + 1, pattern_row(row + 1, 0));
      write_row(row + 256, pattern_row(row + 256, 0));
      old_row = pattern_row(row, 0);
      new_row = pattern_row(row, 1);
      write_row(row, old_row);
      for (int w = 0; w < 3; w++) ahb_write(16'h2000 | 16'(row << 4) | 16'(w << 2), new_row[32 * w +: 32]);
      write_under_hresetn(16'h2000 | 16'(row << 4) | 16'hC, new_row[127:96], offset, completed);
      release_hresetn();
      read_row(row, row_value);
      if (row_value !== old_row && row_value !== new_row)
        fail($sformatf("row %0d after hresetn at offset %0d: expected %h or %h, got %h", row, offset, old_row, new_row,
                       row_value));
      if (completed && row_value !== new_row)
        fail($sformatf("row %0d commit completed before hresetn but reads %h", row, row_value));
      check_row(row - 1, pattern_row(row - 1, 0), "neighbour row");
      check_row(row + 1, pattern_row(row + 1, 0), "neighbour row");
      check_row(row + 256, pattern_row(row + 256, 0), "row in the other bank");
      ahb_check(ADDR_RATE, {31'h0, slow_rate}, 32'hFFFF_FFFF, "RATE kept through hresetn");
      report($sformatf("hresetn %0d hclk cycles into a row commit", offset),
             $sformatf("row %0d reads %s, rows %0d, %0d and %0d unchanged, read in cycle r+2 OKAY", row,
                       pick(row_value === new_row, "new", "old"), row - 1, row + 1, row + 256),
             errors == errors_before);
    end

    // transfers during hresetn and in the first cycle after it rises are ignored
    errors_before = errors;
    hresetn_low(5);
    ahb_write(ADDR_TRAIN_CFG, ~old_cfg & 32'h0FFF_FFFF);
    hclk_drive_point();
    hresetn = 1'b1;
    hclk_sample_point();
    ahb_write(ADDR_TRAIN_CFG, ~old_cfg & 32'h0FFF_FFFF);
    ahb_check(ADDR_TRAIN_CFG, old_cfg, 32'hFFFF_FFFF, "TRAIN_CFG after ignored writes");
    report("transfers during hresetn and in cycle r+1", "OKAY with no effect", errors == errors_before);

    check_error_responses(old_cfg);
    writes_into_hresetn();
    access_after_cut_handshake(old_cfg);

    gen_stop();
    check_events("generated traffic");
    back_to_back_through_rx_reset();
    request_release_times();
    rx_reset_accesses();
    staged_writes_behind_caught_commit();
    rx_pulses_into_reads();
    check_id_rate_status();
    report_generated({"through hresetn ", rate_label});
  endtask

  task automatic switch_rate(input bit to_slow, input bit irq_enabled);
    realtime effect, seen, limit;
    logic [31:0] irq, status;
    int errors_before;
    errors_before = errors;
    ahb_write(ADDR_IRQ, irq_enabled ? 32'h100 : 32'h0);
    ahb_read(ADDR_IRQ, irq);
    if (irq[0] !== 1'b0 || ahb_irq !== 1'b0) fail($sformatf("IRQ before the switch %h, ahb_irq %b", irq, ahb_irq));
    irq_rise = -1.0;
    irq_high_samples = 0;
    ahb_write(ADDR_RATE, {31'h0, to_slow});
    effect = ahb_last_end;

    // IRQ[0] may only follow the acknowledges
    ahb_read(ADDR_IRQ, irq);
    ahb_read(ADDR_STATUS, status);
    if (irq[0] === 1'b1 && status[4:0] !== (to_slow ? 5'h1F : 5'h00))
      fail($sformatf("IRQ[0] set at once after the RATE write, before STATUS[4:0] showed the new rate (%b)",
                     status[4:0]));
    wait_rate(to_slow, seen, 1'b1);
    limit = 64.0 * 2.0 * period_ns + 5.0 * HCLK_NS;
    hclk_idle(4);
    ahb_read(ADDR_IRQ, irq);
    if (irq[0] !== 1'b1) fail("IRQ[0] not set after the switch");
    if (irq_enabled) begin
      if (irq_rise < effect || irq_rise - effect > limit)
        fail($sformatf("ahb_irq rose %0.1f ns after RATE took effect, limit %0.1f ns", irq_rise - effect, limit));
      if (ahb_irq !== 1'b1) fail("ahb_irq low with IRQ[0] and IRQ[8] set");
      ahb_write(ADDR_IRQ, 32'h101);
    end else begin
      if (irq_high_samples != 0) fail("ahb_irq rose with IRQ[8] clear");
      ahb_write(ADDR_IRQ, 32'h100);
      ahb_read(ADDR_IRQ, irq);
      if (ahb_irq !== 1'b1) fail("ahb_irq low after IRQ[8] was set with IRQ[0] pending");
      ahb_write(ADDR_IRQ, 32'h001);
    end
    ahb_read(ADDR_IRQ, irq);
    if (irq[0] !== 1'b0 || ahb_irq !== 1'b0)
      fail($sformatf("IRQ[0] or ahb_irq still set after the clear: IRQ %h, ahb_irq %b", irq, ahb_irq));
    ahb_write(ADDR_IRQ, 32'h0);
    if (seen - effect > limit)
      fail($sformatf("switch took %0.1f ns, limit %0.1f ns", seen - effect, limit));
    report($sformatf("rate switch to %s", pick(to_slow, "12.5G", "25G")),
           $sformatf("STATUS showed all acknowledges %0.1f rx_slow cycles after RATE took effect (limit 64 plus 5 hclk cycles), IRQ[0] set, ahb_irq %s",
                     (seen - effect) / (2.0 * period_ns), pick(irq_enabled, "rose and cleared", "stayed low until enabled")),
           errors == errors_before);
  endtask

  // a RATE write that keeps the rate has all acknowledges equal at once
  task automatic rewrite_rate();
    logic [31:0] irq, status, status_after;
    int polls, errors_before;
    errors_before = errors;
    ahb_write(ADDR_IRQ, 32'h100);
    ahb_read(ADDR_STATUS, status);
    ahb_write(ADDR_RATE, {31'h0, slow_rate});
    polls = 0;
    do begin
      ahb_read(ADDR_IRQ, irq);
      polls++;
    end while (irq[0] !== 1'b1 && polls < 8);
    if (irq[0] !== 1'b1) fail($sformatf("IRQ[0] not set within %0d reads of a RATE write that keeps the rate", polls));
    if (ahb_irq !== 1'b1) fail("ahb_irq low with IRQ[0] and IRQ[8] set after a RATE write that keeps the rate");
    ahb_check(ADDR_RATE, {31'h0, slow_rate}, 32'hFFFF_FFFF, "RATE after a write that keeps it");
    ahb_read(ADDR_STATUS, status_after);
    if (status_after[4:0] !== status[4:0])
      fail($sformatf("STATUS[4:0] changed from %b to %b on a RATE write that keeps the rate", status[4:0],
                     status_after[4:0]));
    ahb_write(ADDR_IRQ, 32'h101);
    ahb_read(ADDR_IRQ, irq);
    if (irq[0] !== 1'b0 || ahb_irq !== 1'b0)
      fail($sformatf("IRQ[0] or ahb_irq still set after the clear: IRQ %h, ahb_irq %b", irq, ahb_irq));
    ahb_write(ADDR_IRQ, 32'h0);
    report($sformatf("RATE write that keeps %s", pick(slow_rate, "12.5G", "25G")),
           $sformatf("IRQ[0] set by read %0d, ahb_irq followed and cleared, STATUS[4:0] stayed %b", polls, status[4:0]),
           errors == errors_before);
  endtask

  // a power-up reset at 12.5G returns RATE and every mux to 25G
  task automatic power_up_at_slow_rate();
    realtime seen;
    logic [31:0] rate;
    int errors_before;
    errors_before = errors;
    ahb_write(ADDR_RATE, 32'h1);
    wait_rate(1'b1, seen);
    bench_slow = 1'b1;
    slow_rate = 1'b1;
    wait_rx_cycles(LATENCY + 4);
    gen_traffic = 1'b1;
    wait_rx_cycles(60);
    gen_stop();

    hclk_drive_point();
    hresetn = 1'b0;
    gen_rst_n = 1'b0;
    hclk_sample_point();
    hclk_idle(15);
    release_hresetn();
    gen_rst_n = 1'b1;
    ahb_read(ADDR_RATE, rate);
    if (rate !== 32'h0) fail($sformatf("RATE after a power-up reset at 12.5G: %h, expected 0", rate));
    wait_rate(1'b0, seen);
    bench_slow = 1'b0;
    slow_rate = 1'b0;
    wait_rx_cycles(LATENCY + 4);

    gen_configure(9);
    gen_load_set(21, 2);
    gen_traffic = 1'b1;
    wait_rx_cycles(60);
    gen_stop();
    report("power-up reset at 12.5G", "RATE read 0, STATUS[4:0] 00000, traffic at 25G after it",
           errors == errors_before);
  endtask

  task automatic run_rate_switch();
    deadline_ns = 40000.0;
    slow_rate = 1'b0;
    gen_power_up();
    gen_configure(9);
    gen_load_set(21, 2);
    gen_traffic = 1'b1;
    wait_rx_cycles(130);
    gen_stop();

    switch_rate(1'b1, 1'b1);
    bench_slow = 1'b1;
    slow_rate = 1'b1;
    wait_rx_cycles(LATENCY + 4);
    gen_load_set(300, 3);
    gen_traffic = 1'b1;
    wait_rx_cycles(130);
    gen_stop();
    rewrite_rate();

    switch_rate(1'b0, 1'b0);
    bench_slow = 1'b0;
    slow_rate = 1'b0;
    wait_rx_cycles(LATENCY + 4);
    gen_traffic = 1'b1;
    wait_rx_cycles(130);
    gen_stop();
    rewrite_rate();
    power_up_at_slow_rate();

    check_events("generated traffic");
    check_id_rate_status();
    report_generated("at 25G, 12.5G and 25G again");
  endtask

  // test mode: workload vectors, then generated traffic with rx resets in mid-burst
  function automatic int slot_of(longint cycle);
    return int'(cycle % HISTORY);
  endfunction

  task automatic rx_reset_in_burst(input int cycles);
    longint fall, rise, first_low, last_low;
    bit stimulus_ok, valid_at_fall, valid_at_rise;
    do wait_rx_cycles(1); while (gen_count % 40 != 22);
    fall = rx_cycle + 2;
    rise = fall + cycles;
    rx_low_from = fall;
    rx_low_until = rise;
    wait (rx_cycle > rise + LATENCY + 2);
    rx_low_from = -1;
    rx_low_until = -1;

    // a valid word 10 cycles before the fall, and the burst still high when rx_rst_n rises
    stimulus_ok = hist_valid[slot_of(fall - LATENCY)] && hist_burst[slot_of(rise)] && hist_burst[slot_of(rise - 1)];
    valid_at_fall = hist_output_valid[slot_of(fall)];
    valid_at_rise = hist_output_valid[slot_of(rise + LATENCY)];
    first_low = -1;
    last_low = -1;
    for (longint cycle = fall; cycle <= rise + LATENCY; cycle++)
      if (!hist_output_valid[slot_of(cycle)]) begin
        if (first_low < 0) first_low = cycle;
        last_low = cycle;
      end
    report($sformatf("rx reset of %0d %s in test mode", cycles, pick(cycles == 1, "cycle", "cycles")),
           $sformatf("rx_rst_n low in cycles %0d to %0d, ldpc_valid %0d in the falling cycle, low in cycles %0d to %0d, %0d in cycle %0d",
                     fall, rise - 1, valid_at_fall, first_low, last_low, valid_at_rise, rise + LATENCY),
           stimulus_ok && valid_at_fall && first_low == fall + 1 && last_low == rise + LATENCY - 1 && valid_at_rise);
  endtask

  task automatic run_test_mode();
    run_vectors("workload");

    deadline_ns = $realtime + 40000.0;
    gen_rst_n = 1'b1;
    use_vectors = 1'b0;
    wait_rx_cycles(LATENCY + 4);
    compared_cycles = 0;
    compared_valid = 0;
    rx_mismatches = 0;
    for (int i = 0; i < 32; i++) soft_count[i] = 0;
    gen_checking = 1'b1;
    gen_configure(9);
    gen_load_set(100, 4);
    gen_traffic = 1'b1;
    wait_rx_cycles(60);
    rx_reset_in_burst(1);
    wait_rx_cycles(30);
    rx_reset_in_burst(6);
    wait_rx_cycles(30);
    gen_stop();

    // the resets cleared the active set, so a row of the upper bank is loaded for the last bursts
    gen_load_set(400, 5);
    gen_traffic = 1'b1;
    wait_rx_cycles(100);
    gen_stop();

    check_events("generated traffic");
    check_id_rate_status();
    report_generated("in test mode");
    report("ldpc_valid low after rx reset", $sformatf("%0d failures", reset_valid_failures), reset_valid_failures == 0);
    report("functional clocks stopped",
           $sformatf("%0d rx cycles and %0d AHB cycles on scan_clk, %0d edges on rx_fast, %0d on rx_slow, %0d on hclk",
                     rx_cycle, hcycle, rx_fast_edges, rx_slow_edges, hclk_edges),
           rx_cycle > 0 && hcycle > 0 && rx_fast_edges == 0 && rx_slow_edges == 0 && hclk_edges == 0);
  endtask

  // run
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("rate=%s", rate_name));
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = $sformatf("tests/cases/taps%0d", LINEAR_TAPS);
    if (rate_name == "12g5") slow_rate = 1'b1;
    else if (rate_name != "25g") fail($sformatf("unknown rate %s", rate_name));
    if (test_name == "test_mode") begin
      if (slow_rate) fail("test_mode runs on scan_clk alone and has no 12.5G form");
      test_clocking = 1'b1;
      reset_sync_cycles = 0;
      ahb_period_ns = SCAN_NS;
      test_mode = 1'b1;
    end
    run_started = 1'b1;
    for (int i = 0; i < ONUS; i++) begin
      store_model[i] = '0;
    end
    $display("INFO test %s, rate %s, rx_fast period %0.4f ns, LINEAR_TAPS %0d", test_name, rate_name, period_ns,
             LINEAR_TAPS);
    case (test_name)
      "workload", "training", "store", "sequence", "pipeline", "reset_rx": run_vectors(test_name);
      "reset_h": run_reset_h();
      "rate_switch": run_rate_switch();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish;
  end

endmodule
