module adccal_tile_accumulator #(
  parameter int TERM_WIDTH = 8,
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic accumulator_clk,
  input  logic snapshot_clk,
  input  logic restart,
  input  logic signed [TERM_WIDTH-1:0] next_term,
  output logic signed [adccal_pkg::SUM_WIDTH-1:0] snapshot_sum
);

  localparam int SUM_WIDTH = adccal_pkg::SUM_WIDTH;

  logic signed [TERM_WIDTH-1:0] term;
  logic signed [WIDTH-1:0] accumulator;
  logic signed [WIDTH-1:0] snapshot;

  always_ff @(posedge clk) begin
    term <= next_term;
  end

  // the gated clock stands in for the valid enable
  always_ff @(posedge accumulator_clk) begin
    accumulator <= restart ? WIDTH'(term) : accumulator + WIDTH'(term);
  end

  always_ff @(posedge snapshot_clk) begin
    snapshot <= accumulator;
  end

  assign snapshot_sum = SUM_WIDTH'(snapshot);

endmodule
