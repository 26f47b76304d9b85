`timescale 1ns/1ps

module tile_sums_tb;

  import adccal_pkg::L;
  import adccal_model_pkg::decision_value;

  localparam real PERIOD_NS = 0.8888;
  localparam int SLICES = 8;
  localparam int SAMPLES = SLICES + L;
  localparam int SUMS = 3 + L;
  localparam int GROUPS = 4;
  localparam int SPLIT_LOW = 8;
  localparam int SPLIT_HIGH = 20;
  localparam int LONG_LOG2 = 24;

  typedef struct packed {
    logic [8*SAMPLES-1:0] sample;
    logic [19:0] decision;
  } beat_t;

  typedef struct {
    beat_t beat;
    bit cal;
    bit opens;
    bit last_full;
    int window;
  } item_t;

  typedef struct {
    int direction;
    int split;
  } carry_need_t;

  logic clk = 1'b0;
  logic beat_valid = 1'b0;
  logic beat_restart = 1'b0;
  logic beat_close = 1'b0;
  logic [8*SAMPLES-1:0] beat_sample = '0;
  logic [19:0] beat_decision = '0;
  logic drain_en = 1'b0;
  logic [5:0] drain_sel = '0;
  wire [39:0] drain_sum;
  wire [5:0] scan_out;

  adccal_tile dut (
    .clk           (clk),
    .beat_valid    (beat_valid),
    .beat_restart  (beat_restart),
    .beat_close    (beat_close),
    .beat_sample   (beat_sample),
    .beat_decision (beat_decision),
    .drain_en      (drain_en),
    .drain_sel     (drain_sel),
    .drain_sum     (drain_sum),
    .scan_en       (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // watchdog
  longint edges = 0;
  longint watchdog_limit = 40_000_000;

  always @(posedge clk) begin
    edges++;
    if (edges > watchdog_limit) begin
      $display("BENCH FAIL watchdog at edge %0d", edges);
      $fatal(1, "watchdog");
    end
  end

  int errors = 0;
  string only = "";

  function automatic bit selected(string name);
    return only == "" || only == name;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %s (edge %0d, %0t)", message, edges, $time);
    $error("%s", message);
    errors++;
    if (errors >= 10)
      $fatal(1, "BENCH FAIL after %0d failures", errors);
  endfunction

  // stored widths and term ranges
  function automatic int sum_width(int sum);
    case (sum)
      0: return 32;
      1: return 33;
      2: return 34;
      default: return 40;
    endcase
  endfunction

  function automatic longint term_low(int sum);
    case (sum)
      0: return -128;
      1: return -128;
      2: return -256;
      default: return -16256;
    endcase
  endfunction

  function automatic longint term_high(int sum);
    case (sum)
      0: return 127;
      1: return 128;
      2: return 256;
      default: return 16384;
    endcase
  endfunction

  function automatic string sum_name(int sum);
    return $sformatf("S%0d", sum);
  endfunction

  function automatic int group_of(int sum);
    return sum < 3 ? sum : 3;
  endfunction

  function automatic string group_name(int group);
    return group < 3 ? $sformatf("S%0d", group) : "lag sums";
  endfunction

  function automatic int sample_at(beat_t beat, int index);
    return int'($signed(beat.sample[8*index +: 8]));
  endfunction

  // index -1 to 8, d[8t-1] in the low bits
  function automatic int decision_at(beat_t beat, int index);
    return decision_value(beat.decision[2*(index+1) +: 2]);
  endfunction

  function automatic longint term(beat_t beat, int slice, int sum);
    int x = sample_at(beat, slice);
    case (sum)
      0: return longint'(x);
      1: return longint'(x * decision_at(beat, slice));
      2: return longint'(x * (decision_at(beat, slice + 1) - decision_at(beat, slice - 1)));
      default: return longint'(x * sample_at(beat, slice + sum - 2));
    endcase
  endfunction

  function automatic logic [39:0] stored(longint value, int sum);
    int shift = 64 - sum_width(sum);
    longint wrapped = (value <<< shift) >>> shift;
    return 40'(wrapped);
  endfunction

  function automatic bit fits(longint value, int sum);
    int shift = 64 - sum_width(sum);
    return ((value <<< shift) >>> shift) == value;
  endfunction

  function automatic void set_sample(inout beat_t beat, input int index, input int value);
    beat.sample[8*index +: 8] = 8'(value);
  endfunction

  function automatic void set_decision(inout beat_t beat, input int index, input int value);
    beat.decision[2*(index+1) +: 2] = value > 0 ? 2'b01 : value < 0 ? 2'b11 : 2'b00;
  endfunction

  function automatic int full_scale();
    return $urandom_range(1) ? 127 : -128;
  endfunction

  // beats
  function automatic beat_t random_beat(int full_scale_eighths);
    beat_t beat;
    for (int i = 0; i < SAMPLES; i++)
      set_sample(beat, i, $urandom_range(7) < full_scale_eighths ? full_scale() : int'($urandom_range(255)) - 128);
    beat.decision = 20'($urandom);
    return beat;
  endfunction

  function automatic beat_t zero_beat();
    beat_t beat;
    beat.sample = '0;
    beat.decision = 20'($urandom);
    return beat;
  endfunction

  // Slices 0 to 3 see the same full-scale terms in every beat, so their sums end at or next to
  // the ends of the stored ranges. The upper slices are randomized to fill the low bits.
  function automatic beat_t long_beat();
    beat_t beat;
    int pattern[10] = '{-1, -1, 1, 1, -1, -1, 1, 1, -1, -1};
    for (int i = 0; i < SAMPLES; i++)
      set_sample(beat, i, i % 2 == 0 ? -128 : 127);
    for (int i = -1; i <= 8; i++)
      set_decision(beat, i, pattern[i+1]);
    for (int i = 4; i < SAMPLES; i++)
      if ($urandom_range(3) == 0)
        set_sample(beat, i, int'($urandom_range(255)) - 128);
    for (int i = 4; i <= 8; i++)
      if ($urandom_range(3) == 0)
        beat.decision[2*(i+1) +: 2] = 2'($urandom);
    return beat;
  endfunction

  // reference pipeline, one stage per edge
  bit pin_known = 0;
  bit pin_valid;
  bit pin_restart;
  bit pin_close;
  beat_t pin_beat;
  int pin_window;
  bit pin_drain_en;
  logic [5:0] pin_drain_sel;

  bit stage_known = 0;
  bit stage_valid;
  bit stage_restart;
  bit stage_close;
  int stage_window;
  longint stage_term[SLICES][SUMS];

  bit accumulator_known = 0;
  int accumulator_window = -1;
  bit last_was_restart = 1;
  longint accumulator[SLICES][SUMS];
  longint before_last[SLICES][SUMS];
  longint last_term[SLICES][SUMS];
  longint window_low[SLICES][SUMS];
  longint window_high[SLICES][SUMS];

  bit snapshot_known = 0;
  int snapshot_window = -1;
  longint snapshot[SLICES][SUMS];

  bit output_known = 0;
  logic [39:0] output_sum;
  int output_kind;
  int output_window;
  int output_slice;
  int output_index;

  // tallies
  string case_name = "start";
  string window_case[$];
  int window_checks[$];
  bit window_closed[$];
  longint checked_low[SLICES][SUMS];
  longint checked_high[SLICES][SUMS];
  longint carry_count[GROUPS][40];
  longint borrow_count[GROUPS][40];
  longint sums_checked = 0;
  longint zeros_checked = 0;
  int closes_full_rate = 0;
  int closes_stale = 0;
  int fresh_restarts = 0;
  int abandoned = 0;
  longint gap_cycles = 0;
  longint long_drained[SUMS];

  function automatic void tally_close();
    int window = accumulator_window;
    if (!accumulator_known || window < 0) begin
      fail("a close with no window open in the reference");
      return;
    end
    window_closed[window] = 1;
    for (int slice = 0; slice < SLICES; slice++)
      for (int sum = 0; sum < SUMS; sum++) begin
        if (!fits(accumulator[slice][sum], sum))
          fail($sformatf("stimulus: %s of slice %0d in window %0d is %0d, outside %0d bits",
                         sum_name(sum), slice, window, accumulator[slice][sum], sum_width(sum)));
        if (window_low[slice][sum] < checked_low[slice][sum])
          checked_low[slice][sum] = window_low[slice][sum];
        if (window_high[slice][sum] > checked_high[slice][sum])
          checked_high[slice][sum] = window_high[slice][sum];
        if (!last_was_restart) begin
          longint previous = before_last[slice][sum];
          longint added = last_term[slice][sum];
          for (int split = 1; split < sum_width(sum); split++) begin
            longint mask = (longint'(1) << split) - 1;
            bit carry = (((previous & mask) + (added & mask)) >> split) & 1;
            if (added > 0 && carry)
              carry_count[group_of(sum)][split]++;
            if (added < 0 && !carry && (added & mask) != 0)
              borrow_count[group_of(sum)][split]++;
          end
        end
      end
  endfunction

  function automatic void reference_edge(bit valid, bit restart, bit close, beat_t beat, int window,
                                         bit enable, logic [5:0] select);
    // drain output from the pin registers and the snapshots before this edge
    output_kind = 0;
    if (!pin_known)
      output_known = 0;
    else if (!pin_drain_en) begin
      output_known = 1;
      output_sum = '0;
    end
    else if (pin_drain_sel[5:3] >= SUMS) begin
      output_known = 1;
      output_sum = '0;
      output_kind = 1;
    end
    else begin
      output_known = snapshot_known;
      output_slice = pin_drain_sel[2:0];
      output_index = pin_drain_sel[5:3];
      output_window = snapshot_window;
      output_sum = stored(snapshot[output_slice][output_index], output_index);
      output_kind = 2;
    end

    // snapshots and accumulators from the slice registers
    if (stage_known && stage_close) begin
      tally_close();
      snapshot = accumulator;
      snapshot_known = accumulator_known;
      snapshot_window = accumulator_window;
    end
    if (!stage_known) begin
      accumulator_known = 0;
      snapshot_known = 0;
    end
    else if (stage_valid) begin
      if (stage_restart) begin
        accumulator = stage_term;
        window_low = stage_term;
        window_high = stage_term;
        accumulator_known = 1;
        accumulator_window = stage_window;
        last_was_restart = 1;
      end
      else begin
        before_last = accumulator;
        last_term = stage_term;
        last_was_restart = 0;
        for (int slice = 0; slice < SLICES; slice++)
          for (int sum = 0; sum < SUMS; sum++) begin
            longint value = stage_term[slice][sum];
            accumulator[slice][sum] += value;
            if (value < window_low[slice][sum])
              window_low[slice][sum] = value;
            if (value > window_high[slice][sum])
              window_high[slice][sum] = value;
          end
      end
    end

    // slice registers from the pin registers
    stage_known = pin_known;
    stage_valid = pin_valid;
    stage_restart = pin_restart;
    stage_close = pin_close;
    stage_window = pin_window;
    for (int slice = 0; slice < SLICES; slice++)
      for (int sum = 0; sum < SUMS; sum++)
        stage_term[slice][sum] = term(pin_beat, slice, sum);

    pin_known = 1;
    pin_valid = valid;
    pin_restart = restart;
    pin_close = close;
    pin_beat = beat;
    pin_window = window;
    pin_drain_en = enable;
    pin_drain_sel = select;
  endfunction

  function automatic void check_output();
    if (!output_known)
      return;
    if (drain_sum !== output_sum) begin
      if (output_kind == 2)
        fail($sformatf("drain_sum %s of slice %0d, window %0d (%s): %h, expected %h",
                       sum_name(output_index), output_slice, output_window,
                       output_window >= 0 ? window_case[output_window] : "none", drain_sum, output_sum));
      else
        fail($sformatf("drain_sum %h, expected 0 (%s)", drain_sum,
                       output_kind == 1 ? "unused sum index" : "drain_en low"));
    end
    if (output_kind == 2) begin
      sums_checked++;
      if (output_window >= 0) begin
        window_checks[output_window]++;
        if (window_case[output_window] == "long" && output_slice == 0)
          long_drained[output_index] = longint'($signed(drain_sum));
      end
    end
    else
      zeros_checked++;
  endfunction

  // drain: every sum index of every slice, with idle cycles between reads
  int drain_queue[$];
  longint drain_not_before = 0;

  function automatic void schedule_drain();
    if (drain_queue.size() == 0)
      drain_not_before = edges + 3;
    for (int index = 0; index < 8; index++)
      for (int slice = 0; slice < SLICES; slice++)
        drain_queue.push_back(8 * index + slice);
  endfunction

  task automatic drive_cycle(bit valid, bit restart, bit close, beat_t beat, int window);
    bit enable = 0;
    logic [5:0] select = 6'($urandom);
    @(negedge clk);
    check_output();
    if (drain_queue.size() > 0 && edges >= drain_not_before && $urandom_range(3) != 0) begin
      enable = 1;
      select = 6'(drain_queue.pop_front());
    end
    beat_valid = valid;
    beat_restart = restart;
    beat_close = close;
    beat_sample = beat.sample;
    beat_decision = beat.decision;
    drain_en = enable;
    drain_sel = select;
    reference_edge(valid, restart, close, beat, window, enable, select);
  endtask

  // the top's side of the spine: beat n leaves when beat n+1 is accepted, and the close
  // follows one cycle after the last beat of a full window
  bit held_present = 0;
  item_t held;
  bit close_pending = 0;
  int forced_countdown = 0;
  int forced_gap = 0;
  int gap_mean = 0;

  task automatic feeder_cycle(bit accept, item_t item);
    bit send = accept && held_present && held.cal;
    bit valid = send || close_pending;
    bit restart = (send && held.opens) || close_pending;
    bit close = close_pending;
    beat_t data = send ? held.beat : random_beat(4);
    int window = send ? held.window : -1;
    if (close && drain_queue.size() > 0)
      fail("stimulus: a window closes before the previous drain has ended");
    if (close && send && !held.opens)
      fail("stimulus: a close with a beat that opens no window");
    if (close) begin
      if (send)
        closes_full_rate++;
      else
        closes_stale++;
      schedule_drain();
    end
    else if (send && held.opens) begin
      fresh_restarts++;
      if (snapshot_known)
        schedule_drain();
    end
    if (!accept)
      gap_cycles++;
    drive_cycle(valid, restart, close, data, window);
    close_pending = send && held.last_full;
    if (accept) begin
      held = item;
      held_present = 1;
    end
  endtask

  function automatic int next_gap();
    int gap = 0;
    if (gap_mean > 0)
      while ($urandom_range(gap_mean) != 0)
        gap++;
    if (forced_countdown > 0) begin
      forced_countdown--;
      if (forced_countdown == 0)
        gap = forced_gap;
    end
    return gap;
  endfunction

  task automatic accept(item_t item);
    int gap = next_gap();
    repeat (gap)
      feeder_cycle(0, item);
    feeder_cycle(1, item);
  endtask

  task automatic idle(int cycles);
    item_t none;
    repeat (cycles)
      feeder_cycle(0, none);
  endtask

  function automatic int new_window();
    window_case.push_back(case_name);
    window_checks.push_back(0);
    window_closed.push_back(0);
    return window_case.size() - 1;
  endfunction

  task automatic accept_idle_beat();
    item_t item;
    item.beat = random_beat(4);
    item.cal = 0;
    item.opens = 0;
    item.last_full = 0;
    item.window = -1;
    accept(item);
  endtask

  // A full window is closed by the next accepted beat. close_gap, when not negative, is the gap
  // before the beat after that one: 0 makes the close coincide with the next window's first
  // beat, more leaves the close with stale data.
  task automatic send_window(beat_t beats[$], bit full, int close_gap);
    int window = new_window();
    item_t item;
    if (!full)
      abandoned++;
    foreach (beats[i]) begin
      item.beat = beats[i];
      item.cal = 1;
      item.opens = i == 0;
      item.last_full = full && i == beats.size() - 1;
      item.window = window;
      accept(item);
    end
    if (close_gap >= 0) begin
      forced_countdown = 2;
      forced_gap = close_gap;
    end
  endtask

  function automatic void random_window(output beat_t beats[$], input int count, input int full_scale_eighths);
    beats.delete();
    repeat (count)
      beats.push_back(random_beat(full_scale_eighths));
  endfunction

  // carry windows
  function automatic int pattern_count(int group);
    return group == 0 ? 3 : 4;
  endfunction

  function automatic beat_t pattern_beat(int group, int pattern);
    beat_t beat = random_beat(8);
    case (group)
      0: for (int i = 0; i < SAMPLES; i++)
           set_sample(beat, i, pattern == 1 ? 127 : pattern == 2 ? -128 : (i % 2 == 0 ? 127 : -128));
      1: for (int s = 0; s < SLICES; s++) begin
           set_sample(beat, s, pattern == 3 ? 127 : -128);
           set_decision(beat, s, pattern == 1 ? -1 : pattern == 2 ? 1 : (s % 2 == 0 ? -1 : 1));
         end
      2: begin
           int chain = pattern % 2 == 0 ? 1 : -1;
           for (int s = 0; s < SLICES; s++)
             set_sample(beat, s, pattern < 2 ? -128 : 127);
           for (int i = -1; i <= 8; i++)
             set_decision(beat, i, ((i + 1) / 2) % 2 == 0 ? chain : -chain);
         end
      default:
        for (int i = 0; i < SAMPLES; i++)
          case (pattern)
            0: set_sample(beat, i, -128);
            1: set_sample(beat, i, i % 2 == 0 ? -128 : 127);
            2: set_sample(beat, i, 127);
            default: set_sample(beat, i, (i / 2) % 2 == 0 ? -128 : 127);
          endcase
    endcase
    return beat;
  endfunction

  function automatic longint low_bits(longint value, int split);
    return value & ((longint'(1) << split) - 1);
  endfunction

  // a running sum whose low part wraps exactly on the last term: to zero for a carry, to all
  // ones for a borrow, with the part above the split stopping the carry at the split
  function automatic longint carry_target(longint last, int direction, int split);
    longint unit = longint'(1) << split;
    if (direction > 0)
      return (split % 2 == 0 ? 0 : -2) * unit + unit - low_bits(last, split);
    return (split % 2 == 0 ? 1 : -1) * unit + unit - 1 - low_bits(last, split);
  endfunction

  // a beat that moves one sum of one slice toward a residue and no other sum of its group
  function automatic longint steer_beat(int slice, int sum, longint residue, output beat_t beat);
    beat = zero_beat();
    case (sum)
      0: begin
           longint step = residue > 127 ? 127 : residue < -128 ? -128 : residue;
           set_sample(beat, slice, int'(step));
           return step;
         end
      1: begin
           longint step = residue > 128 ? 128 : residue < -128 ? -128 : residue;
           if (step == 128 || (step > -128 && $urandom_range(1))) begin
             set_sample(beat, slice, int'(-step));
             set_decision(beat, slice, -1);
           end
           else begin
             set_sample(beat, slice, int'(step));
             set_decision(beat, slice, 1);
           end
           return step;
         end
      2: begin
           longint step;
           int sample;
           int difference;
           if (residue % 2 != 0) begin
             step = residue > 127 ? 127 : residue < -127 ? -127 : residue;
             difference = 1;
           end
           else begin
             step = residue > 256 ? 256 : residue < -256 ? -256 : residue;
             difference = step == 256 ? -2 : 2;
           end
           sample = int'(step) / difference;
           if (sample != -128 && $urandom_range(1)) begin
             sample = -sample;
             difference = -difference;
           end
           set_sample(beat, slice, sample);
           case (difference)
             2, -2: begin
                 set_decision(beat, slice + 1, difference / 2);
                 set_decision(beat, slice - 1, -difference / 2);
               end
             default:
               if ($urandom_range(1)) begin
                 set_decision(beat, slice + 1, difference);
                 set_decision(beat, slice - 1, 0);
               end
               else begin
                 set_decision(beat, slice + 1, 0);
                 set_decision(beat, slice - 1, -difference);
               end
           endcase
           return longint'(sample * difference);
         end
      default: begin
           int lag = sum - 2;
           int first;
           int second;
           int factors[$];
           if (residue >= 16384) begin
             first = $urandom_range(3) == 0 ? 127 : -128;
             second = first;
           end
           else if (residue <= -16256) begin
             first = -128;
             second = 127;
           end
           else begin
             for (int a = -128; a <= 127; a++)
               if (a != 0 && residue % a == 0 && residue / a >= -128 && residue / a <= 127)
                 factors.push_back(a);
             if (factors.size() > 0) begin
               first = factors[$urandom_range(factors.size() - 1)];
               second = int'(residue / first);
             end
             else begin
               longint remainder = ((residue % 128) + 128) % 128;
               first = -128;
               second = int'(-(residue - remainder) / 128);
             end
           end
           if ($urandom_range(1)) begin
             int swap = first;
             first = second;
             second = swap;
           end
           set_sample(beat, slice, first);
           set_sample(beat, slice + lag, second);
           return longint'(first * second);
         end
    endcase
  endfunction

  function automatic void add_terms(inout longint running[SLICES][SUMS], input beat_t beat);
    for (int slice = 0; slice < SLICES; slice++)
      for (int sum = 0; sum < SUMS; sum++)
        running[slice][sum] += term(beat, slice, sum);
  endfunction

  function automatic void carry_window(input int group, input int pattern, inout carry_need_t needs[$],
                                       output beat_t beats[$]);
    beat_t last = pattern_beat(group, pattern);
    longint target[SLICES][SUMS];
    bit targeted[SLICES][SUMS];
    longint running[SLICES][SUMS];
    int size = 1024;

    beats.delete();
    for (int slice = 0; slice < SLICES; slice++)
      for (int sum = 0; sum < SUMS; sum++) begin
        longint added = term(last, slice, sum);
        int direction = added > 0 ? 1 : -1;
        int found = -1;
        targeted[slice][sum] = group_of(sum) == group;
        running[slice][sum] = 0;
        if (!targeted[slice][sum])
          continue;
        if (added == 0)
          fail($sformatf("stimulus: zero last term in %s of slice %0d", sum_name(sum), slice));
        foreach (needs[i])
          if (found < 0 && needs[i].direction == direction && low_bits(added, needs[i].split) != 0)
            found = i;
        if (found >= 0) begin
          target[slice][sum] = carry_target(added, direction, needs[found].split);
          needs.delete(found);
        end
        else
          target[slice][sum] = direction > 0 ? -added : -added - 1;
      end

    // random start, then each sum steered alone
    repeat (32) begin
      beats.push_back(random_beat(6));
      add_terms(running, beats[$]);
    end
    for (int slice = 0; slice < SLICES; slice++)
      for (int sum = 0; sum < SUMS; sum++)
        while (targeted[slice][sum] && running[slice][sum] != target[slice][sum]) begin
          beat_t beat;
          void'(steer_beat(slice, sum, target[slice][sum] - running[slice][sum], beat));
          beats.push_back(beat);
          add_terms(running, beat);
        end
    for (int slice = 0; slice < SLICES; slice++)
      for (int sum = 0; sum < SUMS; sum++)
        if (targeted[slice][sum] && running[slice][sum] != target[slice][sum])
          fail($sformatf("stimulus: %s of slice %0d steered to %0d, not %0d", sum_name(sum), slice,
                         running[slice][sum], target[slice][sum]));

    // a window of 2^W beats with the carry on its last
    while (size < beats.size() + 1)
      size *= 2;
    while (beats.size() < size - 1)
      beats.push_back(zero_beat());
    beats.push_back(last);
  endfunction

  function automatic void carry_needs(output carry_need_t needs[$]);
    needs.delete();
    for (int split = SPLIT_LOW; split <= SPLIT_HIGH; split++) begin
      needs.push_back('{1, split});
      needs.push_back('{-1, split});
    end
  endfunction

  // cases
  task automatic run_extremes();
    beat_t beats[$];
    case_name = "extremes";
    $display("case extremes from edge %0d", edges);
    gap_mean = 0;
    for (int i = 0; i < 4; i++) begin
      random_window(beats, 1024, 7);
      send_window(beats, 1, -1);
    end
  endtask

  task automatic run_carry();
    beat_t beats[$];
    carry_need_t needs[$];
    case_name = "carry";
    $display("case carry from edge %0d", edges);
    gap_mean = 0;
    for (int group = 0; group < GROUPS; group++) begin
      int pattern = 0;
      carry_needs(needs);
      while (needs.size() > 0 && pattern < 4 * pattern_count(group)) begin
        carry_window(group, pattern % pattern_count(group), needs, beats);
        send_window(beats, 1, 0);
        pattern++;
      end
      if (needs.size() > 0)
        fail($sformatf("stimulus: %0d split points of the %s have no last term", needs.size(), group_name(group)));
      for (pattern = 0; pattern < pattern_count(group); pattern++) begin
        carry_window(group, pattern, needs, beats);
        send_window(beats, 1, 0);
      end
    end
  endtask

  task automatic run_gaps();
    beat_t beats[$];
    carry_need_t needs[$];
    case_name = "gaps";
    $display("case gaps from edge %0d", edges);
    gap_mean = 2;

    random_window(beats, 1024, 6);
    send_window(beats, 1, 1);
    carry_needs(needs);
    carry_window(3, 0, needs, beats);
    send_window(beats, 1, 3);
    random_window(beats, 1024, 6);
    send_window(beats, 1, 0);

    // closed by a beat that does not calibrate, then a fresh window
    random_window(beats, 1024, 6);
    send_window(beats, 1, -1);
    accept_idle_beat();
    accept_idle_beat();
    idle(5);

    // abandoned, then a fresh window
    random_window(beats, 700, 6);
    send_window(beats, 0, -1);
    accept_idle_beat();
    idle(3);
    carry_needs(needs);
    carry_window(3, 1, needs, beats);
    send_window(beats, 1, 2);
    carry_window(1, 0, needs, beats);
    send_window(beats, 1, 1);
    gap_mean = 0;
  endtask

  task automatic run_long(int size_log2);
    item_t item;
    beat_t beats[$];
    int window;
    case_name = "long";
    $display("case long from edge %0d", edges);
    gap_mean = 0;
    window = new_window();
    item.cal = 1;
    item.window = window;
    for (longint n = 0; n < (longint'(1) << size_log2); n++) begin
      item.beat = long_beat();
      item.opens = n == 0;
      item.last_full = n == (longint'(1) << size_log2) - 1;
      accept(item);
    end
    case_name = "after long";
    random_window(beats, 1024, 7);
    send_window(beats, 1, -1);
  endtask

  // report
  task automatic finish();
    int missing = 0;
    if (closes_full_rate + closes_stale == 0)
      fail("no window closed");
    foreach (window_closed[window])
      if (window_closed[window] && window_checks[window] < SLICES * SUMS) begin
        fail($sformatf("window %0d (%s) closed but %0d of its sums were drained", window,
                       window_case[window], window_checks[window]));
      end
    foreach (checked_low[slice, sum])
      if (selected("extremes") && (checked_low[slice][sum] != term_low(sum) || checked_high[slice][sum] != term_high(sum))) begin
        missing++;
        if (missing <= 3)
          fail($sformatf("stimulus: %s of slice %0d saw terms %0d to %0d, not %0d to %0d", sum_name(sum), slice,
                         checked_low[slice][sum], checked_high[slice][sum], term_low(sum), term_high(sum)));
      end
    for (int group = 0; group < GROUPS; group++) begin
      int carries = 0;
      int borrows = 0;
      for (int split = SPLIT_LOW; split <= SPLIT_HIGH; split++) begin
        carries += carry_count[group][split] > 0;
        borrows += borrow_count[group][split] > 0;
      end
      $display("last-beat carries into bits %0d to %0d of the %s: carry at %0d, borrow at %0d of %0d split points",
               SPLIT_LOW, SPLIT_HIGH, group_name(group), carries, borrows, SPLIT_HIGH - SPLIT_LOW + 1);
      if (selected("carry") && carries + borrows != 2 * (SPLIT_HIGH - SPLIT_LOW + 1))
        fail($sformatf("stimulus: the %s miss a carry or borrow on a last beat", group_name(group)));
    end
    foreach (window_case[window])
      if (window == 0 || window_case[window] != window_case[window - 1]) begin
        int closed = 0;
        longint checked = 0;
        foreach (window_case[other])
          if (window_case[other] == window_case[window] && window_closed[other]) begin
            closed++;
            checked += window_checks[other];
          end
        $display("%s: %0d windows closed, %0d sums checked", window_case[window], closed, checked);
      end
    $display("sums checked %0d, zero reads %0d, closes %0d at full rate and %0d stale, fresh restarts %0d, abandoned windows %0d, gap cycles %0d, edges %0d",
             sums_checked, zeros_checked, closes_full_rate, closes_stale, fresh_restarts, abandoned, gap_cycles, edges);
    if (errors > 0) begin
      $display("BENCH FAIL %0d failures", errors);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    int long_log2;
    string line;
    long_log2 = LONG_LOG2;
    void'($value$plusargs("long_log2=%d", long_log2));
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    void'($value$plusargs("only=%s", only));
    if (!(only inside {"", "extremes", "carry", "gaps", "long"}))
      fail($sformatf("no case %s", only));
    foreach (checked_low[slice, sum]) begin
      checked_low[slice][sum] = 0;
      checked_high[slice][sum] = 0;
    end

    idle(6);
    if (selected("extremes"))
      run_extremes();
    if (selected("carry"))
      run_carry();
    if (selected("gaps"))
      run_gaps();
    if (selected("long"))
      run_long(long_log2);
    accept_idle_beat();
    accept_idle_beat();
    while (drain_queue.size() > 0)
      idle(1);
    idle(4);

    if (selected("long")) begin
      line = "long window, slice 0 drained:";
      for (int sum = 0; sum < SUMS; sum++)
        line = {line, $sformatf(" %s %0d", sum_name(sum), long_drained[sum])};
      $display("%s", line);
    end
    finish();
  end

endmodule
