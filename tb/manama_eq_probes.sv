module manama_eq_probes
  import eq_pkg::*;
(
  input logic                   rx_clk,
  input logic                   rx_slow,
  input logic                   rx_rst_n,
  input logic                   hresetn,
  input logic                   test_mode,
  input logic [SLICES:0]        en_fast,
  input logic [SLICES:0]        en_slow,
  input logic                   refresh,
  input logic                   first_word,
  input logic                   shadow_pending,
  input logic                   command_shadow,
  input logic                   flight_shadow,
  input logic                   shadow_done,
  input logic                   load_set,
  input logic [COEF_BUS_W-1:0]  shadow,
  input logic [COEF_BUS_W-1:0]  active_set,
  input logic                   train_s6,
  input logic                   update,
  input logic                   hclk,
  input logic                   hreset,
  input logic                   ahb_busy,
  input logic                   ahb_waiting,
  input logic                   request,
  input logic                   request_seen,
  input logic                   answer
);

  // mux legs
  // the enables have no reset, so they are judged from the eighth rx_slow edge on
  int slow_edges = 0;
  int overlaps = 0;
  int resets_fast = 0;
  int resets_slow = 0;
  int hresets_fast = 0;
  int hresets_slow = 0;
  int power_ups_fast = 0;
  int power_ups_slow = 0;
  int leg_changes = 0;

  always @(posedge rx_slow) slow_edges++;

  always @(en_fast or en_slow) begin
    if (slow_edges >= 8 && !test_mode && |(en_fast & en_slow)) begin
      overlaps++;
      $error("both legs enabled: en_fast %b, en_slow %b", en_fast, en_slow);
    end
  end

  always @(posedge en_slow[0] or negedge en_slow[0]) begin
    if (slow_edges >= 8) leg_changes++;
  end

  // a reset alone counts at its end, at the leg it started on
  bit rx_alone = 1'b0;
  bit h_alone = 1'b0;
  bit rx_leg = 1'b0;
  bit h_leg = 1'b0;

  always @(negedge rx_rst_n) begin
    rx_alone = hresetn;
    rx_leg = en_slow[0];
    if (!hresetn && slow_edges >= 8) begin
      h_alone = 1'b0;
      if (en_slow[0]) power_ups_slow++;
      else power_ups_fast++;
    end
  end

  always @(negedge hresetn) begin
    h_alone = rx_rst_n;
    h_leg = en_slow[0];
    if (!rx_rst_n && slow_edges >= 8) begin
      rx_alone = 1'b0;
      if (en_slow[0]) power_ups_slow++;
      else power_ups_fast++;
    end
  end

  always @(posedge rx_rst_n) begin
    if (rx_alone && slow_edges >= 8) begin
      if (rx_leg) resets_slow++;
      else resets_fast++;
    end
  end

  always @(posedge hresetn) begin
    if (h_alone && slow_edges >= 8) begin
      if (h_leg) hresets_slow++;
      else hresets_fast++;
    end
  end

  // shadow read at each refresh, and the refreshed set until its load
  int refresh_queued = 0;
  int refresh_granted = 0;
  int refresh_flight = 0;
  int refresh_returning = 0;
  int refresh_idle = 0;
  int refresh_first = 0;
  int overwritten = 0;
  bit holding = 1'b0;
  logic [COEF_BUS_W-1:0] refreshed;

  always @(posedge rx_clk) begin
    if (!rx_rst_n) holding = 1'b0;
    if (holding && shadow !== refreshed) begin
      overwritten++;
      $error("refreshed shadow set %h overwritten by %h", refreshed, shadow);
      holding = 1'b0;
    end
    if (load_set) holding = 1'b0;
    if (refresh) begin
      if (shadow_done) refresh_returning++;
      else if (flight_shadow) refresh_flight++;
      else if (command_shadow) refresh_granted++;
      else if (shadow_pending) refresh_queued++;
      else refresh_idle++;
      if (first_word) refresh_first++;
      refreshed = active_set;
      holding = 1'b1;
    end
  end

  // training loop, from the first training word's error sign in slice 0 to the first update
  longint rx_cycles = 0;
  longint error_cycle = -1;
  longint update_cycle = -1;

  always @(posedge rx_clk) begin
    if (train_s6 && error_cycle < 0) error_cycle = rx_cycles;
    if (update && update_cycle < 0) update_cycle = rx_cycles;
    rx_cycles++;
  end

  // rx accesses that start waiting while a handshake cut by hresetn is still up
  int cut_handshakes = 0;
  int queued_accesses = 0;
  bit cut = 1'b0;
  bit waiting_previous = 1'b0;

  always @(posedge hclk) begin
    if (hreset && ahb_busy && !cut) begin
      cut = 1'b1;
      cut_handshakes++;
    end else if (!ahb_busy) begin
      cut = 1'b0;
    end
    if (ahb_waiting && !waiting_previous && cut) queued_accesses++;
    waiting_previous = ahb_waiting;
  end

  // a new rx request rises only after the rx side has seen the previous one fall and dropped its
  // acknowledge. Both follow the request only through the rx synchronizer, so neither can change
  // with it in the time step in which it rises
  int requests = 0;
  int early_requests = 0;

  always @(posedge request) begin
    requests++;
    if (request_seen || answer) begin
      early_requests++;
      $error("rx request raised while the rx side still sees the previous one: req_sync %b, ack %b", request_seen,
             answer);
    end
  end

  final begin
    $display("PROBE mux legs: %0d overlaps, %0d leg changes, rx resets %0d at 25G and %0d at 12.5G, hresetn %0d and %0d, power-up %0d and %0d",
             overlaps, leg_changes, resets_fast, resets_slow, hresets_fast, hresets_slow, power_ups_fast,
             power_ups_slow);
    $display("PROBE refreshes: shadow read queued %0d, granted %0d, in flight %0d, returning %0d, done %0d, %0d in a first-word cycle, %0d sets overwritten",
             refresh_queued, refresh_granted, refresh_flight, refresh_returning, refresh_idle, refresh_first,
             overwritten);
    $display("PROBE rx requests: %0d, %0d raised while the rx side still saw the previous one", requests,
             early_requests);
    $display("PROBE handshakes cut by hresetn: %0d, rx accesses started while one was up: %0d", cut_handshakes,
             queued_accesses);
    if (error_cycle >= 0 && update_cycle >= 0)
      $display("PROBE training_loop_cycles %0d", update_cycle + 1 - error_cycle);
  end

