`timescale 1ns/1ps

module reset_sim_tb;

  reg rx_fast = 1'b0;
  reg rx_slow = 1'b0;
  reg hclk = 1'b0;
  reg scan_clk = 1'b0;
  reg rx_rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg other_inputs = 1'bx;
  wire [`CONTROLS-1:0] control;
  integer rx_cycle = 0;
  integer hclk_cycle = 0;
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
    #0.371;
    forever begin
      hclk = 1'b1;
      #1.25 hclk = 1'b0;
      #1.25;
    end
  end

  always #5 scan_clk = ~scan_clk;

  always @(negedge rx_fast) begin
    rx_cycle = rx_cycle + 1;
    $display("rx %0d %b", rx_cycle, control);
  end

  always @(negedge hclk) begin
    hclk_cycle = hclk_cycle + 1;
    $display("hclk %0d %b", hclk_cycle, control);
  end

  // every input but the clocks, resets and mode pins is unknown while the
  // resets are low, so that a register the reset misses is still unknown at
  // the release
  initial begin
    repeat (`RESET_CYCLES) @(negedge rx_fast);
    #0.1 rx_rst_n = 1'b1;
    other_inputs = 1'b0;
    $display("release rx %0d", rx_cycle);
    @(negedge hclk);
    #0.1 hresetn = 1'b1;
    $display("release hclk %0d", hclk_cycle);
    repeat (`AFTER_CYCLES) @(negedge rx_fast);
    #0.1 $display("END");
    $finish;
  end

endmodule
