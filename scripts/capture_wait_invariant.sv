// capture_read_done never rises while u_regs is not waiting for a capture read, from the end of
// the reset on, so capture_wait & capture_read_done equals capture_read_done
module adccal_capture_wait_invariant (
  input logic clk,
  input logic rst_n,
  input logic axi_rst_n,
  input logic capture_read_done,
  input logic capture_wait
);

  logic [3:0] ticks = '0;

  always_ff @(posedge clk) begin
    if (ticks != 4'hf)
      ticks <= ticks + 4'd1;
  end

  always_comb begin
    if (ticks < 4'd8)
      assume (!rst_n && !axi_rst_n);
    else
      assert (!capture_read_done || capture_wait);
  end

endmodule

bind adccal_capture_read_scope adccal_capture_wait_invariant capture_wait_invariant (
  .clk               (clk),
  .rst_n             (rst_n),
  .axi_rst_n         (axi_rst_n),
  .capture_read_done (u_capture.capture_read_done),
  .capture_wait      (u_regs.capture_wait)
);
