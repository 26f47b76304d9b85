module adccal
  import adccal_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,

  input  logic obs_valid,
  input  logic [511:0] obs_sample,
  input  logic [127:0] obs_decision,

  input  logic [256:0] pass_in,
  output logic [256:0] pass_out,

  output logic trim_strobe,
  output logic [5:0] trim_slice,
  output logic [1:0] trim_kind,
  output logic [6:0] trim_code,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic irq,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [55:0] scan_out
);

  localparam int TILE_SAMPLE_WIDTH = 8 * (TILE_SLICES + L);
  localparam int TILE_DECISION_WIDTH = 2 * (TILE_SLICES + 2);

  // select and return stages between the drain and the tiles
  localparam int RETURN_DELAY = 7;

  // resets
  logic core_reset_synced_n;
  logic core_reset_early;
  logic core_reset_ahead;
  logic core_reset;
  logic axi_reset_synced_n;
  logic axi_reset;

  adccal_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_synced_n)
  );

  assign core_reset_early = ~core_reset_synced_n;

  always_ff @(posedge clk) begin
    core_reset_ahead <= core_reset_early;
    core_reset <= core_reset_ahead;
  end

  adccal_sync u_axi_reset_sync (
    .clk      (axi_clk),
    .data_in  (axi_rst_n),
    .data_out (axi_reset_synced_n)
  );

  assign axi_reset = ~axi_reset_synced_n;

  // register block settings and commands
  logic cal_enable;
  logic [4:0] window_log2;
  logic [5:0] shift_offset;
  logic [5:0] shift_gain;
  logic [5:0] shift_skew;
  logic [2:0] loop_enable;
  logic capture_start;

  // ingress feeder
  logic beat_advance;
  logic beat_valid;
  logic beat_restart;
  logic beat_close;
  logic beat_capture;
  logic [8*(SLICES+L)-1:0] beat_sample;
  logic [2*(SLICES+2)-1:0] beat_decision;
  logic [4:0] close_log2;
  logic [5:0] close_shift_offset;
  logic [5:0] close_shift_gain;
  logic [5:0] close_shift_skew;
  logic [2:0] close_loop_enable;
  logic [31:0] close_first_beat;
  logic close_fresh;
  logic [31:0] feeder_beat_count;
  logic [31:0] feeder_window_count;
  logic feeder_bad_decision;

  adccal_feeder u_feeder (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .obs_valid          (obs_valid),
    .obs_sample         (obs_sample),
    .obs_decision       (obs_decision),
    .cal_enable         (cal_enable),
    .window_log2        (window_log2),
    .shift_offset       (shift_offset),
    .shift_gain         (shift_gain),
    .shift_skew         (shift_skew),
    .loop_enable        (loop_enable),
    .beat_advance       (beat_advance),
    .beat_valid         (beat_valid),
    .beat_restart       (beat_restart),
    .beat_close         (beat_close),
    .beat_capture       (beat_capture),
    .beat_sample        (beat_sample),
    .beat_decision      (beat_decision),
    .close_log2         (close_log2),
    .close_shift_offset (close_shift_offset),
    .close_shift_gain   (close_shift_gain),
    .close_shift_skew   (close_shift_skew),
    .close_loop_enable  (close_loop_enable),
    .close_first_beat   (close_first_beat),
    .close_fresh        (close_fresh),
    .beat_count         (feeder_beat_count),
    .window_count       (feeder_window_count),
    .bad_decision       (feeder_bad_decision)
  );

  // beat spine, two stages per tile
  // The stage flags are cleared with core_reset_ahead, a cycle before core_reset, so that
  // beat_valid at the tile pins is low in every cycle in which core_reset is high.
  logic [TILES-1:0] tile_valid;
  logic [TILES-1:0] tile_restart;
  logic [TILES-1:0] tile_close;
  logic [TILES-1:0][TILE_SAMPLE_WIDTH-1:0] tile_sample;
  logic [TILES-1:0][TILE_DECISION_WIDTH-1:0] tile_decision;

  for (genvar tile = 0; tile < TILES; tile++) begin : spine
    (* keep *) logic stage1_advance;
    (* keep *) logic stage1_valid;
    (* keep *) logic stage1_restart;
    (* keep *) logic stage1_close;
    (* keep *) logic [TILE_SAMPLE_WIDTH-1:0] stage1_sample;
    (* keep *) logic [TILE_DECISION_WIDTH-1:0] stage1_decision;
    (* keep *) logic stage2_valid;
    (* keep *) logic stage2_restart;
    (* keep *) logic stage2_close;
    (* keep *) logic [TILE_SAMPLE_WIDTH-1:0] stage2_sample;
    (* keep *) logic [TILE_DECISION_WIDTH-1:0] stage2_decision;
    logic stage1_clk;
    logic stage2_clk;

    always_ff @(posedge clk) begin
      if (core_reset_ahead) begin
        stage1_advance <= 1'b0;
        stage1_valid <= 1'b0;
        stage1_restart <= 1'b0;
        stage1_close <= 1'b0;
        stage2_valid <= 1'b0;
        stage2_restart <= 1'b0;
        stage2_close <= 1'b0;
      end
      else begin
        stage1_advance <= beat_advance;
        stage1_valid <= beat_valid;
        stage1_restart <= beat_restart;
        stage1_close <= beat_close;
        stage2_valid <= stage1_valid;
        stage2_restart <= stage1_restart;
        stage2_close <= stage1_close;
      end
    end

    adccal_clock_gate u_stage1_gate (
      .clk         (clk),
      .enable      (beat_advance),
      .test_enable (scan_en),
      .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
      stage1_sample <= beat_sample[8*TILE_SLICES*tile +: TILE_SAMPLE_WIDTH];
      stage1_decision <= beat_decision[2*TILE_SLICES*tile +: TILE_DECISION_WIDTH];
    end

    adccal_clock_gate u_stage2_gate (
      .clk         (clk),
      .enable      (stage1_advance),
      .test_enable (scan_en),
      .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
      stage2_sample <= stage1_sample;
      stage2_decision <= stage1_decision;
    end

    assign tile_valid[tile] = stage2_valid;
    assign tile_restart[tile] = stage2_restart;
    assign tile_close[tile] = stage2_close;
    assign tile_sample[tile] = stage2_sample;
    assign tile_decision[tile] = stage2_decision;
  end

  // capture tap at the east end of the spine
  logic stage1_capture;
  logic stage2_capture;
  logic [511:0] spine_sample;

  always_ff @(posedge clk) begin
    if (core_reset_ahead) begin
      stage1_capture <= 1'b0;
      stage2_capture <= 1'b0;
    end
    else begin
      stage1_capture <= beat_capture;
      stage2_capture <= stage1_capture;
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : tap
    assign spine_sample[8*TILE_SLICES*tile +: 8*TILE_SLICES] = tile_sample[tile][8*TILE_SLICES-1:0];
  end

  // drain select stages, two per tile
  logic [TILES-1:0] drain_enable;
  logic [5:0] drain_select;
  (* keep *) logic [TILES-1:0] select1_enable;
  (* keep *) logic [TILES-1:0][5:0] select1_select;
  (* keep *) logic [TILES-1:0] select2_enable;
  (* keep *) logic [TILES-1:0][5:0] select2_select;

  always_ff @(posedge clk) begin
    select1_enable <= drain_enable;
    select2_enable <= select1_enable;
    for (int tile = 0; tile < TILES; tile++) begin
      select1_select[tile] <= drain_select;
      select2_select[tile] <= select1_select[tile];
    end
  end

  // tiles
  logic [TILES-1:0][SUM_WIDTH-1:0] tile_sum;

  adccal_tile u_tile0 (
    .clk           (clk),
    .beat_valid    (tile_valid[0]),
    .beat_restart  (tile_restart[0]),
    .beat_close    (tile_close[0]),
    .beat_sample   (tile_sample[0]),
    .beat_decision (tile_decision[0]),
    .drain_en      (select2_enable[0]),
    .drain_sel     (select2_select[0]),
    .drain_sum     (tile_sum[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:8]),
    .scan_out      (scan_out[13:8])
  );

  adccal_tile u_tile1 (
    .clk           (clk),
    .beat_valid    (tile_valid[1]),
    .beat_restart  (tile_restart[1]),
    .beat_close    (tile_close[1]),
    .beat_sample   (tile_sample[1]),
    .beat_decision (tile_decision[1]),
    .drain_en      (select2_enable[1]),
    .drain_sel     (select2_select[1]),
    .drain_sum     (tile_sum[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:14]),
    .scan_out      (scan_out[19:14])
  );

  adccal_tile u_tile2 (
    .clk           (clk),
    .beat_valid    (tile_valid[2]),
    .beat_restart  (tile_restart[2]),
    .beat_close    (tile_close[2]),
    .beat_sample   (tile_sample[2]),
    .beat_decision (tile_decision[2]),
    .drain_en      (select2_enable[2]),
    .drain_sel     (select2_select[2]),
    .drain_sum     (tile_sum[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[25:20]),
    .scan_out      (scan_out[25:20])
  );

  adccal_tile u_tile3 (
    .clk           (clk),
    .beat_valid    (tile_valid[3]),
    .beat_restart  (tile_restart[3]),
    .beat_close    (tile_close[3]),
    .beat_sample   (tile_sample[3]),
    .beat_decision (tile_decision[3]),
    .drain_en      (select2_enable[3]),
    .drain_sel     (select2_select[3]),
    .drain_sum     (tile_sum[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:26]),
    .scan_out      (scan_out[31:26])
  );

  adccal_tile u_tile4 (
    .clk           (clk),
    .beat_valid    (tile_valid[4]),
    .beat_restart  (tile_restart[4]),
    .beat_close    (tile_close[4]),
    .beat_sample   (tile_sample[4]),
    .beat_decision (tile_decision[4]),
    .drain_en      (select2_enable[4]),
    .drain_sel     (select2_select[4]),
    .drain_sum     (tile_sum[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[37:32]),
    .scan_out      (scan_out[37:32])
  );

  adccal_tile u_tile5 (
    .clk           (clk),
    .beat_valid    (tile_valid[5]),
    .beat_restart  (tile_restart[5]),
    .beat_close    (tile_close[5]),
    .beat_sample   (tile_sample[5]),
    .beat_decision (tile_decision[5]),
    .drain_en      (select2_enable[5]),
    .drain_sel     (select2_select[5]),
    .drain_sum     (tile_sum[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[43:38]),
    .scan_out      (scan_out[43:38])
  );

  adccal_tile u_tile6 (
    .clk           (clk),
    .beat_valid    (tile_valid[6]),
    .beat_restart  (tile_restart[6]),
    .beat_close    (tile_close[6]),
    .beat_sample   (tile_sample[6]),
    .beat_decision (tile_decision[6]),
    .drain_en      (select2_enable[6]),
    .drain_sel     (select2_select[6]),
    .drain_sum     (tile_sum[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[49:44]),
    .scan_out      (scan_out[49:44])
  );

  adccal_tile u_tile7 (
    .clk           (clk),
    .beat_valid    (tile_valid[7]),
    .beat_restart  (tile_restart[7]),
    .beat_close    (tile_close[7]),
    .beat_sample   (tile_sample[7]),
    .beat_decision (tile_decision[7]),
    .drain_en      (select2_enable[7]),
    .drain_sel     (select2_select[7]),
    .drain_sum     (tile_sum[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:50]),
    .scan_out      (scan_out[55:50])
  );

  // top chains are stitched after placement
  assign scan_out[7:0] = '0;

  // sum return, two stages per tile, then the OR of the eight
  // The return stages hold between drains. A drain leaves them at zero, because every tile
  // returns zero once its drain_en has fallen.
  logic drain_busy;
  logic [TILES-1:0][SUM_WIDTH-1:0] returned_sum;
  logic [SUM_WIDTH-1:0] return_merged;
  logic [SUM_WIDTH-1:0] drain_sum;
  logic merge_clk;

  for (genvar tile = 0; tile < TILES; tile++) begin : return_stage
    logic [SUM_WIDTH-1:0] return1_sum;
    logic [SUM_WIDTH-1:0] return2_sum;
    logic return1_clk;
    logic return2_clk;

    adccal_clock_gate u_return1_gate (
      .clk         (clk),
      .enable      (drain_busy),
      .test_enable (scan_en),
      .gated_clk   (return1_clk)
    );

    always_ff @(posedge return1_clk) begin
      return1_sum <= tile_sum[tile];
    end

    adccal_clock_gate u_return2_gate (
      .clk         (clk),
      .enable      (drain_busy),
      .test_enable (scan_en),
      .gated_clk   (return2_clk)
    );

    always_ff @(posedge return2_clk) begin
      return2_sum <= return1_sum;
    end

    assign returned_sum[tile] = return2_sum;
  end

  always_comb begin
    return_merged = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      return_merged = return_merged | returned_sum[tile];
    end
  end

  adccal_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (drain_busy),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    drain_sum <= return_merged;
  end

  // close strobe and window copies to the drain
  logic close1;
  logic window_close;
  logic close_info_clk;
  logic [4:0] close1_log2;
  logic [5:0] close1_shift_offset;
  logic [5:0] close1_shift_gain;
  logic [5:0] close1_shift_skew;
  logic [2:0] close1_loop_enable;
  logic [31:0] close1_first_beat;
  logic close1_fresh;

  always_ff @(posedge clk) begin
    if (core_reset_ahead) begin
      close1 <= 1'b0;
      window_close <= 1'b0;
    end
    else begin
      close1 <= beat_close;
      window_close <= close1;
    end
  end

  adccal_clock_gate u_close_info_gate (
    .clk         (clk),
    .enable      (beat_close),
    .test_enable (scan_en),
    .gated_clk   (close_info_clk)
  );

  always_ff @(posedge close_info_clk) begin
    close1_log2 <= close_log2;
    close1_shift_offset <= close_shift_offset;
    close1_shift_gain <= close_shift_gain;
    close1_shift_skew <= close_shift_skew;
    close1_loop_enable <= close_loop_enable;
    close1_first_beat <= close_first_beat;
    close1_fresh <= close_fresh;
  end

  // counters, one stage east
  logic [31:0] beat_count;
  logic [31:0] window_count;
  logic bad_decision;

  always_ff @(posedge clk) begin
    beat_count <= feeder_beat_count;
    window_count <= feeder_window_count;
    bad_decision <= feeder_bad_decision;
  end

  // drain
  logic [2:0] drain_write_enable;
  logic [7:0] drain_write_address;
  logic [63:0] drain_write_data;
  logic read_half;
  logic [4:0] info_log2;
  logic info_fresh;
  logic info_valid;
  logic [31:0] info_first_beat;
  logic walk_start;
  logic [5:0] walk_shift_offset;
  logic [5:0] walk_shift_gain;
  logic [5:0] walk_shift_skew;
  logic [2:0] walk_loop_enable;

  adccal_drain #(
    .RETURN_DELAY (RETURN_DELAY)
  ) u_drain (
    .clk                 (clk),
    .core_reset          (core_reset),
    .window_close        (window_close),
    .close_log2          (close1_log2),
    .close_shift_offset  (close1_shift_offset),
    .close_shift_gain    (close1_shift_gain),
    .close_shift_skew    (close1_shift_skew),
    .close_loop_enable   (close1_loop_enable),
    .close_first_beat    (close1_first_beat),
    .close_fresh         (close1_fresh),
    .drain_enable        (drain_enable),
    .drain_select        (drain_select),
    .drain_sum           (drain_sum),
    .drain_write_enable  (drain_write_enable),
    .drain_write_address (drain_write_address),
    .drain_write_data    (drain_write_data),
    .drain_busy          (drain_busy),
    .read_half           (read_half),
    .info_log2           (info_log2),
    .info_fresh          (info_fresh),
    .info_valid          (info_valid),
    .info_first_beat     (info_first_beat),
    .walk_start          (walk_start),
    .walk_shift_offset   (walk_shift_offset),
    .walk_shift_gain     (walk_shift_gain),
    .walk_shift_skew     (walk_shift_skew),
    .walk_loop_enable    (walk_loop_enable)
  );

  // result banks
  logic [2:0] lms_read_enable;
  logic [23:0] lms_read_address;
  logic [2:0] lms_read_grant;
  logic [191:0] lms_read_data;
  logic sum_read_request;
  logic [1:0] sum_read_bank;
  logic [7:0] sum_read_address;
  logic sum_read_done;
  logic [63:0] sum_read_data;
  logic [2:0] bank_chip_enable;
  logic [2:0] bank_write_enable;
  logic [23:0] bank_address;
  logic [63:0] bank_write_data;
  logic [191:0] bank_read_data;

  adccal_result_bank u_result_bank (
    .clk                 (clk),
    .core_reset          (core_reset),
    .axi_clear           (axi_reset),
    .scan_en             (scan_en),
    .drain_write_enable  (drain_write_enable),
    .drain_write_address (drain_write_address),
    .drain_write_data    (drain_write_data),
    .lms_read_enable     (lms_read_enable),
    .lms_read_address    (lms_read_address),
    .lms_read_grant      (lms_read_grant),
    .lms_read_data       (lms_read_data),
    .sum_read_request    (sum_read_request),
    .sum_read_bank       (sum_read_bank),
    .sum_read_address    (sum_read_address),
    .sum_read_done       (sum_read_done),
    .sum_read_data       (sum_read_data),
    .bank_chip_enable    (bank_chip_enable),
    .bank_write_enable   (bank_write_enable),
    .bank_address        (bank_address),
    .bank_write_data     (bank_write_data),
    .bank_read_data      (bank_read_data)
  );

  adccal_sram_256x64 u_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_chip_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[7:0]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[63:0])
  );

  adccal_sram_256x64 u_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_chip_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[15:8]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[127:64])
  );

  adccal_sram_256x64 u_bank2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (bank_chip_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_address[23:16]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[191:128])
  );

  // capture buffer
  logic capture_busy;
  logic capture_done;
  logic [31:0] capture_first_beat;
  logic capture_read_request;
  logic [7:0] capture_read_entry;
  logic [1:0] capture_read_macro;
  logic capture_read_done;
  logic [127:0] capture_read_data;
  logic [3:0] buffer_chip_enable;
  logic buffer_write_enable;
  logic [7:0] buffer_address;
  logic [511:0] buffer_write_data;
  logic [511:0] buffer_read_data;

  adccal_capture u_capture (
    .clk                  (clk),
    .core_reset           (core_reset),
    .axi_clear            (axi_reset),
    .scan_en              (scan_en),
    .capture_start        (capture_start),
    .beat_capture         (stage2_capture),
    .beat_sample          (spine_sample),
    .capture_busy         (capture_busy),
    .capture_done         (capture_done),
    .capture_first_beat   (capture_first_beat),
    .capture_read_request (capture_read_request),
    .capture_read_entry   (capture_read_entry),
    .capture_read_macro   (capture_read_macro),
    .capture_read_done    (capture_read_done),
    .capture_read_data    (capture_read_data),
    .buffer_chip_enable   (buffer_chip_enable),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_address       (buffer_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_read_data     (buffer_read_data)
  );

  adccal_sram_256x128 u_capture0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (buffer_chip_enable[0]),
    .write_enable (buffer_write_enable),
    .address      (buffer_address),
    .write_data   (buffer_write_data[127:0]),
    .read_data    (buffer_read_data[127:0])
  );

  adccal_sram_256x128 u_capture1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (buffer_chip_enable[1]),
    .write_enable (buffer_write_enable),
    .address      (buffer_address),
    .write_data   (buffer_write_data[255:128]),
    .read_data    (buffer_read_data[255:128])
  );

  adccal_sram_256x128 u_capture2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (buffer_chip_enable[2]),
    .write_enable (buffer_write_enable),
    .address      (buffer_address),
    .write_data   (buffer_write_data[383:256]),
    .read_data    (buffer_read_data[383:256])
  );

  adccal_sram_256x128 u_capture3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (buffer_chip_enable[3]),
    .write_enable (buffer_write_enable),
    .address      (buffer_address),
    .write_data   (buffer_write_data[511:384]),
    .read_data    (buffer_read_data[511:384])
  );

  // pass-through
  adccal_pass u_pass (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // LMS sequencer
  logic code_write;
  logic [5:0] code_write_slice;
  logic [1:0] code_write_kind;
  logic [6:0] code_write_value;
  logic [5:0] code_read_slice;
  logic [1:0] code_read_kind;
  logic [6:0] code_read_value;
  logic refresh_request;
  logic walk_busy;
  logic refresh_busy;
  logic window_done;

  adccal_lms u_lms (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .walk_start        (walk_start),
    .walk_shift_offset (walk_shift_offset),
    .walk_shift_gain   (walk_shift_gain),
    .walk_shift_skew   (walk_shift_skew),
    .walk_loop_enable  (walk_loop_enable),
    .read_half         (read_half),
    .lms_read_enable   (lms_read_enable),
    .lms_read_address  (lms_read_address),
    .lms_read_grant    (lms_read_grant),
    .lms_read_data     (lms_read_data),
    .code_write        (code_write),
    .code_write_slice  (code_write_slice),
    .code_write_kind   (code_write_kind),
    .code_write_value  (code_write_value),
    .code_read_slice   (code_read_slice),
    .code_read_kind    (code_read_kind),
    .code_read_value   (code_read_value),
    .refresh_request   (refresh_request),
    .walk_busy         (walk_busy),
    .refresh_busy      (refresh_busy),
    .window_done       (window_done),
    .trim_strobe       (trim_strobe),
    .trim_slice        (trim_slice),
    .trim_kind         (trim_kind),
    .trim_code         (trim_code)
  );

  // registers
  logic axi_phase;
  logic axi_request;
  logic axi_request_write;
  logic [15:2] axi_request_address;
  logic [31:0] axi_request_data;
  logic axi_response;
  logic axi_response_error;
  logic [31:0] axi_response_data;
  logic irq_level;

  adccal_regs u_regs (
    .clk                  (clk),
    .core_reset           (core_reset),
    .axi_clear            (axi_reset),
    .axi_phase            (axi_phase),
    .axi_request          (axi_request),
    .axi_request_write    (axi_request_write),
    .axi_request_address  (axi_request_address),
    .axi_request_data     (axi_request_data),
    .axi_response         (axi_response),
    .axi_response_error   (axi_response_error),
    .axi_response_data    (axi_response_data),
    .irq_level            (irq_level),
    .cal_enable           (cal_enable),
    .window_log2          (window_log2),
    .shift_offset         (shift_offset),
    .shift_gain           (shift_gain),
    .shift_skew           (shift_skew),
    .loop_enable          (loop_enable),
    .capture_start        (capture_start),
    .beat_count           (beat_count),
    .window_count         (window_count),
    .bad_decision         (bad_decision),
    .drain_busy           (drain_busy),
    .info_log2            (info_log2),
    .info_fresh           (info_fresh),
    .info_valid           (info_valid),
    .info_first_beat      (info_first_beat),
    .capture_busy         (capture_busy),
    .capture_done         (capture_done),
    .capture_first_beat   (capture_first_beat),
    .read_half            (read_half),
    .sum_read_request     (sum_read_request),
    .sum_read_bank        (sum_read_bank),
    .sum_read_address     (sum_read_address),
    .sum_read_done        (sum_read_done),
    .sum_read_data        (sum_read_data),
    .capture_read_request (capture_read_request),
    .capture_read_entry   (capture_read_entry),
    .capture_read_macro   (capture_read_macro),
    .capture_read_done    (capture_read_done),
    .capture_read_data    (capture_read_data),
    .code_write           (code_write),
    .code_write_slice     (code_write_slice),
    .code_write_kind      (code_write_kind),
    .code_write_value     (code_write_value),
    .code_read_slice      (code_read_slice),
    .code_read_kind       (code_read_kind),
    .code_read_value      (code_read_value),
    .refresh_request      (refresh_request),
    .walk_busy            (walk_busy),
    .refresh_busy         (refresh_busy),
    .window_done          (window_done)
  );

  // AXI slave
  adccal_axi u_axi (
    .axi_clk             (axi_clk),
    .axi_reset           (axi_reset),
    .core_reset_early    (core_reset_early),
    .core_reset          (core_reset),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .irq                 (irq),
    .axi_phase           (axi_phase),
    .axi_request         (axi_request),
    .axi_request_write   (axi_request_write),
    .axi_request_address (axi_request_address),
    .axi_request_data    (axi_request_data),
    .axi_response        (axi_response),
    .axi_response_error  (axi_response_error),
    .axi_response_data   (axi_response_data),
    .irq_level           (irq_level)
  );

endmodule
