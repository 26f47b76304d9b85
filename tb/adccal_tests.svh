    // calibration enable with the traffic held, so the first calibrating beat is known exactly
    task enable_held(logic [31:0] control);
      int rate = traffic_per_mille;
      traffic_per_mille = 0;
      repeat (2)
        @(posedge bus.clk);
      write_register(CTRL, control);
      traffic_per_mille = rate;
    endtask

    task wait_until(int edge_number);
      wait_cycles(maximum(0, edge_number - bus.cycle));
    endtask

    task wait_irq(int count, int limit_edge);
      while (irq_rises < count && bus.cycle < limit_edge) begin
        if (poll_due())
          poll_windows();
        else
          @(posedge bus.clk);
      end
      if (irq_rises < count)
        fail($sformatf("interrupt %0d did not arrive by edge %0d", count, limit_edge));
    endtask

    // every window's interrupt after its drain could end and within 1000 cycles of its close
    task check_interrupts(int count);
      if (irq_rises != count) begin
        fail($sformatf("%0d interrupts for %0d windows", irq_rises, count));
        return;
      end
      for (int j = 0; j < count; j++)
        if (irq_rise_edge[j] < closed[j].close_edge + drain_min || irq_rise_edge[j] > closed[j].close_edge + 1000 + 8)
          fail($sformatf("interrupt of the window at beat %0d at edge %0d, window closed at edge %0d",
                         closed[j].first_beat, irq_rise_edge[j], closed[j].close_edge));
    endtask

    task require_every_sum();
      for (int i = 0; i < 3 + lags; i++)
        for (int s = 0; s < 64; s++)
          if (!sum_seen[i][s])
            fail($sformatf("S%0d[%0d] was never read", i, s));
    endtask

    task require_sums_per_window(int count, int least);
      for (int j = 0; j < count; j++)
        if (!sums_of_window.exists(j) || sums_of_window[j] < least)
          fail($sformatf("only %0d sums of the window at beat %0d were checked",
                         sums_of_window.exists(j) ? sums_of_window[j] : 0, closed[j].first_beat));
    endtask

    task test_workload();
      localparam int WINDOWS = 6;
      int first_edge;
      int last_edge;
      int beats_per_kcycle;
      logic [31:0] count;
      watchdog_limit = 20000;

      configure(10, 9, 7, 7, 7);
      enable_held(32'h3);
      beat_budget = WINDOWS * 1024 + 1;
      traffic_per_mille = 1000;
      $display("FIGURE workload_start_ns %0d", $rtoi($realtime));

      for (int j = 0; j < WINDOWS; j++) begin
        wait_closed(j + 1);
        wait_irq(j + 1, closed[j].close_edge + 1100);
        clear_window_done();
        repeat (3)
          @(posedge bus.axi_clk);
        if (bus.irq !== 1'b0)
          fail("irq stays high after STATUS.WINDOW_DONE was cleared");
        check_sums(closed[j].close_edge + 1024 + drain_min - 24, 400);
      end
      $display("FIGURE workload_end_ns %0d", $rtoi($realtime));

      quiesce();
      read_register(WIN_COUNT, count);
      if (count != WINDOWS)
        fail($sformatf("WIN_COUNT is %0d after %0d windows", count, WINDOWS));
      first_edge = closed[0].open_edge;
      last_edge = log.accept_edge[closed[WINDOWS - 1].first_beat + closed[WINDOWS - 1].beats() - 1];
      beats_per_kcycle = 1000 * (int'(count) * (1 << closed[0].size_log2)) / (last_edge - first_edge + 1);
      $display("FIGURE beats_per_kcycle %0d", beats_per_kcycle);
      check_interrupts(WINDOWS);
      require_sums_per_window(WINDOWS, 32);
    endtask

    task test_gaps();
      localparam int WINDOWS = 3;
      watchdog_limit = 30000;
      configure(10, 9, 7, 7, 7);
      enable_held(32'h1);
      beat_budget = WINDOWS * 1024 + 1;
      traffic_per_mille = 360;
      for (int j = 0; j < WINDOWS; j++) begin
        wait_closed(j + 1);
        wait_drained(j);
        if (j + 1 < WINDOWS)
          check_sums(closed[j].close_edge + 2600, 320, 1);
        else
          check_sums(bus.cycle + 8000, 400, 1);
      end
      quiesce();
      require_sums_per_window(WINDOWS, 64);
      require_every_sum();
    endtask

    // back-to-back transactions through a core reset
    typedef struct {
      int operation;
      logic [15:0] address;
      logic [31:0] data;
      logic [1:0] response;
      int handshake;
      int done;
      int presented;
      int beats_before;
      int beats_after;
      int epoch_before;
    } flood_entry;

    task test_core_reset();
      flood_entry entry;
      flood_entry entries[$];
      int close_two;
      int slverr = 0;
      int first_after = -1;
      int stop_edge = NEVER;
      int position;
      watchdog_limit = 30000;

      configure(10, 9, 7, 7, 7);
      enable_held(32'h3);
      traffic_per_mille = 1000;
      ready_low_per_mille = 300;
      wait_closed(1);
      wait_irq(1, closed[0].close_edge + 1100);
      clear_window_done();
      check_sums(closed[0].close_edge + 900, 40);
      wait_closed(2);
      close_two = closed[1].close_edge;

      fork
        begin
          wait_until(close_two + 60);
          assert_core_reset(24);
          stop_edge = core_release_edge + 200;
        end
        begin
          for (int i = 0; bus.cycle < stop_edge; i++) begin
            logic [1:0] response;
            // only bank reads just before the reset, so one waits behind the drain when it comes
            if (bus.cycle > close_two + 20 && bus.cycle < close_two + 60)
              entry.operation = 0;
            else
              entry.operation = i % 8;
            entry.beats_before = log.count();
            entry.epoch_before = epoch;
            position = (i * 29) % 192;
            case (entry.operation)
              0: entry.address = sum_address(0, i % 64, 0);
              1: entry.address = CTRL;
              2: entry.address = code_address(position);
              3: entry.address = BEAT_COUNT;
              4: entry.address = LOOP_EN;
              5: entry.address = WIN_COUNT;
              6: entry.address = WINDOW;
              default: entry.address = SHIFT;
            endcase
            if (entry.operation == 2) begin
              entry.data = 32'(((i * 13) % 40) - 20);
              axi_write(entry.address, entry.data, entry.response, entry.handshake, entry.done);
            end else if (entry.operation == 7) begin
              entry.data = 32'h0007_0709;
              axi_write(entry.address, entry.data, entry.response, entry.handshake, entry.done);
            end else begin
              axi_read(entry.address, entry.data, entry.response, entry.handshake, entry.done);
            end
            entry.presented = presented;
            entry.beats_after = log.count();
            entries.push_back(entry);
          end
        end
      join

      foreach (entries[k]) begin
        int outcome = reset_outcome(entries[k].handshake, entries[k].presented);
        bit read = entries[k].operation != 2 && entries[k].operation != 7;
        bit after = entries[k].handshake > core_release_edge;
        if (after && first_after < 0) begin
          first_after = k;
          if (entries[k].handshake > core_release_edge + CORE_ENTRY + 32)
            fail($sformatf("the first transaction after the core reset was accepted at edge %0d, release at %0d",
                           entries[k].handshake, core_release_edge));
          $display("first handshake after the core reset at edge %0d (pin high at edge %0d)",
                   entries[k].handshake, core_release_edge);
        end
        if (outcome == 1) begin
          slverr++;
          if (entries[k].response !== SLVERR || (read && entries[k].data !== 0))
            fail($sformatf("transaction %0d to %04h in progress at the core reset: response %0d data %08h",
                           k, entries[k].address, entries[k].response, entries[k].data));
          continue;
        end
        if (outcome == 2 && entries[k].response === SLVERR) begin
          if (read && entries[k].data !== 0)
            fail($sformatf("SLVERR read of %04h returned %08h", entries[k].address, entries[k].data));
          continue;
        end
        if (entries[k].response !== OKAY) begin
          fail($sformatf("transaction %0d to %04h accepted at edge %0d: response %0d", k, entries[k].address,
                         entries[k].handshake, entries[k].response));
          continue;
        end
        if (!read)
          continue;
        case (entries[k].operation)
          1: if (entries[k].data !== (after ? 32'h0 : 32'h3))
               fail($sformatf("CTRL reads %08h at edge %0d", entries[k].data, entries[k].handshake));
          3: if (after && entries[k].epoch_before == epoch &&
                 (int'(entries[k].data) < entries[k].beats_before - 4 || int'(entries[k].data) > entries[k].beats_after))
               fail($sformatf("BEAT_COUNT reads %0d, the bench counted %0d to %0d", entries[k].data,
                              entries[k].beats_before, entries[k].beats_after));
          4: if (entries[k].data !== (after ? 32'h0 : 32'h7))
               fail($sformatf("LOOP_EN reads %08h at edge %0d", entries[k].data, entries[k].handshake));
          5: if (after && entries[k].data !== 0)
               fail($sformatf("WIN_COUNT reads %0d after the core reset", entries[k].data));
          6: if (entries[k].data !== 32'd10)
               fail($sformatf("WINDOW reads %08h", entries[k].data));
          default: ;
        endcase
      end
      if (slverr == 0)
        fail("no transaction was in progress at the core reset");
      if (first_after < 0)
        fail("no transaction after the core reset");
      $display("%0d transactions around the core reset, %0d ended with SLVERR", entries.size(), slverr);

      // enable under traffic, toggle in mid-window, then let a window close
      write_register(LOOP_EN, 7);
      write_register(CTRL, 32'h3);
      wait_cycles(500);
      write_register(CTRL, 32'h2);
      wait_cycles(100);
      write_register(CTRL, 32'h3);
      wait_closed(1);
      wait_drained(0);
      wait_irq(irq_rises + 1, closed[0].close_edge + 1100);
      clear_window_done();
      check_sums(closed[0].close_edge + 900, 48, 1);
      wait_closed(2);
      wait_drained(1);
      quiesce();
    endtask

    task test_axi_reset();
      logic [31:0] data;
      logic [1:0] response;
      int handshake;
      int done;
      int close_two;
      bit cancelled = 0;
      int oldest;
      int newest;
      bit matched = 0;
      int irq_back;
      watchdog_limit = 30000;

      configure(10, 9, 7, 7, 7);
      enable_held(32'h3);
      traffic_per_mille = 1000;
      wait_closed(1);
      wait_irq(1, closed[0].close_edge + 1100);
      clear_window_done();
      check_sums(closed[0].close_edge + 900, 40);
      wait_closed(2);
      close_two = closed[1].close_edge;

      // a bank read waiting behind the drain when the AXI reset arrives
      wait_until(close_two + 8);
      fork
        begin
          axi_read(sum_address(1, 9, 0), data, response, handshake, done);
          cancelled = axi_aborted;
        end
        begin
          wait_until(close_two + 100);
          assert_axi_reset(20);
        end
      join
      if (!cancelled)
        fail($sformatf("the sum read completed at edge %0d before the AXI reset at edge %0d", done, axi_fall_edge));

      // first access in the first cycle after the reset
      axi_read(sum_address(2, 33, 0), data, response, handshake, done);
      $display("first read after the AXI reset accepted at edge %0d (pin high at edge %0d)", handshake,
               axi_release_edge);
      if (response !== OKAY)
        fail($sformatf("first read after the AXI reset: response %0d", response));
      oldest = maximum(drained_by(handshake), 0);
      newest = drainable_by(done);
      for (int j = oldest; j <= newest; j++)
        if (closed[j].sum[2][33][31:0] == data)
          matched = 1;
      if (!matched)
        fail($sformatf("first read after the AXI reset returned %08h, expected%s", data,
                       sum_expectation(2, 33, oldest, newest)));
      for (int j = oldest; j <= newest; j++)
        if (closed[j].sum[1][9][31:0] == data && closed[j].sum[2][33][31:0] != data)
          fail("first read after the AXI reset returned the data of the cancelled read");

      expect_register(CTRL, 32'h3);
      expect_register(WINDOW, 32'd10);
      expect_register(SHIFT, 32'h0007_0709);
      expect_register(LOOP_EN, 32'h7);

      // the interrupt comes back once the slave leaves a second reset
      wait_irq(2, close_two + 1100);
      wait_cycles(20);
      assert_axi_reset(20);
      irq_back = NEVER;

      // watch irq from the release on, while the first read goes ahead
      fork
        for (int k = 0; k < 40 && irq_back == NEVER; k++) begin
          if (bus.irq === 1'b1)
            irq_back = bus.cycle;
          @(posedge bus.clk);
        end
        expect_register(sum_address(0, 3, 1), 32'h0);
      join
      $display("irq high again at edge %0d after the AXI reset ended at edge %0d", irq_back, axi_release_edge);
      if (irq_back > axi_release_edge + 12)
        fail($sformatf("irq did not follow STATUS.WINDOW_DONE after the AXI reset (pin high at edge %0d)",
                       axi_release_edge));
      clear_window_done();

      wait_closed(3);
      wait_drained(2);
      check_sums(closed[2].close_edge + 900, 40);
      wait_closed(4);
      wait_drained(3);
      check_sums(closed[3].close_edge + 900, 40);
      quiesce();
    endtask

    task test_enable();
      int close_a;
      int close_d;
      logic [31:0] status;
      watchdog_limit = 30000;

      configure(10, 9, 7, 7, 7);
      enable_held(32'h1);
      traffic_per_mille = 1000;

      // cleared and set again during the drain of the first window
      wait_closed(1);
      close_a = closed[0].close_edge;
      wait_until(close_a + 40);
      write_register(CTRL, 32'h0);
      wait_until(close_a + 100);
      write_register(CTRL, 32'h1);
      wait_until(close_a + 150);
      read_register(STATUS, status);
      if (!status[9])
        fail($sformatf("STATUS.DRAIN_BUSY is 0 at %0d cycles after a window closed", bus.cycle - close_a));
      wait_drained(0);
      check_sums(close_a + 1000, 64, 1);

      // cleared in mid-window, so the open window is abandoned
      wait_until(close_a + 600);
      write_register(CTRL, 32'h0);
      wait_cycles(1500);
      poll_windows();
      if (closed.size() != 1)
        fail($sformatf("%0d windows closed, expected 1", closed.size()));

      // set under traffic; the window's first beat comes from WIN_FIRST_BEAT
      write_register(CTRL, 32'h1);
      wait_closed(2);
      wait_drained(1);
      close_d = closed[1].close_edge;

      // cleared and set again during the walk
      wait_until(close_d + 400);
      write_register(CTRL, 32'h0);
      wait_until(close_d + 450);
      write_register(CTRL, 32'h1);
      check_sums(close_d + 1000, 64, 1);
      wait_closed(3);
      wait_drained(2);
      check_sums(closed[2].close_edge + 900, 64, 1);
      quiesce();
      expect_register(WIN_COUNT, 32'd3);
      if (!closed[1].fresh || !closed[2].fresh)
        fail("bench: the windows after a re-enable are not fresh");
    endtask

    task test_config();
      int close_one;
      watchdog_limit = 30000;

      configure(10, 9, 7, 7, 7);
      enable_held(32'h1);
      beat_budget = 4 * 1024 + 1;
      traffic_per_mille = 1000;

      // mid-window: the next window takes W 11 and the new loops
      wait_beats(400);
      write_register(WINDOW, 32'd11);
      expect_register(WINDOW, 32'd11);
      write_register(SHIFT, 32'h0005_0806);
      expect_register(SHIFT, 32'h0005_0806);
      write_register(LOOP_EN, 32'h5);
      expect_register(LOOP_EN, 32'h5);

      // mid-walk of the first window, which keeps its own copies
      wait_closed(1);
      close_one = closed[0].close_edge;
      wait_drained(0);
      wait_until(close_one + drain_max + 40);
      write_register(SHIFT, 32'h0009_0608);
      write_register(LOOP_EN, 32'h3);
      write_register(WINDOW, 32'd10);
      expect_register(SHIFT, 32'h0009_0608);
      check_sums(close_one + 1000, 48, 1);

      wait_closed(2);
      wait_drained(1);
      if (closed[1].size_log2 != 11)
        fail("bench: the second window is not 2^11 beats");
      check_sums(closed[1].close_edge + 900, 64, 1);
      wait_closed(3);
      wait_drained(2);
      check_sums(closed[2].close_edge + 900, 64, 1);
      quiesce();

      // clamping and reserved bits
      write_register(WINDOW, 32'd3);
      expect_register(WINDOW, 32'd10);
      write_register(WINDOW, 32'd9);
      expect_register(WINDOW, 32'd10);
      write_register(WINDOW, 32'd25);
      expect_register(WINDOW, 32'd24);
      write_register(WINDOW, 32'd31);
      expect_register(WINDOW, 32'd24);
      write_register(WINDOW, 32'hffff_fff5);
      expect_register(WINDOW, 32'd21);
      write_register(WINDOW, 32'd10);
      expect_register(WINDOW, 32'd10);
      write_register(SHIFT, 32'hffff_ffff);
      expect_register(SHIFT, 32'h002f_2f2f);
      write_register(SHIFT, 32'h0030_0a2f);
      expect_register(SHIFT, 32'h002f_0a2f);
      write_register(SHIFT, 32'h000c_0c0a);
      expect_register(SHIFT, 32'h000c_0c0a);
      write_register(LOOP_EN, 32'hffff_fff8);
      expect_register(LOOP_EN, 32'h0);
      write_register(CTRL, 32'hffff_fffc);
      expect_register(CTRL, 32'h0);
      expect_register(ID, {24'hadcc01, 8'(lags)});
      expect_register(CMD, 32'h0);
      expect_register(STATUS, 32'h0, 32'hffff_f0f8);

      // address decoding
      expect_register(16'h0012, 32'd10);
      expect_register(16'h0030, 32'h0, '1, SLVERR);
      expect_register(16'h0ffc, 32'h0, '1, SLVERR);
      expect_register(16'h100c, 32'h0, '1, SLVERR);
      expect_register(16'h13fc, 32'h0, '1, SLVERR);
      expect_register(16'h1400, 32'h0, '1, SLVERR);
      expect_register(16'h2000, 32'h0, '1, SLVERR);
      expect_register(sum_address(3 + lags, 0, 0), 32'h0, '1, SLVERR);
      expect_register(16'h7ffc, 32'h0, '1, SLVERR);
      expect_register(16'hc000, 32'h0, '1, SLVERR);
      expect_register(16'hfffc, 32'h0, '1, SLVERR);
      write_register(ID, 32'h1, SLVERR);
      write_register(WIN_COUNT, 32'h1, SLVERR);
      write_register(BEAT_COUNT, 32'h1, SLVERR);
      write_register(WIN_INFO, 32'h1, SLVERR);
      write_register(WIN_FIRST_BEAT, 32'h1, SLVERR);
      write_register(CAPTURE_BEAT, 32'h1, SLVERR);
      write_register(16'h0030, 32'h1, SLVERR);
      write_register(16'h100c, 32'h1, SLVERR);
      write_register(sum_address(0, 0, 0), 32'h1, SLVERR);
      write_register(capture_address(0, 0, 0), 32'h1, SLVERR);
      write_register(16'h2000, 32'h1, SLVERR);
      expect_register(WINDOW, 32'd10);

      // codes take their own field and read sign-extended, whatever the byte strobes and low address bits
      write_register(code_address(6) + 16'h3, 32'hffff_ff40);
      expect_register(code_address(6), 32'hffff_ffc0);
      write_register(code_address(10) + 16'h1, 32'h0000_007f);
      expect_register(code_address(10), 32'hffff_ffff);
      write_register(code_address(14), 32'h0000_0020);
      expect_register(code_address(14), 32'hffff_ffe0);
      write_register(code_address(19), 32'h0000_005f);
      expect_register(code_address(19), 32'h0000_001f);
      write_register(code_address(21), 32'h0000_0040);
      expect_register(code_address(21), 32'hffff_ffc0);

      write_and_read_together();
      wait_cycles(64);
      match_events(bus.cycle);
      if (!matcher.failed && !matcher.complete(bus.cycle))
        fail($sformatf("trim port: %s", matcher.failure));
      check_codes();
    endtask

    // a write and a read offered in one cycle: the write goes first
    task write_and_read_together();
      int write_edge = -1;
      int read_edge = -1;
      int write_done = -1;
      int read_done = -1;
      int waited = 0;
      logic [31:0] data;
      bus.s_axi_awaddr <= WINDOW;
      bus.s_axi_wdata <= 32'd12;
      bus.s_axi_awvalid <= 1;
      bus.s_axi_wvalid <= 1;
      bus.s_axi_araddr <= WINDOW;
      bus.s_axi_arvalid <= 1;
      while ((write_done < 0 || read_done < 0) && waited < 200) begin
        @(posedge bus.axi_clk);
        waited++;
        if (bus.s_axi_awvalid && bus.s_axi_awready && bus.s_axi_wready) begin
          write_edge = bus.cycle;
          bus.s_axi_awvalid <= 0;
          bus.s_axi_wvalid <= 0;
          note_write_handshake(WINDOW, 32'd12, bus.cycle);
        end
        if (bus.s_axi_arvalid && bus.s_axi_arready) begin
          read_edge = bus.cycle;
          bus.s_axi_arvalid <= 0;
        end
        if (bus.s_axi_bvalid && bus.s_axi_bready) begin
          write_done = bus.cycle;
          note_write_response(WINDOW, 32'd12, bus.cycle);
        end
        if (bus.s_axi_rvalid && bus.s_axi_rready) begin
          read_done = bus.cycle;
          data = bus.s_axi_rdata;
        end
      end
      if (write_edge < 0 || read_edge < 0 || read_edge < write_edge)
        fail($sformatf("write and read offered together: write taken at edge %0d, read at edge %0d",
                       write_edge, read_edge));
      else if (read_done < 0 || data !== 32'd12)
        fail($sformatf("the read offered with a write of WINDOW returned %08h", data));
      write_register(WINDOW, 32'd10);
    endtask

    // AXI writes timed against the walk's own writes, so some fall on the code being updated
    task test_collide();
      int close;
      int sent;
      int target;
      int value;
      int offset;
      trim_state final_state;
      watchdog_limit = 40000;

      channel.closed_loop = 0;
      configure(10, 9, 7, 7, 7);
      enable_held(32'h1);
      traffic_per_mille = 1000;

      for (int j = 0; j < 5; j++) begin
        wait_closed(j + 1);
        close = closed[j].close_edge;
        while (last_trim_edge <= close + drain_min && bus.cycle < close + drain_max + 300)
          @(posedge bus.clk);
        sent = 0;
        offset = 0;

        // a request while the walk runs waits for it
        if (j == 2)
          write_register(CMD, 32'h2);

        while (sent < 24 && bus.cycle < close + drain_max + WALK_SPAN + 64) begin
          window_record record = closed[j];
          target = last_trim_position + 1 + (offset + 3 * j) % 9;
          if (sent % 6 == 5)
            target = last_trim_position - 4;
          if (sent % 6 == 4)
            target = last_trim_position + 30;
          offset++;
          if (target < 0 || target >= 192) begin
            @(posedge bus.clk);
            continue;
          end
          while (target < 191 && (record.step[target] == 0 || !record.loop_enable[target % 3]))
            target++;
          value = record.step[target] > 0 ? -5 : 5;
          write_register(code_address(target), 32'(value));
          sent++;
        end
        wait_drained(j);
        check_sums(close + 900, 24);

        // a refresh with code writes ahead of it and behind it, and a second request that merges
        if (j == 1) begin
          write_register(CMD, 32'h2);
          while (last_trim_edge < bus.cycle - 4)
            @(posedge bus.clk);
          write_register(code_address(last_trim_position + 12), 32'h3);
          write_register(CMD, 32'h2);
          write_register(code_address(maximum(0, last_trim_position - 6)), 32'hffff_fffd);
          write_register(code_address(minimum(191, last_trim_position + 3)), 32'h2);
          write_register(code_address(minimum(191, last_trim_position + 1)), 32'h1);
        end
      end
      quiesce();
      final_state = matcher.reading[0];
      $display("code writes discarded in favour of AXI writes %0d, AXI writes corrected by the walk %0d",
               final_state.discards, final_state.corrections);
      if (final_state.discards == 0)
        fail("no AXI write met the sequencer's update of the same code");
      if (final_state.corrections == 0)
        fail("no AXI write was corrected later in a walk");
    endtask

    task test_torn();
      logic [31:0] data;
      watchdog_limit = 30000;

      torn_dc = 20;
      configure(10, 9, 7, 7, 0);
      expect_register(sum_address(0, 0, 1), 32'h0);
      enable_held(32'h1);
      traffic_per_mille = 1000;

      wait_closed(1);
      wait_drained(0);
      check_sums(closed[0].close_edge + 600, 24, 1);
      for (int j = 1; j < 5; j++) begin
        // a low word read before the close, its high word after the swap
        wait_beats(1024 * (j + 1) - 40);
        check_sum_across(0, (j * 11) % 64);
        // pairs through the drain
        while (bus.cycle < closed[j].close_edge + drain_max + 60)
          check_sum(j % 2 == 0 ? 0 : 4, (bus.cycle * 7) % 64, 1);
      end
      quiesce();
      $display("sum reads across a swap %0d", straddles);
      if (straddles < 4)
        fail($sformatf("only %0d sum reads crossed a swap with different high words", straddles));
    endtask

    task test_capture();
      logic [31:0] status;
      int first;
      logic [31:0] data;
      logic [1:0] response;
      int handshake;
      int done;
      watchdog_limit = 40000;

      configure(10, 9, 7, 7, 7);
      enable_held(32'h1);
      traffic_per_mille = 1000;

      ready_low_per_mille = 250;

      // first capture at full rate; a read during it waits for its end
      wait_beats(100);
      start_capture();
      read_register(STATUS, status);
      if (!status[8])
        fail("STATUS.CAPTURE_BUSY is 0 during a capture");
      write_register(CMD, 32'h1);
      read_capture_beat();
      first = capture_first;
      axi_read(capture_address(200, 1, 2), data, response, handshake, done);
      if (done < log.accept_edge[capture_first + 255])
        fail($sformatf("a capture read at full rate was served at edge %0d, before the capture ended", done));
      else if (data !== capture_word(log.sample[capture_first + 200], 1, 2))
        fail($sformatf("capture entry 200 read %08h after the capture, expected %08h", data,
                       capture_word(log.sample[capture_first + 200], 1, 2)));
      wait_cycles(16);
      read_register(STATUS, status);
      if (status[8] || !status[2])
        fail($sformatf("STATUS %08h after the capture ended", status));
      expect_register(CAPTURE_BEAT, first);
      write_register(STATUS, 32'h4);
      expect_register(STATUS, 32'h0, 32'h4);

      for (int e = 0; e < 256; e++) begin
        check_capture(e, e % 4, (e / 4) % 4);
        if (poll_due())
          poll_windows();
      end
      for (int e = 0; e < 256; e += 37)
        for (int word = 0; word < 16; word++)
          check_capture(e, word / 4, word % 4);

      // second capture into the same entries, with gaps, read while it runs
      wait_closed(1);
      wait_drained(0);
      check_sums(closed[0].close_edge + 900, 32, 1);
      traffic_per_mille = 360;
      start_capture();
      read_capture_beat();
      for (int k = 0; k < 48 && capture_active; k++)
        check_capture((k * 53) % 256, k % 4, (k / 4) % 4, 1);
      while (capture_active)
        @(posedge bus.clk);
      wait_cycles(16);
      for (int e = 0; e < 256; e += 5)
        check_capture(e, (e / 5) % 4, e % 4);

      // third window at least, so each half of the banks has been written twice
      traffic_per_mille = 1000;
      wait_closed(2);
      wait_drained(1);
      check_sums(closed[1].close_edge + 900, 48, 1);
      wait_closed(3);
      wait_drained(2);
      check_sums(closed[2].close_edge + 900, 48, 1);
      quiesce();
    endtask

    task test_saturate();
      logic [31:0] status;
      int low[3];
      int high[3];
      watchdog_limit = 30000;

      channel.closed_loop = 0;
      expect_register(STATUS, 32'h0, 32'h2);

      // an illegal decision in a beat that does not calibrate
      channel.bad_per_million = 20000;
      traffic_per_mille = 1000;
      wait_beats(64);
      traffic_per_mille = 0;
      wait_cycles(8);
      expect_register(STATUS, 32'h2, 32'h2);
      write_register(STATUS, 32'h2);
      expect_register(STATUS, 32'h0, 32'h2);

      // k = 0 drives every code with an error to a limit
      channel.bad_per_million = 3000;
      configure(10, 0, 0, 0, 7);
      enable_held(32'h1);
      traffic_per_mille = 1000;
      wait_beats(1024 + 300);
      write_register(SHIFT, 32'h002f_2f2f);
      wait_closed(1);
      wait_drained(0);
      check_sums(closed[0].close_edge + 900, 48, 1);

      // the mismatch turns over and k = 0 drives the codes to the other limit
      wait_beats(2 * 1024 + 400);
      write_register(SHIFT, 32'h0);
      wait_beats(3 * 1024 - 200);
      channel.set_sign(-1.0);
      wait_closed(3);
      wait_drained(2);
      check_sums(closed[2].close_edge + 600, 32, 1);

      // large shifts leave the codes alone
      write_register(SHIFT, 32'h0014_2128);
      wait_closed(4);
      wait_drained(3);
      check_sums(closed[3].close_edge + 900, 32, 1);
      wait_closed(5);
      quiesce();
      expect_register(STATUS, 32'h2, 32'h2);

      for (int kind = 0; kind < 3; kind++) begin
        low[kind] = 0;
        high[kind] = 0;
      end
      foreach (port_history[i]) begin
        int kind = port_history[i].position % 3;
        low[kind] = minimum(low[kind], port_history[i].value);
        high[kind] = maximum(high[kind], port_history[i].value);
      end
      for (int kind = 0; kind < 3; kind++)
        if (low[kind] != code_low(kind) || high[kind] != code_high(kind))
          fail($sformatf("codes of kind %0d reached %0d to %0d only", kind, low[kind], high[kind]));
    endtask

    // full-rate beats, after which the traffic stays stopped
    task offer_beats(int count);
      int target = log.count() + count;
      beat_budget = offered_beats + count;
      traffic_per_mille = 1000;
      wait_beats(target);
      wait_cycles(2);
    endtask

    // With the traffic stopped around the write, every beat is known to be on one side of it.
    // The wait covers the four cycles after the response in which the change may still land.
    task control_held(logic [31:0] control);
      write_register(CTRL, control);
      wait_cycles(8);
    endtask

    // a window that closed with the traffic stopped, reported before any further beat
    task check_closed_window(int first, int windows, bit fresh);
      int close;
      int beats = log.count();
      if (closed.size() != windows || closed[windows - 1].first_beat != first) begin
        fail($sformatf("bench: %0d windows predicted, expected %0d with the newest at beat %0d",
                       closed.size(), windows, first));
        return;
      end
      close = closed[windows - 1].close_edge;
      wait_irq(windows, close + 1100);
      if (irq_rises < windows)
        return;
      $display("window at beat %0d closed at edge %0d by beat %0d, interrupt at edge %0d, %0d beats accepted",
               first, close, first + closed[windows - 1].beats(), irq_rise_edge[windows - 1], beats);
      clear_window_done();

      expect_register(WIN_FIRST_BEAT, first);
      expect_register(WIN_INFO, {15'd0, 1'b1, 7'd0, fresh, 3'd0, 5'd10});
      expect_register(WIN_COUNT, windows);
      check_sums(NEVER, 96, 1);
      quiesce();
      expect_register(BEAT_COUNT, beats);
    endtask

    task test_close();
      int first;
      logic [31:0] status;
      watchdog_limit = 40000;

      configure(10, 9, 7, 7, 7);

      // CAL_EN cleared after beat 1024, which opens the next window, and before beat 1025
      control_held(32'h3);
      first = log.count();
      offer_beats(1025);
      control_held(32'h2);
      check_closed_window(first, 1, 1);
      offer_beats(64);

      // traffic stopped after beat 1024 with CAL_EN set, then a second full window
      control_held(32'h3);
      first = log.count();
      offer_beats(1025);
      check_closed_window(first, 2, 1);
      wait_until(closed[1].close_edge + 4000);
      offer_beats(1024);
      control_held(32'h2);
      check_closed_window(first + 1024, 3, 0);
      offer_beats(64);

      // CAL_EN cleared after beat 1023, so beat 1024 does not calibrate
      control_held(32'h3);
      first = log.count();
      offer_beats(1024);
      control_held(32'h2);
      offer_beats(1);
      check_closed_window(first, 4, 1);
      offer_beats(64);

      // CAL_EN cleared after beat 1022: the window is abandoned
      control_held(32'h3);
      offer_beats(1023);
      control_held(32'h2);
      offer_beats(64);
      wait_cycles(1500);
      if (closed.size() != 4)
        fail($sformatf("bench: %0d windows predicted, expected 4", closed.size()));
      if (irq_rises != 4)
        fail($sformatf("%0d interrupts after an abandoned window, expected 4", irq_rises));
      read_register(STATUS, status);
      if (status[0] || status[10:9] != 0)
        fail($sformatf("STATUS %08h after an abandoned window", status));
      expect_register(WIN_FIRST_BEAT, first);
      expect_register(WIN_COUNT, 32'd4);

      quiesce();
      check_interrupts(4);
      require_sums_per_window(4, 96);
      require_every_sum();
    endtask

    // back-to-back capture reads that alternate macro 3 with the other macros
    task capture_pairs(int count, bit during);
      for (int k = 0; k < count && (!during || capture_active); k++) begin
        int entry = (k * 71 + 9) % 256;
        check_capture(entry, 3, k % 4, during);
        check_capture((entry + 1) % 256, k % 3, (k + 1) % 4, during);
        check_capture(entry, 3, (k + 2) % 4, during);
      end
    endtask

    // the capture's first beat, once beats have followed the start
    task capture_first_beat();
      while (capture_response_edge < 0 || log.count() < log.first_at(capture_response_edge + 1) + 4)
        @(posedge bus.clk);
      read_capture_beat();
    endtask

    // the walk's position estimated from its first port write, which the walk's stalls only delay
    task wait_walk(int close, int position);
      int first_edge = NEVER;
      int first_position = 0;
      while (bus.cycle < close + drain_max + WALK_SPAN) begin
        if (first_edge == NEVER && last_trim_edge > close + drain_min) begin
          first_edge = last_trim_edge;
          first_position = last_trim_position;
        end
        if (last_trim_edge > close + drain_min && last_trim_position >= position)
          break;
        if (first_edge != NEVER && first_position + bus.cycle - first_edge >= position)
          break;
        @(posedge bus.clk);
      end
    endtask

    // a write of one of slice 40's codes, with the value that the register holds or another
    task slice_forty_write(int position, bit change);
      int value = port_code[position];
      if (change)
        value = value > 0 ? value - 3 : value + 3;
      write_register(code_address(position), 32'(value));
    endtask

    task test_meet();
      int close;
      int capture_end;
      int refresh_edge;
      bit cancelled;
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] high;
      logic [1:0] response;
      int handshake;
      int done;
      int oldest;
      int newest;
      int matched;
      watchdog_limit = 20000;

      channel.closed_loop = 0;
      configure(10, 9, 7, 7, 7);
      enable_held(32'h1);
      traffic_per_mille = 1000;

      // a capture at full rate, so that every entry holds a known beat
      start_capture();
      capture_first_beat();
      while (capture_active)
        @(posedge bus.clk);
      wait_cycles(16);

      // a capture with gaps, read while it writes and after it ends
      traffic_per_mille = 360;
      start_capture();
      capture_first_beat();
      capture_pairs(16, 1);
      while (capture_active)
        @(posedge bus.clk);
      wait_cycles(16);
      capture_pairs(12, 0);
      write_register(STATUS, 32'h4);

      // a capture read waiting behind a full-rate capture when the AXI reset comes
      traffic_per_mille = 1000;
      wait_closed(2);
      close = closed[1].close_edge;
      wait_until(close + 64);
      start_capture();
      capture_first_beat();
      fork
        begin
          axi_read(capture_address(250, 3, 3), data, response, handshake, done);
          cancelled = axi_aborted;
        end
        begin
          while (bus.cycle < close + 110)
            @(posedge bus.clk);
          assert_axi_reset(20);
        end
      join
      if (!cancelled)
        fail($sformatf("the capture read completed at edge %0d before the AXI reset at edge %0d", done,
                       axi_fall_edge));

      // in the first cycle after the reset, then a bank read that waits past the capture's end
      read_register(STATUS, status);
      $display("STATUS %08h at the first read after the AXI reset (pin high at edge %0d)", status,
               axi_release_edge);
      if (!status[8] || !status[9])
        fail($sformatf("STATUS %08h after an AXI reset during a capture and a drain", status));
      wait_until(close + 280);
      axi_read(sum_address(4, 50, 0), data, response, handshake, done);
      capture_end = log.accept_edge[capture_first + 255];
      $display("sum read from edge %0d to %0d, last captured beat at edge %0d", handshake, done, capture_end);
      if (handshake > capture_end || done < capture_end + CAPTURE_DELAY)
        fail("bench: the sum read did not wait across the end of the capture");
      axi_read(sum_address(4, 50, 1), high, response, handshake, done);
      oldest = maximum(drained_by(handshake), 0);
      newest = drainable_by(done);
      matched = -1;
      for (int j = oldest; j <= newest; j++)
        if (closed[j].sum[4][50] == {high, data})
          matched = j;
      if (matched < 0)
        fail($sformatf("S4[50] read %08h_%08h after the AXI reset, expected%s", high, data,
                       sum_expectation(4, 50, oldest, newest)));
      else
        count_sum(4, 50, matched, oldest == newest);

      // the cancelled read's entry, then the capture's status
      while (capture_active)
        @(posedge bus.clk);
      wait_cycles(16);
      check_capture(250, 3, 3);
      check_capture(3, 0, 0);
      expect_register(STATUS, 32'h4, 32'h104);
      write_register(STATUS, 32'h4);

      // slice 40's codes written ahead of the walk, as it comes to them and after it
      wait_closed(3);
      wait_walk(closed[2].close_edge, 90);
      slice_forty_write(120, 0);
      slice_forty_write(121, 1);
      slice_forty_write(122, 0);
      wait_closed(4);
      wait_walk(closed[3].close_edge, 112);
      slice_forty_write(120, 1);
      slice_forty_write(121, 0);
      slice_forty_write(122, 1);
      wait_closed(5);
      wait_walk(closed[4].close_edge, 114);
      slice_forty_write(122, 0);
      slice_forty_write(120, 0);
      slice_forty_write(121, 1);

      // and as a refresh comes to them
      while (bus.cycle < closed[4].close_edge + drain_max + WALK_SPAN + 16)
        @(posedge bus.clk);
      write_register(CMD, 32'h2);
      refresh_edge = bus.cycle;
      while ((last_trim_edge <= refresh_edge || last_trim_position < 112) && bus.cycle < refresh_edge + REFRESH_SPAN)
        @(posedge bus.clk);
      slice_forty_write(120, 1);
      slice_forty_write(121, 0);
      slice_forty_write(122, 0);
      quiesce();
      $display("slice 40 code writes: %0d walk updates discarded, %0d writes corrected by the walk",
               matcher.reading[0].discards, matcher.reading[0].corrections);
      if (matcher.reading[0].corrections == 0)
        fail("bench: no code write of slice 40 came ahead of the walk");
    endtask
