package adccal_bench_pkg;
  import adccal_model_pkg::*;
  import adccal_traffic_pkg::*;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] CMD = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000c;
  localparam logic [15:0] WINDOW = 16'h0010;
  localparam logic [15:0] SHIFT = 16'h0014;
  localparam logic [15:0] LOOP_EN = 16'h0018;
  localparam logic [15:0] WIN_COUNT = 16'h001c;
  localparam logic [15:0] BEAT_COUNT = 16'h0020;
  localparam logic [15:0] WIN_INFO = 16'h0024;
  localparam logic [15:0] WIN_FIRST_BEAT = 16'h0028;
  localparam logic [15:0] CAPTURE_BEAT = 16'h002c;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int NEVER = 32'h3fff_ffff;

  // The core logic is taken to be in reset from the fourth edge after the pin is sampled low,
  // the same distance as the stated release. WIN_COUNT may lag a close, and a capture write
  // its beat, by up to 16 cycles.
  localparam int CORE_ENTRY = 4;
  localparam int COUNT_LAG = 16;
  localparam int CAPTURE_DELAY = 16;

  // The drain takes 64(3+L) cycles plus a fixed pipeline delay of unstated length. Up to 128
  // cycles of that delay are accepted before a swap counts as late.
  localparam int DRAIN_DELAY = 128;

  typedef struct packed {
    int request_edge;
    int response_edge;
    int value;
  } register_write;
  typedef struct packed {
    int edge_number;
    int position;
    int value;
  } trim_event;

  class adccal_bench;
    virtual adccal_pins bus;

    string test_name;
    longint unsigned seed;
    int lags;
    int drain_min;
    int drain_max;
    int errors;
    int watchdog_limit;

    function void fail(string message);
      $display("BENCH FAIL %s (edge %0d, %0t)", message, bus.cycle, $time);
      $error("%s", message);
      errors++;
      if (errors >= 10)
        $fatal(1, "BENCH FAIL after %0d failures", errors);
    endfunction

    function int minimum(int a, int b);
      return a < b ? a : b;
    endfunction

    function int maximum(int a, int b);
      return a > b ? a : b;
    endfunction

    // resets
    int core_fall_edge;
    int core_release_edge;
    int axi_fall_edge;
    int axi_release_edge;
    int epoch;

    function bit core_live(int edge_number);
      return bus.rst_n && core_release_edge > core_fall_edge && edge_number >= core_release_edge + CORE_ENTRY;
    endfunction

    function bit core_reset_zone(int edge_number);
      if (edge_number < core_fall_edge + CORE_ENTRY)
        return 0;
      return core_release_edge <= core_fall_edge || edge_number <= core_release_edge + CORE_ENTRY - 1;
    endfunction

    // trim_strobe as sampled at an edge, one edge behind the logic
    function bit trim_quiet(int edge_number);
      if (edge_number <= core_fall_edge + CORE_ENTRY)
        return 0;
      return core_release_edge <= core_fall_edge || edge_number <= core_release_edge + CORE_ENTRY;
    endfunction

    // By the first edge at which the response is valid: 0 normal, 1 SLVERR with data 0, 2 either.
    // A response presented before the reset is held as it was, as AXI requires.
    function int reset_outcome(int handshake, int presented);
      if (handshake < core_fall_edge + CORE_ENTRY && presented >= core_fall_edge + CORE_ENTRY)
        return 1;
      if (handshake < core_fall_edge + CORE_ENTRY && presented >= core_fall_edge)
        return 2;
      return 0;
    endfunction

    // traffic
    int traffic_per_mille;
    int beat_budget;
    int offered_beats;
    int torn_dc;

    // capture
    bit capture_active;
    int capture_request_edge;
    int capture_response_edge;
    int capture_first;
    logic [511:0] capture_old[256];
    bit capture_old_valid;

    // bookkeeping of one core epoch
    beat_log log;
    trim_matcher matcher;
    adc_channel channel;
    random_source rng;
    window_record closed[$];


    register_write enable_history[$];
    register_write irq_enable_history[$];
    register_write window_history[$];
    register_write shift_history[$];
    register_write loop_history[$];
    int resolution[int];
    int confirmed_window[$];
    int confirmed_edge[$];
    int safe_edge;
    bit blocked;
    int irq_quiet_from;
    int irq_counted_from;
    int irq_legal_after;


    trim_event pending_event[$];
    trim_event port_history[$];
    int port_code[192];
    int last_trim_edge;
    int last_trim_position;

    function void start_epoch();
      epoch++;
      log.clear();
      matcher.restart();
      closed.delete();
      enable_history.delete();
      irq_enable_history.delete();
      window_history.delete();
      shift_history.delete();
      loop_history.delete();
      resolution.delete();
      confirmed_window.delete();
      confirmed_edge.delete();
      pending_event.delete();
      safe_edge = bus.cycle;
      blocked = 0;
      irq_legal_after = NEVER;
      for (int i = 0; i < 192; i++) begin
        port_code[i] = 0;
        channel.trim[i] = 0;
      end
      capture_active = 0;
    endfunction

    task assert_core_reset(int cycles);
      @(negedge bus.clk);
      bus.rst_n = 0;
      core_fall_edge = bus.cycle + 1;
      irq_quiet_from = core_fall_edge + 10;
      irq_legal_after = NEVER;
      repeat (cycles)
        @(negedge bus.clk);
      bus.rst_n = 1;
      core_release_edge = bus.cycle + 1;
    endtask

    task assert_axi_reset(int cycles);
      @(negedge bus.clk);
      bus.axi_rst_n = 0;
      axi_fall_edge = bus.cycle + 1;
      repeat (cycles)
        @(negedge bus.clk);
      bus.axi_rst_n = 1;
      axi_release_edge = bus.cycle + 1;
    endtask

    // configuration in force when a window opened
    function int config_at(register_write history[$], int reset_value, int zone_low,
                                     int zone_high, inout bit ambiguous);
      int value = reset_value;
      foreach (history[i]) begin
        if (history[i].response_edge >= 0 && history[i].response_edge < zone_low)
          value = history[i].value;
        else if (history[i].request_edge <= zone_high)
          ambiguous = 1;
      end
      return value;
    endfunction

    function int register_at(register_write history[$], int reset_value, int edge_number,
                                       inout bit ambiguous);
      return config_at(history, reset_value, edge_number, edge_number, ambiguous);
    endfunction

    function int stored_window(logic [31:0] data);
      int value = int'(data[4:0]);
      if (value < 10)
        return 10;
      if (value > 24)
        return 24;
      return value;
    endfunction

    function int clamp_shift(int value);
      return value > 47 ? 47 : value;
    endfunction

    function int stored_shift(logic [31:0] data);
      return clamp_shift(int'(data[5:0])) | (clamp_shift(int'(data[13:8])) << 8) |
             (clamp_shift(int'(data[21:16])) << 16);
    endfunction

    // windows that have closed so far, from the enable history and the accepted beats
    function bit predict_run(int start_write, int end_write, inout int index);
      register_write start = enable_history[start_write];
      bit has_end = end_write >= 0;
      int first_low = log.first_at(start.request_edge);
      int first_high = start.response_edge < 0 ? -1 : log.first_at(start.response_edge + 1);
      int end_low = NEVER;
      int end_high = NEVER;
      int first = -1;
      int beat;
      bit fresh = 1;

      if (has_end) begin
        end_low = log.first_at(enable_history[end_write].request_edge);
        end_high = enable_history[end_write].response_edge < 0 ? -1 :
                   log.first_at(enable_history[end_write].response_edge + 1);
      end

      if (resolution.exists(start_write))
        first = resolution[start_write];
      else if (first_high >= 0 && first_low == first_high)
        first = first_low;

      // no window of the run can fill, so where it began does not matter
      if (first < 0) begin
        if (has_end && end_high >= 0 && first_low + 1024 > end_high)
          return 1;
        if (first_low + 1024 < log.count()) begin
          safe_edge = minimum(safe_edge, log.accept_edge[first_low + 1024] + drain_min);
          irq_legal_after = minimum(irq_legal_after, log.accept_edge[first_low + 1024] + drain_min);
        end
        return 0;
      end

      beat = first;
      forever begin
        int size;
        int last;
        int shift;
        int loops;
        bit ambiguous = 0;
        int zone_low;
        int zone_high;
        window_record record;

        if (index < closed.size() && closed[index].first_beat == beat) begin
          beat = beat + closed[index].beats();
          index++;
          fresh = 0;
          if (has_end && beat >= end_low)
            break;
          continue;
        end

        if (beat + 1 >= log.count())
          break;
        zone_low = log.accept_edge[beat] - 4;
        zone_high = log.accept_edge[beat + 1] + 8;
        if (zone_high >= bus.cycle)
          break;
        size = config_at(window_history, 10, zone_low, zone_high, ambiguous);
        shift = config_at(shift_history, 32'h000c_0c0a, zone_low, zone_high, ambiguous);
        loops = config_at(loop_history, 0, zone_low, zone_high, ambiguous);
        if (ambiguous) begin
          fail($sformatf("bench: a configuration write overlaps the opening of the window at beat %0d", beat));
          return 0;
        end
        last = beat + (1 << size) - 1;

        if (has_end) begin
          if (end_high >= 0 && last >= end_high)
            break;
          if (last >= end_low) begin
            if (end_high < 0) begin
              if (last + 1 < log.count())
                safe_edge = minimum(safe_edge, log.accept_edge[last + 1] + drain_min);
              return 0;
            end
            fail($sformatf("bench: CAL_EN was cleared at the last beat of the window at beat %0d", beat));
            return 0;
          end
        end

        if (last + 1 >= log.count())
          break;

        if (index < closed.size()) begin
          fail($sformatf("bench: the window at beat %0d replaced the one at beat %0d",
                         beat, closed[index].first_beat));
          return 0;
        end
        record = new(beat, size, fresh);
        record.shift[0] = shift & 63;
        record.shift[1] = (shift >> 8) & 63;
        record.shift[2] = (shift >> 16) & 63;
        record.loop_enable = loops[2:0];
        record.open_edge = log.accept_edge[beat];
        record.close_edge = log.accept_edge[last + 1];
        record.compute(log, lags);
        closed.push_back(record);
        matcher.add_window(record, record.close_edge + drain_min);
        irq_legal_after = minimum(irq_legal_after, record.close_edge + drain_min);
        index++;
        beat = last + 1;
        fresh = 0;
        if (has_end && beat >= end_low)
          break;
      end
      return 1;
    endfunction

    function void predict();
      int index = 0;
      int value = 0;
      safe_edge = bus.cycle;
      blocked = 0;
      for (int i = 0; i < enable_history.size(); i++) begin
        int end_write = -1;
        if (enable_history[i].value == value)
          continue;
        value = enable_history[i].value;
        if (value == 0)
          continue;
        for (int j = i + 1; j < enable_history.size(); j++)
          if (enable_history[j].value == 0) begin
            end_write = j;
            break;
          end
        if (!predict_run(i, end_write, index)) begin
          blocked = 1;
          break;
        end
      end
    endfunction

    function int closed_by(int edge_number);
      int count = 0;
      foreach (closed[j])
        if (closed[j].close_edge <= edge_number)
          count++;
      return count;
    endfunction

    // newest window that must have swapped in by an edge
    function int drained_by(int edge_number);
      int newest = -1;
      foreach (closed[j])
        if (closed[j].close_edge + drain_max <= edge_number)
          newest = j;
      foreach (confirmed_window[i])
        if (confirmed_edge[i] <= edge_number && confirmed_window[i] > newest)
          newest = confirmed_window[i];
      return newest;
    endfunction

    // newest window that may have swapped in by an edge
    function int drainable_by(int edge_number);
      int newest = -1;
      foreach (closed[j])
        if (closed[j].close_edge + drain_min <= edge_number)
          newest = j;
      return newest;
    endfunction

    function int find_window(int first);
      foreach (closed[j])
        if (closed[j].first_beat == first)
          return j;
      return -1;
    endfunction

    function void report_window(logic [31:0] first, logic [31:0] info, int request_edge,
                                          int response_edge);
      int size = int'(info[4:0]);
      bit fresh = info[8];
      int j;
      if (info[31:17] != 0 || info[15:9] != 0 || info[7:5] != 0)
        fail($sformatf("WIN_INFO reserved bits set: %08h", info));
      if (!info[16]) begin
        foreach (closed[k])
          if (closed[k].close_edge + drain_max <= request_edge)
            fail($sformatf("WIN_INFO.VALID is 0 although the window at beat %0d closed at edge %0d",
                           closed[k].first_beat, closed[k].close_edge));
        return;
      end
      j = find_window(int'(first));
      if (j < 0 && fresh) begin
        int value = 0;
        for (int i = 0; i < enable_history.size(); i++) begin
          int low;
          int high;
          if (enable_history[i].value == value)
            continue;
          value = enable_history[i].value;
          if (value == 0 || resolution.exists(i))
            continue;
          low = log.first_at(enable_history[i].request_edge);
          high = enable_history[i].response_edge < 0 ? log.count() :
                 log.first_at(enable_history[i].response_edge + 1);
          if (int'(first) >= low && int'(first) <= high) begin
            resolution[i] = int'(first);
            predict();
            break;
          end
        end
        j = find_window(int'(first));
      end
      if (j < 0) begin
        fail($sformatf("the design reports a window at beat %0d (W %0d, fresh %0d) that should not have closed",
                       first, size, fresh));
        return;
      end
      if (size != closed[j].size_log2 || fresh != closed[j].fresh)
        fail($sformatf("WIN_INFO of the window at beat %0d: W %0d fresh %0d, expected W %0d fresh %0d",
                       first, size, fresh, closed[j].size_log2, closed[j].fresh));
      if (closed[j].close_edge + drain_min > response_edge)
        fail($sformatf("the window at beat %0d is reported at edge %0d, before its drain can end",
                       first, response_edge));
      if (j < drained_by(request_edge))
        fail($sformatf("WIN_FIRST_BEAT still shows the window at beat %0d at edge %0d", first, request_edge));
      confirmed_window.push_back(j);
      confirmed_edge.push_back(response_edge);
    endfunction

    // matcher progress, deferred while a window's first beat is still unknown
    function void match_events(int limit);
      while (pending_event.size() > 0 && pending_event[0].edge_number <= limit) begin
        trim_event entry = pending_event.pop_front();
        if (!matcher.observe(entry.edge_number, entry.position / 3, entry.position % 3, entry.value)) begin
          fail($sformatf("trim port: %s", matcher.failure));
          return;
        end
      end
      if (!matcher.failed && !matcher.settle(limit))
        fail($sformatf("trim port: %s", matcher.failure));
    endfunction

    // core clock bench process
    logic [256:0] pass_history[2];
    int pass_checked;

    task clock_process();
      forever begin
        logic [511:0] samples;
        logic [127:0] decisions;
        @(posedge bus.clk);

        if (core_release_edge > core_fall_edge && bus.cycle == core_release_edge + CORE_ENTRY - 1)
          start_epoch();

        if (pass_checked >= 2 && bus.pass_out !== pass_history[1])
          fail($sformatf("pass_out differs from pass_in two cycles earlier"));
        pass_history[1] = pass_history[0];
        pass_history[0] = bus.pass_in;
        pass_checked++;
        bus.pass_in <= {rng.word(), rng.word(), rng.word(), rng.word(), rng.word(), rng.word(), rng.word(),
                    rng.word(), rng.word()};

        if (bus.obs_valid && core_live(bus.cycle))
          log.add(bus.obs_sample, bus.obs_decision, bus.cycle);

        // Until the first reset reaches the core logic the outputs are not defined, and gate-level
        // runs start from random states, so the port is judged only after that.
        if (bus.trim_strobe === 1'b1 && (core_release_edge > core_fall_edge || bus.cycle > core_fall_edge + CORE_ENTRY)) begin
          trim_event entry;
          if (trim_quiet(bus.cycle))
            fail("trim_strobe is high while the core logic is in reset");
          else if (bus.trim_kind == 2'd3)
            fail($sformatf("trim write of kind 3 to slice %0d", bus.trim_slice));
          else if (core_release_edge > core_fall_edge) begin
            entry.edge_number = bus.cycle;
            entry.position = 3 * int'(bus.trim_slice) + int'(bus.trim_kind);
            entry.value = int'($signed(bus.trim_code));
            pending_event.push_back(entry);
            port_history.push_back(entry);
            port_code[entry.position] = entry.value;
            channel.trim[entry.position] = entry.value;
            last_trim_edge = bus.cycle;
            last_trim_position = entry.position;
          end
        end else if (bus.trim_strobe !== 1'b0 && core_release_edge > core_fall_edge &&
                   bus.cycle > core_release_edge + CORE_ENTRY) begin
          fail("trim_strobe is unknown");
        end

        if (core_release_edge > core_fall_edge && bus.cycle >= core_release_edge + CORE_ENTRY) begin
          predict();
          match_events(blocked ? safe_edge : bus.cycle);
        end

        if (capture_active && log.count() >= capture_first + 256 && capture_first >= 0) begin
          capture_active = 0;
          for (int e = 0; e < 256; e++)
            capture_old[e] = log.sample[capture_first + e];
          capture_old_valid = 1;
        end

        if (traffic_per_mille > 0 && offered_beats < beat_budget &&
            (traffic_per_mille >= 1000 || rng.below(1000) < traffic_per_mille)) begin
          if (torn_dc != 0)
            channel.dc_lsb = (log.count() / 1024) % 2 == 0 ? real'(torn_dc) : -real'(torn_dc);
          channel.next_beat(samples, decisions);
          bus.obs_valid <= 1;
          bus.obs_sample <= samples;
          bus.obs_decision <= decisions;
          if (core_live(bus.cycle + 1))
            offered_beats++;
        end else begin
          bus.obs_valid <= 0;
        end

      end
    endtask

    // interrupt
    int irq_rises;
    int irq_rise_edge[$];
    logic irq_previous;

    task irq_process();
      forever begin
        bit ambiguous = 0;
        int enabled;
        @(posedge bus.axi_clk);
        // a rise before both resets have cleared the irq flop after power-up is its start state
        if (bus.irq === 1'b1 && irq_previous !== 1'b1 && bus.cycle >= irq_counted_from) begin
          irq_rises++;
          irq_rise_edge.push_back(bus.cycle);
        end
        irq_previous = bus.irq;
        if (bus.irq === 1'b1) begin
          enabled = register_at(irq_enable_history, 0, bus.cycle - 6, ambiguous);
          if (bus.cycle >= irq_quiet_from && bus.cycle < irq_legal_after)
            fail("irq is high before any window of this core epoch can have been walked");
          else if (!ambiguous && enabled == 0 && bus.cycle >= irq_quiet_from)
            fail("irq is high while CTRL.IRQ_EN is 0");
          if (axi_fall_edge > axi_release_edge && bus.cycle >= axi_fall_edge + 6)
            fail("irq is high during the AXI reset");
        end else if (bus.irq !== 1'b0 && axi_release_edge > axi_fall_edge && core_release_edge > core_fall_edge &&
                     bus.cycle > core_release_edge + 8 && bus.cycle > axi_release_edge + 8) begin
          fail("irq is unknown");
        end

      end
    endtask

    // response readies, held high unless a run asks for back-pressure
    int ready_low_per_mille;

    task ready_process();
      forever begin
        @(posedge bus.axi_clk);
        bus.s_axi_bready <= rng.below(1000) >= ready_low_per_mille;
        bus.s_axi_rready <= rng.below(1000) >= ready_low_per_mille;
      end
    endtask

    // handshakes against the reset windows
    task handshake_process();
      forever begin
        @(posedge bus.axi_clk);
        if ((bus.s_axi_awvalid && bus.s_axi_awready && bus.s_axi_wvalid && bus.s_axi_wready) || (bus.s_axi_arvalid && bus.s_axi_arready)) begin
          if (core_reset_zone(bus.cycle))
            fail($sformatf("AXI handshake while the core logic is in reset (pin low at edge %0d, high at %0d)",
                           core_fall_edge, core_release_edge));
        end

      end
    endtask

    // AXI master
    bit axi_aborted;
    int presented;
    int transaction_count;

    function bit register_address(logic [15:0] address);
      return address < 16'h4000;
    endfunction

    function void note_write_handshake(logic [15:0] address, logic [31:0] data, int edge_number);
      register_write entry;
      logic [15:0] word = address & 16'hfffc;
      entry.request_edge = edge_number;
      entry.response_edge = -1;
      case (word)
        CTRL: begin
          entry.value = int'(data[0]);
          enable_history.push_back(entry);
          entry.value = int'(data[1]);
          irq_enable_history.push_back(entry);
        end
        WINDOW: begin
          entry.value = stored_window(data);
          window_history.push_back(entry);
        end
        SHIFT: begin
          entry.value = stored_shift(data);
          shift_history.push_back(entry);
        end
        LOOP_EN: begin
          entry.value = int'(data[2:0]);
          loop_history.push_back(entry);
        end
        CMD: begin
          if (data[1])
            matcher.add_refresh_request(edge_number, -1);
          if (data[0] && !capture_active) begin
            capture_active = 1;
            capture_first = -1;
            capture_request_edge = edge_number;
            capture_response_edge = -1;
          end
        end
        default: begin
          if (word >= 16'h1000 && word < 16'h1400 && word[3:2] != 2'd3) begin
            int kind = int'(word[3:2]);
            int slice = int'(word[9:4]);
            matcher.add_code_write(3 * slice + kind, code_from_field(data, kind), edge_number, -1);
          end
        end
      endcase
    endfunction

    function void note_write_response(logic [15:0] address, logic [31:0] data, int edge_number);
      logic [15:0] word = address & 16'hfffc;
      case (word)
        CTRL: begin
          enable_history[enable_history.size() - 1].response_edge = edge_number;
          irq_enable_history[irq_enable_history.size() - 1].response_edge = edge_number;
        end
        WINDOW: window_history[window_history.size() - 1].response_edge = edge_number;
        SHIFT: shift_history[shift_history.size() - 1].response_edge = edge_number;
        LOOP_EN: loop_history[loop_history.size() - 1].response_edge = edge_number;
        CMD: begin
          if (data[1])
            matcher.set_refresh_response(edge_number);
          if (data[0] && capture_request_edge >= 0 && capture_response_edge < 0)
            capture_response_edge = edge_number;
        end
        default: begin
          if (word >= 16'h1000 && word < 16'h1400 && word[3:2] != 2'd3)
            matcher.set_code_write_response(edge_number);
        end
      endcase
    endfunction

    task axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                             output int handshake, output int done);
      int waited = 0;
      int first_valid = -1;
      int handshake_epoch;
      handshake = -1;
      done = -1;
      response = 2'bxx;
      axi_aborted = 0;
      bus.s_axi_awaddr <= address;
      bus.s_axi_wdata <= data;
      bus.s_axi_wstrb <= rng.word();
      bus.s_axi_awvalid <= 1;
      bus.s_axi_wvalid <= 1;
      forever begin
        @(posedge bus.axi_clk);
        if (!bus.axi_rst_n) begin
          bus.s_axi_awvalid <= 0;
          bus.s_axi_wvalid <= 0;
          axi_aborted = 1;
          return;
        end
        if (bus.s_axi_awready && bus.s_axi_wready) begin
          handshake = bus.cycle;
          handshake_epoch = epoch;
          bus.s_axi_awvalid <= 0;
          bus.s_axi_wvalid <= 0;
          if (core_release_edge > core_fall_edge)
            note_write_handshake(address, data, bus.cycle);
          break;
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("write of %04h was not accepted", address));
          return;
        end
      end
      waited = 0;
      forever begin
        @(posedge bus.axi_clk);
        if (!bus.axi_rst_n) begin
          axi_aborted = 1;
          return;
        end
        if (bus.s_axi_bvalid && first_valid < 0)
          first_valid = bus.cycle;
        if (bus.s_axi_bvalid && bus.s_axi_bready) begin
          response = bus.s_axi_bresp;
          done = bus.cycle;
          break;
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("write of %04h got no response", address));
          return;
        end
      end
      if (handshake_epoch == epoch && core_release_edge > core_fall_edge)
        note_write_response(address, data, done);
      transaction_count++;
      presented = first_valid;
      if (register_address(address) && first_valid - handshake > 8 && reset_outcome(handshake, first_valid) == 0)
        fail($sformatf("write of %04h took %0d core cycles", address, first_valid - handshake));
    endtask

    task axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            output int handshake, output int done);
      int waited = 0;
      int first_valid = -1;
      handshake = -1;
      done = -1;
      data = 'x;
      response = 2'bxx;
      axi_aborted = 0;
      bus.s_axi_araddr <= address;
      bus.s_axi_arvalid <= 1;
      forever begin
        @(posedge bus.axi_clk);
        if (!bus.axi_rst_n) begin
          bus.s_axi_arvalid <= 0;
          axi_aborted = 1;
          return;
        end
        if (bus.s_axi_arready) begin
          handshake = bus.cycle;
          bus.s_axi_arvalid <= 0;
          break;
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("read of %04h was not accepted", address));
          return;
        end
      end
      waited = 0;
      forever begin
        @(posedge bus.axi_clk);
        if (!bus.axi_rst_n) begin
          axi_aborted = 1;
          return;
        end
        if (bus.s_axi_rvalid && first_valid < 0)
          first_valid = bus.cycle;
        if (bus.s_axi_rvalid && bus.s_axi_rready) begin
          response = bus.s_axi_rresp;
          data = bus.s_axi_rdata;
          done = bus.cycle;
          break;
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("read of %04h got no response", address));
          return;
        end
      end
      transaction_count++;
      presented = first_valid;
      if (register_address(address) && first_valid - handshake > 8 && reset_outcome(handshake, first_valid) == 0)
        fail($sformatf("read of %04h took %0d core cycles", address, first_valid - handshake));
      if (address >= 16'h4000 && address < 16'h8000 && first_valid - handshake > 1000 + 16 &&
          reset_outcome(handshake, first_valid) == 0)
        fail($sformatf("sum read of %04h waited %0d core cycles", address, first_valid - handshake));
    endtask

    task write_register(logic [15:0] address, logic [31:0] data, logic [1:0] expected = OKAY);
      logic [1:0] response;
      int handshake;
      int done;
      axi_write(address, data, response, handshake, done);
      if (!axi_aborted && response !== expected && reset_outcome(handshake, presented) == 0)
        fail($sformatf("write of %08h to %04h: response %0d, expected %0d", data, address, response, expected));
    endtask

    task read_register(logic [15:0] address, output logic [31:0] data);
      logic [1:0] response;
      int handshake;
      int done;
      axi_read(address, data, response, handshake, done);
      if (!axi_aborted && response !== OKAY && reset_outcome(handshake, presented) == 0)
        fail($sformatf("read of %04h: response %0d", address, response));
    endtask

    task expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                                   logic [1:0] expected_response = OKAY);
      logic [31:0] data;
      logic [1:0] response;
      int handshake;
      int done;
      axi_read(address, data, response, handshake, done);
      if (response !== expected_response)
        fail($sformatf("read of %04h: response %0d, expected %0d", address, response, expected_response));
      else if ((data & mask) !== (expected & mask))
        fail($sformatf("read of %04h returned %08h, expected %08h (mask %08h)", address, data, expected, mask));
    endtask

    // window registers
    int last_poll_edge;

    task poll_windows();
      logic [31:0] first_a;
      logic [31:0] first_b;
      logic [31:0] info;
      logic [31:0] count;
      logic [1:0] response;
      int handshake_a;
      int done_a;
      int handshake_b;
      int done_b;
      int handshake;
      int done;
      axi_read(WIN_FIRST_BEAT, first_a, response, handshake_a, done_a);
      axi_read(WIN_INFO, info, response, handshake, done);
      axi_read(WIN_FIRST_BEAT, first_b, response, handshake_b, done_b);
      if (first_a == first_b && response == OKAY)
        report_window(first_a, info, handshake_a, done_b);
      axi_read(WIN_COUNT, count, response, handshake, done);
      if (!blocked && response == OKAY &&
          (int'(count) < closed_by(handshake - COUNT_LAG) || int'(count) > closed_by(done)))
        fail($sformatf("WIN_COUNT reads %0d between edges %0d and %0d, expected %0d to %0d", count,
                       handshake, done, closed_by(handshake - COUNT_LAG), closed_by(done)));
      last_poll_edge = bus.cycle;
    endtask

    // until the newest window is seen swapped in, or a window's first beat is resolved
    function bit poll_due();
      int newest = closed.size() - 1;
      if (bus.cycle - last_poll_edge < 64)
        return 0;
      if (blocked && safe_edge <= bus.cycle)
        return 1;
      if (newest < 0 || closed[newest].close_edge + drain_min + 16 > bus.cycle)
        return 0;
      foreach (confirmed_window[i])
        if (confirmed_window[i] >= newest)
          return 0;
      return 1;
    endfunction

    task wait_cycles(int count);
      int stop = bus.cycle + count;
      while (bus.cycle < stop) begin
        if (poll_due())
          poll_windows();
        else
          @(posedge bus.clk);
      end
    endtask

    // sums
    int sums_checked;
    int sums_of_window[int];
    bit sum_seen[6][64];
    int sum_pointer;
    int straddles;

    function logic [15:0] sum_address(int index, int slice, int word);
      return 16'h4000 + 16'(index * 16'h200 + slice * 8 + word * 4);
    endfunction

    function string sum_expectation(int index, int slice, int oldest, int newest);
      string text = "";
      for (int j = oldest; j <= newest; j++)
        text = {text, $sformatf(" window at beat %0d: %016h", closed[j].first_beat, closed[j].sum[index][slice])};
      return text;
    endfunction

    function void count_sum(int index, int slice, int matched, bit unique_match);
      sums_checked++;
      sum_seen[index][slice] = 1;
      if (unique_match) begin
        if (sums_of_window.exists(matched))
          sums_of_window[matched]++;
        else
          sums_of_window[matched] = 1;
      end
    endfunction

    // low word alone, or both words, against every window that may be the newest drained one
    task check_sum(int index, int slice, bit both);
      logic [31:0] low;
      logic [31:0] high;
      logic [1:0] response;
      int handshake;
      int done;
      int high_handshake;
      int high_done;
      int oldest;
      int newest;
      int matched = -1;
      int matched_count = 0;

      axi_read(sum_address(index, slice, 0), low, response, handshake, done);
      if (axi_aborted)
        return;
      if (response !== OKAY) begin
        fail($sformatf("read of S%0d[%0d] low: response %0d", index, slice, response));
        return;
      end
      oldest = maximum(drained_by(handshake), 0);
      newest = drainable_by(done);
      if (newest < 0) begin
        fail("bench: a sum was read before any window can have drained");
        return;
      end
      if (both) begin
        axi_read(sum_address(index, slice, 1), high, response, high_handshake, high_done);
        if (response !== OKAY) begin
          fail($sformatf("read of S%0d[%0d] high: response %0d", index, slice, response));
          return;
        end
      end
      for (int j = oldest; j <= newest; j++) begin
        longint value = closed[j].sum[index][slice];
        if (value[31:0] == low && (!both || value[63:32] == high)) begin
          matched = j;
          matched_count++;
        end
      end
      if (matched < 0) begin
        fail($sformatf("S%0d[%0d] read %s%08h between edges %0d and %0d, expected%s", index, slice,
                       both ? $sformatf("%08h_", high) : "", low, handshake, done,
                       sum_expectation(index, slice, oldest, newest)));
        return;
      end
      count_sum(index, slice, matched, matched_count == 1 || oldest == newest);
    endtask

    // The low word is read before a swap and the high word after it, through another sum's
    // address, so the held half must still belong to the older window.
    task check_sum_across(int index, int slice);
      logic [31:0] low;
      logic [31:0] high;
      logic [1:0] response;
      int handshake;
      int done;
      int high_handshake;
      int high_done;
      int oldest;
      int newest;
      int matched = -1;

      axi_read(sum_address(index, slice, 0), low, response, handshake, done);
      if (response !== OKAY) begin
        fail($sformatf("read of S%0d[%0d] low: response %0d", index, slice, response));
        return;
      end
      oldest = maximum(drained_by(handshake), 0);
      newest = drainable_by(done);
      if (newest < 0) begin
        fail("bench: a sum was read before any window can have drained");
        return;
      end
      while (closed.size() <= newest + 1 || drained_by(bus.cycle) <= newest) begin
        if (poll_due())
          poll_windows();
        else
          @(posedge bus.clk);
      end

      // after the walk too, so that a bank access for the high word would see the newer window
      wait_cycles(WALK_SPAN + 32);
      axi_read(sum_address((index + 1) % (3 + lags), (slice + 7) % 64, 1), high, response, high_handshake,
               high_done);
      for (int j = oldest; j <= newest; j++) begin
        longint value = closed[j].sum[index][slice];
        if (value[31:0] == low && value[63:32] == high)
          matched = j;
      end
      if (matched < 0) begin
        fail($sformatf("S%0d[%0d] read %08h_%08h across a swap (low word by edge %0d, high word at %0d), expected%s",
                       index, slice, high, low, done, high_done, sum_expectation(index, slice, oldest, newest)));
        return;
      end
      if (closed[newest + 1].sum[index][slice][63:32] != high)
        straddles++;
      count_sum(index, slice, matched, oldest == newest);
    endtask

    // sums in a rotating order until an edge or a count
    task check_sums(int until_edge, int count, bit both_every = 0);
      int done_count = 0;
      while (bus.cycle < until_edge && done_count < count) begin
        int index = sum_pointer / 64;
        int slice = (sum_pointer * 37) % 64;
        check_sum(index, slice, both_every || (sum_pointer % 4 == 0));
        sum_pointer = (sum_pointer + 1) % ((3 + lags) * 64);
        done_count++;
        if (poll_due())
          poll_windows();
      end
    endtask

    // capture
    function logic [15:0] capture_address(int entry, int macro, int word);
      return 16'h8000 + 16'(entry * 64 + macro * 16 + word * 4);
    endfunction

    function logic [31:0] capture_word(logic [511:0] samples, int macro, int word);
      return samples[128*macro + 32*word +: 32];
    endfunction

    task check_capture(int entry, int macro, int word, bit during = 0);
      logic [31:0] data;
      logic [1:0] response;
      int handshake;
      int done;
      logic [31:0] new_word;
      logic [31:0] old_word;
      bit new_ready;
      bit new_late;
      bit new_certain;
      axi_read(capture_address(entry, macro, word), data, response, handshake, done);
      if (response !== OKAY) begin
        fail($sformatf("capture read of entry %0d: response %0d", entry, response));
        return;
      end
      new_ready = capture_first >= 0 && log.count() > capture_first + entry;
      new_word = new_ready ? capture_word(log.sample[capture_first + entry], macro, word) : 32'hx;
      new_late = !new_ready || log.accept_edge[capture_first + entry] >= done - 2;
      new_certain = new_ready && log.accept_edge[capture_first + entry] + CAPTURE_DELAY < handshake;
      old_word = capture_old_valid ? capture_word(capture_old[entry], macro, word) : 32'hx;
      if (!during) begin
        if (!new_ready || data !== new_word)
          fail($sformatf("capture entry %0d macro %0d word %0d read %08h, expected %08h", entry, macro,
                         word, data, new_word));
        return;
      end
      if (new_late) begin
        if (!capture_old_valid || data !== old_word)
          fail($sformatf("capture entry %0d read %08h during the capture before the entry was written, expected the old %08h",
                         entry, data, old_word));
      end else if (new_certain) begin
        if (data !== new_word)
          fail($sformatf("capture entry %0d read %08h during the capture, after the entry was written, expected %08h",
                         entry, data, new_word));
      end else if (data !== new_word && (!capture_old_valid || data !== old_word)) begin
        fail($sformatf("capture entry %0d read %08h during the capture, expected %08h or the old %08h",
                       entry, data, new_word, old_word));
      end
    endtask

    task start_capture();
      write_register(CMD, 32'h1);
    endtask

    // first beat of the capture, from CAPTURE_BEAT
    task read_capture_beat();
      logic [31:0] data;
      int low;
      int high;
      read_register(CAPTURE_BEAT, data);
      low = log.first_at(capture_request_edge);
      high = log.first_at(capture_response_edge + 1);
      if (int'(data) < low || int'(data) > high)
        fail($sformatf("CAPTURE_BEAT is %0d, expected a beat from %0d to %0d", data, low, high));
      capture_first = int'(data);
    endtask

    // codes
    function logic [15:0] code_address(int position);
      return 16'h1000 + 16'((position / 3) * 16 + (position % 3) * 4);
    endfunction

    task check_codes();
      logic [31:0] data;
      for (int position = 0; position < 192; position++) begin
        int expected = matcher.code_value(position);
        read_register(code_address(position), data);
        if (expected == -1000)
          fail($sformatf("bench: the model has no single value for code %0d", position));
        else if (int'(data) != expected || port_code[position] != expected)
          fail($sformatf("code of slice %0d kind %0d reads %0d, trim port %0d, model %0d", position / 3,
                         position % 3, $signed(data), port_code[position], expected));
      end
    endtask

    // wait for every window to be walked and compare the codes
    task quiesce();
      logic [31:0] status;
      int last_close = 0;
      traffic_per_mille = 0;
      repeat (4)
        @(posedge bus.clk);
      foreach (closed[j])
        last_close = closed[j].close_edge;
      wait_cycles(maximum(0, last_close + drain_max + WALK_SPAN + 64 - bus.cycle));
      wait_cycles(REFRESH_SPAN + 64);
      poll_windows();
      match_events(bus.cycle);
      if (blocked)
        fail("bench: a window's first beat was never resolved");
      else if (!matcher.failed && !matcher.complete(bus.cycle))
        fail($sformatf("trim port: %s", matcher.failure));
      read_register(STATUS, status);
      if (status[11:9] != 0)
        fail($sformatf("STATUS %08h shows a drain, walk or refresh after the traffic ended", status));
      check_codes();
    endtask

    task finish();
      string per_window = "";
      if (bus.protocol_errors > 0)
        errors += bus.protocol_errors;
      foreach (sums_of_window[j])
        per_window = {per_window, $sformatf(" %0d", sums_of_window[j])};
      $display("trim writes %0d, sums checked %0d (per window%s), AXI transactions %0d, edges %0d",
               matcher.writes_seen, sums_checked, per_window, transaction_count, bus.cycle);
      if (errors > 0) begin
        $display("BENCH FAIL %0d failures", errors);
        $fatal(1, "BENCH FAIL");
      end
      $display("BENCH PASS");
      $finish;
    endtask

    // bring-up after power-up
    logic [7:0] mismatch[192];

    task power_up();
      logic [31:0] id;
      bus.rst_n = 0;
      bus.axi_rst_n = 0;

      // counted from the first edge that samples them, as a later reset is
      core_fall_edge = bus.cycle + 1;
      axi_fall_edge = bus.cycle + 1;

      // the irq flop starts unknown and is cleared once both resets pass their synchronizers
      irq_quiet_from = core_fall_edge + 10;
      irq_counted_from = irq_quiet_from;
      repeat (24)
        @(negedge bus.clk);
      bus.rst_n = 1;
      bus.axi_rst_n = 1;
      core_release_edge = bus.cycle + 1;
      axi_release_edge = bus.cycle + 1;
      while (!core_live(bus.cycle + 1))
        @(posedge bus.clk);
      read_register(ID, id);
      if (id[31:8] != 24'hadcc01 || id[7:0] < 1 || id[7:0] > 3)
        fail($sformatf("ID reads %08h", id));
      lags = int'(id[7:0]);
      drain_min = 64 * (3 + lags);
      drain_max = drain_min + DRAIN_DELAY;
    endtask

    task configure(int size, int offset_shift, int gain_shift, int skew_shift, int loops);
      write_register(WINDOW, size);
      write_register(SHIFT, offset_shift | (gain_shift << 8) | (skew_shift << 16));
      write_register(LOOP_EN, loops);
    endtask

    task wait_closed(int count);
      while (closed.size() < count) begin
        if (poll_due())
          poll_windows();
        else
          @(posedge bus.clk);
      end
    endtask

    task wait_drained(int j);
      while (drained_by(bus.cycle) < j) begin
        if (poll_due())
          poll_windows();
        else
          @(posedge bus.clk);
      end
    endtask

    task wait_beats(int count);
      while (log.count() < count) begin
        if (poll_due())
          poll_windows();
        else
          @(posedge bus.clk);
      end
    endtask

    task clear_window_done();
      write_register(STATUS, 32'h1);
    endtask


    task run();
      errors = 0;
      epoch = 0;
      lags = 2;
      drain_min = 320;
      drain_max = 448;
      bus.rst_n = 0;
      bus.axi_rst_n = 0;
      core_fall_edge = 0;
      core_release_edge = 0;
      axi_fall_edge = 0;
      axi_release_edge = 0;
      bus.obs_valid = 0;
      bus.obs_sample = '0;
      bus.obs_decision = '0;
      bus.pass_in = '0;
      pass_history[0] = '0;
      pass_history[1] = '0;
      pass_checked = 0;
      bus.s_axi_awvalid = 0;
      bus.s_axi_awaddr = '0;
      bus.s_axi_wvalid = 0;
      bus.s_axi_wdata = '0;
      bus.s_axi_wstrb = '0;
      bus.s_axi_bready = 1;
      bus.s_axi_arvalid = 0;
      bus.s_axi_araddr = '0;
      bus.s_axi_rready = 1;
      bus.scan_en = 0;
      bus.scan_in = '0;
      traffic_per_mille = 0;
      ready_low_per_mille = 0;
      beat_budget = NEVER;
      offered_beats = 0;
      torn_dc = 0;
      capture_active = 0;
      capture_first = -1;
      capture_old_valid = 0;
      capture_request_edge = -1;
      capture_response_edge = -1;
      irq_rises = 0;
      irq_previous = 0;
      irq_quiet_from = 0;
      irq_legal_after = NEVER;
      sums_checked = 0;
      sum_pointer = 0;
      straddles = 0;
      last_poll_edge = 0;
      last_trim_edge = 0;
      last_trim_position = 0;
      transaction_count = 0;
      safe_edge = 0;
      blocked = 0;
      axi_aborted = 0;
      watchdog_limit = 120000;
      foreach (sum_seen[i, s])
        sum_seen[i][s] = 0;

      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      seed = 1;
      foreach (test_name[i])
        seed = seed * 131 + longint'(test_name[i]);
      void'($value$plusargs("seed=%d", seed));
      rng = new(seed);
      channel = new(seed + 7);
      log = new();
      matcher = new();

      for (int s = 0; s < 64; s++)
        channel.set_mismatch(s, int'($signed(mismatch[3*s])), int'($signed(mismatch[3*s + 1])),
                             int'($signed(mismatch[3*s + 2])));

      fork
        clock_process();
        irq_process();
        handshake_process();
        ready_process();
        watchdog();
      join_none
      power_up();
      case (test_name)
        "workload": test_workload();
        "gaps": test_gaps();
        "core_reset": test_core_reset();
        "axi_reset": test_axi_reset();
        "enable": test_enable();
        "config": test_config();
        "collide": test_collide();
        "torn": test_torn();
        "capture": test_capture();
        "saturate": test_saturate();
        "close": test_close();
        "meet": test_meet();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish();
    endtask

    task watchdog();
      forever begin
        @(posedge bus.clk);
        if (bus.cycle > watchdog_limit) begin
          $display("BENCH FAIL watchdog at edge %0d", bus.cycle);
          $fatal(1, "watchdog");
        end
      end
    endtask


    `include "adccal_tests.svh"

    function new(virtual adccal_pins pins);
      bus = pins;
    endfunction
  endclass

endpackage
