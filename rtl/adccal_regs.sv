module adccal_regs (
  input  logic clk,
  input  logic core_reset,
  input  logic axi_clear,

  input  logic axi_phase,
  input  logic axi_request,
  input  logic axi_request_write,
  input  logic [15:2] axi_request_address,
  input  logic [31:0] axi_request_data,
  output logic axi_response,
  output logic axi_response_error,
  output logic [31:0] axi_response_data,
  output logic irq_level,

  output logic cal_enable,
  output logic [4:0] window_log2,
  output logic [5:0] shift_offset,
  output logic [5:0] shift_gain,
  output logic [5:0] shift_skew,
  output logic [2:0] loop_enable,
  output logic capture_start,

  input  logic [31:0] beat_count,
  input  logic [31:0] window_count,
  input  logic bad_decision,
  input  logic drain_busy,
  input  logic [4:0] info_log2,
  input  logic info_fresh,
  input  logic info_valid,
  input  logic [31:0] info_first_beat,
  input  logic capture_busy,
  input  logic capture_done,
  input  logic [31:0] capture_first_beat,
  input  logic read_half,

  output logic sum_read_request,
  output logic [1:0] sum_read_bank,
  output logic [7:0] sum_read_address,
  input  logic sum_read_done,
  input  logic [63:0] sum_read_data,

  output logic capture_read_request,
  output logic [7:0] capture_read_entry,
  output logic [1:0] capture_read_macro,
  input  logic capture_read_done,
  input  logic [127:0] capture_read_data,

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
  input  logic window_done
);

  localparam int SUMS = adccal_pkg::SUMS;

  function automatic logic [4:0] clamp_window(input logic [4:0] value);
    if (value < 5'd10) begin
      return 5'd10;
    end
    if (value > 5'd24) begin
      return 5'd24;
    end
    return value;
  endfunction

  function automatic logic [5:0] clamp_shift(input logic [5:0] value);
    return (value > 6'd47) ? 6'd47 : value;
  endfunction

  // request phase
  // The copy lags the toggle by one core cycle, so the two differ only in the core cycle that
  // follows an axi_clk edge. A request is taken in that cycle alone.
  logic phase_copy;
  logic phase_cycle;
  logic take;

  always_ff @(posedge clk) begin
    phase_copy <= axi_phase;
  end

  assign phase_cycle = axi_phase ^ phase_copy;
  assign take = axi_request & phase_cycle;

  // command
  logic command_valid;
  logic command_write;
  logic [15:2] command_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] command_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (core_reset | axi_clear) begin
      command_valid <= 1'b0;
    end
    else begin
      command_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      command_write <= axi_request_write;
      command_address <= axi_request_address;
      command_data <= axi_request_data;
    end
  end

  // decode
  logic register_space;
  logic code_space;
  logic sum_space;
  logic capture_space;
  logic [3:0] register_index;
  logic register_known;
  logic [1:0] code_kind;
  logic [2:0] sum_index;
  logic sum_known;
  logic sum_high;
  logic write_command;
  logic read_command;

  assign register_space = command_address[15:6] == '0;
  assign code_space = command_address[15:10] == 6'b000100;
  assign sum_space = command_address[15:12] == 4'b0100;
  assign capture_space = command_address[15:14] == 2'b10;
  assign register_index = command_address[5:2];
  assign register_known = register_index <= 4'd11;
  assign code_kind = command_address[3:2];
  assign sum_index = command_address[11:9];
  assign sum_known = 32'(sum_index) < SUMS;
  assign sum_high = command_address[2];
  assign write_command = command_valid & command_write;
  assign read_command = command_valid & !command_write;

  // writes
  logic write_ctrl;
  logic write_cmd;
  logic write_status;
  logic write_window;
  logic write_shift;
  logic write_loop;
  logic write_code;
  logic write_error;

  assign write_ctrl = write_command & register_space & register_index == 4'd1;
  assign write_cmd = write_command & register_space & register_index == 4'd2;
  assign write_status = write_command & register_space & register_index == 4'd3;
  assign write_window = write_command & register_space & register_index == 4'd4;
  assign write_shift = write_command & register_space & register_index == 4'd5;
  assign write_loop = write_command & register_space & register_index == 4'd6;
  assign write_code = write_command & code_space & code_kind != 2'd3;
  assign write_error = !(write_ctrl | write_cmd | write_status | write_window | write_shift | write_loop | write_code);

  // configuration
  logic irq_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cal_enable <= 1'b0;
      irq_enable <= 1'b0;
      window_log2 <= 5'd10;
      shift_offset <= 6'd10;
      shift_gain <= 6'd12;
      shift_skew <= 6'd12;
      loop_enable <= 3'b000;
    end
    else begin
      if (write_ctrl) begin
        cal_enable <= command_data[0];
        irq_enable <= command_data[1];
      end

      if (write_window) begin
        window_log2 <= clamp_window(command_data[4:0]);
      end

      if (write_shift) begin
        shift_offset <= clamp_shift(command_data[5:0]);
        shift_gain <= clamp_shift(command_data[13:8]);
        shift_skew <= clamp_shift(command_data[21:16]);
      end

      if (write_loop) begin
        loop_enable <= command_data[2:0];
      end
    end
  end

  // status and interrupt
  // An event in the cycle of a clearing write stays set.
  logic window_done_flag;
  logic bad_decision_flag;
  logic capture_done_flag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_done_flag <= 1'b0;
      bad_decision_flag <= 1'b0;
      capture_done_flag <= 1'b0;
      irq_level <= 1'b0;
    end
    else begin
      window_done_flag <= window_done | (window_done_flag & !(write_status & command_data[0]));
      bad_decision_flag <= bad_decision | (bad_decision_flag & !(write_status & command_data[1]));
      capture_done_flag <= capture_done | (capture_done_flag & !(write_status & command_data[2]));
      irq_level <= window_done_flag & irq_enable;
    end
  end

  // commands and code writes
  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_start <= 1'b0;
      refresh_request <= 1'b0;
      code_write <= 1'b0;
    end
    else begin
      capture_start <= write_cmd & command_data[0];
      refresh_request <= write_cmd & command_data[1];
      code_write <= write_code;
    end
  end

  always_ff @(posedge clk) begin
    if (write_code) begin
      code_write_slice <= command_address[9:4];
      code_write_kind <= code_kind;
      code_write_value <= (code_kind == 2'd0) ? command_data[6:0] : {command_data[5], command_data[5:0]};
    end
  end

  assign code_read_slice = command_address[9:4];
  assign code_read_kind = code_kind;

  // register reads
  logic [31:0] register_data;

  always_comb begin
    case (register_index)
      4'd0: register_data = {16'hadcc, 8'h01, 8'(adccal_pkg::L)};
      4'd1: register_data = {30'd0, irq_enable, cal_enable};
      4'd3: register_data = {20'd0, refresh_busy, walk_busy, drain_busy, capture_busy, 5'd0, capture_done_flag, bad_decision_flag, window_done_flag};
      4'd4: register_data = {27'd0, window_log2};
      4'd5: register_data = {10'd0, shift_skew, 2'd0, shift_gain, 2'd0, shift_offset};
      4'd6: register_data = {29'd0, loop_enable};
      4'd7: register_data = window_count;
      4'd8: register_data = beat_count;
      4'd9: register_data = {15'd0, info_valid, 7'd0, info_fresh, 3'd0, info_log2};
      4'd10: register_data = info_first_beat;
      4'd11: register_data = capture_first_beat;
      default: register_data = '0;
    endcase
  end

  // immediate read result
  logic [31:0] held_high;
  logic [31:0] read_data;
  logic read_known;

  always_comb begin
    if (register_space) begin
      read_data = register_data;
      read_known = register_known;
    end
    else if (code_space) begin
      read_data = {{25{code_read_value[6]}}, code_read_value};
      read_known = code_kind != 2'd3;
    end
    else if (sum_space) begin
      read_data = held_high;
      read_known = sum_known;
    end
    else begin
      read_data = '0;
      read_known = 1'b0;
    end
  end

  // bank and capture reads
  logic sum_fetch;
  logic capture_fetch;
  logic immediate;
  logic sum_wait;
  logic capture_wait;
  logic sum_finish;
  logic capture_finish;
  logic [1:0] capture_word;

  assign sum_fetch = read_command & sum_space & sum_known & !sum_high;
  assign capture_fetch = read_command & capture_space;
  assign immediate = command_valid & !sum_fetch & !capture_fetch;
  assign sum_finish = sum_wait & sum_read_done;
  assign capture_finish = capture_wait & capture_read_done;

  always_ff @(posedge clk) begin
    if (sum_fetch) begin
      sum_read_bank <= sum_index[2:1];
      sum_read_address <= {read_half, sum_index[0], command_address[8:3]};
    end

    if (capture_fetch) begin
      capture_read_entry <= command_address[13:6];
      capture_read_macro <= command_address[5:4];
      capture_word <= command_address[3:2];
    end
  end

  // response
  // The response is raised only at the end of a phase cycle, so it is high in exactly one core
  // cycle that ends at an axi_clk edge.
  logic response_pending;

  always_ff @(posedge clk) begin
    if (core_reset | axi_clear) begin
      sum_read_request <= 1'b0;
      sum_wait <= 1'b0;
      capture_read_request <= 1'b0;
      capture_wait <= 1'b0;
      held_high <= '0;
      response_pending <= 1'b0;
      axi_response <= 1'b0;
    end
    else begin
      sum_read_request <= sum_fetch;
      sum_wait <= sum_fetch | (sum_wait & !sum_read_done);
      capture_read_request <= capture_fetch;
      capture_wait <= capture_fetch | (capture_wait & !capture_read_done);
      if (sum_finish) begin
        held_high <= sum_read_data[63:32];
      end
      response_pending <= immediate | sum_finish | capture_finish | (response_pending & !phase_cycle);
      axi_response <= response_pending & phase_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (immediate) begin
      axi_response_error <= command_write ? write_error : !read_known;
      axi_response_data <= (command_write | !read_known) ? '0 : read_data;
    end
    else if (sum_finish) begin
      axi_response_error <= 1'b0;
      axi_response_data <= sum_read_data[31:0];
    end
    else if (capture_finish) begin
      axi_response_error <= 1'b0;
      axi_response_data <= capture_read_data[32*capture_word +: 32];
    end
  end

endmodule
