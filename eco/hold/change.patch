diff --git a/model/gen_cases.py b/model/gen_cases.py
index 54b83c5..7c76ffb 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -556,7 +556,7 @@ def training(size):
 def store(size):
     case = Case("store", size, 303)
     case.start()
-    case.configure(target=320, mu=(0, 15, 15), shift=5, seed=0x5A5A, readback=True, unused_bits=0xF0000000)
+    case.configure(target=320, mu=(0, 15, 15), shift=5, seed=0x5A5A, readback=True, unused_bits=0xE0000000)
     case.read(eq.ID, want=(eq.ID_CODE << 16) | (size.taps << 8) | size.width)
     case.op(eq.READ_ERROR, 0x0020)
     case.op(eq.WRITE_ERROR, 0x4000, 0x12345678)
diff --git a/model/manama_eq_model.py b/model/manama_eq_model.py
index 06fcf8f..0229c01 100644
--- a/model/manama_eq_model.py
+++ b/model/manama_eq_model.py
@@ -279,9 +279,11 @@ class Config:
     mu: tuple = (0, 0, 0)
     shift: int = 0
     seed: int = SEED_RESET
+    hold: bool = False
 
     def train_value(self):
-        return self.target | (self.mu[0] << 16) | (self.mu[1] << 20) | (self.mu[2] << 24)
+        return (self.target | (self.mu[0] << 16) | (self.mu[1] << 20) | (self.mu[2] << 24)
+                | (int(self.hold) << 28))
 
 
 @dataclass
@@ -362,6 +364,10 @@ class Model:
     def count_unannounced(self, count):
         return min(255, count + 1)
 
+    # TRAIN_CFG.hold takes an announced burst as one with a preamble length of 0
+    def trained_preamble(self, announcement):
+        return 0 if self.config.hold else announcement.preamble
+
     def is_first_word(self, cycle):
         return (self.valid[cycle] and cycle >= 1 and self.accepted[cycle - 1]
                 and not self.strobe[cycle - 1])
@@ -488,9 +494,9 @@ class Model:
                     if t - announcement.cycle < ANNOUNCE_LEAD:
                         self.warn(t, f"announcement {t - announcement.cycle} cycles before its first word")
                     seed = self.config.seed
-                    burst = Burst(first=t, announced=True, onu=announcement.onu,
-                                  preamble=announcement.preamble, seed=seed,
-                                  bits=prbs15(seed, SYMBOLS * announcement.preamble))
+                    preamble = self.trained_preamble(announcement)
+                    burst = Burst(first=t, announced=True, onu=announcement.onu, preamble=preamble, seed=seed,
+                                  bits=prbs15(seed, SYMBOLS * preamble))
                     self.load_due = (t + 2, announcement, burst)
                 self.burst = burst
                 bursts.append(burst)
@@ -688,6 +694,7 @@ class Model:
                 if addr == TRAIN_CFG:
                     self.config.target = op.data & 0xFFFF
                     self.config.mu = ((op.data >> 16) & 15, (op.data >> 20) & 15, (op.data >> 24) & 15)
+                    self.config.hold = bool((op.data >> 28) & 1)
                     if self.config.target >= 0x8000:
                         self.warn(t, "target above 0x7FFF, whose sign the specification leaves open")
                 elif addr == SOFT_CFG:
diff --git a/model/test_model.py b/model/test_model.py
index 94c1b54..445b4de 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -331,3 +331,88 @@ def test_new_cases_expose_wrong_models(builder, model):
     case = builder(SIZE)
     reference = gen_cases.signature(eq.Model(SIZE.taps).run(case.cycles, case.ops))
     assert gen_cases.signature(model(SIZE.taps).run(case.cycles, case.ops)) != reference
