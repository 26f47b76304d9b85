`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 64;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;

  int chains;
  int lengths [MAX_CHAINS];
  bit inverts [MAX_CHAINS];
  int cycles;
  real clk_lag_ns = lag_from_plusargs();

  function automatic real lag_from_plusargs();
    real lag = 0.0;
    void'($value$plusargs("clk_lag_ns=%f", lag));
    return lag;
  endfunction

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire [MAX_CHAINS-1:0] scan_out;

  bit sent [MAX_CHAINS][MAX_CYCLES];
  logic seen [MAX_CHAINS][MAX_CYCLES];

  // flops and lockup latches of the definitions, in the order of the probes
  localparam int CHECKED_CYCLES = 60;
  scan_probes probes ();
  int elements;
  bit element_latch [$];
  int element_chain [$];
  int element_position [$];
  bit element_polarity [$];
  bit element_open_high [$];
  string element_name [$];
  int listed [MAX_CHAINS];
  int misplaced [MAX_CHAINS];

`ifdef TOP_LEVEL
  localparam int PORTS = 56;

  adccal dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axi_clk        (axi_clk),
    .axi_rst_n      (1'b1),
    .obs_valid      (1'b0),
    .obs_sample     ('0),
    .obs_decision   ('0),
    .pass_in        ('0),
    .pass_out       (),
    .trim_strobe    (),
    .trim_slice     (),
    .trim_kind      (),
    .trim_code      (),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awaddr   ('0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    ('0),
    .s_axi_wstrb    ('0),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_araddr   ('0),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .irq            (),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PORTS-1:0]),
    .scan_out       (scan_out[PORTS-1:0])
  );
`else
  localparam int PORTS = 6;

  adccal_tile dut (
    .clk            (clk),
    .beat_valid     (1'b0),
    .beat_restart   (1'b0),
    .beat_close     (1'b0),
    .beat_sample    ('0),
    .beat_decision  ('0),
    .drain_en       (1'b0),
    .drain_sel      ('0),
    .drain_sum      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PORTS-1:0]),
    .scan_out       (scan_out[PORTS-1:0])
  );
`endif

  assign scan_out[MAX_CHAINS-1:PORTS] = '0;

  // clocks
  // The core clock can lag the AXI clock, as the two trees may in shift, so that a chain
  // which passes between them without a lockup latch loses a bit.
  initial begin
    #(clk_lag_ns);
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    forever #(PERIOD_NS / 2) axi_clk = ~axi_clk;
  end

  // shift
  initial begin
    if (!$value$plusargs("chains=%d", chains)) $fatal(1, "no +chains");
    if (chains != PORTS) $fatal(1, "+chains=%0d, but the design has %0d scan pins", chains, PORTS);
    cycles = 0;
    for (int chain = 0; chain < chains; chain++) begin
      string name;
      int invert;
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain])) $fatal(1, "no +length_%0d", chain);
      name = $sformatf("invert_%0d=%%d", chain);
      if (!$value$plusargs(name, invert)) $fatal(1, "no +invert_%0d", chain);
      inverts[chain] = invert[0];
      if (lengths[chain] + 64 > cycles) cycles = lengths[chain] + 64;
    end
    if (cycles > MAX_CYCLES) $fatal(1, "chains of %0d flops exceed the bench", cycles - 64);
    read_table();

    // Pins change and are sampled midway between a core edge and the next AXI edge.
    #(PERIOD_NS / 2 + clk_lag_ns + (PERIOD_NS - clk_lag_ns) / 2);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle >= cycles - CHECKED_CYCLES) check_elements(cycle);
      for (int chain = 0; chain < chains; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD_NS);
    end
    check();
    $finish;
  end

  task automatic read_table();
    string path;
    int file;
    int latch, chain, position, polarity, open_high;
    string name;
    if (!$value$plusargs("elements=%d", elements)) $fatal(1, "no +elements");
    if (!$value$plusargs("scan_table=%s", path)) $fatal(1, "no +scan_table");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    while ($fscanf(file, "%d %d %d %d %d %s", latch, chain, position, polarity, open_high, name) == 6) begin
      if (chain < 0 || chain >= chains) $fatal(1, "%s: %s on chain %0d of %0d", path, name, chain, chains);
      element_latch.push_back(latch[0]);
      element_chain.push_back(chain);
      element_position.push_back(position);
      element_polarity.push_back(polarity[0]);
      element_open_high.push_back(open_high[0]);
      element_name.push_back(name);
      if (!latch) listed[chain]++;
    end
    $fclose(file);
    if (element_name.size() != elements)
      $fatal(1, "%s: %0d flops and lockup latches read, %0d expected", path, element_name.size(), elements);
  endtask

  // A flop at position p holds the bit shifted in p + 1 cycles ago, with its listed polarity.
  // A lockup latch passes the bit of the flop ahead of it while open, and holds the bit before
  // that while closed.
  task automatic check_elements(int cycle);
    for (int element = 0; element < elements; element++) begin
      int chain = element_chain[element];
      int age = cycle - 1 - element_position[element];
      logic state = probes.state[element];
      if (element_latch[element] && probes.clock[element] !== element_open_high[element]) age--;
      if (state !== (sent[chain][age] ^ element_polarity[element])) begin
        if (misplaced[chain] < 3)
          $error("chain %0d: %s %s, listed at %0d, does not hold its bit at cycle %0d", chain,
                 element_latch[element] ? "lockup latch" : "flop", element_name[element],
                 element_position[element], cycle);
        misplaced[chain]++;
      end
    end
  endtask

  // Each chain must give back its own input after exactly its listed length, with its
  // listed polarity. On a miss, the lag that fits the output is searched for.
  function automatic bit fits(int chain, int lag, bit invert);
    for (int cycle = lag; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - lag] ^ invert)) return 0;
    end
    return 1;
  endfunction

  task automatic check();
    int failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      bit good = 1;
      if (listed[chain] != lengths[chain]) begin
        $error("chain %0d: the definitions give a length of %0d and list %0d flops", chain, lengths[chain], listed[chain]);
        good = 0;
      end
      if (misplaced[chain]) begin
        $error("chain %0d: %0d checks of listed flops and latches missed over the last %0d cycles", chain,
               misplaced[chain], CHECKED_CYCLES);
        good = 0;
      end
      if (fits(chain, lengths[chain], inverts[chain])) begin
        $display("chain %0d: shifts through %0d flops%s", chain, lengths[chain], inverts[chain] ? ", inverted" : "");
      end else begin
        int found = -1;
        bit found_invert = 0;
        good = 0;
        for (int lag = 1; lag < cycles - 32 && found < 0; lag++) begin
          if (fits(chain, lag, 0)) found = lag;
          else if (fits(chain, lag, 1)) begin
            found = lag;
            found_invert = 1;
          end
        end
        if (found < 0)
          $error("chain %0d: scan_out[%0d] never gives back scan_in[%0d] (listed %0d flops)", chain, chain, chain, lengths[chain]);
        else
          $error("chain %0d: shifts through %0d flops%s, listed %0d%s", chain, found, found_invert ? " inverted" : "",
                 lengths[chain], inverts[chain] ? " inverted" : "");
      end
      if (!good) failed++;
    end
    $display("%0d chains, %0d shift cycles, clk %.1f ns behind axi_clk", chains, cycles, clk_lag_ns);
    $display("%0d flops and lockup latches checked in their listed places over the last %0d cycles", elements,
             CHECKED_CYCLES);
    if (failed) $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, chains);
    else $display("SCAN SHIFT PASS");
  endtask

endmodule
