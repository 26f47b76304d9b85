module adccal_drain
  import adccal_pkg::*;
#(
  parameter int RETURN_DELAY = 7
) (
  input  logic clk,
  input  logic core_reset,

  input  logic window_close,
  input  logic [4:0] close_log2,
  input  logic [5:0] close_shift_offset,
  input  logic [5:0] close_shift_gain,
  input  logic [5:0] close_shift_skew,
  input  logic [2:0] close_loop_enable,
  input  logic [31:0] close_first_beat,
  input  logic close_fresh,

  output logic [TILES-1:0] drain_enable,
  output logic [5:0] drain_select,
  input  logic [SUM_WIDTH-1:0] drain_sum,

  output logic [2:0] drain_write_enable,
  output logic [7:0] drain_write_address,
  output logic [63:0] drain_write_data,

  output logic drain_busy,
  output logic read_half,
  output logic [4:0] info_log2,
  output logic info_fresh,
  output logic info_valid,
  output logic [31:0] info_first_beat,

  output logic walk_start,
  output logic [5:0] walk_shift_offset,
  output logic [5:0] walk_shift_gain,
  output logic [5:0] walk_shift_skew,
  output logic [2:0] walk_loop_enable
);

  logic drain_start;

  assign drain_start = window_close & ~drain_busy;

  // read sequence, S0 of slices 0 to 63, then S1 and so on
  logic reading;
  logic [5:0] read_slice;
  logic [2:0] read_sum;
  logic read_last;

  assign read_last = (read_slice == 6'd63) & (read_sum == 3'(SUMS - 1));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reading <= 1'b0;
    end
    else if (drain_start) begin
      reading <= 1'b1;
    end
    else if (read_last) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      read_slice <= '0;
      read_sum <= '0;
    end
    else if (reading) begin
      read_slice <= read_slice + 6'd1;
      if (read_slice == 6'd63) begin
        read_sum <= read_sum + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_enable <= '0;
    end
    else begin
      drain_enable <= reading ? TILES'(1) << read_slice[5:3] : '0;
    end
    drain_select <= {read_sum, read_slice[2:0]};
  end

  // sums return RETURN_DELAY cycles after drain_enable
  logic [RETURN_DELAY:0] return_pending;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      return_pending <= '0;
    end
    else begin
      return_pending <= {return_pending[RETURN_DELAY-1:0], reading};
    end
  end

  // bank writes
  logic [5:0] write_slice;
  logic [2:0] write_sum;
  logic write_last;
  logic [SUM_WIDTH-1:0] write_data;
  logic filling_half;

  assign filling_half = ~read_half;

  always_ff @(posedge clk) begin
    if (drain_start) begin
      write_slice <= '0;
      write_sum <= '0;
    end
    else if (return_pending[RETURN_DELAY]) begin
      write_slice <= write_slice + 6'd1;
      if (write_slice == 6'd63) begin
        write_sum <= write_sum + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_write_enable <= '0;
      write_last <= 1'b0;
    end
    else begin
      drain_write_enable <= return_pending[RETURN_DELAY] ? 3'(1) << write_sum[2:1] : '0;
      write_last <= return_pending[RETURN_DELAY] & (write_slice == 6'd63) & (write_sum == 3'(SUMS - 1));
    end
    drain_write_address <= {filling_half, write_sum[0], write_slice};
    write_data <= drain_sum;
  end

  assign drain_write_data = 64'(signed'(write_data));

  // swap when the last sum is written, start the walk a cycle later
  logic swapped;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_busy <= 1'b0;
      read_half <= 1'b1;
      swapped <= 1'b0;
      walk_start <= 1'b0;
    end
    else begin
      if (drain_start) begin
        drain_busy <= 1'b1;
      end
      else if (write_last) begin
        drain_busy <= 1'b0;
      end
      if (write_last) begin
        read_half <= filling_half;
      end
      swapped <= write_last;
      walk_start <= swapped;
    end
  end

  // The close copies are read at the swap and at the walk start, not at the close. They hold
  // for a whole window after the close, and no window is shorter than the drain.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      info_log2 <= '0;
      info_fresh <= 1'b0;
      info_valid <= 1'b0;
      info_first_beat <= '0;
    end
    else if (write_last) begin
      info_log2 <= close_log2;
      info_fresh <= close_fresh;
      info_valid <= 1'b1;
      info_first_beat <= close_first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_shift_offset <= '0;
      walk_shift_gain <= '0;
      walk_shift_skew <= '0;
      walk_loop_enable <= '0;
    end
    else if (swapped) begin
      walk_shift_offset <= close_shift_offset;
      walk_shift_gain <= close_shift_gain;
      walk_shift_skew <= close_shift_skew;
      walk_loop_enable <= close_loop_enable;
    end
  end

endmodule