endmodule

bind manama_eq manama_eq_probes u_probes (
  .rx_clk         (rx_clk),
  .rx_slow        (rx_slow),
  .rx_rst_n       (rx_rst_n),
  .hresetn        (hresetn),
  .test_mode      (test_mode),
  .en_fast        ({u_slice_3.u_clock_mux.en_fast, u_slice_2.u_clock_mux.en_fast, u_slice_1.u_clock_mux.en_fast,
                    u_slice_0.u_clock_mux.en_fast, u_clock_mux.en_fast}),
  .en_slow        ({u_slice_3.u_clock_mux.en_slow, u_slice_2.u_clock_mux.en_slow, u_slice_1.u_clock_mux.en_slow,
                    u_slice_0.u_clock_mux.en_slow, u_clock_mux.en_slow}),
  .refresh        (u_sequencer.refresh),
  .first_word     (u_sequencer.first),
  .shadow_pending (u_store.shadow_pending),
  .command_shadow (u_store.command_shadow),
  .flight_shadow  (u_store.flight_shadow),
  .shadow_done    (u_store.shadow_done),
  .load_set       (u_lms.load_set),
  .shadow         (u_lms.shadow),
  .active_set     (u_lms.active_set),
  .train_s6       (u_slice_0.train_s6),
  .update         (u_lms.update),
  .hclk           (u_ahb.hclk_int),
  .hreset         (u_ahb.hreset),
  .ahb_busy       (u_ahb.busy),
  .ahb_waiting    (u_ahb.state == 3'd3 && !u_ahb.started && !u_ahb.hreset),
  .request        (u_ahb.req),
  .request_seen   (u_ahb.u_rx.req_sync),
  .answer         (u_ahb.u_rx.ack)
);
