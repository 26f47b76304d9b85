module adccal_result_bank (
  input  logic clk,
  input  logic core_reset,
  input  logic axi_clear,
  input  logic scan_en,

  input  logic [2:0] drain_write_enable,
  input  logic [7:0] drain_write_address,
  input  logic [63:0] drain_write_data,

  input  logic [2:0] lms_read_enable,
  input  logic [23:0] lms_read_address,
  output logic [2:0] lms_read_grant,
  output logic [191:0] lms_read_data,

  input  logic sum_read_request,
  input  logic [1:0] sum_read_bank,
  input  logic [7:0] sum_read_address,
  output logic sum_read_done,
  output logic [63:0] sum_read_data,

  output logic [2:0] bank_chip_enable,
  output logic [2:0] bank_write_enable,
  output logic [23:0] bank_address,
  output logic [63:0] bank_write_data,
  input  logic [191:0] bank_read_data
);

  // held bus read
  logic sum_pending;
  logic [1:0] sum_bank;
  logic [7:0] sum_address;
  logic [2:0] sum_bank_select;
  logic [2:0] bank_taken;
  logic sum_issue;

  assign sum_bank_select = 3'(1) << sum_bank;
  assign bank_taken = drain_write_enable | lms_read_enable;
  assign sum_issue = sum_pending & ~(|(sum_bank_select & bank_taken));

  always_ff @(posedge clk) begin
    if (core_reset | axi_clear) begin
      sum_pending <= 1'b0;
    end
    else if (sum_read_request) begin
      sum_pending <= 1'b1;
    end
    else if (sum_issue) begin
      sum_pending <= 1'b0;
    end
    if (sum_read_request) begin
      sum_bank <= sum_read_bank;
      sum_address <= sum_read_address;
    end
  end

  // macro ports, drain write over sequencer read over bus read
  assign lms_read_grant = lms_read_enable & ~drain_write_enable;
  assign lms_read_data = bank_read_data;
  assign bank_write_enable = drain_write_enable;
  assign bank_write_data = drain_write_data;

  for (genvar bank = 0; bank < 3; bank++) begin : port
    assign bank_chip_enable[bank] = bank_taken[bank] | (sum_issue & sum_bank_select[bank]);
    assign bank_address[8*bank +: 8] = drain_write_enable[bank] ? drain_write_address
                                     : lms_read_enable[bank] ? lms_read_address[8*bank +: 8]
                                     : sum_address;
  end

  // bus read data, two cycles after the read
  logic [1:0] sum_flight;
  logic sum_data_clk;

  always_ff @(posedge clk) begin
    if (core_reset | axi_clear) begin
      sum_flight <= '0;
      sum_read_done <= 1'b0;
    end
    else begin
      sum_flight <= {sum_flight[0], sum_issue};
      sum_read_done <= sum_flight[1];
    end
  end

  adccal_clock_gate u_sum_data_gate (
    .clk         (clk),
    .enable      (sum_flight[1]),
    .test_enable (scan_en),
    .gated_clk   (sum_data_clk)
  );

  always_ff @(posedge sum_data_clk) begin
    sum_read_data <= sum_bank[1] ? bank_read_data[191:128]
                   : sum_bank[0] ? bank_read_data[127:64]
                   : bank_read_data[63:0];
  end

endmodule
