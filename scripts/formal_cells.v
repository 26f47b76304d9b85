// the kit's clock gate for formal runs: a latch open while CLK is low
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg latched;

  always @*
    if (!CLK)
      latched = ENA | SE;

  assign GCLK = CLK & latched;

endmodule
