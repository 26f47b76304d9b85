module adccal_code_file (
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [5:0] write_slice,
  input  logic [1:0] write_kind,
  input  logic [6:0] write_value,
  input  logic [5:0] lookup_slice,
  input  logic [1:0] lookup_kind,
  output logic [6:0] lookup_value,
  input  logic [5:0] code_read_slice,
  input  logic [1:0] code_read_kind,
  output logic [6:0] code_read_value
);

  logic [6:0] write_data;

  assign write_data = core_reset ? 7'd0 : write_value;

  // registers, one clock gate per code
  logic [63:0][6:0] offset_codes;
  logic [63:0][5:0] gain_codes;
  logic [63:0][5:0] skew_codes;

  for (genvar slice = 0; slice < 64; slice++) begin : slice_codes
    logic [2:0] load;
    logic [2:0] code_clk;
    logic [6:0] offset;
    logic [5:0] gain;
    logic [5:0] skew;

    for (genvar kind = 0; kind < 3; kind++) begin : kind_gate
      assign load[kind] = core_reset | (write_enable & write_slice == 6'(slice) & write_kind == 2'(kind));

      adccal_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[kind]),
        .test_enable (scan_en),
        .gated_clk   (code_clk[kind])
      );
    end

    always_ff @(posedge code_clk[0]) begin
      offset <= write_data;
    end

    always_ff @(posedge code_clk[1]) begin
      gain <= write_data[5:0];
    end

    always_ff @(posedge code_clk[2]) begin
      skew <= write_data[5:0];
    end

    assign offset_codes[slice] = offset;
    assign gain_codes[slice] = gain;
    assign skew_codes[slice] = skew;
  end

  // read ports, gain and skew sign-extended; kind 3 reads the skew code
  always_comb begin
    case (lookup_kind)
      2'd0: lookup_value = offset_codes[lookup_slice];
      2'd1: lookup_value = {gain_codes[lookup_slice][5], gain_codes[lookup_slice]};
      default: lookup_value = {skew_codes[lookup_slice][5], skew_codes[lookup_slice]};
    endcase
  end

  always_comb begin
    case (code_read_kind)
      2'd0: code_read_value = offset_codes[code_read_slice];
      2'd1: code_read_value = {gain_codes[code_read_slice][5], gain_codes[code_read_slice]};
      default: code_read_value = {skew_codes[code_read_slice][5], skew_codes[code_read_slice]};
    endcase
  end

endmodule
