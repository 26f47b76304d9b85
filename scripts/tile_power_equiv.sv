// one accumulator of the tile against its release copy
module adccal_tile_power_pair #(
  parameter int TERM_WIDTH = 8,
  parameter int WIDTH = 32
) (
  input logic start,
  input logic valid,
  input logic [TERM_WIDTH-1:0] term,
  input logic [TERM_WIDTH-1:0] release_term,
  input logic [WIDTH-1:0] accumulator,
  input logic [WIDTH-1:0] release_accumulator,
  input logic [WIDTH-1:0] snapshot,
  input logic [WIDTH-1:0] release_snapshot
);

  // A held term differs from the release copy, which loads every cycle, so terms are equal
  // only where the accumulator reads them, except at the start.
  always_comb begin
    if (start)
      assume (term == release_term && accumulator == release_accumulator && snapshot == release_snapshot);
    if (valid)
      assert (term == release_term);
    assert (accumulator == release_accumulator);
    assert (snapshot == release_snapshot);
  end

endmodule

// CHECKED_SLICE picks one slice, or at TILE_SLICES the tile's own registers and ports, which
// take the snapshots as equal, since the jobs of the slices prove them so
module adccal_tile_power_equiv #(
  parameter int L = adccal_pkg::L,
  parameter int CHECKED_SLICE = adccal_pkg::TILE_SLICES
) (
  input  logic clk,
  input  logic beat_valid,
  input  logic beat_restart,
  input  logic beat_close,
  input  logic [8*(8+L)-1:0] beat_sample,
  input  logic [19:0] beat_decision,
  input  logic drain_en,
  input  logic [5:0] drain_sel,
  input  logic scan_en,
  input  logic [5:0] scan_in
);

  localparam int SLICES = adccal_pkg::TILE_SLICES;

  logic [39:0] drain_sum;
  logic [39:0] release_drain_sum;
  logic [5:0] scan_out;
  logic [5:0] release_scan_out;

  adccal_tile #(
    .L (L)
  ) u_tile (
    .clk           (clk),
    .beat_valid    (beat_valid),
    .beat_restart  (beat_restart),
    .beat_close    (beat_close),
    .beat_sample   (beat_sample),
    .beat_decision (beat_decision),
    .drain_en      (drain_en),
    .drain_sel     (drain_sel),
    .drain_sum     (drain_sum),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  release_adccal_tile #(
    .L (L)
  ) u_release (
    .clk           (clk),
    .beat_valid    (beat_valid),
    .beat_restart  (beat_restart),
    .beat_close    (beat_close),
    .beat_sample   (beat_sample),
    .beat_decision (beat_decision),
    .drain_en      (drain_en),
    .drain_sel     (drain_sel),
    .drain_sum     (release_drain_sum),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (release_scan_out)
  );

  // functional mode, from equal states
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    assume (!scan_en);
  end

  // ports and pin registers
  // The pin registers of both tiles load the same ports on the same clock, so the proof script
  // merges each pair, which holds them equal from the start as assumed here.
  always_comb begin
    if (start) begin
      assume (u_tile.pin_valid == u_release.pin_valid && u_tile.pin_restart == u_release.pin_restart);
      assume (u_tile.pin_close == u_release.pin_close && u_tile.pin_sample == u_release.pin_sample);
      assume (u_tile.pin_decision == u_release.pin_decision && u_tile.pin_drain_en == u_release.pin_drain_en);
      assume (u_tile.pin_drain_sel == u_release.pin_drain_sel);
    end
  end

  if (CHECKED_SLICE == SLICES) begin : tile_check
    always_comb begin
      if (start)
        assume (drain_sum == release_drain_sum);
      assume (u_tile.snapshot_sum == u_release.snapshot_sum);
      assert (u_tile.pin_valid == u_release.pin_valid && u_tile.pin_restart == u_release.pin_restart);
      assert (u_tile.pin_close == u_release.pin_close && u_tile.pin_sample == u_release.pin_sample);
      assert (u_tile.pin_decision == u_release.pin_decision && u_tile.pin_drain_en == u_release.pin_drain_en);
      assert (u_tile.pin_drain_sel == u_release.pin_drain_sel);
      assert (drain_sum == release_drain_sum);
      assert (scan_out == release_scan_out);
    end
  end

  // slices
  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_check
    if (slice == CHECKED_SLICE) begin : checked
      always_comb begin
        if (start) begin
          assume (u_tile.slice_array[slice].u_slice.slice_valid == u_release.slice_array[slice].u_slice.slice_valid);
          assume (u_tile.slice_array[slice].u_slice.slice_restart == u_release.slice_array[slice].u_slice.slice_restart);
          assume (u_tile.slice_array[slice].u_slice.slice_close == u_release.slice_array[slice].u_slice.slice_close);
        end
        assert (u_tile.slice_array[slice].u_slice.slice_valid == u_release.slice_array[slice].u_slice.slice_valid);
        assert (u_tile.slice_array[slice].u_slice.slice_restart == u_release.slice_array[slice].u_slice.slice_restart);
        assert (u_tile.slice_array[slice].u_slice.slice_close == u_release.slice_array[slice].u_slice.slice_close);
      end

      adccal_tile_power_pair #(
        .TERM_WIDTH (8),
        .WIDTH      (adccal_pkg::S0_WIDTH)
      ) u_sum0 (
        .start               (start),
        .valid               (u_tile.slice_array[slice].u_slice.slice_valid),
        .term                (u_tile.slice_array[slice].u_slice.u_sum0.term),
        .release_term        (u_release.slice_array[slice].u_slice.u_sum0.term),
        .accumulator         (u_tile.slice_array[slice].u_slice.u_sum0.accumulator),
        .release_accumulator (u_release.slice_array[slice].u_slice.u_sum0.accumulator),
        .snapshot            (u_tile.slice_array[slice].u_slice.u_sum0.snapshot),
        .release_snapshot    (u_release.slice_array[slice].u_slice.u_sum0.snapshot)
      );

      adccal_tile_power_pair #(
        .TERM_WIDTH (9),
        .WIDTH      (adccal_pkg::S1_WIDTH)
      ) u_sum1 (
        .start               (start),
        .valid               (u_tile.slice_array[slice].u_slice.slice_valid),
        .term                (u_tile.slice_array[slice].u_slice.u_sum1.term),
        .release_term        (u_release.slice_array[slice].u_slice.u_sum1.term),
        .accumulator         (u_tile.slice_array[slice].u_slice.u_sum1.accumulator),
        .release_accumulator (u_release.slice_array[slice].u_slice.u_sum1.accumulator),
        .snapshot            (u_tile.slice_array[slice].u_slice.u_sum1.snapshot),
        .release_snapshot    (u_release.slice_array[slice].u_slice.u_sum1.snapshot)
      );

      adccal_tile_power_pair #(
        .TERM_WIDTH (10),
        .WIDTH      (adccal_pkg::S2_WIDTH)
      ) u_sum2 (
        .start               (start),
        .valid               (u_tile.slice_array[slice].u_slice.slice_valid),
        .term                (u_tile.slice_array[slice].u_slice.u_sum2.term),
        .release_term        (u_release.slice_array[slice].u_slice.u_sum2.term),
        .accumulator         (u_tile.slice_array[slice].u_slice.u_sum2.accumulator),
        .release_accumulator (u_release.slice_array[slice].u_slice.u_sum2.accumulator),
        .snapshot            (u_tile.slice_array[slice].u_slice.u_sum2.snapshot),
        .release_snapshot    (u_release.slice_array[slice].u_slice.u_sum2.snapshot)
      );

      for (genvar lag = 1; lag <= L; lag++) begin : lag_check
        adccal_tile_power_pair #(
          .TERM_WIDTH (16),
          .WIDTH      (adccal_pkg::LAG_WIDTH)
        ) u_sum (
          .start               (start),
          .valid               (u_tile.slice_array[slice].u_slice.slice_valid),
          .term                (u_tile.slice_array[slice].u_slice.lag_sum[lag].u_sum.term),
          .release_term        (u_release.slice_array[slice].u_slice.lag_sum[lag].u_sum.term),
          .accumulator         (u_tile.slice_array[slice].u_slice.lag_sum[lag].u_sum.accumulator),
          .release_accumulator (u_release.slice_array[slice].u_slice.lag_sum[lag].u_sum.accumulator),
          .snapshot            (u_tile.slice_array[slice].u_slice.lag_sum[lag].u_sum.snapshot),
          .release_snapshot    (u_release.slice_array[slice].u_slice.lag_sum[lag].u_sum.snapshot)
        );
      end
    end
  end

endmodule
