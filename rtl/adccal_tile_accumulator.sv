module adccal_tile_accumulator #(
  parameter int TERM_WIDTH = 8,
  parameter int WIDTH = 32,
  // Two bits above the term cut the upper clock's rate by about four against a lower part as
  // wide as the term, for two more bits clocked on every beat and in the carry into the enable.
  // LOW lies from TERM_WIDTH to WIDTH - 1
  parameter int LOW = TERM_WIDTH + 2
) (
  input  logic clk,
  input  logic scan_en,
  input  logic term_clk,
  input  logic accumulator_clk,
  input  logic snapshot_clk,
  input  logic valid,
  input  logic restart,
  input  logic signed [TERM_WIDTH-1:0] next_term,
  output logic signed [adccal_pkg::SUM_WIDTH-1:0] snapshot_sum
);

  localparam int SUM_WIDTH = adccal_pkg::SUM_WIDTH;
  localparam int HIGH = WIDTH - LOW;

  logic signed [TERM_WIDTH-1:0] term;
  logic signed [WIDTH-1:0] accumulator;
  logic signed [WIDTH-1:0] snapshot;

  // the gated clock stands in for the valid enable of the beat
  always_ff @(posedge term_clk) begin
    term <= next_term;
  end

  // lower bits
  logic term_sign;
  logic [LOW-1:0] term_low;
  logic [LOW-1:0] lower_sum;
  logic lower_carry;

  assign term_sign = term[TERM_WIDTH-1];
  assign term_low = LOW'(term);
  assign {lower_carry, lower_sum} = (LOW+1)'(accumulator[LOW-1:0]) + (LOW+1)'(term_low);

  always_ff @(posedge accumulator_clk) begin
    accumulator[LOW-1:0] <= restart ? term_low : lower_sum;
  end

  // upper bits
  // Without a restart the gate opens only when the carry differs from the term's sign, and the
  // upper bits then step by one towards the sign. The carry is therefore kept out of their data
  // and reaches the gate's enable alone.
  logic upper_enable;
  logic upper_clk;

  assign upper_enable = valid & (restart | (lower_carry ^ term_sign));

  adccal_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_enable),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    accumulator[WIDTH-1:LOW] <= restart ? {HIGH{term_sign}}
                                        : accumulator[WIDTH-1:LOW] + {{(HIGH-1){term_sign}}, 1'b1};
  end

  always_ff @(posedge snapshot_clk) begin
    snapshot <= accumulator;
  end

  assign snapshot_sum = SUM_WIDTH'(snapshot);

endmodule
