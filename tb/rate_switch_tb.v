`timescale 1ps/1ps

module rate_switch_tb;

  reg rx_fast = 1'b0;
  reg rx_slow = 1'b0;
  reg hclk = 1'b0;
  reg scan_clk = 1'b0;
  reg rx_rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg rate_sel = 1'b0;
  reg ahb_hsel = 1'b0;
  reg [15:0] ahb_haddr = 16'h0000;
  reg [1:0] ahb_htrans = 2'b00;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd0;
  reg [31:0] ahb_hwdata = 32'h0;
  wire ahb_hreadyout;
  wire [`MUXES-1:0] mux_clock;
  wire [`MUXES-1:0] mux_ack;
  wire rate_probe;
  integer edge_index;

  `include "dut.vh"

  // rx edges at multiples of half the rx_fast period from time zero, so
  // that rounding to 1 ps never accumulates. rx_slow rises with every other
  // rising edge of rx_fast
  initial begin
    edge_index = 0;
    forever begin
      edge_index = edge_index + 1;
      #(edge_index * `RX_HALF_PERIOD - $realtime);
      rx_fast = ~rx_fast;
      if (edge_index % 2 == 1) rx_slow = ~rx_slow;
    end
  end

  initial begin
    #371;
    forever begin
      hclk = 1'b1;
      #1250 hclk = 1'b0;
      #1250;
    end
  end

  always #5000 scan_clk = ~scan_clk;

  initial begin
    #(`WATCHDOG_NS * 1000);
    $display("WATCHDOG at %0d", $time);
    $finish;
  end

  always @(mux_clock or mux_ack or rate_probe)
    $display("%0d %b %b %b", $time, rate_probe, mux_clock, mux_ack);

  // at the top the rate comes from a write to RATE on hclk. at the slice
  // rate_sel is driven in the middle of an rx_fast low phase, away from
  // every rx edge
  task set_rate(input value);
    begin
`ifdef AHB_RATE
      @(posedge hclk);
      #300;
      ahb_hsel = 1'b1;
      ahb_haddr = 16'h0004;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(posedge hclk);
      #300;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = {31'd0, value};
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1) @(posedge hclk);
`else
      @(negedge rx_fast);
      #241 rate_sel = value;
`endif
    end
  endtask

  initial begin
    repeat (`RESET_CYCLES) @(negedge rx_fast);
    #100;
    rx_rst_n = 1'b1;
    hresetn = 1'b1;
    $display("release %0d", $time);
    repeat (`STEADY_CYCLES) @(negedge rx_fast);
    set_rate(1'b1);
    repeat (`SWITCH_CYCLES) @(negedge rx_slow);
    set_rate(1'b0);
    repeat (`SWITCH_CYCLES) @(negedge rx_slow);
    $display("END");
    $finish;
  end

endmodule
