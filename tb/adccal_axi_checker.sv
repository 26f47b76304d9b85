module adccal_axi_checker (
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic s_axi_awvalid,
  input  logic s_axi_awready,
  input  logic s_axi_wvalid,
  input  logic s_axi_wready,
  input  logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  input  logic s_axi_arready,
  input  logic s_axi_rvalid,
  input  logic s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0] s_axi_rresp,
  output int errors
);

  int low_edges;
  int high_edges;
  int writes_open;
  int reads_open;
  logic held_bvalid;
  logic [1:0] held_bresp;
  logic held_rvalid;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  bit started;

  initial begin
    errors = 0;
    low_edges = 0;
    high_edges = 0;
    writes_open = 0;
    reads_open = 0;
    held_bvalid = 0;
    held_bresp = 0;
    held_rvalid = 0;
    held_rdata = 0;
    held_rresp = 0;
    started = 0;
  end

  function automatic void fail(string message);
    $display("BENCH FAIL AXI protocol: %s (%0t)", message, $time);
    $error("AXI protocol: %s", message);
    errors++;
  endfunction

  always @(posedge axi_clk) begin
    bit write_taken;
    bit read_taken;

    if (!axi_rst_n) begin
      low_edges++;
      high_edges = 0;
      started = 1;
    end else begin
      high_edges++;
      low_edges = 0;
    end

    write_taken = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
    read_taken = s_axi_arvalid && s_axi_arready;

    // the slave and its outstanding transaction are cleared by the AXI reset
    if (low_edges >= 3) begin
      writes_open = 0;
      reads_open = 0;
      held_bvalid = 0;
      held_rvalid = 0;
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("a ready output is high during the AXI reset");
      if (s_axi_bvalid || s_axi_rvalid)
        fail("a response is valid during the AXI reset");
    end else if (started && high_edges > 0) begin
      if (s_axi_awready != s_axi_wready)
        fail("s_axi_awready and s_axi_wready differ");
      if (write_taken && read_taken)
        fail("a write and a read are accepted in one cycle");
      if (read_taken && s_axi_awvalid && s_axi_wvalid)
        fail("a read is taken while a write is offered");
      if ((write_taken || read_taken) && (writes_open + reads_open) > 0)
        fail("a transaction is accepted while another is outstanding");
      if (s_axi_bvalid && writes_open == 0)
        fail("s_axi_bvalid without an outstanding write");
      if (s_axi_rvalid && reads_open == 0)
        fail("s_axi_rvalid without an outstanding read");
      if (held_bvalid && (!s_axi_bvalid || s_axi_bresp != held_bresp))
        fail("the write response changed before s_axi_bready");
      if (held_rvalid && (!s_axi_rvalid || s_axi_rdata != held_rdata || s_axi_rresp != held_rresp))
        fail("the read response changed before s_axi_rready");

      if (s_axi_bvalid && s_axi_bready)
        writes_open--;
      if (s_axi_rvalid && s_axi_rready)
        reads_open--;
      if (write_taken)
        writes_open++;
      if (read_taken)
        reads_open++;

      held_bvalid = s_axi_bvalid && !s_axi_bready;
      held_bresp = s_axi_bresp;
      held_rvalid = s_axi_rvalid && !s_axi_rready;
      held_rdata = s_axi_rdata;
      held_rresp = s_axi_rresp;
    end
  end

endmodule
