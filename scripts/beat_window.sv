// A second top beside the bench: it times the first and last beat at the block's pins and at
// tile 0's, for the power windows.
module beat_window;
  longint beats = 0;
  longint tile_beats = 0;
  realtime first = -1.0;
  realtime last = -1.0;
  realtime tile_first = -1.0;
  realtime tile_last = -1.0;
  realtime period = 0.0;
  realtime previous = 0.0;

  always @(posedge adccal_tb.pins.clk) begin
    if (previous > 0.0)
      period = $realtime - previous;
    previous = $realtime;
    if (adccal_tb.dut.obs_valid === 1'b1) begin
      if (first < 0.0)
        first = $realtime;
      last = $realtime;
      beats++;
    end
    if (adccal_tb.dut.u_tile0.beat_valid === 1'b1) begin
      if (tile_first < 0.0)
        tile_first = $realtime;
      tile_last = $realtime;
      tile_beats++;
    end
  end

  final begin
    $display("WINDOW top %0d beats, first %0.3f ns, last %0.3f ns, period %0.4f ns",
             beats, first, last, period);
    $display("WINDOW tile %0d beats, first %0.3f ns, last %0.3f ns, period %0.4f ns",
             tile_beats, tile_first, tile_last, period);
  end
endmodule
