module eq_ahb
  import eq_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 scan_clk,
  input  logic                 test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                 ahb_hsel,
  input  logic [15:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]           ahb_hburst,
  input  logic [3:0]           ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_irq,

  output logic                 rate_sel,
  input  logic [4:0]           rate_ack,

  input  logic                 rx_rst_n,
  input  logic                 rx_clk,
  input  logic                 rx_reset,

  output logic [TARGET_W-1:0]  cfg_target,
  output logic [MU_W-1:0]      cfg_mu_linear,
  output logic [MU_W-1:0]      cfg_mu_group,
  output logic [MU_W-1:0]      cfg_mu_abs,
  output logic [SHIFT_W-1:0]   cfg_soft_shift,
  output logic [14:0]          cfg_prbs_seed,

  output logic                 store_req,
  output logic                 store_write,
  output logic [ONU_W-1:0]     store_row,
  output logic [ROW_W-1:0]     store_wdata,
  input  logic                 store_done,
  input  logic [ROW_W-1:0]     store_rdata,

  input  logic [10:0]          events_status,
  output logic                 events_clear
);

  localparam logic [31:0] ID_VALUE = {16'h4D45, 8'(LINEAR_TAPS), 8'(COEF_W)};

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_RATE = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_EVENTS = 3'd3;
  localparam logic [2:0] INDEX_PRBS = 3'd6;
  localparam logic [2:0] INDEX_IRQ = 3'd7;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_LOCAL,
    BUS_STALL,
    BUS_WAIT,
    BUS_DONE,
    BUS_ERROR,
    BUS_ERROR_END
  } bus_state_t;

  logic hclk_int;
  logic hreset;
  logic rx_pin_reset;
  logic power_up;

  logic ack_sync;
  logic rx_reset_sync;
  logic events_pending;
  logic events_sync;
  logic [4:0] rate_ack_sync;

  logic address_register;
  logic address_store;
  logic address_legal;
  logic address_store_rx;
  logic address_register_rx;
  logic address_rx;
  logic address_staging;
  logic transfer;

  bus_state_t state;
  logic bus_ready;
  logic data_write;
  logic data_store;
  logic [12:2] data_address;
  logic [2:0] data_index;
  logic [1:0] data_word;
  logic started;
  logic start;
  logic finish;
  logic local_write;
  logic rate_write;
  logic irq_write;

  logic req;
  logic busy;
  logic held_busy;
  logic held_write;
  logic held_store;
  logic [ONU_W-1:0] held_index;
  logic [31:0] held_word;
  logic [95:0] staging;
  logic ack;
  logic failed;
  logic [ROW_W-1:0] result;

  logic rate;
  logic rate_pending;
  logic rate_match;
  logic irq_rate;
  logic irq_rate_enable;
  logic irq_events_enable;
  logic [31:0] status_value;
  logic [31:0] irq_value;
  logic [31:0] read_word;
  logic [ROW_W-1:0] snapshot;
  logic [31:0] read_data;

  // hclk test mux
  assign hclk_int = test_mode ? scan_clk : hclk;

  // resets
  eq_reset_sync u_hresetn_sync (
    .clk        (hclk_int),
    .reset_n_in (hresetn),
    .test_mode  (test_mode),
    .reset      (hreset)
  );

  eq_reset_sync u_rx_rst_sync (
    .clk        (hclk_int),
    .reset_n_in (rx_rst_n),
    .test_mode  (test_mode),
    .reset      (rx_pin_reset)
  );

  assign power_up = hreset & rx_pin_reset;

  // status levels from the rx side
  eq_sync u_ack_sync (
    .clk (hclk_int),
    .d   (ack),
    .q   (ack_sync)
  );

  eq_sync u_rx_reset_sync (
    .clk (hclk_int),
    .d   (rx_reset),
    .q   (rx_reset_sync)
  );

  eq_sync u_events_sync (
    .clk (hclk_int),
    .d   (events_pending),
    .q   (events_sync)
  );

  for (genvar k = 0; k < 5; k++) begin : g_rate_ack
    eq_sync u_sync (
      .clk (hclk_int),
      .d   (rate_ack[k]),
      .q   (rate_ack_sync[k])
    );
  end

  // address phase decode
  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == TRANS_NONSEQ) | (ahb_htrans == TRANS_SEQ));
  assign address_register = ahb_haddr[15:5] == 11'd0;
  assign address_store = ahb_haddr[15:13] == 3'b001;
  assign address_legal = (ahb_hsize == SIZE_WORD) & (ahb_haddr[1:0] == 2'd0) & (address_register | address_store);

  assign address_store_rx = ahb_hwrite ? (ahb_haddr[3:2] == 2'd3) : (ahb_haddr[3:2] == 2'd0);
  assign address_register_rx = (ahb_haddr[4:2] >= INDEX_EVENTS) & (ahb_haddr[4:2] <= INDEX_PRBS);
  assign address_rx = address_store ? address_store_rx : address_register_rx;

  assign address_staging = address_store & ahb_hwrite & (ahb_haddr[3:2] != 2'd3);

  // data phase
  assign data_index = data_address[4:2];
  assign data_word = data_address[3:2];
  assign bus_ready = (state == BUS_IDLE) | (state == BUS_LOCAL) | (state == BUS_DONE) | (state == BUS_ERROR_END);
  assign busy = req | ack_sync;
  assign held_busy = req & ~rx_reset_sync;
  assign start = ~hreset & (state == BUS_WAIT) & ~started & ~busy & ~rx_reset_sync;
  assign finish = ~hreset & (state == BUS_WAIT) & started & ack_sync;
  assign local_write = ~hreset & (state == BUS_LOCAL) & data_write;
  assign rate_write = local_write & ~data_store & (data_index == INDEX_RATE);
  assign irq_write = local_write & ~data_store & (data_index == INDEX_IRQ);

  always_ff @(posedge hclk_int) begin
    if (hreset) begin
      state <= BUS_IDLE;
      started <= 1'b0;
    end else begin
      case (state)
        BUS_STALL: begin
          if (~held_busy) begin
            state <= BUS_LOCAL;
          end
        end
        BUS_WAIT: begin
          if (finish & failed) begin
            state <= BUS_ERROR;
            started <= 1'b0;
          end else if (finish) begin
            state <= BUS_DONE;
            started <= 1'b0;
          end else if (rx_reset_sync) begin
            state <= BUS_ERROR;
            started <= 1'b0;
          end else if (start) begin
            started <= 1'b1;
          end
        end
        BUS_ERROR: begin
          state <= BUS_ERROR_END;
        end
        default: begin
          if (transfer & ~address_legal) begin
            state <= BUS_ERROR;
          end else if (transfer & address_rx) begin
            state <= BUS_WAIT;
          end else if (transfer & address_staging & held_busy) begin
            state <= BUS_STALL;
          end else if (transfer) begin
            state <= BUS_LOCAL;
          end else begin
            state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk_int) begin
    if (transfer & bus_ready) begin
      data_write <= ahb_hwrite;
      data_store <= address_store;
      data_address <= ahb_haddr[12:2];
    end
  end

  // the staged words are part of the held data of a commit, so writes to them
  // wait while a request is up that the rx side can still take
  always_ff @(posedge hclk_int) begin
    if (power_up) begin
      staging <= '0;
    end else if (local_write & data_store) begin
      case (data_word)
        2'd0: staging[31:0] <= ahb_hwdata;
        2'd1: staging[63:32] <= ahb_hwdata;
        2'd2: staging[95:64] <= ahb_hwdata;
        default: ;
      endcase
    end
  end

  // request to the rx domain
  // the request stays up through an rx reset until it is acknowledged, because
  // the rx side may already have taken it before the reset
  always_ff @(posedge hclk_int) begin
    if (power_up) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge hclk_int) begin
    if (start) begin
      held_write <= data_write;
      held_store <= data_store;
      held_index <= data_store ? data_address[12:4] : ONU_W'(data_index);
      held_word <= ahb_hwdata;
    end
  end

  eq_ahb_rx u_rx (
    .rx_clk         (rx_clk),
    .rx_reset       (rx_reset),
    .hresetn        (hresetn),
    .req            (req),
    .held_write     (held_write),
    .held_store     (held_store),
    .held_index     (held_index),
    .held_word      (held_word),
    .staging        (staging),
    .ack            (ack),
    .failed         (failed),
    .result         (result),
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
    .events_clear   (events_clear),
    .events_pending (events_pending)
  );

  // returned read data
  always_ff @(posedge hclk_int) begin
    if (finish) begin
      read_word <= result[31:0];
    end
  end

  always_ff @(posedge hclk_int) begin
    if (hreset) begin
      snapshot <= '0;
    end else if (finish & data_store & ~data_write & ~failed) begin
      snapshot <= result;
    end
  end

  // rate, power-up reset only
  always_ff @(posedge hclk_int) begin
    if (power_up) begin
      rate <= 1'b0;
    end else if (rate_write) begin
      rate <= ahb_hwdata[0];
    end
  end

  assign rate_sel = rate;

  // interrupts
  assign rate_match = rate_ack_sync == {5{rate}};

  always_ff @(posedge hclk_int) begin
    if (hreset) begin
      rate_pending <= 1'b0;
      irq_rate <= 1'b0;
      irq_rate_enable <= 1'b0;
      irq_events_enable <= 1'b0;
    end else begin
      if (rate_write) begin
        rate_pending <= 1'b1;
      end else if (rate_match) begin
        rate_pending <= 1'b0;
      end
      if (rate_pending & rate_match) begin
        irq_rate <= 1'b1;
      end else if (irq_write & ahb_hwdata[0]) begin
        irq_rate <= 1'b0;
      end
      if (irq_write) begin
        irq_rate_enable <= ahb_hwdata[8];
        irq_events_enable <= ahb_hwdata[9];
      end
    end
  end

  assign ahb_irq = (irq_rate & irq_rate_enable) | (events_sync & irq_events_enable);

  // read mux
  assign status_value = {22'd0, busy, rx_reset_sync, 3'd0, rate_ack_sync};
  assign irq_value = {22'd0, irq_events_enable, irq_rate_enable, 6'd0, events_sync, irq_rate};

  always_comb begin
    read_data = '0;
    if (((state == BUS_LOCAL) | (state == BUS_DONE)) & ~data_write) begin
      if (data_store) begin
        read_data = snapshot[32 * data_word +: 32];
      end else begin
        case (data_index)
          INDEX_ID: read_data = ID_VALUE;
          INDEX_RATE: read_data = {31'd0, rate};
          INDEX_STATUS: read_data = status_value;
          INDEX_IRQ: read_data = irq_value;
          default: read_data = read_word;
        endcase
      end
    end
  end

  // responses, OKAY while in reset
  assign ahb_hreadyout = hreset | bus_ready;
  assign ahb_hresp = ~hreset & ((state == BUS_ERROR) | (state == BUS_ERROR_END));
  assign ahb_hrdata = read_data;

endmodule
