// whenever the capture unit takes macro 3's word, the wrapper's read register loaded it on the
// edge before, so a register that loads on every edge gives the capture unit the same word
module adccal_read_pending_invariant (
  input logic clk,
  input logic rst_n,
  input logic axi_rst_n,
  input logic [1:0] read_flight,
  input logic [1:0] read_macro,
  input logic read_pending
);

  logic [3:0] ticks = '0;
  logic loaded;

  always_ff @(posedge clk) begin
    if (ticks != 4'hf)
      ticks <= ticks + 4'd1;
    loaded <= read_pending;
  end

  always_comb begin
    if (ticks < 4'd8)
      assume (!rst_n && !axi_rst_n);
    else
      assert (!(read_flight[1] && read_macro == 2'd3) || loaded);
  end

endmodule

bind adccal_capture_read_scope adccal_read_pending_invariant read_pending_invariant (
  .clk          (clk),
  .rst_n        (rst_n),
  .axi_rst_n    (axi_rst_n),
  .read_flight  (u_capture.read_flight),
  .read_macro   (u_capture.read_macro),
  .read_pending (macro3.u_capture3.read_pending)
);
