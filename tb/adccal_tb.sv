`timescale 1ns/1ps

module adccal_tb;
  import adccal_bench_pkg::*;

  adccal_pins pins ();

  // The AXI master writes these pins from a class through the virtual interface, and Verilator
  // did not re-evaluate the slave's handshake logic after such writes, so no write was ever
  // accepted. They reach the design through module variables set on the falling edge of clk,
  // which the slave samples at the same rising edge as before.
  logic master_s_axi_awvalid;
  logic [15:0] master_s_axi_awaddr;
  logic master_s_axi_wvalid;
  logic [31:0] master_s_axi_wdata;
  logic [3:0] master_s_axi_wstrb;
  logic master_s_axi_bready;
  logic master_s_axi_arvalid;
  logic [15:0] master_s_axi_araddr;
  logic master_s_axi_rready;

  always @(negedge pins.clk) begin
    master_s_axi_awvalid = pins.s_axi_awvalid;
    master_s_axi_awaddr = pins.s_axi_awaddr;
    master_s_axi_wvalid = pins.s_axi_wvalid;
    master_s_axi_wdata = pins.s_axi_wdata;
    master_s_axi_wstrb = pins.s_axi_wstrb;
    master_s_axi_bready = pins.s_axi_bready;
    master_s_axi_arvalid = pins.s_axi_arvalid;
    master_s_axi_araddr = pins.s_axi_araddr;
    master_s_axi_rready = pins.s_axi_rready;
  end

  adccal dut (
    .clk(pins.clk),
    .rst_n(pins.rst_n),
    .axi_clk(pins.axi_clk),
    .axi_rst_n(pins.axi_rst_n),
    .obs_valid(pins.obs_valid),
    .obs_sample(pins.obs_sample),
    .obs_decision(pins.obs_decision),
    .pass_in(pins.pass_in),
    .pass_out(pins.pass_out),
    .trim_strobe(pins.trim_strobe),
    .trim_slice(pins.trim_slice),
    .trim_kind(pins.trim_kind),
    .trim_code(pins.trim_code),
    .s_axi_awvalid(master_s_axi_awvalid),
    .s_axi_awready(pins.s_axi_awready),
    .s_axi_awaddr(master_s_axi_awaddr),
    .s_axi_wvalid(master_s_axi_wvalid),
    .s_axi_wready(pins.s_axi_wready),
    .s_axi_wdata(master_s_axi_wdata),
    .s_axi_wstrb(master_s_axi_wstrb),
    .s_axi_bvalid(pins.s_axi_bvalid),
    .s_axi_bready(master_s_axi_bready),
    .s_axi_bresp(pins.s_axi_bresp),
    .s_axi_arvalid(master_s_axi_arvalid),
    .s_axi_arready(pins.s_axi_arready),
    .s_axi_araddr(master_s_axi_araddr),
    .s_axi_rvalid(pins.s_axi_rvalid),
    .s_axi_rready(master_s_axi_rready),
    .s_axi_rdata(pins.s_axi_rdata),
    .s_axi_rresp(pins.s_axi_rresp),
    .irq(pins.irq),
    .scan_en(pins.scan_en),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out)
  );

  adccal_axi_checker protocol (
    .axi_clk(pins.axi_clk),
    .axi_rst_n(pins.axi_rst_n),
    .s_axi_awvalid(pins.s_axi_awvalid),
    .s_axi_awready(pins.s_axi_awready),
    .s_axi_wvalid(pins.s_axi_wvalid),
    .s_axi_wready(pins.s_axi_wready),
    .s_axi_bvalid(pins.s_axi_bvalid),
    .s_axi_bready(pins.s_axi_bready),
    .s_axi_bresp(pins.s_axi_bresp),
    .s_axi_arvalid(pins.s_axi_arvalid),
    .s_axi_arready(pins.s_axi_arready),
    .s_axi_rvalid(pins.s_axi_rvalid),
    .s_axi_rready(pins.s_axi_rready),
    .s_axi_rdata(pins.s_axi_rdata),
    .s_axi_rresp(pins.s_axi_rresp),
    .errors(pins.protocol_errors)
  );

  real period_ns;
  logic [7:0] mismatch[192];
  adccal_bench bench;

  // axi_clk rises with every other rising edge of clk
  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    pins.clk = 0;
    pins.axi_clk = 0;
    pins.cycle = 0;
    forever begin
      #(period_ns / 2.0);
      pins.cycle++;
      pins.clk = 1;
      pins.axi_clk = pins.cycle[0];
      #(period_ns / 2.0);
      pins.clk = 0;
    end
  end

  initial begin
    $readmemh("tests/cases/adc_mismatch.hex", mismatch);
    bench = new(pins);
    foreach (mismatch[i])
      bench.mismatch[i] = mismatch[i];
    bench.run();
  end

endmodule
