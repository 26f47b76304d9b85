// Read data of every macro may change only on the edge after a read (Specification chapter,
// Memories). The checker is bound into each wrapper, so a netlist without the wrappers has none.
module adccal_macro_read_check #(
  parameter int WIDTH = 64
) (
  input logic clk,
  input logic chip_enable,
  input logic write_enable,
  input logic [WIDTH-1:0] read_data
);

  int edges = 0;
  logic read_one_before;
  logic read_two_before;
  logic [WIDTH-1:0] data_before;

  // values as sampled at the edge, ahead of the registers' updates
  always @(posedge clk) begin
    if (edges >= 2 && read_data !== data_before && read_two_before === 1'b0) begin
      $display("BENCH FAIL %m: read data changed on an edge that follows no read");
      $error("read data changed on an edge that follows no read");
    end
    read_two_before = read_one_before;
    read_one_before = chip_enable & ~write_enable;
    data_before = read_data;
    if (edges < 2)
      edges++;
  end

endmodule

bind adccal_sram_256x64 adccal_macro_read_check #(.WIDTH(64)) read_check (
  .clk          (clk),
  .chip_enable  (chip_enable),
  .write_enable (write_enable),
  .read_data    (read_data)
);

bind adccal_sram_256x128 adccal_macro_read_check #(.WIDTH(128)) read_check (
  .clk          (clk),
  .chip_enable  (chip_enable),
  .write_enable (write_enable),
  .read_data    (read_data)
);
