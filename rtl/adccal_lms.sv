module adccal_lms (
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,

  input  logic walk_start,
  input  logic [5:0] walk_shift_offset,
  input  logic [5:0] walk_shift_gain,
  input  logic [5:0] walk_shift_skew,
  input  logic [2:0] walk_loop_enable,
  input  logic read_half,

  output logic [2:0] lms_read_enable,
  output logic [23:0] lms_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] lms_read_grant,
  input  logic [191:0] lms_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic code_write,
  input  logic [5:0] code_write_slice,
  input  logic [1:0] code_write_kind,
  input  logic [6:0] code_write_value,
  input  logic [5:0] code_read_slice,
  input  logic [1:0] code_read_kind,
  output logic [6:0] code_read_value,
  input  logic refresh_request,

  output logic walk_busy,
  output logic refresh_busy,
  output logic window_done,

  output logic trim_strobe,
  output logic [5:0] trim_slice,
  output logic [1:0] trim_kind,
  output logic [6:0] trim_code
);

  localparam int DEPTH = 8;

  // scheduling
  // A pending walk starts ahead of a pending refresh.
  logic walk_active;
  logic refresh_active;
  logic prime;
  logic walk_half;
  logic idle;
  logic walk_begin;
  logic refresh_begin;
  logic walk_fire;
  logic refresh_fire;
  logic update_last;
  logic walk_finish;
  logic refresh_finish;

  assign idle = !walk_active & !refresh_active;
  assign walk_begin = idle & walk_busy;
  assign refresh_begin = idle & refresh_busy & !walk_busy;
  assign walk_finish = walk_fire & update_last;
  assign refresh_finish = refresh_fire & update_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_busy <= 1'b0;
      refresh_busy <= 1'b1;
      walk_active <= 1'b0;
      refresh_active <= 1'b0;
      prime <= 1'b0;
      window_done <= 1'b0;
    end
    else begin
      walk_busy <= walk_start | (walk_busy & !walk_finish);
      refresh_busy <= (refresh_request & !refresh_active) | (refresh_busy & !refresh_finish);
      walk_active <= walk_begin | (walk_active & !walk_finish);
      refresh_active <= refresh_begin | (refresh_active & !refresh_finish);
      prime <= walk_begin | refresh_begin;
      window_done <= walk_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_half <= read_half;
    end
  end

  // bank reads
  // A read is presented only while the correction queue has room for its result, because read
  // data arrives two cycles after the grant and cannot wait.
  logic read_valid;
  logic read_reference;
  logic [5:0] read_slice;
  logic [1:0] read_kind;
  logic read_done;
  logic read_granted;
  logic read_last;
  logic read_more;
  logic [3:0] in_flight;
  logic [3:0] in_flight_next;

  assign lms_read_enable = {1'b0, read_valid & read_kind[1], read_valid & !read_kind[1]};
  assign lms_read_address = {3{walk_half, read_kind[0], read_slice}};
  assign read_granted = read_valid & (read_kind[1] ? lms_read_grant[1] : lms_read_grant[0]);
  assign read_last = !read_reference & read_slice == 6'd63 & read_kind == 2'd2;
  assign read_more = !read_done & !(read_granted & read_last);
  assign in_flight_next = in_flight + 4'(read_granted & !read_reference) - 4'(walk_fire);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      in_flight <= 4'd0;
    end
    else if (walk_begin) begin
      read_valid <= 1'b1;
      in_flight <= 4'd0;
    end
    else begin
      read_valid <= walk_active & read_more & in_flight_next < 4'(DEPTH);
      in_flight <= in_flight_next;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_begin) begin
      read_reference <= 1'b1;
      read_slice <= 6'd0;
      read_kind <= 2'd1;
      read_done <= 1'b0;
    end
    else if (read_granted) begin
      read_reference <= read_reference & read_kind == 2'd1;
      read_slice <= read_slice + 6'(!read_reference & read_kind == 2'd2);
      read_kind <= (read_kind == 2'd2) ? 2'd0 : read_kind + 2'd1;
      read_done <= read_last;
    end
  end

  // read data tags
  logic tag1_valid;
  logic tag1_reference;
  logic [1:0] tag1_kind;
  logic tag2_valid;
  logic tag2_reference;
  logic [1:0] tag2_kind;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end
    else begin
      tag1_valid <= read_granted;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_reference <= read_reference;
    tag1_kind <= read_kind;
    tag2_reference <= tag1_reference;
    tag2_kind <= tag1_kind;
  end

  // errors
  logic [32:0] bank0_word;
  logic [33:0] bank1_word;
  logic [32:0] reference_gain;
  logic [33:0] reference_skew;
  logic signed [34:0] sum_value;
  logic signed [34:0] reference_value;
  logic [5:0] shift;
  logic loop_on;

  assign bank0_word = lms_read_data[32:0];
  assign bank1_word = lms_read_data[97:64];

  always_comb begin
    case (tag2_kind)
      2'd0: begin
        sum_value = 35'($signed(bank0_word[31:0]));
        reference_value = '0;
        shift = walk_shift_offset;
        loop_on = walk_loop_enable[0];
      end
      2'd1: begin
        sum_value = 35'($signed(bank0_word));
        reference_value = 35'($signed(reference_gain));
        shift = walk_shift_gain;
        loop_on = walk_loop_enable[1];
      end
      default: begin
        sum_value = 35'($signed(bank1_word));
        reference_value = 35'($signed(reference_skew));
        shift = walk_shift_skew;
        loop_on = walk_loop_enable[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (tag2_valid & tag2_reference & !tag2_kind[1]) begin
      reference_gain <= bank0_word;
    end

    if (tag2_valid & tag2_reference & tag2_kind[1]) begin
      reference_skew <= bank1_word;
    end
  end

  logic error_valid;
  logic signed [34:0] error_value;
  logic [5:0] error_amount;
  logic error_round;
  logic error_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_valid <= 1'b0;
    end
    else begin
      error_valid <= tag2_valid & !tag2_reference;
    end
  end

  always_ff @(posedge clk) begin
    error_value <= reference_value - sum_value;
    error_amount <= (shift == 6'd0) ? 6'd0 : shift - 6'd1;
    error_round <= shift != 6'd0;
    error_enable <= loop_on;
  end

  // shift
  // Shifting by k-1 here and rounding by one more shift below gives (e + 2^(k-1)) >>> k without
  // an adder as wide as k.
  logic shift_valid;
  logic signed [34:0] shift_value;
  logic shift_round;
  logic shift_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      shift_valid <= 1'b0;
    end
    else begin
      shift_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    shift_value <= error_value >>> error_amount;
    shift_round <= error_round;
    shift_enable <= error_enable;
  end

  // round and clamp
  // Clamping the correction to 8 bits changes no saturated code.
  logic signed [34:0] rounded_half;
  logic signed [34:0] rounded;
  logic rounded_high;
  logic rounded_low;
  logic signed [7:0] correction;

  assign rounded_half = 35'((36'(shift_value) + 36'sd1) >>> 1);
  assign rounded = shift_round ? rounded_half : shift_value;
  assign rounded_high = !rounded[34] & (|rounded[33:7]);
  assign rounded_low = rounded[34] & !(&rounded[33:7]);

  always_comb begin
    if (!shift_enable) begin
      correction = 8'sd0;
    end
    else if (rounded_high) begin
      correction = 8'sd127;
    end
    else if (rounded_low) begin
      correction = -8'sd128;
    end
    else begin
      correction = rounded[7:0];
    end
  end

  // correction queue
  // Entries shift down on every pop so that the head comes straight from a flip-flop.
  logic [DEPTH-1:0][7:0] queue;
  logic [3:0] queue_count;
  logic queue_ready;
  logic signed [7:0] queue_head;
  logic [3:0] queue_slot;

  assign queue_ready = queue_count != 4'd0;
  assign queue_head = queue[0];
  assign queue_slot = queue_count - 4'(walk_fire);

  always_ff @(posedge clk) begin
    if (walk_begin) begin
      queue_count <= 4'd0;
    end
    else begin
      queue_count <= queue_slot + 4'(shift_valid);
    end
  end

  for (genvar entry = 0; entry < DEPTH - 1; entry++) begin : queue_entry
    always_ff @(posedge clk) begin
      if (shift_valid & queue_slot == 4'(entry)) begin
        queue[entry] <= correction;
      end
      else if (walk_fire) begin
        queue[entry] <= queue[entry + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid & queue_slot == 4'(DEPTH - 1)) begin
      queue[DEPTH - 1] <= correction;
    end
  end

  // update
  // The lookup port reads the code after the one being updated, so each code is already in a
  // register when its turn comes. Code writes are bypassed into that register.
  logic [5:0] update_slice;
  logic [1:0] update_kind;
  logic [5:0] lookup_slice;
  logic [1:0] lookup_kind;
  logic [6:0] lookup_value;
  logic signed [6:0] code_current;
  logic current_hit;
  logic lookup_hit;
  logic advance;

  assign current_hit = code_write & code_write_slice == update_slice & code_write_kind == update_kind;
  assign lookup_hit = code_write & code_write_slice == lookup_slice & code_write_kind == lookup_kind;
  assign update_last = update_slice == 6'd63 & update_kind == 2'd2;

  // A code write to the code being updated drops the update. Any other code write stalls it.
  assign walk_fire = walk_active & queue_ready & (!code_write | current_hit);
  assign refresh_fire = refresh_active & !prime & !code_write;
  assign advance = walk_fire | refresh_fire;

  always_ff @(posedge clk) begin
    if (walk_begin | refresh_begin) begin
      update_slice <= 6'd0;
      update_kind <= 2'd0;
      lookup_slice <= 6'd0;
      lookup_kind <= 2'd0;
    end
    else if (prime | advance) begin
      update_slice <= lookup_slice;
      update_kind <= lookup_kind;
      lookup_slice <= lookup_slice + 6'(lookup_kind == 2'd2);
      lookup_kind <= (lookup_kind == 2'd2) ? 2'd0 : lookup_kind + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (prime | advance) begin
      code_current <= lookup_hit ? code_write_value : lookup_value;
    end
    else if (current_hit) begin
      code_current <= code_write_value;
    end
  end

  // new code
  // Whether the code moves is found from the correction's sign and the code's limits, to keep
  // the adder off the path to the clock gate enables.
  logic signed [8:0] code_sum;
  logic signed [6:0] code_new;
  logic code_top;
  logic code_bottom;
  logic code_moves;
  logic walk_write;

  assign code_sum = 9'(code_current) + 9'(queue_head);

  always_comb begin
    if (update_kind == 2'd0) begin
      code_top = code_current == 7'sd63;
      code_bottom = code_current == -7'sd64;
      if (code_sum > 9'sd63) begin
        code_new = 7'sd63;
      end
      else if (code_sum < -9'sd64) begin
        code_new = -7'sd64;
      end
      else begin
        code_new = code_sum[6:0];
      end
    end
    else begin
      code_top = code_current == 7'sd31;
      code_bottom = code_current == -7'sd32;
      if (code_sum > 9'sd31) begin
        code_new = 7'sd31;
      end
      else if (code_sum < -9'sd32) begin
        code_new = -7'sd32;
      end
      else begin
        code_new = code_sum[6:0];
      end
    end
  end

  assign code_moves = (queue_head != 8'sd0) & !(!queue_head[7] & code_top) & !(queue_head[7] & code_bottom);
  assign walk_write = walk_fire & !code_write & code_moves;

  // code registers
  logic file_write;
  logic [5:0] file_slice;
  logic [1:0] file_kind;
  logic [6:0] file_value;

  assign file_write = code_write | walk_write;
  assign file_slice = code_write ? code_write_slice : update_slice;
  assign file_kind = code_write ? code_write_kind : update_kind;
  assign file_value = code_write ? code_write_value : code_new;

  adccal_code_file u_codes (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .write_enable    (file_write),
    .write_slice     (file_slice),
    .write_kind      (file_kind),
    .write_value     (file_value),
    .lookup_slice    (lookup_slice),
    .lookup_kind     (lookup_kind),
    .lookup_value    (lookup_value),
    .code_read_slice (code_read_slice),
    .code_read_kind  (code_read_kind),
    .code_read_value (code_read_value)
  );

  // trim port
  always_ff @(posedge clk) begin
    if (core_reset) begin
      trim_strobe <= 1'b0;
    end
    else begin
      trim_strobe <= code_write | walk_write | refresh_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (code_write) begin
      trim_slice <= code_write_slice;
      trim_kind <= code_write_kind;
      trim_code <= code_write_value;
    end
    else if (walk_write | refresh_fire) begin
      trim_slice <= update_slice;
      trim_kind <= update_kind;
      trim_code <= walk_active ? code_new : code_current;
    end
  end

endmodule
