module eq_coef_sram
  import eq_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              enable,
  input  logic              write,
  input  logic [ONU_W-1:0]  row,
  input  logic [ROW_W-1:0]  write_data,
  output logic [ROW_W-1:0]  read_data
);

  logic [ROW_W-1:0] bank_0_data;
  logic [ROW_W-1:0] bank_1_data;
  logic             read_pending;
  logic             read_bank;

  // ONUs 0 to 255
  fakeram_256x128 u_bank_0 (
    .rd_out  (bank_0_data),
    .addr_in (row[ONU_W-2:0]),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable & ~row[ONU_W-1])
  );

  // ONUs 256 to 511
  fakeram_256x128 u_bank_1 (
    .rd_out  (bank_1_data),
    .addr_in (row[ONU_W-2:0]),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable & row[ONU_W-1])
  );

  // read data register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      read_bank <= row[ONU_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= read_bank ? bank_1_data : bank_0_data;
    end
  end

endmodule
