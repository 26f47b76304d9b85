`timescale 1ns/1ps

module reset_sim_tb;

  localparam real PERIOD_NS = 0.8888;
  localparam int CYCLES = 7000;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic obs_valid = 1'b0;
  logic [511:0] obs_sample = '0;
  logic [127:0] obs_decision = '0;
  logic [256:0] pass_in = '0;
  wire [256:0] pass_out;
  wire trim_strobe;
  wire [5:0] trim_slice;
  wire [1:0] trim_kind;
  wire [6:0] trim_code;

  logic awvalid = 1'b0;
  wire awready;
  logic [15:0] awaddr = '0;
  logic wvalid = 1'b0;
  wire wready;
  logic [31:0] wdata = '0;
  wire bvalid;
  logic bready = 1'b0;
  wire [1:0] bresp;
  logic arvalid = 1'b0;
  wire arready;
  logic [15:0] araddr = '0;
  wire rvalid;
  logic rready = 1'b0;
  wire [31:0] rdata;
  wire [1:0] rresp;
  wire irq;
  wire [55:0] scan_out;

  adccal dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .obs_valid      (obs_valid),
    .obs_sample     (obs_sample),
    .obs_decision   (obs_decision),
    .pass_in        (pass_in),
    .pass_out       (pass_out),
    .trim_strobe    (trim_strobe),
    .trim_slice     (trim_slice),
    .trim_kind      (trim_kind),
    .trim_code      (trim_code),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (awaddr),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (4'hf),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (araddr),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // clocks
  // axi_clk is clk divided by two, with its rising edges on every other rising edge of clk.
  initial begin
    forever begin
      #(PERIOD_NS / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  // control outputs
  // Checked on every falling edge of clk from the 16th cycle of the first reset on, the
  // shortest reset that the interface allows.
  bit checking = 1'b0;
  int unknown = 0;
  int cycle = 0;
  int strobes = 0;
  int interrupts = 0;
  int responses = 0;

  task automatic require_known(string name, logic [1:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) $error("cycle %0d: %s is unknown", cycle, name);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      require_known("trim_strobe", trim_strobe);
      require_known("irq", irq);
      require_known("s_axi_awready", awready);
      require_known("s_axi_wready", wready);
      require_known("s_axi_arready", arready);
      require_known("s_axi_bvalid", bvalid);
      require_known("s_axi_rvalid", rvalid);
      if (bvalid === 1'b1) require_known("s_axi_bresp", bresp);
      if (rvalid === 1'b1) require_known("s_axi_rresp", rresp);
      strobes += int'(trim_strobe === 1'b1);
      interrupts += int'(irq === 1'b1);
    end
  end

  // traffic
  // Beats come at about half rate, with legal decisions, and the neighbour's bus carries noise.
  bit traffic = 1'b0;

  always @(posedge clk) begin
    obs_valid <= traffic & ($urandom_range(1) == 1);
    for (int word = 0; word < 16; word++) begin
      obs_sample[32 * word +: 32] <= $urandom;
    end
    for (int slice = 0; slice < 64; slice++) begin
      obs_decision[2 * slice +: 2] <= 2'($urandom_range(2) == 2 ? 2'b11 : $urandom_range(1));
    end
    for (int word = 0; word < 8; word++) begin
      pass_in[32 * word +: 32] <= $urandom;
    end
    pass_in[256] <= $urandom_range(1);
  end

  // AXI master
  // One transaction at a time, its valid held until the handshake, and the response taken at
  // once.
  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    @(posedge axi_clk);
    awaddr <= address;
    wdata <= data;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    do @(posedge axi_clk); while (!(awready === 1'b1 && wready === 1'b1));
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b1;
    do @(posedge axi_clk); while (bvalid !== 1'b1);
    bready <= 1'b0;
    responses++;
  endtask

  task automatic axi_read(logic [15:0] address);
    @(posedge axi_clk);
    araddr <= address;
    arvalid <= 1'b1;
    do @(posedge axi_clk); while (arready !== 1'b1);
    arvalid <= 1'b0;
    rready <= 1'b1;
    do @(posedge axi_clk); while (rvalid !== 1'b1);
    rready <= 1'b0;
    responses++;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // A hung slave must not hang the run.
  initial begin
    #(PERIOD_NS * (CYCLES + 2000));
    $error("RESET SIM FAIL: the run did not finish");
    $finish;
  end

  // sequence
  initial begin
    wait_cycles(16);
    checking = 1'b1;
    wait_cycles(8);
    rst_n <= 1'b1;
    wait_cycles(3);
    axi_rst_n <= 1'b1;
    traffic = 1'b1;

    // a window of 2^10 beats with every loop on, then its drain, walk and interrupt
    axi_write(16'h0010, 32'd10);
    axi_write(16'h0018, 32'h7);
    axi_write(16'h0004, 32'h3);
    axi_read(16'h0000);
    axi_read(16'h000c);
    axi_write(16'h1010, 32'h5);
    axi_read(16'h1010);
    axi_read(16'h0030);
    axi_write(16'h0008, 32'h1);
    wait_cycles(3200);
    axi_read(16'h4000);
    axi_read(16'h4004);
    axi_read(16'h8000);
    axi_read(16'h000c);
    axi_write(16'h000c, 32'h1);

    // each reset alone in mid-traffic, with an access in the first cycle after it
    rst_n <= 1'b0;
    wait_cycles(20);
    rst_n <= 1'b1;
    axi_read(16'h0020);
    axi_write(16'h0004, 32'h3);
    wait_cycles(200);
    axi_rst_n <= 1'b0;
    wait_cycles(20);
    axi_rst_n <= 1'b1;
    axi_read(16'h0004);
    axi_write(16'h0008, 32'h2);

    while (cycle < CYCLES) @(posedge clk);
    $display("%0d core cycles checked, %0d trim writes, %0d cycles of irq, %0d AXI responses",
             cycle, strobes, interrupts, responses);
    if (!strobes || !interrupts) $error("no trim write or no interrupt: the run did not exercise the outputs");
    if (unknown) $error("RESET SIM FAIL: %0d unknown control outputs", unknown);
    else $display("RESET SIM PASS");
    $finish;
  end

endmodule
