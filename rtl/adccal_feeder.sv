module adccal_feeder
  import adccal_pkg::*;
(
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,

  input  logic obs_valid,
  input  logic [511:0] obs_sample,
  input  logic [127:0] obs_decision,

  input  logic cal_enable,
  input  logic [4:0] window_log2,
  input  logic [5:0] shift_offset,
  input  logic [5:0] shift_gain,
  input  logic [5:0] shift_skew,
  input  logic [2:0] loop_enable,

  output logic beat_advance,
  output logic beat_valid,
  output logic beat_restart,
  output logic beat_close,
  output logic beat_capture,
  output logic [8*(SLICES+L)-1:0] beat_sample,
  output logic [2*(SLICES+2)-1:0] beat_decision,

  output logic [4:0] close_log2,
  output logic [5:0] close_shift_offset,
  output logic [5:0] close_shift_gain,
  output logic [5:0] close_shift_skew,
  output logic [2:0] close_loop_enable,
  output logic [31:0] close_first_beat,
  output logic close_fresh,

  output logic [31:0] beat_count,
  output logic [31:0] window_count,
  output logic bad_decision
);

  // settings, two stages from the register block
  localparam int SETTINGS_WIDTH = 1 + 5 + 3 * 6 + 3;

  logic [SETTINGS_WIDTH-1:0] settings_far;
  logic [SETTINGS_WIDTH-1:0] settings_near;
  logic cal_enable_near;
  logic [4:0] window_log2_near;
  logic [5:0] shift_offset_near;
  logic [5:0] shift_gain_near;
  logic [5:0] shift_skew_near;
  logic [2:0] loop_enable_near;

  always_ff @(posedge clk) begin
    settings_far <= {cal_enable, window_log2, shift_offset, shift_gain, shift_skew, loop_enable};
    settings_near <= settings_far;
  end

  assign {cal_enable_near, window_log2_near, shift_offset_near, shift_gain_near, shift_skew_near,
          loop_enable_near} = settings_near;

  // ingress registers at the pins
  logic ingress_valid;
  logic ingress_cal;
  logic ingress_clk;
  logic [511:0] ingress_sample;
  logic [127:0] ingress_decision;

  always_ff @(posedge clk) begin
    ingress_valid <= obs_valid & ~core_reset;
    ingress_cal <= cal_enable_near;
  end

  adccal_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (obs_valid),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_sample <= obs_sample;
    ingress_decision <= obs_decision;
  end

  // illegal decision code
  logic [SLICES-1:0] ingress_illegal;

  for (genvar slice = 0; slice < SLICES; slice++) begin : illegal_check
    assign ingress_illegal[slice] = ingress_decision[2*slice+1] & ~ingress_decision[2*slice];
  end

  always_ff @(posedge clk) begin
    bad_decision <= ingress_valid & (|ingress_illegal);
  end

  // window state
  logic hold_present;
  logic hold_captured;
  logic hold_cal;
  logic hold_restart;
  logic hold_last;
  logic [23:0] window_remaining;
  logic previous_cal;
  logic window_full;
  logic window_open;
  logic window_fresh;
  logic window_fills;
  logic window_ends;
  logic close_pending;

  assign previous_cal = hold_present & hold_cal;
  assign window_full = previous_cal & hold_last;
  assign window_open = ingress_cal & (~previous_cal | window_full);
  assign window_fresh = ingress_cal & ~previous_cal;
  assign window_fills = ingress_cal & ~window_open & (window_remaining == 24'd1);
  assign window_ends = ingress_valid & window_full;

  always_ff @(posedge clk) begin
    if (ingress_valid) begin
      hold_cal <= ingress_cal;
      hold_restart <= window_open;
      hold_last <= window_fills;
    end
    if (ingress_valid & window_open) begin
      window_remaining <= ~(24'hffffff << window_log2_near);
    end
    else if (ingress_valid & ingress_cal) begin
      window_remaining <= window_remaining - 24'd1;
    end
  end

  // hold and close flags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_present <= 1'b0;
      hold_captured <= 1'b0;
      close_pending <= 1'b0;
    end
    else begin
      if (ingress_valid) begin
        hold_present <= 1'b1;
      end
      hold_captured <= hold_present & ~ingress_valid;
      close_pending <= window_ends;
    end
  end

  // beat hold
  logic hold_clk;
  logic [511:0] hold_sample;
  logic [127:0] hold_decision;
  logic [1:0] hold_previous_decision;

  adccal_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (ingress_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_sample <= ingress_sample;
    hold_decision <= ingress_decision;
    hold_previous_decision <= window_fresh ? 2'b00 : hold_decision[127:126];
  end

  // beat to the spine
  // A beat leaves hold for the capture in the cycle after it enters, and again for the tiles when
  // the next beat arrives. The close goes out one cycle after the last beat of a full window. When
  // no beat leaves in that cycle it carries stale samples, and the restart of the next window's
  // first beat replaces what they loaded.
  assign beat_advance = hold_present & (ingress_valid | ~hold_captured);
  assign beat_capture = hold_present & ~hold_captured;
  assign beat_valid = (ingress_valid & previous_cal) | close_pending;
  assign beat_restart = (ingress_valid & previous_cal & hold_restart) | close_pending;
  assign beat_close = close_pending;
  assign beat_sample = {ingress_sample[8*L-1:0], hold_sample};
  assign beat_decision = {ingress_decision[1:0], hold_decision, hold_previous_decision};

  // window settings, copied when the window opens and again when it closes
  logic [4:0] open_log2;
  logic [5:0] open_shift_offset;
  logic [5:0] open_shift_gain;
  logic [5:0] open_shift_skew;
  logic [2:0] open_loop_enable;
  logic [31:0] open_first_beat;
  logic open_fresh;

  always_ff @(posedge clk) begin
    if (ingress_valid & window_open) begin
      open_log2 <= window_log2_near;
      open_shift_offset <= shift_offset_near;
      open_shift_gain <= shift_gain_near;
      open_shift_skew <= shift_skew_near;
      open_loop_enable <= loop_enable_near;
      open_first_beat <= beat_count;
      open_fresh <= window_fresh;
    end
    if (window_ends) begin
      close_log2 <= open_log2;
      close_shift_offset <= open_shift_offset;
      close_shift_gain <= open_shift_gain;
      close_shift_skew <= open_shift_skew;
      close_loop_enable <= open_loop_enable;
      close_first_beat <= open_first_beat;
      close_fresh <= open_fresh;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_count <= '0;
      window_count <= '0;
    end
    else begin
      if (ingress_valid) begin
        beat_count <= beat_count + 32'd1;
      end
      if (window_ends) begin
        window_count <= window_count + 32'd1;
      end
    end
  end

endmodule