+
+
+# coefficient hold
+
+HOLD = 1 << 28
+
+
+class HoldIgnored(eq.Model):
+    def trained_preamble(self, announcement):
+        return announcement.preamble
+
+
+class HoldClearedByReset(eq.Model):
+    def clear_on_reset(self):
+        super().clear_on_reset()
+        if hasattr(self, "config"):
+            self.config.hold = False
+
+
+def held_bursts():
+    loaded = SIZE.pack_row(SIZE.main_cursor(14))
+    committed = SIZE.pack_row([0, 15, -4] + [0] * 5)
+    case = small_case({30: SIZE.unpack_row(loaded)})
+    train = 320 | (15 << 20) | (15 << 24)
+    channel = gen_cases.Channel(16, post=6)
+    case.write(eq.TRAIN_CFG, train | HOLD)
+    case.read(eq.TRAIN_CFG, want=train | HOLD)
+    case.settle(100)
+
+    # held burst with a same-ONU announcement, then a commit to its row while it runs
+    case.announce(30, 40)
+    case.idle(20)
+    first = case.burst(channel, 80, preamble=40)
+    case.announce(30, 40, at=first + 20)
+    case.read(eq.EVENTS, at=first + 10, mask=0x200, want=0)
+    case.commit_row(30, committed, at=first + 40)
+    case.idle(1)
+    second = case.burst(channel, 40)
+    case.idle(20)
+    case.read_row(30, want=committed)
+    case.settle(60)
+
+    # held burst from the committed row, cut by an rx reset
+    case.announce(30, 40)
+    case.idle(20)
+    third = case.burst(channel, 40, preamble=40, resets=[(30, 2)])
+    case.idle(20)
+    case.read(eq.TRAIN_CFG, want=train | HOLD)
+    case.settle(60)
+
+    # hold cleared, the next burst trains and writes back
+    case.write(eq.TRAIN_CFG, train)
+    case.read(eq.TRAIN_CFG, want=train)
+    case.settle(100)
+    case.announce(30, 40)
+    case.idle(20)
+    fourth = case.burst(channel, 60, preamble=40)
+    case.idle(20)
+    case.settle(60)
+    return case, (first, second, third, fourth), SIZE.unpack_row(loaded), SIZE.unpack_row(committed)
+
+
+def check_held_bursts(model):
+    case, (first, second, third, fourth), loaded, committed = held_bursts()
+    result = run(case, model)
+    for index, want in case.wants:
+        op = case.ops[index]
+        assert result.ops[index].rdata & op.mask == want, (index, hex(op.addr))
+    assert [burst.preamble for burst in result.bursts] == [0, 0, 0, 40]
+    assert [(onu, early) for _, onu, _, early in result.freezes] == [(30, False)]
+    assert all(word >= fourth for _, word in result.updates)
+    assert all(result.words[word].coefficients == loaded for word in range(first, first + 80))
+    assert all(result.words[word].coefficients == loaded for word in range(second, second + 40))
+    assert all(result.words[word].coefficients == committed for word in range(third, third + 30))
+    assert SIZE.unpack_row(result.store[30]) == result.freezes[0][2] != committed
+
+
+def test_hold_keeps_the_row_and_the_shadow_set():
+    check_held_bursts(eq.Model)
+
+
+@pytest.mark.parametrize("model", [HoldIgnored, HoldClearedByReset])
+def test_hold_check_fails_on_wrong_models(model):
+    with pytest.raises(AssertionError):
+        check_held_bursts(model)
diff --git a/rtl/eq_ahb.sv b/rtl/eq_ahb.sv
index 81a278a..90f2755 100644
--- a/rtl/eq_ahb.sv
+++ b/rtl/eq_ahb.sv
@@ -36,6 +36,7 @@ module eq_ahb
   output logic [MU_W-1:0]      cfg_mu_linear,
   output logic [MU_W-1:0]      cfg_mu_group,
   output logic [MU_W-1:0]      cfg_mu_abs,
+  output logic                 cfg_hold,
   output logic [SHIFT_W-1:0]   cfg_soft_shift,
   output logic [14:0]          cfg_prbs_seed,
 
@@ -309,6 +310,7 @@ module eq_ahb
     .cfg_mu_linear  (cfg_mu_linear),
     .cfg_mu_group   (cfg_mu_group),
     .cfg_mu_abs     (cfg_mu_abs),
+    .cfg_hold       (cfg_hold),
     .cfg_soft_shift (cfg_soft_shift),
     .cfg_prbs_seed  (cfg_prbs_seed),
     .store_req      (store_req),
diff --git a/rtl/eq_ahb_rx.sv b/rtl/eq_ahb_rx.sv
index 5376687..386bd1a 100644
--- a/rtl/eq_ahb_rx.sv
+++ b/rtl/eq_ahb_rx.sv
@@ -19,6 +19,7 @@ module eq_ahb_rx
   output logic [MU_W-1:0]      cfg_mu_linear,
   output logic [MU_W-1:0]      cfg_mu_group,
   output logic [MU_W-1:0]      cfg_mu_abs,
+  output logic                 cfg_hold,
   output logic [SHIFT_W-1:0]   cfg_soft_shift,
   output logic [14:0]          cfg_prbs_seed,
 
@@ -159,11 +160,21 @@ module eq_ahb_rx
     end
   end
 
