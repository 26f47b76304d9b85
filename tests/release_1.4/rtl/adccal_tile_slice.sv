module adccal_tile_slice #(
  parameter int L = adccal_pkg::L
) (
  input  logic clk,
  input  logic scan_en,
  input  logic beat_valid,
  input  logic beat_restart,
  input  logic beat_close,
  input  logic [L:0][7:0] sample,
  input  logic [2:0][1:0] decision,
  output logic [L+2:0][adccal_pkg::SUM_WIDTH-1:0] snapshot_sum
);

  // Keep one copy per slice next to its accumulators. Synthesis would
  // otherwise merge the copies of all slices into one heavily loaded register.
  (* keep *) logic slice_valid;
  (* keep *) logic slice_restart;
  (* keep *) logic slice_close;

  always_ff @(posedge clk) begin
    slice_valid <= beat_valid;
    slice_restart <= beat_restart;
    slice_close <= beat_close;
  end

  // clock gates
  logic accumulator_clk;
  logic snapshot_clk;

  adccal_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (slice_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  adccal_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (slice_close),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // decision products, code 10 reads as zero
  logic signed [7:0] sample_current;
  logic signed [8:0] sample_negated;
  logic signed [1:0] decision_previous;
  logic signed [1:0] decision_next;
  logic signed [2:0] decision_step;
  logic signed [8:0] product_decision;
  logic signed [9:0] product_step;

  assign sample_current = sample[0];
  assign sample_negated = -9'(sample_current);
  assign decision_previous = {decision[0][1] & decision[0][0], decision[0][0]};
  assign decision_next = {decision[2][1] & decision[2][0], decision[2][0]};
  assign decision_step = 3'(decision_next) - 3'(decision_previous);

  always_comb begin
    case (decision[1])
      2'b01: product_decision = 9'(sample_current);
      2'b11: product_decision = sample_negated;
      default: product_decision = '0;
    endcase
  end

  always_comb begin
    case (decision_step)
      3'sd1: product_step = 10'(sample_current);
      3'sd2: product_step = 10'(sample_current) <<< 1;
      -3'sd1: product_step = 10'(sample_negated);
      -3'sd2: product_step = 10'(sample_negated) <<< 1;
      default: product_step = '0;
    endcase
  end

  // sums
  adccal_tile_accumulator #(
    .TERM_WIDTH (8),
    .WIDTH      (adccal_pkg::S0_WIDTH)
  ) u_sum0 (
    .clk             (clk),
    .accumulator_clk (accumulator_clk),
    .snapshot_clk    (snapshot_clk),
    .restart         (slice_restart),
    .next_term       (sample_current),
    .snapshot_sum    (snapshot_sum[0])
  );

  adccal_tile_accumulator #(
    .TERM_WIDTH (9),
    .WIDTH      (adccal_pkg::S1_WIDTH)
  ) u_sum1 (
    .clk             (clk),
    .accumulator_clk (accumulator_clk),
    .snapshot_clk    (snapshot_clk),
    .restart         (slice_restart),
    .next_term       (product_decision),
    .snapshot_sum    (snapshot_sum[1])
  );

  adccal_tile_accumulator #(
    .TERM_WIDTH (10),
    .WIDTH      (adccal_pkg::S2_WIDTH)
  ) u_sum2 (
    .clk             (clk),
    .accumulator_clk (accumulator_clk),
    .snapshot_clk    (snapshot_clk),
    .restart         (slice_restart),
    .next_term       (product_step),
    .snapshot_sum    (snapshot_sum[2])
  );

  for (genvar lag = 1; lag <= L; lag++) begin : lag_sum
    logic signed [7:0] sample_later;
    logic signed [15:0] product_lag;

    assign sample_later = sample[lag];
    assign product_lag = 16'(sample_current) * 16'(sample_later);

    adccal_tile_accumulator #(
      .TERM_WIDTH (16),
      .WIDTH      (adccal_pkg::LAG_WIDTH)
    ) u_sum (
      .clk             (clk),
      .accumulator_clk (accumulator_clk),
      .snapshot_clk    (snapshot_clk),
      .restart         (slice_restart),
      .next_term       (product_lag),
      .snapshot_sum    (snapshot_sum[2+lag])
    );
  end

endmodule
