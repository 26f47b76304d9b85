module adccal_axi (
  input  logic axi_clk,
  input  logic axi_reset,
  input  logic core_reset_early,
  input  logic core_reset,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic irq,

  output logic axi_phase,
  output logic axi_request,
  output logic axi_request_write,
  output logic [15:2] axi_request_address,
  output logic [31:0] axi_request_data,
  input  logic axi_response,
  input  logic axi_response_error,
  input  logic [31:0] axi_response_data,
  input  logic irq_level
);

  // acceptance
  logic core_busy;
  logic write_ready;
  logic waiting;
  logic idle;
  logic write_offered;
  logic write_handshake;
  logic read_handshake;
  logic handshake;

  assign core_busy = core_reset_early | core_reset;
  assign idle = !(write_ready | s_axi_arready | waiting | s_axi_bvalid | s_axi_rvalid);
  assign write_offered = s_axi_awvalid & s_axi_wvalid;
  assign write_handshake = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_handshake = s_axi_arready & s_axi_arvalid;
  assign handshake = write_handshake | read_handshake;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_ready <= 1'b0;
      s_axi_arready <= 1'b0;
    end
    else begin
      write_ready <= idle & !core_busy & write_offered;
      s_axi_arready <= idle & !core_busy & !write_offered & s_axi_arvalid;
    end
  end

  // request to the core side
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      axi_phase <= 1'b0;
      axi_request <= 1'b0;
      waiting <= 1'b0;
    end
    else begin
      axi_phase <= !axi_phase;
      axi_request <= handshake & !core_busy;
      if (handshake) begin
        waiting <= !core_busy;
      end
      else if (axi_response | core_busy) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (handshake) begin
      axi_request_write <= write_handshake;
      axi_request_address <= write_handshake ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
      axi_request_data <= s_axi_wdata;
    end
  end

  // responses
  // A transfer taken while the core side is entering reset is answered here with SLVERR and never
  // reaches the core side. One already forwarded ends the same way if the reset comes first.
  logic finish;
  logic answered;
  logic write_done;
  logic read_done;
  logic write_error;
  logic read_error;

  assign finish = waiting & (axi_response | core_busy);
  assign answered = waiting & axi_response & !axi_response_error;
  assign write_done = (write_handshake & core_busy) | (finish & axi_request_write);
  assign read_done = (read_handshake & core_busy) | (finish & !axi_request_write);

  // OKAY or SLVERR only, so bit 0 of each response is 0
  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= '0;
    end
    else begin
      if (write_done) begin
        s_axi_bvalid <= 1'b1;
        write_error <= !answered;
      end
      else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (read_done) begin
        s_axi_rvalid <= 1'b1;
        read_error <= !answered;
        s_axi_rdata <= answered ? axi_response_data : '0;
      end
      else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // interrupt
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      irq <= 1'b0;
    end
    else begin
      irq <= irq_level;
    end
  end

endmodule
