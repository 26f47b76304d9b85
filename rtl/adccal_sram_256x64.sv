module adccal_sram_256x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;

  fakeram_256x64 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // read data register, loaded only in the cycle after a read
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_pending <= chip_enable & ~write_enable;
  end

  adccal_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

endmodule
