module adccal_tile #(
  parameter int L = adccal_pkg::L
) (
  input  logic clk,
  input  logic beat_valid,
  input  logic beat_restart,
  input  logic beat_close,
  input  logic [8*(8+L)-1:0] beat_sample,
  input  logic [19:0] beat_decision,
  input  logic drain_en,
  input  logic [5:0] drain_sel,
  output logic [39:0] drain_sum,
  input  logic scan_en,
  input  logic [5:0] scan_in,
  output logic [5:0] scan_out
);

  localparam int SLICES = adccal_pkg::TILE_SLICES;
  localparam int SUMS = 3 + L;
  localparam int SUM_WIDTH = adccal_pkg::SUM_WIDTH;

  // pin registers
  logic pin_valid;
  logic pin_restart;
  logic pin_close;
  logic [8*(8+L)-1:0] pin_sample;
  logic [19:0] pin_decision;
  logic pin_drain_en;
  logic [5:0] pin_drain_sel;

  always_ff @(posedge clk) begin
    pin_valid <= beat_valid;
    pin_restart <= beat_restart;
    pin_close <= beat_close;
    pin_sample <= beat_sample;
    pin_decision <= beat_decision;
    pin_drain_en <= drain_en;
    pin_drain_sel <= drain_sel;
  end

  // slices
  logic [SLICES-1:0][SUMS-1:0][SUM_WIDTH-1:0] snapshot_sum;

  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_array
    adccal_tile_slice #(
      .L (L)
    ) u_slice (
      .clk          (clk),
      .scan_en      (scan_en),
      .beat_valid   (pin_valid),
      .beat_restart (pin_restart),
      .beat_close   (pin_close),
      .sample       (pin_sample[8*slice +: 8*(L+1)]),
      .decision     (pin_decision[2*slice +: 6]),
      .snapshot_sum (snapshot_sum[slice])
    );
  end

  // drain table, unused sum indices read zero
  logic [7:0][SLICES-1:0][SUM_WIDTH-1:0] drain_table;

  for (genvar sum = 0; sum < 8; sum++) begin : drain_row
    for (genvar slice = 0; slice < SLICES; slice++) begin : drain_entry
      if (sum < SUMS) begin : used
        assign drain_table[sum][slice] = snapshot_sum[slice][sum];
      end
      else begin : unused
        assign drain_table[sum][slice] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    drain_sum <= pin_drain_en ? drain_table[pin_drain_sel[5:3]][pin_drain_sel[2:0]] : '0;
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
