module eq_ahb_rx
  import eq_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rx_reset,
  input  logic                 hresetn,

  input  logic                 req,
  input  logic                 held_write,
  input  logic                 held_store,
  input  logic [ONU_W-1:0]     held_index,
  input  logic [31:0]          held_word,
  input  logic [95:0]          staging,
  output logic                 ack,
  output logic                 failed,
  output logic [ROW_W-1:0]     result,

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
  output logic                 events_clear,
  output logic                 events_pending
);

  localparam logic [2:0] INDEX_EVENTS = 3'd3;
  localparam logic [2:0] INDEX_TRAIN = 3'd4;
  localparam logic [2:0] INDEX_SOFT = 3'd5;
  localparam logic [2:0] INDEX_PRBS = 3'd6;

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_STORE,
    RX_DONE
  } rx_state_t;

  rx_state_t state;
  logic req_sync;
  logic hresetn_sync;
  logic power_up;
  logic stale;
  logic accept;
  logic register_read;
  logic register_write;
  logic [2:0] register_index;
  logic [31:0] register_value;
  logic store_finish;

  // request and power-up reset from hclk
  eq_sync u_req_sync (
    .clk (rx_clk),
    .d   (req),
    .q   (req_sync)
  );

  eq_sync u_hresetn_sync (
    .clk (rx_clk),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  assign power_up = rx_reset & ~hresetn_sync;

  // request decode
  assign accept = ~rx_reset & (state == RX_IDLE) & req_sync & ~stale;
  assign register_index = held_index[2:0];
  assign register_read = accept & ~held_store & ~held_write;
  assign register_write = accept & ~held_store & held_write;
  assign store_finish = ~rx_reset & (state == RX_STORE) & store_done;

  // handshake
  // a request still up when the rx reset ends may have been taken before the
  // reset, so it is answered with an error and not executed again. a request
  // already answered keeps its acknowledge through the reset until its fall
  // is seen, so that the four phases end on both sides before the next one
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      if ((state != RX_DONE) | ~req_sync) begin
        state <= RX_IDLE;
        ack <= 1'b0;
      end
      stale <= 1'b1;
      store_req <= 1'b0;
      store_write <= 1'b0;
      events_clear <= 1'b0;
    end else begin
      store_req <= 1'b0;
      events_clear <= 1'b0;
      if (~req_sync) begin
        stale <= 1'b0;
      end
      case (state)
        RX_IDLE: begin
          if (req_sync & stale) begin
            ack <= 1'b1;
            state <= RX_DONE;
          end else if (accept & held_store) begin
            store_req <= 1'b1;
            store_write <= held_write;
            state <= RX_STORE;
          end else if (accept) begin
            events_clear <= held_write & (register_index == INDEX_EVENTS);
            ack <= 1'b1;
            state <= RX_DONE;
          end
        end
        RX_STORE: begin
          if (store_done) begin
            ack <= 1'b1;
            state <= RX_DONE;
          end
        end
        default: begin
          if (~req_sync) begin
            ack <= 1'b0;
            state <= RX_IDLE;
          end
        end
      endcase
    end
  end

  // error flag, stable while ack is up
  always_ff @(posedge rx_clk) begin
    if (~rx_reset & (state == RX_IDLE) & req_sync) begin
      failed <= stale;
    end
  end

  // configuration registers
  always_ff @(posedge rx_clk) begin
    if (power_up) begin
      cfg_target <= '0;
      cfg_mu_linear <= '0;
      cfg_mu_group <= '0;
      cfg_mu_abs <= '0;
      cfg_soft_shift <= '0;
      cfg_prbs_seed <= 15'h7FFF;
    end else if (register_write) begin
      if (register_index == INDEX_TRAIN) begin
        cfg_target <= held_word[15:0];
        cfg_mu_linear <= held_word[19:16];
        cfg_mu_group <= held_word[23:20];
        cfg_mu_abs <= held_word[27:24];
      end
      if (register_index == INDEX_SOFT) begin
        cfg_soft_shift <= held_word[4:0];
      end
      if (register_index == INDEX_PRBS) begin
        cfg_prbs_seed <= held_word[14:0];
      end
    end
  end

  // register read back
  always_comb begin
    case (register_index)
      INDEX_EVENTS: register_value = {21'd0, events_status};
      INDEX_TRAIN: register_value = {4'd0, cfg_mu_abs, cfg_mu_group, cfg_mu_linear, cfg_target};
      INDEX_SOFT: register_value = {27'd0, cfg_soft_shift};
      INDEX_PRBS: register_value = {17'd0, cfg_prbs_seed};
      default: register_value = '0;
    endcase
  end

  // result and store row, kept stable for hclk while ack is up
  always_ff @(posedge rx_clk) begin
    if (power_up) begin
      result <= '0;
      store_row <= '0;
    end else if (accept & held_store) begin
      result <= {held_word, staging};
      store_row <= held_index;
    end else if (register_read) begin
      result <= ROW_W'(register_value);
    end else if (store_finish & ~store_write) begin
      result <= store_rdata;
    end
  end

  assign store_wdata = result;

  // events interrupt level
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      events_pending <= 1'b0;
    end else begin
      events_pending <= (events_status[7:0] != 8'd0) | events_status[8];
    end
  end

endmodule
