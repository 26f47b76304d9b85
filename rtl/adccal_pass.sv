module adccal_pass #(
  parameter int WIDTH = 257
) (
  input  logic clk,
  input  logic [WIDTH-1:0] pass_in,
  output logic [WIDTH-1:0] pass_out
);

  // no reset, so the bus keeps flowing through either reset
  logic [WIDTH-1:0] pass_stage;

  always_ff @(posedge clk) begin
    pass_stage <= pass_in;
    pass_out <= pass_stage;
  end

endmodule
