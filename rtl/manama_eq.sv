module manama_eq
  import eq_pkg::*;
(
  input  logic                        rx_fast,
  input  logic                        rx_slow,
  input  logic                        scan_clk,
  input  logic                        rx_rst_n,
  input  logic [WORD_W-1:0]           adc_sample,
  input  logic                        adc_burst,
  input  logic                        mac_burst_start,
  input  logic [ONU_W-1:0]            mac_onu_id,
  input  logic [PREAMBLE_W-1:0]       mac_preamble_len,
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        ahb_hsel,
  input  logic [15:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [2:0]                  ahb_hburst,
  input  logic [3:0]                  ahb_hprot,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_irq,
  output logic [SYMBOLS*SOFT_W-1:0]   ldpc_soft,
  output logic                        ldpc_valid,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [2*SLICES-1:0]         scan_in,
  output logic [2*SLICES-1:0]         scan_out
);

  logic rx_clk;
  logic rx_reset;
  logic rate_sel;
  logic [SLICES:0] rate_ack;

  logic [TARGET_W-1:0]  cfg_target;
  logic [MU_W-1:0]      cfg_mu_linear;
  logic [MU_W-1:0]      cfg_mu_group;
  logic [MU_W-1:0]      cfg_mu_abs;
  logic [SHIFT_W-1:0]   cfg_soft_shift;
  logic [14:0]          cfg_prbs_seed;

  logic                 store_req;
  logic                 store_write;
  logic [ONU_W-1:0]     store_row;
  logic [ROW_W-1:0]     store_wdata;
  logic                 store_done;
  logic [ROW_W-1:0]     store_rdata;
  logic [10:0]          events_status;
  logic                 events_clear;

  logic                   train_word;
  logic                   train_first;
  logic                   train_drop;
  logic                   train_busy;
  logic                   load_set;
  logic                   refresh;
  logic                   writeback;
  logic [ONU_W-1:0]       writeback_row;
  logic                   shadow_request;
  logic [ONU_W-1:0]       shadow_row;
  logic                   shadow_cancel;
  logic                   shadow_done;
  logic [COEF_BUS_W-1:0]  shadow_data;
  logic [COEF_BUS_W-1:0]  active_set;

  logic [SLICES-1:0][WINDOW_W-1:0]              win_sample;
  logic [SLICES-1:0]                            win_valid;
  logic [SLICES-1:0][COEF_BUS_W-1:0]            coef_value;
  logic [SLICES-1:0][SLICE_SYMBOLS-1:0]         train_symbol;
  logic [SLICES-1:0]                            train_en;
  logic [SLICES-1:0][SLICE_SYMBOLS*SOFT_W-1:0]  soft_value;
  logic [SLICES-1:0]                            soft_valid;
  logic [SLICES-1:0][GRAD_BUS_W-1:0]            grad_sum;
  logic [SLICES-1:0]                            grad_valid;

  // rx clock and reset
  eq_clock_mux u_clock_mux (
    .rx_fast   (rx_fast),
    .rx_slow   (rx_slow),
    .scan_clk  (scan_clk),
    .rate_sel  (rate_sel),
    .test_mode (test_mode),
    .clk_out   (rx_clk),
    .rate_ack  (rate_ack[0])
  );

  eq_reset_sync u_reset_sync (
    .clk        (rx_clk),
    .reset_n_in (rx_rst_n),
    .test_mode  (test_mode),
    .reset      (rx_reset)
  );

  // sample window
  eq_window u_window (
    .clk        (rx_clk),
    .reset      (rx_reset),
    .adc_sample (adc_sample),
    .adc_burst  (adc_burst),
    .win_sample (win_sample),
    .win_valid  (win_valid)
  );

  // slices
  // each slice's scan_in is driven by the end of a top chain segment once
  // the flow has stitched the chains, and is held low until then
  eq_slice u_slice_0 (
    .rx_fast        (rx_fast),
    .rx_slow        (rx_slow),
    .scan_clk       (scan_clk),
    .rx_rst_n       (rx_rst_n),
    .rate_sel       (rate_sel),
    .rate_ack       (rate_ack[1]),
    .win_sample     (win_sample[0]),
    .win_valid      (win_valid[0]),
    .coef_value     (coef_value[0]),
    .train_symbol   (train_symbol[0]),
    .train_en       (train_en[0]),
    .cfg_target     (cfg_target),
    .cfg_soft_shift (cfg_soft_shift),
    .soft_value     (soft_value[0]),
    .soft_valid     (soft_valid[0]),
    .grad_sum       (grad_sum[0]),
    .grad_valid     (grad_valid[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (scan_out[1:0])
  );

  eq_slice u_slice_1 (
    .rx_fast        (rx_fast),
    .rx_slow        (rx_slow),
    .scan_clk       (scan_clk),
    .rx_rst_n       (rx_rst_n),
    .rate_sel       (rate_sel),
    .rate_ack       (rate_ack[2]),
    .win_sample     (win_sample[1]),
    .win_valid      (win_valid[1]),
    .coef_value     (coef_value[1]),
    .train_symbol   (train_symbol[1]),
    .train_en       (train_en[1]),
    .cfg_target     (cfg_target),
    .cfg_soft_shift (cfg_soft_shift),
    .soft_value     (soft_value[1]),
    .soft_valid     (soft_valid[1]),
    .grad_sum       (grad_sum[1]),
    .grad_valid     (grad_valid[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (scan_out[3:2])
  );

  eq_slice u_slice_2 (
    .rx_fast        (rx_fast),
    .rx_slow        (rx_slow),
    .scan_clk       (scan_clk),
    .rx_rst_n       (rx_rst_n),
    .rate_sel       (rate_sel),
    .rate_ack       (rate_ack[3]),
    .win_sample     (win_sample[2]),
    .win_valid      (win_valid[2]),
    .coef_value     (coef_value[2]),
    .train_symbol   (train_symbol[2]),
    .train_en       (train_en[2]),
    .cfg_target     (cfg_target),
    .cfg_soft_shift (cfg_soft_shift),
    .soft_value     (soft_value[2]),
    .soft_valid     (soft_valid[2]),
    .grad_sum       (grad_sum[2]),
    .grad_valid     (grad_valid[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (scan_out[5:4])
  );

  eq_slice u_slice_3 (
    .rx_fast        (rx_fast),
    .rx_slow        (rx_slow),
    .scan_clk       (scan_clk),
    .rx_rst_n       (rx_rst_n),
    .rate_sel       (rate_sel),
    .rate_ack       (rate_ack[4]),
    .win_sample     (win_sample[3]),
    .win_valid      (win_valid[3]),
    .coef_value     (coef_value[3]),
    .train_symbol   (train_symbol[3]),
    .train_en       (train_en[3]),
    .cfg_target     (cfg_target),
    .cfg_soft_shift (cfg_soft_shift),
    .soft_value     (soft_value[3]),
    .soft_valid     (soft_valid[3]),
    .grad_sum       (grad_sum[3]),
    .grad_valid     (grad_valid[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (scan_out[7:6])
  );

  // training engine
  eq_lms u_lms (
    .clk           (rx_clk),
    .reset         (rx_reset),
    .scan_en       (scan_en),
    .cfg_mu_linear (cfg_mu_linear),
    .cfg_mu_group  (cfg_mu_group),
    .cfg_mu_abs    (cfg_mu_abs),
    .cfg_prbs_seed (cfg_prbs_seed),
    .train_word    (train_word),
    .train_first   (train_first),
    .train_drop    (train_drop),
    .train_busy    (train_busy),
    .load_set      (load_set),
    .refresh       (refresh),
    .shadow_done   (shadow_done),
    .shadow_data   (shadow_data),
    .active_set    (active_set),
    .grad_sum      (grad_sum),
    .grad_valid    (grad_valid),
    .coef_value    (coef_value),
    .train_symbol  (train_symbol),
    .train_en      (train_en)
  );

  // bursts and announcements
  eq_sequencer u_sequencer (
    .clk              (rx_clk),
    .reset            (rx_reset),
    .adc_burst        (adc_burst),
    .mac_burst_start  (mac_burst_start),
    .mac_onu_id       (mac_onu_id),
    .mac_preamble_len (mac_preamble_len),
    .train_word       (train_word),
    .train_first      (train_first),
    .train_drop       (train_drop),
    .train_busy       (train_busy),
    .load_set         (load_set),
    .refresh          (refresh),
    .writeback        (writeback),
    .writeback_row    (writeback_row),
    .shadow_request   (shadow_request),
    .shadow_row       (shadow_row),
    .shadow_cancel    (shadow_cancel),
    .shadow_done      (shadow_done),
    .events_status    (events_status),
    .events_clear     (events_clear)
  );

  // coefficient store
  eq_coef_store u_store (
    .clk            (rx_clk),
    .reset          (rx_reset),
    .writeback      (writeback),
    .writeback_row  (writeback_row),
    .writeback_set  (active_set),
    .shadow_request (shadow_request),
    .shadow_row     (shadow_row),
    .shadow_cancel  (shadow_cancel),
    .shadow_done    (shadow_done),
    .shadow_set     (shadow_data),
    .store_req      (store_req),
    .store_write    (store_write),
    .store_row      (store_row),
    .store_wdata    (store_wdata),
    .store_done     (store_done),
    .store_rdata    (store_rdata)
  );

  // AHB slave
  eq_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq),
    .rate_sel       (rate_sel),
    .rate_ack       (rate_ack),
    .rx_rst_n       (rx_rst_n),
    .rx_clk         (rx_clk),
    .rx_reset       (rx_reset),
    .cfg_target     (cfg_target),
    .cfg_mu_linear  (cfg_mu_linear),
    .cfg_mu_group   (cfg_mu_group),
    .cfg_mu_abs     (cfg_mu_abs),
    .cfg_soft_shift (cfg_soft_shift),
    .cfg_prbs_seed  (cfg_prbs_seed),
    .store_req      (store_req),
    .store_write    (store_write),
    .store_row      (store_row),
    .store_wdata    (store_wdata),
    .store_done     (store_done),
    .store_rdata    (store_rdata),
    .events_status  (events_status),
    .events_clear   (events_clear)
  );

  // output register
  eq_output u_output (
    .clk        (rx_clk),
    .reset      (rx_reset),
    .soft_value (soft_value),
    .soft_valid (soft_valid),
    .ldpc_soft  (ldpc_soft),
    .ldpc_valid (ldpc_valid)
  );


endmodule
