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

// a capture macro whose read data is free in every cycle
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);

  assign rd_out = $anyseq;

endmodule
