module adccal_capture_read_scope #(
  parameter bit MACRO3 = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic scan_en,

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

  output logic core_reset_ahead,
  output logic core_reset,
  output logic axi_reset,

  output logic cal_enable,
  output logic [4:0] window_log2,
  output logic [5:0] shift_offset,
  output logic [5:0] shift_gain,
  output logic [5:0] shift_skew,
  output logic [2:0] loop_enable,
  input  logic [31:0] beat_count,
  input  logic [31:0] window_count,
  input  logic bad_decision,
  input  logic drain_busy,
  input  logic [4:0] info_log2,
  input  logic info_fresh,
  input  logic info_valid,
  input  logic [31:0] info_first_beat,
  input  logic read_half,

  output logic sum_read_request,
  output logic [1:0] sum_read_bank,
  output logic [7:0] sum_read_address,
  input  logic sum_read_done,
  input  logic [63:0] sum_read_data,

  output logic code_write,
  output logic [5:0] code_write_slice,
  output logic [1:0] code_write_kind,
  output logic [6:0] code_write_value,
  output logic [5:0] code_read_slice,
  output logic [1:0] code_read_kind,
  input  logic [6:0] code_read_value,
  output logic refresh_request,
  input  logic walk_busy,
  input  logic refresh_busy,
  input  logic window_done,

  input  logic stage2_capture,
  input  logic [511:0] spine_sample,
  output logic [3:0] buffer_chip_enable,
  output logic buffer_write_enable,
  output logic [7:0] buffer_address,
  output logic [511:0] buffer_write_data,
  input  logic [511:0] buffer_read_data
);

  // axi clock
  // axi_clk is clk divided by two outside the block, with its rising edges on every other edge
  // of clk. A clock gate on clk gives those edges, at a phase that the divider's power-up picks.
  logic axi_half;
  logic axi_clk;

  always_ff @(posedge clk) begin
    axi_half <= ~axi_half;
  end

  adccal_clock_gate u_axi_divider (
    .clk         (clk),
    .enable      (axi_half),
    .test_enable (1'b0),
    .gated_clk   (axi_clk)
  );

  // resets
  logic core_reset_synced_n;
  logic core_reset_early;
  logic axi_reset_synced_n;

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

  // capture buffer
  logic capture_start;
  logic capture_busy;
  logic capture_done;
  logic [31:0] capture_first_beat;
  logic capture_read_request;
  logic [7:0] capture_read_entry;
  logic [1:0] capture_read_macro;
  logic capture_read_done;
  logic [127:0] capture_read_data;
  logic [511:0] macro_read_data;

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
    .buffer_read_data     (macro_read_data)
  );

  // macro 3 in place, or all four read words free
  if (MACRO3) begin : macro3
    assign macro_read_data[383:0] = buffer_read_data[383:0];

    adccal_sram_256x128 u_capture3 (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (buffer_chip_enable[3]),
      .write_enable (buffer_write_enable),
      .address      (buffer_address),
      .write_data   (buffer_write_data[511:384]),
      .read_data    (macro_read_data[511:384])
    );
  end
  else begin : no_macro
    assign macro_read_data = buffer_read_data;
  end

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
