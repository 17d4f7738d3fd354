// Frame end and restart cases with clipped ring words

    // On the clipped head's raster the core side passes the frame's last column 3,535 ns after the frame start
    // that the monitor sees. The bursts start 35 to 5 cycles before that, and over most of this span the frame's
    // last read returns only after the frame end's two scanner passes.
    localparam int BURST_FIRST_NS = 3500;
    localparam int BURST_STEP_NS = 2;
    localparam int BURST_FRAMES = 16;
    localparam int LINE_END_NS = 3535;

    // The race trials repeat every 500 periods of vclk_uhd (3,367 ns). Each trial then sees the core and video
    // clocks in one phase at its video reset but the APB clock 7 ns later, so ten trials place the APB access at
    // every core cycle of a 10 ns window. RACE_LEAD_NS puts the watchdog pulse near the middle of that window.
    localparam int RACE_PERIOD_NS = 3367;
    localparam int RACE_LEAD_NS = 890;

    // Video clock periods
    localparam real UHD_CLOCK_NS = 6.734;
    localparam real HD_CLOCK_NS = 13.468;

    bit watch_stop;
    int case_failures;

    // Print a case's verdict even past the bench's limit of printed errors, since it names the finding
    function void case_fail(string message);
      $display("ERROR: %t: %s", $realtime, message);
      state.errors++;
      case_failures++;
    endfunction

    // Errors of the monitors and checkers, without the cases' own verdicts
    function int bench_errors();
      return state.errors - case_failures;
    endfunction

    // Words of a ring's frame up to the last one that its head reads, which is the word of the last column below
    // h_active that a window on the ring wins
    function int words_read(int ring, int layout_number);
      int head;
      int columns;
      int offset;
      int needed;
      int line;
      mvc_layout layout;
      segment_t segments[$];
      head = model.ring_owner(ring);
      columns = model.raster[head].h_active;
      layout = model.layout_numbered(head, layout_number);
      model.ring_segments(ring, layout, segments);
      line = -1;
      offset = 0;
      needed = 0;
      foreach (segments[k]) begin
        window_t w;
        int last;
        if (segments[k].line != line) begin
          line = segments[k].line;
          line_winners(layout, line, columns);
        end
        w = layout.windows[segments[k].index];
        last = w.x0 + w.width < columns ? w.x0 + w.width : columns;
        for (int c = last - 1; c >= w.x0; c--) begin
          if (column_winner[c] == segments[k].index) begin
            if (offset + (c - w.x0) / 4 + 1 > needed) begin
              needed = offset + (c - w.x0) / 4 + 1;
            end
            break;
          end
        end
        offset += segments[k].beats;
      end
      return needed;
    endfunction

    // Window that wins each column of a line, or -1
    int column_winner[MAX_COLUMNS];

    function void line_winners(mvc_layout layout, int line, int columns);
      int kept[$];
      model.kept_windows(layout, line, kept);
      for (int c = 0; c < columns; c++) begin
        column_winner[c] = -1;
      end
      foreach (kept[k]) begin
        window_t w;
        w = layout.windows[kept[k]];
        for (int c = w.x0; c < w.x0 + w.width && c < columns; c++) begin
          if (model.wins(layout, kept[k], column_winner[c])) begin
            column_winner[c] = kept[k];
          end
        end
      end
    endfunction

    // Check at each announcement that the scaler model has sent every ring of the head the words that the head reads
    // of the frame before. Clipped and hidden words past the last of them may still be missing, since the frame end
    // does not wait for them and the scaler array abandons them at the announcement.
    task check_read_words(logic [3:0] heads, string name);
      int seen[4];
      int layout_number[4];
      bit counting[4];
      longint base[16];
      for (int h = 0; h < 4; h++) begin
        seen[h] = state.announcements[h];
        counting[h] = 1'b0;
      end
      while (!watch_stop) begin
        @(negedge bus.core_clk);
        for (int h = 0; h < 4; h++) begin
          if (heads[h] && state.announcements[h] != seen[h]) begin
            for (int r = 0; r < 16; r++) begin
              if (model.ring_owner(r) == h) begin
                if (counting[h]) begin
                  int written;
                  int needed;
                  written = int'(state.beats_accepted[r] - base[r]);
                  needed = words_read(r, layout_number[h]);
                  if (written < needed) begin
                    case_fail($sformatf("%s: head %0d ring %0d frame %0d announced with %0d of the %0d words that it reads written",
                                        name, h, r, seen[h], written, needed));
                  end
                end
                base[r] = state.beats_accepted[r];
              end
            end
            seen[h] = state.announcements[h];
            layout_number[h] = state.announced_layout[h];
            counting[h] = 1'b1;
          end
        end
      end
    endtask

    // Frame period and least announcement lead (V_FRONT x H_TOTAL pixel periods) of a head, from its registers
    real watch_period[4];
    real watch_least_lead[4];

    task raster_figures(int head);
      logic [31:0] value[9];
      real pixel;
      int total;
      int lines;
      int front;
      for (int n = CONTROL; n <= V_BACK; n++) begin
        apb_read(head_register(head, n), value[n]);
      end
      pixel = value[CONTROL][1] ? HD_CLOCK_NS / 2.0 : UHD_CLOCK_NS / 4.0;
      total = value[H_ACTIVE] + value[H_FRONT] + value[H_SYNC] + value[H_BACK];
      lines = value[V_ACTIVE] + value[V_FRONT] + value[V_SYNC] + value[V_BACK];
      front = value[V_FRONT];
      watch_least_lead[head] = pixel * total * front;
      watch_period[head] = pixel * total * lines;
    endtask

    // Figures of each head's frame watch
    int watched_starts[4];
    int watched_restarts[4];
    int watched_silent[4];
    realtime watched_first[4];
    realtime watched_last[4];
    realtime least_lead_seen[4];
    realtime most_lead_seen[4];

    // Watch a head's frame starts at its video port from the next one on, or from the latest with from_latest, for
    // some frame times, or until watch_stop when the count is 0. Every restart takes the raster back to its first
    // front-porch line, so a frame start that does not follow the one before by exactly the frame period marks a
    // restart. An announcement in such a cut interval is the restart exit's and is not timed. Every other
    // announcement follows a frame end and must lead the next frame start by V_FRONT x H_TOTAL pixel periods.
    // Restarts and frames without an announcement fail past the number of restarts allowed.
    task watch_frames(int head, string name, int frame_times, int restarts, bit from_latest);
      realtime announced[$];
      realtime period;
      realtime last_start;
      int seen;
      int rises;
      period = watch_period[head];
      watched_starts[head] = 0;
      watched_restarts[head] = 0;
      watched_silent[head] = 0;
      least_lead_seen[head] = 0;
      most_lead_seen[head] = 0;

      // Start at the next frame start, or at the latest
      rises = state.vs_rises[head];
      last_start = $realtime;
      while (state.vs_rises[head] == rises && !from_latest) begin
        @(negedge bus.core_clk);
        if ($realtime - last_start > 2.0 * period) begin
          case_fail($sformatf("%s: head %0d: no frame start within two frame periods (%.1f ns)", name, head, 2.0 * period));
          return;
        end
      end
      rises = state.vs_rises[head];
      last_start = state.vs_rise[head];
      watched_first[head] = last_start;
      watched_last[head] = last_start;
      seen = state.announcements[head];

      forever begin
        @(negedge bus.core_clk);
        if (state.announcements[head] != seen) begin
          seen = state.announcements[head];
          announced.push_back(state.announced_time[head]);
        end

        // Judge the interval that a frame start closes
        if (state.vs_rises[head] != rises) begin
          realtime start;
          realtime interval;
          int count;
          rises = state.vs_rises[head];
          start = state.vs_rise[head];
          interval = start - last_start;
          watched_starts[head]++;
          count = 0;
          while (announced.size() > 0 && announced[0] <= start) begin
            realtime lead;
            lead = start - announced.pop_front();
            count++;
            if (interval > period - 0.5 && interval < period + 0.5) begin
              if (least_lead_seen[head] == 0 || lead < least_lead_seen[head]) begin
                least_lead_seen[head] = lead;
              end
              if (lead > most_lead_seen[head]) begin
                most_lead_seen[head] = lead;
              end
              $display("%t: %s: head %0d announced %.1f ns before frame start %0d", $realtime, name, head, lead,
                       watched_starts[head]);
              if (lead < watch_least_lead[head]) begin
                case_fail($sformatf("%s: head %0d announced %.1f ns before frame start %0d, under V_FRONT x H_TOTAL pixel periods (%.1f ns)",
                                    name, head, lead, watched_starts[head], watch_least_lead[head]));
              end
            end
          end
          if (interval < period - 0.5 || interval > period + 0.5) begin
            string message;
            watched_restarts[head]++;
            message = $sformatf("%s: head %0d frame start %0d came %.1f ns after the one before, not one frame period (%.1f ns) after, so the head restarted",
                                name, head, watched_starts[head], interval, period);
            if (watched_restarts[head] > restarts) begin
              case_fail(message);
            end else begin
              $display("%t: %s", $realtime, message);
            end
          end else if (count == 0) begin
            string message;
            watched_silent[head]++;
            message = $sformatf("%s: head %0d did not announce in the frame before frame start %0d", name, head,
                                watched_starts[head]);
            if (watched_silent[head] > restarts) begin
              case_fail(message);
            end else begin
              $display("%t: %s", $realtime, message);
            end
          end else if (count > 1) begin
            case_fail($sformatf("%s: head %0d announced %0d times in the frame before frame start %0d", name, head, count,
                                watched_starts[head]));
          end
          last_start = start;
          watched_last[head] = start;
        end

        if (frame_times > 0 ? $realtime - watched_first[head] > frame_times * period + 2.0 : watch_stop) begin
          break;
        end
        if ($realtime - last_start > 1.5 * period) begin
          case_fail($sformatf("%s: head %0d: no frame start within %.1f ns of the one before", name, head, 1.5 * period));
          break;
        end
      end
    endtask

    // Restarts and frames without an announcement against those expected, and the leads measured
    task report_watch(int head, string name, int restarts);
      real frame_times;
      frame_times = (watched_last[head] - watched_first[head]) / watch_period[head];
      if (most_lead_seen[head] > 0) begin
        $display("%t: %s: head %0d: %0d frame starts and %0d restarts in %.1f frame times, announcement leads %.1f to %.1f ns, at least %.1f ns due",
                 $realtime, name, head, watched_starts[head], watched_restarts[head], frame_times, least_lead_seen[head],
                 most_lead_seen[head], watch_least_lead[head]);
      end else begin
        $display("%t: %s: head %0d: %0d frame starts and %0d restarts in %.1f frame times, no announcement timed", $realtime,
                 name, head, watched_starts[head], watched_restarts[head], frame_times);
      end
      if (watched_restarts[head] != restarts) begin
        case_fail($sformatf("%s: head %0d restarted %s in %.1f frame times, expected %0d", name, head,
                            watched_restarts[head] == 1 ? "once" : $sformatf("%0d times", watched_restarts[head]),
                            frame_times, restarts));
      end
      if (watched_silent[head] > restarts) begin
        case_fail($sformatf("%s: head %0d did not announce in %0d of %0d frames", name, head, watched_silent[head],
                            watched_starts[head]));
      end
    endtask

    // Running with no watchdog restart recorded in HEAD_STATUS
    task check_running(int head, string name);
      logic [31:0] value;
      apb_read(head_register(head, HEAD_STATUS), value);
      if (value[3] || !value[1]) begin
        case_fail($sformatf("%s: head %0d: HEAD_STATUS %h, expected running and no watchdog restart", name, head, value));
      end
    endtask

    // Let a ring take the first beat of each frame, the one with the mark, and hold the rest for the burst
    task hold_after_mark(int head, int ring);
      int seen;
      longint taken;
      seen = state.announcements[head];
      while (!watch_stop) begin
        @(negedge bus.core_clk);
        if (state.announcements[head] != seen) begin
          seen = state.announcements[head];
          taken = state.beats_accepted[ring];
          state.ring_stall[ring] = 1'b0;
          while (state.beats_accepted[ring] == taken && !watch_stop) begin
            @(negedge bus.core_clk);
          end
          state.ring_stall[ring] = 1'b1;
        end
      end
      state.ring_stall[ring] = 1'b0;
    endtask

    // Next frame start seen by a head's monitor
    task wait_frame_start(int head, output realtime seen_at);
      int done;
      done = state.frames_done[head];
      while (state.frames_done[head] == done) begin
        @(negedge bus.core_clk);
      end
      seen_at = $realtime;
    endtask

    task wait_announcement(int head);
      int seen;
      realtime started;
      seen = state.announcements[head];
      started = $realtime;
      while (state.announcements[head] == seen && $realtime - started < 2.0 * frame_ns(head)) begin
        @(negedge bus.core_clk);
      end
    endtask

    task wait_until(realtime target);
      if (target > $realtime) begin
        #(target - $realtime);
      end
    endtask

    task stop_chosen_heads(logic [3:0] heads);
      for (int h = 0; h < 4; h++) begin
        if (heads[h]) begin
          disarm(h);
          apb_write(head_register(h, CONTROL), control_word(h, 1'b0));
        end
      end
      #300;
    endtask

    // Head 0 shows a window eight times the screen width from column 0 on ring 9. Seven eighths of each line are
    // clipped and released before the scaler array has sent them, which is more than the ring holds.
    function void clipped_head();
      model.raster[0] = short_raster(256, 2, 1'b0);
      set_window(0, 0, make_window(0, 2048, 0, 2, 0, 9), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      if (written[0].valid[1]) begin
        written[0].windows[1].enable = 1'b0;
      end
    endfunction

    // Ring 8, in ring 9's bank, goes to head 1, which hides a window on it under a window on ring 10. No read
    // waits for ring 8's words, so the scaler array's frame for it can be held and sent as one burst.
    task bring_up_burst_head();
      model.ring_alloc = RING_ALLOC_DEFAULT | 32'h0001_0000;
      apb_write(RING_ALLOC, model.ring_alloc);
      model.raster[1] = short_raster(256, 2, 1'b0);
      set_window(1, 0, make_window(0, 128, 0, 2, 1, 10), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      set_window(1, 1, make_window(0, 128, 0, 2, 0, 8), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      clipped_head();
      bring_up(4'b0011);
      wait_frames(4'b0011, 1, 100);
    endtask

    // Burst to ring 8 on head 0's last line, two cycles later in each frame. A late last read must not leave a
    // release position that the next frame's mark lands behind, so neither head may restart, every announcement
    // must lead its frame start, and the video of both heads must stay clean to the frame after the last burst (R25).
    task clipped_frame_end();
      int errors;
      int failures;
      int started_errors;
      $display("%t: case clipped_frame_end", $realtime);
      raster_figures(0);
      raster_figures(1);
      watch_stop = 1'b0;
      errors = bench_errors();
      failures = case_failures;
      started_errors = state.errors;
      fork
        hold_after_mark(1, 8);
        check_read_words(4'b0011, "clipped_frame_end");
        watch_frames(0, "clipped_frame_end", 0, 0, 1'b0);
        watch_frames(1, "clipped_frame_end", 0, 0, 1'b0);
      join_none

      // Send the first burst in mid-frame, while the checker waits for a frame end to count from
      for (int k = -1; k < BURST_FRAMES && state.errors == started_errors; k++) begin
        realtime frame_time;
        int delay;
        wait_frame_start(0, frame_time);
        delay = k < 0 ? LINE_END_NS / 2 : BURST_FIRST_NS + BURST_STEP_NS * k;
        wait_until(frame_time + delay);
        state.ring_stall[8] = 1'b0;
        if (k >= 0) begin
          $display("%t: clipped_frame_end: burst to ring 8 %0d ns after the frame start", $realtime, delay);
        end
      end

      // Check the frame end after the last burst
      wait_announcement(0);
      @(negedge bus.core_clk);
      watch_stop = 1'b1;
      wait fork;
      wait_frames(4'b0011, 1, 100);
      for (int h = 0; h < 2; h++) begin
        report_watch(h, "clipped_frame_end", 0);
        check_running(h, "clipped_frame_end");
      end
      if (bench_errors() != errors) begin
        case_fail($sformatf("clipped_frame_end: %0d errors in the video or announcements of heads 0 and 1 over %0d bursts",
                            bench_errors() - errors, BURST_FRAMES));
      end
      if (case_failures == failures) begin
        $display("%t: clipped_frame_end: no restart and clean video on both heads over %0d bursts", $realtime,
                 BURST_FRAMES);
      end
    endtask

    task clipped_frame_end_case();
      bring_up_burst_head();
      clipped_frame_end();
      stop_chosen_heads(4'b0011);
    endtask

    // Watchdog bit of HEAD_STATUS, cleared with a one when set (R28)
    task check_watchdog_bit(string name, bit expected);
      logic [31:0] value;
      apb_read(head_register(0, HEAD_STATUS), value);
      if (value[3] !== expected) begin
        state.fail($sformatf("%s: head 0: HEAD_STATUS %h, expected the watchdog bit %0d", name, value, expected));
      end
      if (value[3]) begin
        apb_write(head_register(0, HEAD_STATUS), 32'h8);
        apb_read(head_register(0, HEAD_STATUS), value);
        if (value[3]) begin
          state.fail($sformatf("%s: head 0: HEAD_STATUS %h after writing 1 to the watchdog bit", name, value));
        end
      end
    endtask

    // Recovery within two frames (R26)
    task expect_clean_again(string name, int errors);
      expect_recovery(0, name);
      if (bench_errors() != errors) begin
        case_fail($sformatf("%s: head 0 not clean within two frames, %0d errors since the fault", name,
                            bench_errors() - errors));
      end
    endtask

    // Fault on the clipped ring 9 of head 0 in the frame on show, with the frames watched from its start
    task clipped_fault(string name, int restarts);
      int applied;
      int errors;
      raster_figures(0);
      wait_line(0, state.frame[0], 0, 100);
      disarm(0);
      errors = bench_errors();
      applied = state.faults_done;
      watch_stop = 1'b0;
      fork
        watch_frames(0, name, 0, restarts, 1'b1);
      join_none
      if (name == "clipped_drop_beat") begin
        state.drop_beat[9] = 1'b1;
      end else begin
        state.drop_mark[9] = 1'b1;
      end
      wait_fault(applied, name, 50);
      expect_clean_again(name, errors);
      watch_stop = 1'b1;
      wait fork;
      report_watch(0, name, restarts);
    endtask

    // Lost beat on a ring whose lines end in clipped words. The head reads none of the words that the ring lacks at
    // the frame end, so the frame ends, the next mark lands at the release position and the head keeps running.
    task clipped_drop_beat(bit status_bit);
      $display("%t: case clipped_drop_beat", $realtime);
      if (status_bit) begin
        check_watchdog_bit("clipped_drop_beat", 1'b0);
      end
      clipped_fault("clipped_drop_beat", 0);
      if (status_bit) begin
        check_watchdog_bit("clipped_drop_beat", 1'b0);
      end
    endtask

    // Lost mark on the clipped ring. The walker waits for it, so the watchdog restarts the head once and sets
    // HEAD_STATUS bit 3, and the restart releases the ring up to its write position for the next mark (R26, R28).
    task clipped_drop_mark(bit status_bit);
      $display("%t: case clipped_drop_mark", $realtime);
      if (status_bit) begin
        check_watchdog_bit("clipped_drop_mark", 1'b0);
      end
      clipped_fault("clipped_drop_mark", 1);
      if (status_bit) begin
        check_watchdog_bit("clipped_drop_mark", 1'b1);
      end
    endtask

    // Video reset alone just after the core side passes the last column, while the clipped words of the line are
    // still on their way. The reset restarts the head but is no watchdog restart.
    task clipped_video_reset(bit status_bit);
      realtime frame_time;
      int errors;
      $display("%t: case clipped_video_reset", $realtime);
      wait_frame_start(0, frame_time);
      wait_until(frame_time + LINE_END_NS + 40);
      errors = bench_errors();
      disarm(0);
      state.video_rst_n = 1'b0;
      #100;
      apb_align();
      state.video_rst_n = 1'b1;
      $display("%t: clipped_video_reset: video reset 40 ns after the last column", $realtime);
      expect_clean_again("clipped_video_reset", errors);
      if (status_bit) begin
        check_watchdog_bit("clipped_video_reset", 1'b0);
      end
    endtask

    // Read of HEAD_STATUS, then a clear of its watchdog bit, at every core cycle around a watchdog pulse. A read
    // and a write that start on one APB edge reach the head in the same core cycle, so the last offset at which a
    // read does not show the bit is the one where the clear lands in the pulse's own cycle, and there the bit must
    // stay set. Head 0 waits on a small raster for a mark that never comes, so each video reset is followed by a
    // watchdog restart one frame after the first frame start.
    task watchdog_race();
      raster_t r;
      bit seen[10];
      bit kept[10];
      realtime start;
      $display("%t: case watchdog_race", $realtime);
      stop_chosen_heads(4'b0001);
      r = model.raster[0];
      r.h_active = 16;
      r.h_front = 16;
      r.h_sync = 16;
      r.h_back = 16;
      r.v_active = 4;
      r.v_front = 1;
      r.v_sync = 1;
      r.v_back = 1;
      model.raster[0] = r;
      program_raster(0);
      state.ring_stall[9] = 1'b1;
      apb_write(head_register(0, CONTROL), control_word(0, 1'b1));

      // Start on a multiple of the period, where the core and video clocks have the phase of every run
      start = RACE_PERIOD_NS * $ceil(($realtime + 2000.0) / RACE_PERIOD_NS);

      for (int trial = 0; trial < 20; trial++) begin
        realtime reset_time;
        realtime access_time;
        int offset;
        logic [31:0] value;

        // Restart the head with a video reset
        reset_time = start + trial * RACE_PERIOD_NS;
        wait_until(reset_time - 300.25);
        state.video_rst_n = 1'b0;
        wait_until(reset_time - 0.25);
        state.video_rst_n = 1'b1;
        apb_write(head_register(0, HEAD_STATUS), 32'h8);

        // Take the APB edge within 5 ns of the lead
        access_time = 5.0 + 10.0 * $ceil((reset_time + RACE_LEAD_NS - 10.0) / 10.0);
        offset = int'(access_time - reset_time) - RACE_LEAD_NS + 5;
        wait_until(access_time - 1.0);
        if (trial < 10) begin
          apb_read(head_register(0, HEAD_STATUS), value);
          seen[offset] = value[3];
        end else begin
          apb_write(head_register(0, HEAD_STATUS), 32'h8);
          apb_read(head_register(0, HEAD_STATUS), value);
          kept[offset] = value[3];
        end
      end

      // Check that a clear leaves the bit set exactly where a read does not show it yet
      for (int offset = 0; offset < 10; offset++) begin
        $display("%t: watchdog_race: access %0d ns after the reset: read %0d, after the clear %0d", $realtime,
                 RACE_LEAD_NS - 5 + offset, seen[offset], kept[offset]);
        if (kept[offset] == seen[offset]) begin
          case_fail($sformatf("watchdog_race: an access %0d ns after the reset reads watchdog bit %0d, and a clear there leaves %0d",
                              RACE_LEAD_NS - 5 + offset, seen[offset], kept[offset]));
        end
      end
      for (int offset = 1; offset < 10; offset++) begin
        if (seen[offset - 1] && !seen[offset]) begin
          case_fail("watchdog_race: the reads do not place the watchdog pulse at one cycle of the trials");
        end
      end
      if (seen[0] || !seen[9]) begin
        case_fail("watchdog_race: the accesses do not span the watchdog pulse");
      end
    endtask

    // A raster_enable toggle, which also brings the clipped head back after the race
    task watchdog_toggle();
      $display("%t: case watchdog_toggle", $realtime);
      stop_chosen_heads(4'b0001);
      apb_write(head_register(0, HEAD_STATUS), 32'h8);
      state.ring_stall[9] = 1'b0;
      clipped_head();
      program_raster(0);
      start_head(0);
      wait_frames(4'b0001, 2, 100);
      check_watchdog_bit("watchdog_toggle", 1'b0);
    endtask

    // Restarts of the clipped head and the watchdog bit (R26, R28)
    task clipped_restarts();
      stop_chosen_heads(4'b0001);
      clipped_head();
      bring_up(4'b0001);
      wait_frames(4'b0001, 2, 100);
      clipped_drop_beat(1'b1);
      clipped_drop_mark(1'b1);
      clipped_video_reset(1'b1);
      watchdog_race();
      watchdog_toggle();
    endtask

    // Bring up one head, watch its frames and stop it again
    task watch_clipped_head(int head, string name, int frame_times);
      int errors;
      int failures;
      errors = bench_errors();
      failures = case_failures;
      bring_up(4'(1 << head));
      raster_figures(head);
      watch_frames(head, name, frame_times, 0, 1'b0);
      report_watch(head, name, 0);
      check_running(head, name);
      if (bench_errors() != errors) begin
        case_fail($sformatf("%s: head %0d: %0d errors in its video or announcements over %0d frame times", name, head,
                            bench_errors() - errors, frame_times));
      end
      if (case_failures == failures) begin
        $display("%t: %s: head %0d ran %0d frames with no restart, every announcement in time", $realtime, name, head,
                 frame_times);
      end
      stop_chosen_heads(4'(1 << head));
    endtask

    // Head 1 on the 2160p60 line with three active lines. On the last line a window on ring 3 starts at column
    // 3000 and runs 8,191 pixels, so 1,838 of its 2,048 words lie past h_active.
    task clipped_lead();
      raster_t r;
      $display("%t: case clipped_lead", $realtime);
      r = model.default_raster();
      r.v_active = 3;
      r.v_front = 1;
      r.v_sync = 1;
      r.v_back = 1;
      model.raster[1] = r;
      set_window(1, 0, make_window(0, 3840, 0, 3, 1, 2), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      set_window(1, 1, make_window(3000, 8191, 2, 1, 2, 3), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      watch_clipped_head(1, "clipped_lead", 4);
    endtask

    // Head 2 on the same raster with porches of 4 pixels (H_TOTAL 3,852). Four windows start at h_active on the
    // last line, on rings 5, 12, 13 and 4, which also carries the full-width window, so 8,192 words lie past
    // h_active.
    task clipped_overrun();
      raster_t r;
      int rings[4];
      $display("%t: case clipped_overrun", $realtime);
      r = model.default_raster();
      r.h_front = 4;
      r.h_sync = 4;
      r.h_back = 4;
      r.v_active = 3;
      r.v_front = 1;
      r.v_sync = 1;
      r.v_back = 1;
      model.raster[2] = r;
      rings = '{5, 12, 13, 4};
      set_window(2, 0, make_window(0, 3840, 0, 3, 1, 4), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      for (int k = 0; k < 4; k++) begin
        set_window(2, k + 1, make_window(3840, 8191, 2, 1, 2, rings[k]), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      end
      watch_clipped_head(2, "clipped_overrun", 4);
    endtask

    // Head 3 on a 256-pixel line of the least legal length, h_active + 800 core cycles, with one front-porch line
    // and one window on the last line from column 248, so 2,046 of its 2,048 words lie past h_active
    task clipped_overrun_small();
      raster_t r;
      real core_ns;
      int total;
      $display("%t: case clipped_overrun_small", $realtime);
      core_ns = 1.0;
      void'($value$plusargs("period_ns=%f", core_ns));
      total = 4 * int'($ceil((256 + 800) * core_ns / (UHD_CLOCK_NS / 4.0) / 4.0));
      r = model.default_raster();
      r.h_active = 256;
      r.h_front = 16;
      r.h_sync = 16;
      r.h_back = total - 288;
      r.v_active = 2;
      r.v_front = 1;
      r.v_sync = 1;
      r.v_back = 1;
      model.raster[3] = r;
      set_window(3, 0, make_window(248, 8191, 1, 1, 0, 7), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      watch_clipped_head(3, "clipped_overrun_small", 12);
    endtask

    // Frame ends with many clipped words, one head at a time
    task test_clipped();
      clipped_lead();
      clipped_overrun();
      clipped_overrun_small();
    endtask

    // One case alone, named by +case
    task run_case_alone();
      string name;
      void'($value$plusargs("case=%s", name));
      case (name)
        "clipped_frame_end": begin
          bring_up_burst_head();
          clipped_frame_end();
        end
        "clipped_drop_beat": begin
          clipped_head();
          bring_up(4'b0001);
          wait_frames(4'b0001, 2, 100);
          clipped_drop_beat(1'b1);
        end
        "clipped_drop_mark": begin
          clipped_head();
          bring_up(4'b0001);
          wait_frames(4'b0001, 2, 100);
          clipped_drop_mark(1'b1);
        end
        "clipped_video_reset": begin
          clipped_head();
          bring_up(4'b0001);
          wait_frames(4'b0001, 2, 100);
          clipped_video_reset(1'b1);
        end
        "clipped_lead": clipped_lead();
        "clipped_overrun": clipped_overrun();
        "clipped_overrun_small": clipped_overrun_small();
        default: state.fail($sformatf("unknown case %s", name));
      endcase
      check_status(1'b1);
    endtask
