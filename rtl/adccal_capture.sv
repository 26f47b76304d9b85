module adccal_capture (
  input  logic clk,
  input  logic core_reset,
  input  logic axi_clear,
  input  logic scan_en,

  input  logic capture_start,
  input  logic beat_capture,
  input  logic [511:0] beat_sample,

  output logic capture_busy,
  output logic capture_done,
  output logic [31:0] capture_first_beat,

  input  logic capture_read_request,
  input  logic [7:0] capture_read_entry,
  input  logic [1:0] capture_read_macro,
  output logic capture_read_done,
  output logic [127:0] capture_read_data,

  output logic [3:0] buffer_chip_enable,
  output logic buffer_write_enable,
  output logic [7:0] buffer_address,
  output logic [511:0] buffer_write_data,
  input  logic [511:0] buffer_read_data
);

  // every accepted beat passes the tap once, in order, so counting them gives its number
  logic [31:0] tap_beat;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tap_beat <= '0;
    end
    else if (beat_capture) begin
      tap_beat <= tap_beat + 32'd1;
    end
  end

  // take 256 beats after a start
  logic [8:0] take_count;
  logic take;
  logic take_valid;
  logic [7:0] take_entry;
  logic write_valid;
  logic [7:0] write_entry;
  logic write_final;

  assign take = beat_capture & capture_busy & ~take_count[8];
  assign write_final = write_valid & (write_entry == 8'd255);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_busy <= 1'b0;
      capture_done <= 1'b0;
      capture_first_beat <= '0;
      take_valid <= 1'b0;
      write_valid <= 1'b0;
    end
    else begin
      if (capture_start & ~capture_busy) begin
        capture_busy <= 1'b1;
      end
      else if (write_final) begin
        capture_busy <= 1'b0;
      end
      capture_done <= write_final;
      if (take & (take_count == 9'd0)) begin
        capture_first_beat <= tap_beat;
      end
      take_valid <= take;
      write_valid <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start & ~capture_busy) begin
      take_count <= '0;
    end
    else if (take) begin
      take_count <= take_count + 9'd1;
    end
    if (take) begin
      take_entry <= take_count[7:0];
    end
    if (take_valid) begin
      write_entry <= take_entry;
    end
  end

  // two sample stages between the spine and the macros
  logic take_clk;
  logic write_clk;
  logic [511:0] take_sample;

  adccal_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_sample <= beat_sample;
  end

  adccal_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (take_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    buffer_write_data <= take_sample;
  end

  // bus reads wait for a cycle without a write
  logic read_pending;
  logic [7:0] read_entry;
  logic [1:0] read_macro;
  logic [3:0] read_macro_select;
  logic read_issue;

  assign read_macro_select = 4'(1) << read_macro;
  assign read_issue = read_pending & ~write_valid;

  always_ff @(posedge clk) begin
    if (core_reset | axi_clear) begin
      read_pending <= 1'b0;
    end
    else if (capture_read_request) begin
      read_pending <= 1'b1;
    end
    else if (read_issue) begin
      read_pending <= 1'b0;
    end
    if (capture_read_request) begin
      read_entry <= capture_read_entry;
      read_macro <= capture_read_macro;
    end
  end

  assign buffer_chip_enable = {4{write_valid}} | ({4{read_issue}} & read_macro_select);
  assign buffer_write_enable = write_valid;
  assign buffer_address = write_valid ? write_entry : read_entry;

  // read data, two cycles after the read
  logic [1:0] read_flight;
  logic read_data_clk;

  always_ff @(posedge clk) begin
    if (core_reset | axi_clear) begin
      read_flight <= '0;
      capture_read_done <= 1'b0;
    end
    else begin
      read_flight <= {read_flight[0], read_issue};
      capture_read_done <= read_flight[1];
    end
  end

  adccal_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_flight[1]),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    capture_read_data <= buffer_read_data[128*read_macro +: 128];
  end

endmodule
