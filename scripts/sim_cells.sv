// the kit's clock gate for Verilator runs of the RTL: a latch open while CLK is low
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic latched;

  always_latch
    if (!CLK)
      latched = ENA | SE;

  assign GCLK = CLK & latched;

endmodule
