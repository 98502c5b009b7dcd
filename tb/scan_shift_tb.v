`timescale 1ns/1ps

module scan_shift_tb;

  reg scan_clk = 1'b0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b1;
  reg [`CHAINS-1:0] scan_in = {`CHAINS{1'b0}};
  wire [`CHAINS-1:0] scan_out;
  reg [`CHAINS-1:0] pattern [0:`CYCLES-1];
  integer cycle;

  `include "dut.vh"

  reg clock_on = 1'b0;

  always #5 scan_clk = clock_on & ~scan_clk;

  // inputs at the falling edge, outputs 1 ns before the rising edge
  task idle_cycles;
    integer count;
    begin
      for (count = 0; count < 8; count = count + 1) begin
        if (clock_on) @(negedge scan_clk);
        else #10;
        scan_en = 1'b0;
        scan_in = {`CHAINS{1'b1}};
        #4 $display("idle %b", scan_out);
      end
    end
  endtask

  initial begin
    $readmemb("pattern.txt", pattern);

    // the first idle check runs without a clock, so that no captured value
    // shifts through the chains with the pattern and slows the run down
    idle_cycles;
    clock_on = 1'b1;
    for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin
      @(negedge scan_clk);
      scan_en = 1'b1;
      scan_in = pattern[cycle];
      #4 $display("shift %0d %b", cycle, scan_out);
    end
    idle_cycles;
    $display("END");
    $finish;
  end

endmodule
