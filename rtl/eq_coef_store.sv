module eq_coef_store
  import eq_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   writeback,
  input  logic [ONU_W-1:0]       writeback_row,
  input  logic [COEF_BUS_W-1:0]  writeback_set,

  input  logic                   shadow_request,
  input  logic [ONU_W-1:0]       shadow_row,
  input  logic                   shadow_cancel,
  output logic                   shadow_done,
  output logic [COEF_BUS_W-1:0]  shadow_set,

  input  logic                   store_req,
  input  logic                   store_write,
  input  logic [ONU_W-1:0]       store_row,
  input  logic [ROW_W-1:0]       store_wdata,
  output logic                   store_done,
  output logic [ROW_W-1:0]       store_rdata
);

  logic                  shadow_pending;
  logic [ONU_W-1:0]      shadow_pending_row;
  logic                  access_pending;
  logic                  access_write;
  logic [ONU_W-1:0]      access_row;
  logic [ROW_W-1:0]      access_data;

  logic                  grant_shadow;
  logic                  grant_access;

  logic                  command_enable;
  logic                  command_write;
  logic [ONU_W-1:0]      command_row;
  logic [ROW_W-1:0]      command_data;
  logic                  command_shadow;
  logic                  command_access;
  logic                  flight_shadow;
  logic                  flight_access;
  logic                  done_shadow;
  logic [ROW_W-1:0]      read_data;

  // held requests
  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_pending <= 1'b0;
    end else if (shadow_request) begin
      shadow_pending <= 1'b1;
    end else if (grant_shadow | shadow_cancel) begin
      shadow_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_request) begin
      shadow_pending_row <= shadow_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending <= 1'b0;
    end else if (store_req) begin
      access_pending <= 1'b1;
    end else if (grant_access) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_req) begin
      access_write <= store_write;
      access_row <= store_row;
      access_data <= store_wdata;
    end
  end

  // priority: write-back, shadow read, AHB access
  assign grant_shadow = ~writeback & shadow_pending;
  assign grant_access = ~writeback & ~shadow_pending & access_pending;

  // command register. a write-back committed before the reset is still made
  always_ff @(posedge clk) begin
    if (reset) begin
      command_enable <= writeback;
      command_shadow <= 1'b0;
      command_access <= 1'b0;
    end else begin
      command_enable <= writeback | grant_shadow | grant_access;
      command_shadow <= grant_shadow & ~shadow_cancel;
      command_access <= grant_access;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback) begin
      command_write <= 1'b1;
      command_row <= writeback_row;
      command_data <= ROW_W'(writeback_set);
    end else if (shadow_pending) begin
      command_write <= 1'b0;
      command_row <= shadow_pending_row;
    end else begin
      command_write <= access_write;
      command_row <= access_row;
      command_data <= access_data;
    end
  end

  eq_coef_sram u_sram (
    .clk        (clk),
    .reset      (reset),
    .enable     (command_enable),
    .write      (command_write),
    .row        (command_row),
    .write_data (command_data),
    .read_data  (read_data)
  );

  // requesters of the access in flight. a cancel drops the shadow reads
  // granted up to its own cycle. data that arrives in the cycle of the
  // cancel is still delivered, and the priorities of the sequencer and the
  // shadow register keep it out of use
  always_ff @(posedge clk) begin
    if (reset) begin
      flight_shadow <= 1'b0;
      flight_access <= 1'b0;
      done_shadow <= 1'b0;
      store_done <= 1'b0;
    end else begin
      flight_shadow <= command_shadow & ~shadow_cancel;
      flight_access <= command_access;
      done_shadow <= flight_shadow & ~shadow_cancel;
      store_done <= flight_access;
    end
  end

  assign shadow_done = done_shadow;
  assign shadow_set = read_data[COEF_BUS_W-1:0];
  assign store_rdata = read_data;

endmodule
