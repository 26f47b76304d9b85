package adccal_model_pkg;

  localparam int SLICES = 64;
  localparam int CODES = 3 * SLICES;
  localparam int MAX_SUMS = 6;

  // walk and refresh lengths without AXI writes
  localparam int WALK_SPAN = 3 * SLICES + 16;
  localparam int REFRESH_SPAN = CODES + 8;

  function automatic int decision_value(logic [1:0] code);
    case (code)
      2'b01: return 1;
      2'b11: return -1;
      default: return 0;
    endcase
  endfunction

  // round half up: the exact quotient plus one half, floored by the arithmetic shift
  function automatic longint loop_correction(longint error, int shift);
    longint half;
    if (shift == 0)
      return error;
    half = longint'(1) << (shift - 1);
    return (error + half) >>> shift;
  endfunction

  function automatic int code_high(int kind);
    return kind == 0 ? 63 : 31;
  endfunction

  function automatic int code_low(int kind);
    return kind == 0 ? -64 : -32;
  endfunction

  function automatic int saturate_code(longint value, int kind);
    if (value > longint'(code_high(kind)))
      return code_high(kind);
    if (value < longint'(code_low(kind)))
      return code_low(kind);
    return int'(value);
  endfunction

  function automatic int code_from_field(logic [31:0] data, int kind);
    if (kind == 0)
      return int'($signed(data[6:0]));
    return int'($signed(data[5:0]));
  endfunction

  class beat_log;
    logic [511:0] sample[$];
    logic [127:0] decision[$];
    int accept_edge[$];

    function void clear();
      sample.delete();
      decision.delete();
      accept_edge.delete();
    endfunction

    function void add(logic [511:0] samples, logic [127:0] decisions, int edge_number);
      sample.push_back(samples);
      decision.push_back(decisions);
      accept_edge.push_back(edge_number);
    endfunction

    function int count();
      return sample.size();
    endfunction

    function int x(int beat, int slice);
      logic [511:0] word;
      word = sample[beat];
      return int'($signed(word[8*slice +: 8]));
    endfunction

    function int d(int beat, int slice);
      logic [127:0] word;
      word = decision[beat];
      return decision_value(word[2*slice +: 2]);
    endfunction

    // first beat accepted at or after an edge, count() when there is none yet
    function int first_at(int edge_number);
      int low = 0;
      int high = accept_edge.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (accept_edge[middle] < edge_number)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction
  endclass

  class window_record;
    int first_beat;
    int size_log2;
    bit fresh;
    int shift[3];
    bit [2:0] loop_enable;
    int open_edge;
    int close_edge;
    bit computed;
    longint sum[MAX_SUMS][SLICES];
    longint step[CODES];

    function new(int first, int size, bit is_fresh);
      first_beat = first;
      size_log2 = size;
      fresh = is_fresh;
      computed = 0;
      close_edge = -1;
      open_edge = -1;
    endfunction

    function int beats();
      return 1 << size_log2;
    endfunction

    function void compute(beat_log log, int lags);
      int x[SLICES + 3];
      int d[SLICES + 2];
      int last = first_beat + beats() - 1;
      for (int i = 0; i < MAX_SUMS; i++)
        for (int s = 0; s < SLICES; s++)
          sum[i][s] = 0;

      for (int n = first_beat; n <= last; n++) begin
        for (int s = 0; s < SLICES; s++) begin
          x[s] = log.x(n, s);
          d[s + 1] = log.d(n, s);
        end
        for (int k = 0; k < 3; k++)
          x[SLICES + k] = log.x(n + 1, k);
        d[SLICES + 1] = log.d(n + 1, 0);
        d[0] = (n == first_beat && fresh) ? 0 : log.d(n - 1, SLICES - 1);

        for (int s = 0; s < SLICES; s++) begin
          sum[0][s] += longint'(x[s]);
          sum[1][s] += longint'(x[s] * d[s + 1]);
          sum[2][s] += longint'(x[s] * (d[s + 2] - d[s]));
          for (int k = 1; k <= lags; k++)
            sum[2 + k][s] += longint'(x[s] * x[s + k]);
        end
      end

      for (int s = 0; s < SLICES; s++) begin
        step[3*s] = loop_correction(-sum[0][s], shift[0]);
        step[3*s + 1] = loop_correction(sum[1][0] - sum[1][s], shift[1]);
        step[3*s + 2] = loop_correction(sum[2][0] - sum[2][s], shift[2]);
      end
      computed = 1;
    endfunction
  endclass

  class code_write;
    int position;
    int value;
    int request_edge;
    int response_edge;
  endclass

  class refresh_request;
    int request_edge;
    int response_edge;
  endclass

  // one reading of what the sequencer has done so far
  class trim_state;
    int code[CODES];
    int activity;
    int position;
    int walk;
    int next_walk;
    bit refresh_pending;
    int refresh_deadline;
    int next_write;
    int next_request;
    int first_edge;
    bit disturbed;
    bit [CODES-1:0] touched;
    int discards;
    int corrections;

    function new();
      foreach (code[i])
        code[i] = 0;
      activity = 0;
      position = 0;
      walk = -1;
      next_walk = 0;
      refresh_pending = 0;
      refresh_deadline = -1;
      next_write = 0;
      next_request = 0;
      first_edge = -1;
      disturbed = 0;
      touched = '0;
      discards = 0;
      corrections = 0;
    endfunction

    function trim_state copy();
      trim_state other = new();
      other.code = code;
      other.activity = activity;
      other.position = position;
      other.walk = walk;
      other.next_walk = next_walk;
      other.refresh_pending = refresh_pending;
      other.refresh_deadline = refresh_deadline;
      other.next_write = next_write;
      other.next_request = next_request;
      other.first_edge = first_edge;
      other.disturbed = disturbed;
      other.touched = touched;
      other.discards = discards;
      other.corrections = corrections;
      return other;
    endfunction

    function bit same(trim_state other);
      if (activity != other.activity || position != other.position || walk != other.walk)
        return 0;
      if (next_walk != other.next_walk || refresh_pending != other.refresh_pending)
        return 0;
      if (refresh_deadline != other.refresh_deadline || next_write != other.next_write)
        return 0;
      if (next_request != other.next_request || touched != other.touched)
        return 0;
      if (first_edge != other.first_edge || disturbed != other.disturbed)
        return 0;
      return code == other.code;
    endfunction

    function string describe();
      string name;
      case (activity)
        0: name = "idle";
        1: name = "refresh";
        default: name = $sformatf("walk of window %0d", walk);
      endcase
      return $sformatf("%s at slice %0d kind %0d, next walk %0d, refresh pending %0d",
                       name, position / 3, position % 3, next_walk, refresh_pending);
    endfunction
  endclass

  // Every trim port write is matched against all readings of the sequencer that are still
  // possible. A reading branches where the order is free (where an AXI write fell in a walk,
  // which of a waiting refresh and walk went first, whether a refresh request merged) and is
  // dropped when a write contradicts it.
  class trim_matcher;
    trim_state reading[$];
    window_record window[$];
    int available_edge[$];
    code_write axi[$];
    refresh_request request[$];
    int axi_slack;
    bit failed;
    string failure;
    int writes_seen;

    function new();
      axi_slack = 12;
      restart();
    endfunction

    function void restart();
      trim_state first = new();
      first.refresh_pending = 1;
      reading.delete();
      reading.push_back(first);
      window.delete();
      available_edge.delete();
      axi.delete();
      request.delete();
      failed = 0;
      failure = "";
    endfunction

    function void add_window(window_record record, int available);
      window.push_back(record);
      available_edge.push_back(available);
    endfunction

    function void add_code_write(int position, int value, int request_edge, int response_edge);
      code_write entry = new();
      entry.position = position;
      entry.value = value;
      entry.request_edge = request_edge;
      entry.response_edge = response_edge;
      axi.push_back(entry);
    endfunction

    function void set_code_write_response(int response_edge);
      axi[axi.size() - 1].response_edge = response_edge;
    endfunction

    function void add_refresh_request(int request_edge, int response_edge);
      refresh_request entry = new();
      entry.request_edge = request_edge;
      entry.response_edge = response_edge;
      request.push_back(entry);
    endfunction

    function void set_refresh_response(int response_edge);
      request[request.size() - 1].response_edge = response_edge;
    endfunction

    function bit walk_changes(trim_state state, int position);
      window_record record = window[state.walk];
      int kind = position % 3;
      if (!record.loop_enable[kind])
        return 0;
      return saturate_code(longint'(state.code[position]) + record.step[position], kind) !=
             state.code[position];
    endfunction

    function int walk_value(trim_state state, int position);
      window_record record = window[state.walk];
      return saturate_code(longint'(state.code[position]) + record.step[position], position % 3);
    endfunction

    function bit walk_available(trim_state state, int edge_number);
      if (state.next_walk >= window.size())
        return 0;
      if (!window[state.next_walk].computed)
        return 0;
      return available_edge[state.next_walk] <= edge_number;
    endfunction

    function bit in_time(trim_state state, int edge_number);
      if (state.next_write < axi.size()) begin
        code_write entry = axi[state.next_write];
        if (entry.response_edge >= 0 && entry.response_edge + axi_slack < edge_number)
          return 0;
      end
      if (state.activity == 1 && state.refresh_deadline >= 0 && edge_number > state.refresh_deadline)
        return 0;
      return 1;
    endfunction

    function void add_unique(ref trim_state list[$], input trim_state state);
      foreach (list[i])
        if (list[i].same(state))
          return;
      list.push_back(state);
    endfunction

    // refresh requests that may have taken effect by this edge
    function void take_requests(trim_state state, int edge_number, ref trim_state result[$]);
      trim_state pending[$];
      pending.push_back(state);
      while (pending.size() > 0) begin
        trim_state current = pending.pop_front();
        if (current.next_request < request.size() &&
            request[current.next_request].request_edge <= edge_number) begin
          refresh_request entry = request[current.next_request];
          trim_state merged = current.copy();
          merged.next_request++;
          if (merged.activity != 1)
            merged.refresh_pending = 1;
          pending.push_back(merged);
          if (current.activity == 1 && !current.refresh_pending) begin
            trim_state queued = current.copy();
            queued.next_request++;
            queued.refresh_pending = 1;
            queued.refresh_deadline = entry.response_edge < 0 ? edge_number + 64 : entry.response_edge;
            pending.push_back(queued);
          end
        end else begin
          add_unique(result, current);
        end
      end
    endfunction

    // states reached without a port write; write_ready keeps those about to write
    function void silent_closure(trim_state state, int edge_number, bit write_ready,
                                 ref trim_state result[$]);
      trim_state pending[$];
      pending.push_back(state.copy());
      while (pending.size() > 0) begin
        trim_state current = pending.pop_front();
        bit ready = 0;
        forever begin
          if (current.activity == 2) begin
            if (walk_changes(current, current.position)) begin
              ready = 1;
              break;
            end
            if (!write_ready)
              add_unique(result, current.copy());
            current.position++;
            if (current.position == CODES) begin
              current.activity = 0;
              current.position = 0;
              current.first_edge = -1;
            end
          end else if (current.activity == 1) begin
            ready = 1;
            break;
          end else begin
            if (current.refresh_pending) begin
              trim_state started = current.copy();
              started.activity = 1;
              started.position = 0;
              started.refresh_pending = 0;
              started.first_edge = -1;
              started.disturbed = 0;
              pending.push_back(started);
            end
            if (walk_available(current, edge_number)) begin
              trim_state started = current.copy();
              started.activity = 2;
              started.walk = started.next_walk;
              started.next_walk++;
              started.position = 0;
              started.first_edge = -1;
              started.disturbed = 0;
              started.touched = '0;
              pending.push_back(started);
            end
            break;
          end
        end
        if (ready || !write_ready)
          add_unique(result, current);
      end
    endfunction

    function trim_state apply_code_write(trim_state state, int edge_number);
      trim_state next = state.copy();
      code_write entry = axi[next.next_write];
      int position = entry.position;
      next.next_write++;
      next.disturbed = 1;
      if (next.activity == 2 && next.position == position) begin
        if (walk_changes(next, position))
          next.discards++;
        next.code[position] = entry.value;
        next.position++;
        if (next.position == CODES) begin
          next.activity = 0;
          next.position = 0;
          next.first_edge = -1;
        end
      end else begin
        next.code[position] = entry.value;
        if (next.activity == 2 && next.position < position)
          next.touched[position] = 1;
      end
      return next;
    endfunction

    function trim_state apply_write(trim_state state, int edge_number, int position, int value);
      trim_state next;
      int expected;
      if (state.position != position)
        return null;
      expected = state.activity == 1 ? state.code[position] : walk_value(state, position);
      if (expected != value)
        return null;
      next = state.copy();
      next.code[position] = value;
      if (next.first_edge < 0)
        next.first_edge = edge_number;
      if (!next.disturbed) begin
        if (next.activity == 1 && edge_number - next.first_edge >= REFRESH_SPAN)
          return null;
        if (next.activity == 2 && edge_number - next.first_edge >= WALK_SPAN)
          return null;
      end
      if (next.activity == 2 && next.touched[position])
        next.corrections++;
      next.position++;
      if (next.position == CODES) begin
        if (next.activity == 1 && next.refresh_deadline >= 0 && edge_number > next.refresh_deadline)
          return null;
        next.refresh_deadline = -1;
        next.activity = 0;
        next.position = 0;
        next.first_edge = -1;
      end
      return next;
    endfunction

    function string expectation(trim_state state, int edge_number);
      trim_state ready[$];
      string text = "";
      silent_closure(state, edge_number, 1, ready);
      foreach (ready[i]) begin
        int value = ready[i].activity == 1 ? ready[i].code[ready[i].position] :
                    walk_value(ready[i], ready[i].position);
        text = {text, $sformatf(" [%s: slice %0d kind %0d code %0d]", ready[i].describe(),
                                ready[i].position / 3, ready[i].position % 3, value)};
      end
      if (state.next_write < axi.size())
        text = {text, $sformatf(" [AXI write slice %0d kind %0d code %0d]",
                                axi[state.next_write].position / 3, axi[state.next_write].position % 3,
                                axi[state.next_write].value)};
      if (text == "")
        text = " nothing";
      return text;
    endfunction

    function bit observe(int edge_number, int slice, int kind, int value);
      trim_state next[$];
      int position = 3 * slice + kind;
      if (failed)
        return 0;
      writes_seen++;
      foreach (reading[r]) begin
        trim_state after[$];
        take_requests(reading[r], edge_number, after);
        foreach (after[a]) begin
          trim_state ready[$];
          if (!in_time(after[a], edge_number))
            continue;
          if (after[a].next_write < axi.size()) begin
            code_write entry = axi[after[a].next_write];
            if (entry.request_edge <= edge_number && entry.position == position && entry.value == value) begin
              trim_state earlier[$];
              silent_closure(after[a], edge_number, 0, earlier);
              foreach (earlier[b])
                add_unique(next, apply_code_write(earlier[b], edge_number));
            end
          end
          silent_closure(after[a], edge_number, 1, ready);
          foreach (ready[k]) begin
            trim_state written = apply_write(ready[k], edge_number, position, value);
            if (written != null)
              add_unique(next, written);
          end
        end
      end
      if (next.size() == 0) begin
        failed = 1;
        failure = $sformatf("trim write at edge %0d slice %0d kind %0d code %0d, expected%s",
                            edge_number, slice, kind, value, expectation(reading[0], edge_number));
        return 0;
      end
      if (next.size() > 256) begin
        failed = 1;
        failure = $sformatf("more than 256 readings of the trim port at edge %0d", edge_number);
        return 0;
      end
      reading = next;
      return 1;
    endfunction

    // deadlines of AXI writes and of refreshes that must end before a request
    function bit settle(int edge_number);
      trim_state next[$];
      if (failed)
        return 0;
      foreach (reading[r]) begin
        trim_state after[$];
        take_requests(reading[r], edge_number, after);
        foreach (after[a])
          if (in_time(after[a], edge_number))
            add_unique(next, after[a]);
      end
      if (next.size() == 0) begin
        failed = 1;
        failure = $sformatf("by edge %0d a trim write is missing, expected%s", edge_number,
                            expectation(reading[0], edge_number));
        return 0;
      end
      reading = next;
      return 1;
    endfunction

    // every walk, refresh and AXI write that is due has reached the port
    function bit complete(int edge_number);
      trim_state done[$];
      if (!settle(edge_number))
        return 0;
      foreach (reading[r]) begin
        trim_state closure[$];
        silent_closure(reading[r], edge_number, 0, closure);
        foreach (closure[c])
          if (closure[c].activity == 0 && !closure[c].refresh_pending &&
              closure[c].next_walk == window.size() && closure[c].next_write == axi.size() &&
              closure[c].next_request == request.size())
            add_unique(done, closure[c]);
      end
      if (done.size() == 0) begin
        failed = 1;
        failure = $sformatf("at edge %0d trim writes are still missing, expected%s", edge_number,
                            expectation(reading[0], edge_number));
        return 0;
      end
      reading = done;
      return 1;
    endfunction

    // -1000 when the readings disagree
    function int code_value(int position);
      int value = reading[0].code[position];
      foreach (reading[r])
        if (reading[r].code[position] != value)
          return -1000;
      return value;
    endfunction

    function bit idle();
      foreach (reading[r])
        if (reading[r].activity != 0 || reading[r].refresh_pending)
          return 0;
      return 1;
    endfunction
  endclass

endpackage