+  // TRAIN_CFG.hold, a register of its own beside the configuration block,
+  // with the same power-up reset and write
+  always_ff @(posedge rx_clk) begin
+    if (power_up) begin
+      cfg_hold <= 1'b0;
+    end else if (register_write & (register_index == INDEX_TRAIN)) begin
+      cfg_hold <= held_word[28];
+    end
+  end
+
   // register read back
   always_comb begin
     case (register_index)
       INDEX_EVENTS: register_value = {21'd0, events_status};
-      INDEX_TRAIN: register_value = {4'd0, cfg_mu_abs, cfg_mu_group, cfg_mu_linear, cfg_target};
+      INDEX_TRAIN: register_value = {3'd0, cfg_hold, cfg_mu_abs, cfg_mu_group, cfg_mu_linear, cfg_target};
       INDEX_SOFT: register_value = {27'd0, cfg_soft_shift};
       INDEX_PRBS: register_value = {17'd0, cfg_prbs_seed};
       default: register_value = '0;
diff --git a/rtl/eq_sequencer.sv b/rtl/eq_sequencer.sv
index c291f7b..03eb1da 100644
--- a/rtl/eq_sequencer.sv
+++ b/rtl/eq_sequencer.sv
@@ -8,6 +8,7 @@ module eq_sequencer
   input  logic                   mac_burst_start,
   input  logic [ONU_W-1:0]       mac_onu_id,
   input  logic [PREAMBLE_W-1:0]  mac_preamble_len,
+  input  logic                   cfg_hold,
 
   output logic                   train_word,
   output logic                   train_first,
@@ -49,6 +50,7 @@ module eq_sequencer
   logic take;
   logic unannounced;
   logic start;
+  logic train_start;
   logic launch;
   logic settle;
   logic freeze;
@@ -79,7 +81,11 @@ module eq_sequencer
   assign take = first & announced;
   assign unannounced = first & ~announced;
   assign start = take & (pending_length != '0);
-  assign launch = start | (training & burst_t1 & (remaining != '0));
+  // TRAIN_CFG.hold keeps an announced burst out of training, as if its
+  // preamble length were 0. the preamble count and the ONU are still
+  // loaded at the start, but nothing reads them outside training
+  assign train_start = start & ~cfg_hold;
+  assign launch = train_start | (training & burst_t1 & (remaining != '0));
   assign train_drop = training & ~burst_t1;
   assign settle = training & (remaining == '0) & ~train_word & ~train_busy;
   assign freeze = train_drop | settle;
@@ -102,13 +108,13 @@ module eq_sequencer
       load_set <= 1'b0;
       writeback <= 1'b0;
     end else begin
-      if (start) begin
+      if (train_start) begin
         training <= 1'b1;
       end else if (freeze) begin
         training <= 1'b0;
       end
       train_word <= launch;
-      train_first <= start;
+      train_first <= train_start;
       load_set <= take;
       writeback <= freeze;
     end
diff --git a/rtl/manama_eq.sv b/rtl/manama_eq.sv
index e63cab0..21b60cb 100644
--- a/rtl/manama_eq.sv
+++ b/rtl/manama_eq.sv
@@ -42,6 +42,7 @@ module manama_eq
   logic [MU_W-1:0]      cfg_mu_linear;
   logic [MU_W-1:0]      cfg_mu_group;
   logic [MU_W-1:0]      cfg_mu_abs;
+  logic                 cfg_hold;
   logic [SHIFT_W-1:0]   cfg_soft_shift;
   logic [14:0]          cfg_prbs_seed;
 
@@ -239,6 +240,7 @@ module manama_eq
     .mac_burst_start  (mac_burst_start),
     .mac_onu_id       (mac_onu_id),
     .mac_preamble_len (mac_preamble_len),
+    .cfg_hold         (cfg_hold),
     .train_word       (train_word),
     .train_first      (train_first),
     .train_drop       (train_drop),
@@ -304,6 +306,7 @@ module manama_eq
     .cfg_mu_linear  (cfg_mu_linear),
     .cfg_mu_group   (cfg_mu_group),
     .cfg_mu_abs     (cfg_mu_abs),
+    .cfg_hold       (cfg_hold),
     .cfg_soft_shift (cfg_soft_shift),
     .cfg_prbs_seed  (cfg_prbs_seed),
     .store_req      (store_req),
diff --git a/tb/manama_eq_tb.sv b/tb/manama_eq_tb.sv
index c90fbea..5458aba 100644
--- a/tb/manama_eq_tb.sv
+++ b/tb/manama_eq_tb.sv
@@ -238,12 +238,17 @@ module manama_eq_tb;
   logic [11:0] gen_preamble = '0;
   logic [31:0] gen_random = 32'h1234_5678;
   bit gen_checking = 1'b0;
+  longint last_first_word = -1;
+
+  // stim lines of a vector burst driven again after the stream
+  int replay_line = -1;
+  int replay_last = -1;
 
   // reference of generated traffic
   logic [127:0] store_model [ONUS];
   logic [127:0] model_set = '0;
   bit model_pending = 1'b0;
-  logic [8:0] model_pending_onu = '0;
+  logic [127:0] model_pending_set = '0;
   int model_unannounced = 0;
   int model_shift = 0;
   logic [143:0] hist_word [HISTORY];
@@ -379,6 +384,11 @@ module manama_eq_tb;
         samples[32 * i +: 32] = gen_random;
       end
       line[143:0] = samples[143:0];
+      if (replay_line >= 0) begin
+        line[166] = stim[replay_line][166];
+        line[143:0] = stim[replay_line][143:0];
+        replay_line = replay_line < replay_last ? replay_line + 1 : -1;
+      end
     end
 
     rx_rst_n = line[167];
@@ -415,8 +425,9 @@ module manama_eq_tb;
       model_unannounced = 0;
     end else begin
       if (first_word) begin
+        last_first_word = rx_cycle;
         if (model_pending) begin
-          model_set = store_model[model_pending_onu];
+          model_set = model_pending_set;
           model_pending = 1'b0;
         end else begin
           model_unannounced++;
@@ -424,7 +435,7 @@ module manama_eq_tb;
       end
       if (line[165] && accepted) begin
         model_pending = 1'b1;
-        model_pending_onu = line[164:156];
+        model_pending_set = store_model[line[164:156]];
       end
     end
     hist_word[slot] = line[143:0];
@@ -858,6 +869,7 @@ module manama_eq_tb;
   int trained_onu [$];
   int trained_preamble [$];
   int trained_end [$];
+  int late_burst = -1;
 
   task automatic survey_trained_bursts();
     int pending_onu, pending_length;
@@ -1027,7 +1039,10 @@ module manama_eq_tb;
       $display("INFO preamble of ONU %0d, %0d words from stream cycle %0d: the symbols sent follow the PRBS %0d symbols late; mean |soft error| %0.2f in the first %0d words and %0.2f in the last against the PRBS that the design trains on, %0.2f and %0.2f against the symbols sent, %0d hard decisions differ from them",
                trained_onu[b], preamble, first, best, mean[0][0], block, mean[1][0], mean[0][best], mean[1][best],
                hard[best]);
-      if (best == LATE_SYMBOLS) late_bursts++;
+      if (best == LATE_SYMBOLS) begin
+        if (late_bursts == 0) late_burst = b;
+        late_bursts++;
+      end
     end
     report("late preamble", $sformatf("%0d trained bursts, %0d of them %0d symbols late", trained_first.size(),
                                       late_bursts, LATE_SYMBOLS),
@@ -1364,13 +1379,18 @@ module manama_eq_tb;
     model_shift = shift;
   endtask
 
-  task automatic gen_load_set(input int onu, input int seed);
+  // driven in the next rx cycle
+  task automatic gen_announce_set(input int onu, input int preamble = 0);
+    gen_onu = 9'(onu);
+    gen_preamble = 12'(preamble);
+    gen_announce = 1'b1;
+  endtask
+
+  task automatic gen_load_set(input int onu, input int seed, input int preamble = 0);
     write_row(onu, equalizer_row(seed));
     check_row(onu, store_model[onu], "coefficient row");
     wait_rx_cycles(4);
-    gen_onu = 9'(onu);
-    gen_preamble = 12'd0;
-    gen_announce = 1'b1;
+    gen_announce_set(onu, preamble);
     wait_rx_cycles(20);
   endtask
 
@@ -1404,6 +1424,369 @@ module manama_eq_tb;
     print_soft_levels();
   endtask
 
+  // generated traffic after the vectors of a run
+  task automatic enter_generated(input realtime budget_ns);
+    deadline_ns = $realtime + budget_ns;
+    gen_rst_n = 1'b1;
+    use_vectors = 1'b0;
+    wait_rx_cycles(LATENCY + 4);
+    compared_cycles = 0;
+    compared_valid = 0;
+    rx_mismatches = 0;
+    for (int i = 0; i < 32; i++) soft_count[i] = 0;
+    gen_checking = 1'b1;
+  endtask
+
+  // cleared before traffic follows the vectors, whose event counts the bench does not follow
+  task automatic clear_events();
+    ahb_write(ADDR_EVENTS, 32'h1FF);
+    model_unannounced = 0;
+  endtask
+
+  // coefficient hold
+  localparam logic [31:0] HOLD = 32'h1000_0000;
+  localparam int HELD_PREAMBLE = 24;
+
+  // target 320 with every mu at 0, so that a burst that trains moves its set within a few words
+  localparam logic [31:0] HOLD_TRAIN_CFG = 32'h0000_0140;
+
+  task automatic train_cfg_write(input logic [31:0] value, input string what);
+    ahb_write(ADDR_TRAIN_CFG, value);
+    ahb_check(ADDR_TRAIN_CFG, value, 32'hFFFF_FFFF, what);
+  endtask
+
+  // the first word driven after a given rx cycle
+  task automatic wait_first_word(input longint after, output longint first);
+    wait (last_first_word > after);
+    first = last_first_word;
+  endtask
+
+  task automatic wait_rx_until(input longint cycle);
+    wait (rx_cycle >= cycle);
+  endtask
+
+  task automatic check_training_flag(input bit expected, input string what);
+    logic [31:0] events;
+    ahb_read(ADDR_EVENTS, events);
+    if (events[9] !== expected) fail($sformatf("%s: EVENTS[9] expected %b, got %b", what, expected, events[9]));
+  endtask
+
+  // words 0 to 2 staged ahead, so that the write of word 3 alone commits the row inside a burst
+  task automatic stage_row(input int row, input logic [127:0] value);
+    for (int w = 0; w < 3; w++) ahb_write(16'h2000 | 16'(row << 4) | 16'(w << 2), value[32 * w +: 32]);
+  endtask
+
+  task automatic commit_staged(input int row, input logic [127:0] value, output longint done);
+    ahb_write(16'h2000 | 16'(row << 4) | 16'hC, value[127:96]);
+    store_model[row] = value;
+    done = rx_cycle;
+  endtask
+
+  // an announced burst with a preamble while the hold is set
+  task automatic held_burst(input int onu, input int seed, input string what);
+    longint first;
+    gen_load_set(onu, seed, HELD_PREAMBLE);
+    gen_traffic = 1'b1;
+    wait_first_word(rx_cycle, first);
+    wait_rx_until(first + 4);
+    check_training_flag(1'b0, what);
+    wait_rx_until(first + 40);
+    gen_stop();
+    check_row(onu, store_model[onu], what);
+  endtask
+
+  task automatic commit_in_held_burst();
+    logic [127:0] committed;
+    longint first, done;
+    int errors_before, onu;
+    enter_generated(40000.0);
+    gen_configure(9);
+    clear_events();
+    errors_before = errors;
+    onu = 310;
+    committed = equalizer_row(22);
+    train_cfg_write(HOLD | HOLD_TRAIN_CFG, "TRAIN_CFG with the hold");
+    gen_load_set(onu, 21, HELD_PREAMBLE);
+    stage_row(onu, committed);
+    gen_traffic = 1'b1;
+    wait_first_word(rx_cycle, first);
+    wait_rx_until(first + 2);
+    commit_staged(onu, committed, done);
+    wait_rx_until(first + 40);
+    gen_stop();
+    check_row(onu, committed, "row committed during a held burst");
+
+    // the next burst of the ONU loads the commit
+    gen_announce_set(onu, HELD_PREAMBLE);
+    wait_rx_cycles(20);
+    gen_traffic = 1'b1;
+    wait_rx_cycles(60);
+    gen_stop();
+    check_row(onu, committed, "row after a held burst loaded from the commit");
+    report("AHB commit to the row of a held burst",
+           $sformatf("ONU %0d, commit done in burst word %0d of 30, read back after the burst and after the next one, which loaded it",
+                     onu, done - first),
+           errors == errors_before && done < first + 30);
+    check_events("generated traffic after the store vectors");
+    report_generated("after the store vectors");
+  endtask
+
+  // The announcement for the ONU of a held burst keeps the set of its own shadow read. A commit in
+  // the burst before the announcement reaches the next burst, and one after it the burst after. The
+  // second commit changes word 0 alone, so that one staged write leaves time for it at 25G.
+  task automatic announcement_in_held_burst();
+    logic [127:0] before_read, after_read;
+    longint first, second, third, done_before, done_after;
+    int errors_before, onu;
+    enter_generated(40000.0);
+    gen_configure(9);
+    clear_events();
+    errors_before = errors;
+    onu = 330;
+    before_read = equalizer_row(32);
+    after_read = {before_read[127:32], equalizer_row(33)[31:0]};
+    train_cfg_write(HOLD | HOLD_TRAIN_CFG, "TRAIN_CFG with the hold");
+    gen_load_set(onu, 31, HELD_PREAMBLE);
+    stage_row(onu, before_read);
+    gen_traffic = 1'b1;
+    wait_first_word(rx_cycle, first);
+    commit_staged(onu, before_read, done_before);
+    wait_rx_until(first + 24);
+    gen_announce_set(onu, HELD_PREAMBLE);
+    ahb_write(16'h2000 | 16'(onu << 4), after_read[31:0]);
+    commit_staged(onu, after_read, done_after);
+    wait_first_word(first, second);
+    $display("INFO held bursts of ONU %0d from rx cycles %0d and %0d", onu, first, second);
+    wait_rx_until(second + 24);
+    gen_announce_set(onu, HELD_PREAMBLE);
+    wait_first_word(second, third);
+    wait_rx_until(third + 35);
+    gen_stop();
+    check_row(onu, after_read, "row after held bursts of one ONU");
+    report("announcement for the ONU of a held burst",
+           $sformatf("ONU %0d announced again in burst word 24, commits done in words %0d and %0d, the next burst equalized with the first commit and the one after with the second",
+                     onu, done_before - first, done_after - first),
+           errors == errors_before && done_before < first + 24 && done_after < second + 24
+           && after_read != before_read);
+    check_events("generated traffic after the sequence vectors");
+    report_generated("after the sequence vectors");
+  endtask
+
+  // the row that the reads of words 0 to 3 in ahb.hex returned, the first set read from stream cycle
+  // start or the last read before stream cycle stop
+  task automatic row_read_back(input int onu, input int start, input int stop, input bit newest,
+                               output logic [127:0] row, output bit found);
+    logic [127:0] words;
+    logic [3:0] seen;
+    words = '0;
+    seen = '0;
+    row = '0;
+    found = 1'b0;
+    for (int i = 0; i < op_count; i++) begin
+      logic [159:0] op;
+      op = ahb_ops[i][159:0];
+      if (op[127:112] == 16'd2 && int'(op[159:128]) >= start && int'(op[159:128]) < stop
+          && op[111:96] >= 16'h2000 && op[111:96] <= 16'h3FFF && int'(op[108:100]) == onu) begin
+        words[32 * op[99:98] +: 32] = op[63:32];
+        seen[op[99:98]] = 1'b1;
+        if (op[99:98] == 2'd3) begin
+          if (seen == 4'hF && (newest || !found)) begin
+            row = words;
+            found = 1'b1;
+          end
+          seen = '0;
+        end
+      end
+    end
+  endtask
+
+  function automatic logic [31:0] train_cfg_before(int cycle);
+    logic [31:0] value;
+    value = '0;
+    for (int i = 0; i < op_count; i++)
+      if (ahb_ops[i][127:112] == 16'd1 && int'(ahb_ops[i][159:128]) < cycle && ahb_ops[i][111:96] == ADDR_TRAIN_CFG)
+        value = ahb_ops[i][95:64];
+    return value;
+  endfunction
+
+  // the late burst again, with the line before it, announced 21 cycles ahead of its first word
+  task automatic replay_late_burst(input int onu, input int preamble, output longint first);
+    longint start;
+    gen_announce_set(onu, preamble);
+    wait_rx_cycles(20);
+    start = rx_cycle;
+    replay_last = trained_end[late_burst];
+    replay_line = trained_first[late_burst] - 1;
+    wait_first_word(start, first);
+  endtask
+
+  task automatic wait_replay_end();
+    wait (replay_line < 0);
+    wait_rx_cycles(LATENCY + 8);
+  endtask
+
+  // Case S2 with the hold: the late preamble of the training vectors is driven again from the row
+  // that it found there, with the vectors' settings. Held, it leaves the row as it was. With the
+  // hold clear at its first word it trains and writes back the row that the vectors read after it,
+  // even when the hold is set in mid-preamble.
+  task automatic late_preamble_held();
+    logic [127:0] found_row, trained_row;
+    logic [31:0] train_cfg;
+    logic [14:0] seed;
+    longint first, done;
+    int onu, preamble, next_first, target, shift, errors_before;
+    bit found_before, found_after;
+    if (late_burst < 0) begin
+      report("late preamble with the hold (S2)", "no late preamble in the vectors to drive again", 1'b0);
+      return;
+    end
+    onu = trained_onu[late_burst];
+    preamble = trained_preamble[late_burst];
+    next_first = late_burst + 1 < trained_first.size() ? trained_first[late_burst + 1] : stream_length;
+    row_read_back(onu, 0, trained_first[late_burst], 1'b1, found_row, found_before);
+    row_read_back(onu, trained_end[late_burst], next_first, 1'b0, trained_row, found_after);
+    settings_before(trained_first[late_burst], seed, target, shift);
+    train_cfg = train_cfg_before(trained_first[late_burst]);
+    if (!found_before || !found_after || found_row == trained_row) begin
+      report("late preamble with the hold (S2)",
+             $sformatf("ONU %0d: no row read back before and after its late preamble that differ", onu), 1'b0);
+      return;
+    end
+
+    enter_generated(60000.0);
+    gen_configure(shift);
+    clear_events();
+    ahb_write(ADDR_PRBS_SEED, 32'(seed));
+    write_row(onu, found_row);
+
+    // held, the burst is equalized with its row throughout and leaves it
+    errors_before = errors;
+    train_cfg_write(train_cfg | HOLD, "TRAIN_CFG with the hold");
+    replay_late_burst(onu, preamble, first);
+    wait_rx_until(first + 20);
+    check_training_flag(1'b0, "late preamble with the hold");
+    wait_replay_end();
+    check_row(onu, found_row, "row after a late preamble with the hold");
+    report("late preamble with the hold (S2)",
+           $sformatf("ONU %0d, %0d-word preamble %0d symbols late from stream cycle %0d driven again with TRAIN_CFG %h, EVENTS[9] low, row %h kept",
+                     onu, preamble, LATE_SYMBOLS, trained_first[late_burst], train_cfg | HOLD, found_row),
+           errors == errors_before);
+
+    // trained results cannot be predicted by the bench kernel, so only rows are compared
+    errors_before = errors;
+    write_row(onu, found_row);
+    train_cfg_write(train_cfg, "TRAIN_CFG without the hold");
+    gen_checking = 1'b0;
+    replay_late_burst(onu, preamble, first);
+    wait_rx_until(first + 20);
+    check_training_flag(1'b1, "late preamble after the hold was cleared");
+    wait_replay_end();
+    check_row(onu, trained_row, "row written back after the hold was cleared");
+    report("burst after the hold is cleared",
+           $sformatf("the same burst trains, EVENTS[9] high, and writes back row %h as in the vectors", trained_row),
+           errors == errors_before);
+
+    errors_before = errors;
+    write_row(onu, found_row);
+    replay_late_burst(onu, preamble, first);
+    wait_rx_until(first + 40);
+    ahb_write(ADDR_TRAIN_CFG, train_cfg | HOLD);
+    done = rx_cycle;
+    check_training_flag(1'b1, "training burst after the hold was set");
+    wait_replay_end();
+    check_row(onu, trained_row, "row of a burst that trained while the hold was set");
+    ahb_check(ADDR_TRAIN_CFG, train_cfg | HOLD, 32'hFFFF_FFFF, "TRAIN_CFG set in a training burst");
+    report("hold set while a burst trains",
+           $sformatf("TRAIN_CFG write done in preamble word %0d, the burst trains to its freeze and writes back the row of the vectors",
+                     done - first),
+           errors == errors_before && done < first + preamble);
+
+    errors_before = errors;
+    write_row(onu, found_row);
+    gen_checking = 1'b1;
+    replay_late_burst(onu, preamble, first);
+    wait_rx_until(first + 40);
+    ahb_write(ADDR_TRAIN_CFG, train_cfg);
+    done = rx_cycle;
+    check_training_flag(1'b0, "held burst after the hold was cleared");
+    wait_replay_end();
+    check_row(onu, found_row, "row of a held burst whose hold was cleared in mid-preamble");
+    report("hold cleared in a held burst",
+           $sformatf("TRAIN_CFG write done in preamble word %0d, the burst stays untrained and equalized with its row, which it keeps",
+                     done - first),
+           errors == errors_before && done < first + preamble);
+    check_events("generated traffic after the training vectors");
+    report_generated("after the training vectors");
+  endtask
+
+  // an rx reset in a held burst ends it, and the hold keeps its value and its effect
+  task automatic rx_reset_in_held_burst();
+    longint first, fall;
+    int errors_before, onu;
+    enter_generated(40000.0);
+    gen_configure(9);
+    errors_before = errors;
+    onu = 340;
+    train_cfg_write(HOLD | HOLD_TRAIN_CFG, "TRAIN_CFG with the hold");
+    gen_load_set(onu, 41, HELD_PREAMBLE);
+    gen_traffic = 1'b1;
+    wait_first_word(rx_cycle, first);
+    fall = first + 20;
+    wait_rx_until(fall - 4);
+    rx_low_from = fall;
+    rx_low_until = fall + 3;
+    wait_rx_until(fall + LATENCY + 8);
+    rx_low_from = -1;
+    rx_low_until = -1;
+    gen_stop();
+    ahb_check(ADDR_TRAIN_CFG, HOLD | HOLD_TRAIN_CFG, 32'hFFFF_FFFF, "TRAIN_CFG after an rx reset in a held burst");
+    held_burst(onu, 41, "held burst after an rx reset");
+    report({"rx reset during a held burst ", pick(slow_rate, "12.5G", "25G")},
+           $sformatf("ONU %0d, rx_rst_n low in burst words 20 to 22, TRAIN_CFG kept, the next burst of the ONU held",
+                     onu),
+           errors == errors_before);
+    check_events("generated traffic after an rx reset in a held burst");
+    report_generated("after the reset_rx vectors");
+  endtask
+
+  task automatic hold_after_switch(input int onu, input int seed, input string rate, inout int failures);
+    int errors_before;
+    errors_before = errors;
+    ahb_check(ADDR_TRAIN_CFG, HOLD | HOLD_TRAIN_CFG, 32'hFFFF_FFFF, {"TRAIN_CFG after the switch to ", rate});
+    held_burst(onu, seed, {"held burst at ", rate});
+    failures += errors - errors_before;
+  endtask
+
+  // The hold checks of the vector runs are chosen here, so that run_vectors keeps a single call in
+  // main. Verilator copies a task into every place that calls it, and each copy of the vector checks
+  // adds minutes to the C++ build.
+  task automatic hold_after_vectors(input string case_name);
+    case (case_name)
+      "training": late_preamble_held();
+      "store": commit_in_held_burst();
+      "sequence": announcement_in_held_burst();
+      "reset_rx": rx_reset_in_held_burst();
+      default: ;
+    endcase
+  endtask
+
+  // with traffic stopped the hold reads back as applied, also after hresetn alone
+  task automatic hold_through_hresetn();
+    logic [31:0] base, value;
+    int errors_before;
+    errors_before = errors;
+    ahb_read(ADDR_TRAIN_CFG, base);
+    for (int held = 1; held >= 0; held--) begin
+      value = held ? base | HOLD : base & ~HOLD;
+      train_cfg_write(value, "TRAIN_CFG");
+      hresetn_low(5);
+      release_hresetn();
+      ahb_check(ADDR_TRAIN_CFG, value, 32'hFFFF_FFFF, "TRAIN_CFG after hresetn alone");
+    end
+    report("hold through hresetn alone", "TRAIN_CFG[28] set and cleared, each read back before and after hresetn",
+           errors == errors_before);
+  endtask
+
   // hresetn falls in the data phase of a write, offset cycles after its first data-phase cycle
   task automatic write_under_hresetn(input logic [15:0] address, input logic [31:0] data, input int offset,
                                      output bit completed);
@@ -1824,6 +2207,7 @@ module manama_eq_tb;
     rx_reset_accesses();
     staged_writes_behind_caught_commit();
     rx_pulses_into_reads();
+    hold_through_hresetn();
     check_id_rate_status();
     report_generated({"through hresetn ", rate_label});
   endtask
@@ -1930,6 +2314,7 @@ module manama_eq_tb;
     gen_rst_n = 1'b1;
     ahb_read(ADDR_RATE, rate);
     if (rate !== 32'h0) fail($sformatf("RATE after a power-up reset at 12.5G: %h, expected 0", rate));
+    ahb_check(ADDR_TRAIN_CFG, 32'h0, 32'hFFFF_FFFF, "TRAIN_CFG with the hold after a power-up reset");
     wait_rate(1'b0, seen);
     bench_slow = 1'b0;
     slow_rate = 1'b0;
@@ -1940,11 +2325,12 @@ module manama_eq_tb;
     gen_traffic = 1'b1;
     wait_rx_cycles(60);
     gen_stop();
-    report("power-up reset at 12.5G", "RATE read 0, STATUS[4:0] 00000, traffic at 25G after it",
+    report("power-up reset at 12.5G", "RATE and TRAIN_CFG read 0, STATUS[4:0] 00000, traffic at 25G after it",
            errors == errors_before);
   endtask
 
   task automatic run_rate_switch();
+    int errors_before, hold_failures;
     deadline_ns = 40000.0;
     slow_rate = 1'b0;
     gen_power_up();
@@ -1953,11 +2339,15 @@ module manama_eq_tb;
     gen_traffic = 1'b1;
     wait_rx_cycles(130);
     gen_stop();
+    errors_before = errors;
+    train_cfg_write(HOLD | HOLD_TRAIN_CFG, "TRAIN_CFG with the hold");
+    hold_failures = errors - errors_before;
 
     switch_rate(1'b1, 1'b1);
     bench_slow = 1'b1;
     slow_rate = 1'b1;
     wait_rx_cycles(LATENCY + 4);
+    hold_after_switch(301, 6, "12.5G", hold_failures);
     gen_load_set(300, 3);
     gen_traffic = 1'b1;
     wait_rx_cycles(130);
@@ -1968,6 +2358,9 @@ module manama_eq_tb;
     bench_slow = 1'b0;
     slow_rate = 1'b0;
     wait_rx_cycles(LATENCY + 4);
+    hold_after_switch(302, 7, "25G", hold_failures);
+    report("hold through rate switches",
+           "TRAIN_CFG read back after each switch, a held burst at each rate leaves its row", hold_failures == 0);
     gen_traffic = 1'b1;
     wait_rx_cycles(130);
     gen_stop();
@@ -2015,16 +2408,7 @@ module manama_eq_tb;
 
   task automatic run_test_mode();
     run_vectors("workload");
-
-    deadline_ns = $realtime + 40000.0;
-    gen_rst_n = 1'b1;
-    use_vectors = 1'b0;
-    wait_rx_cycles(LATENCY + 4);
-    compared_cycles = 0;
-    compared_valid = 0;
-    rx_mismatches = 0;
-    for (int i = 0; i < 32; i++) soft_count[i] = 0;
-    gen_checking = 1'b1;
+    enter_generated(40000.0);
     gen_configure(9);
     gen_load_set(100, 4);
     gen_traffic = 1'b1;
@@ -2072,7 +2456,10 @@ module manama_eq_tb;
     $display("INFO test %s, rate %s, rx_fast period %0.4f ns, LINEAR_TAPS %0d", test_name, rate_name, period_ns,
              LINEAR_TAPS);
     case (test_name)
-      "workload", "training", "store", "sequence", "pipeline", "reset_rx": run_vectors(test_name);
+      "workload", "training", "store", "sequence", "pipeline", "reset_rx": begin
+        run_vectors(test_name);
+        hold_after_vectors(test_name);
+      end
       "reset_h": run_reset_h();
       "rate_switch": run_rate_switch();
       "test_mode": run_test_mode();
diff --git a/tests/cases/taps3/store/ahb.hex b/tests/cases/taps3/store/ahb.hex
index 78aaec0..956c866 100644
--- a/tests/cases/taps3/store/ahb.hex
+++ b/tests/cases/taps3/store/ahb.hex
@@ -1,4 +1,4 @@
-0000003c00010010fff001400000000000000000
+0000003c00010010eff001400000000000000000
 0000003c00010014000000050000000000000000
 0000003c0001001800005a5a0000000000000000
 0000003c00020010000000000ff00140ffffffff
