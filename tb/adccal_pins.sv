interface adccal_pins;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  int cycle;

  logic obs_valid;
  logic [511:0] obs_sample;
  logic [127:0] obs_decision;
  logic [256:0] pass_in;
  logic [256:0] pass_out;
  logic trim_strobe;
  logic [5:0] trim_slice;
  logic [1:0] trim_kind;
  logic [6:0] trim_code;

  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  logic scan_en;
  logic [55:0] scan_in;
  logic [55:0] scan_out;

  int protocol_errors;
endinterface
