Bench cases for the head ECO of release 1.1

--- a/tb/mvc_tb_eco_cases.svh
+++ b/tb/mvc_tb_eco_cases.svh
@@ -0,0 +1,389 @@
+// Frame end and restart cases with clipped ring words
+
+    // On the clipped head's raster the core side passes the frame's last column 3,535 ns after the frame start
+    // that the monitor sees. The bursts start 35 to 5 cycles before that, and over most of this span the frame's
+    // last read returns only after the frame end's two scanner passes.
+    localparam int BURST_FIRST_NS = 3500;
+    localparam int BURST_STEP_NS = 2;
+    localparam int BURST_FRAMES = 16;
+    localparam int LINE_END_NS = 3535;
+
+    // The race trials repeat every 500 periods of vclk_uhd (3,367 ns). Each trial then sees the core and video
+    // clocks in one phase at its video reset but the APB clock 7 ns later, so ten trials place the APB access at
+    // every core cycle of a 10 ns window. RACE_LEAD_NS puts the watchdog pulse near the middle of that window.
+    localparam int RACE_PERIOD_NS = 3367;
+    localparam int RACE_LEAD_NS = 890;
+
+    bit watch_stop;
+
+    // Print a case's verdict even past the bench's limit of printed errors, since it names the finding
+    function void case_fail(string message);
+      $display("ERROR: %t: %s", $realtime, message);
+      state.errors++;
+    endfunction
+
+    // Words of a ring's frame
+    function int frame_words(int ring, int layout_number);
+      segment_t segments[$];
+      int words;
+      model.ring_segments(ring, model.layout_numbered(model.ring_owner(ring), layout_number), segments);
+      words = 0;
+      foreach (segments[k]) begin
+        words += segments[k].beats;
+      end
+      return words;
+    endfunction
+
+    // Check at each announcement that the scaler model has sent every ring of the head its whole frame, clipped and
+    // hidden words included. The frame end must wait until the rings are written up to their release positions,
+    // and the scaler array abandons what it has not sent at the announcement.
+    task check_frame_ends(logic [3:0] heads, string name);
+      int seen[4];
+      int layout_number[4];
+      bit counting[4];
+      longint base[16];
+      for (int h = 0; h < 4; h++) begin
+        seen[h] = state.announcements[h];
+        counting[h] = 1'b0;
+      end
+      while (!watch_stop) begin
+        @(negedge bus.core_clk);
+        for (int h = 0; h < 4; h++) begin
+          if (heads[h] && state.announcements[h] != seen[h]) begin
+            for (int r = 0; r < 16; r++) begin
+              if (model.ring_owner(r) == h) begin
+                if (counting[h]) begin
+                  int written;
+                  int expected;
+                  written = int'(state.beats_accepted[r] - base[r]);
+                  expected = frame_words(r, layout_number[h]);
+                  if (written != expected) begin
+                    case_fail($sformatf("%s: head %0d ring %0d frame %0d ended with %0d of its %0d words written",
+                                        name, h, r, seen[h], written, expected));
+                  end
+                end
+                base[r] = state.beats_accepted[r];
+              end
+            end
+            seen[h] = state.announcements[h];
+            layout_number[h] = state.announced_layout[h];
+            counting[h] = 1'b1;
+          end
+        end
+      end
+    endtask
+
+    // Let a ring take the first beat of each frame, the one with the mark, and hold the rest for the burst
+    task hold_after_mark(int head, int ring);
+      int seen;
+      longint taken;
+      seen = state.announcements[head];
+      while (!watch_stop) begin
+        @(negedge bus.core_clk);
+        if (state.announcements[head] != seen) begin
+          seen = state.announcements[head];
+          taken = state.beats_accepted[ring];
+          state.ring_stall[ring] = 1'b0;
+          while (state.beats_accepted[ring] == taken && !watch_stop) begin
+            @(negedge bus.core_clk);
+          end
+          state.ring_stall[ring] = 1'b1;
+        end
+      end
+      state.ring_stall[ring] = 1'b0;
+    endtask
+
+    // Next frame start seen by a head's monitor
+    task wait_frame_start(int head, output realtime seen_at);
+      int done;
+      done = state.frames_done[head];
+      while (state.frames_done[head] == done) begin
+        @(negedge bus.core_clk);
+      end
+      seen_at = $realtime;
+    endtask
+
+    task wait_announcement(int head);
+      int seen;
+      realtime started;
+      seen = state.announcements[head];
+      started = $realtime;
+      while (state.announcements[head] == seen && $realtime - started < 2.0 * frame_ns(head)) begin
+        @(negedge bus.core_clk);
+      end
+    endtask
+
+    task wait_until(realtime target);
+      if (target > $realtime) begin
+        #(target - $realtime);
+      end
+    endtask
+
+    task stop_chosen_heads(logic [3:0] heads);
+      for (int h = 0; h < 4; h++) begin
+        if (heads[h]) begin
+          disarm(h);
+          apb_write(head_register(h, CONTROL), control_word(h, 1'b0));
+        end
+      end
+      #300;
+    endtask
+
+    // Head 0 shows a window eight times the screen width from column 0 on ring 9. Seven eighths of each line are
+    // clipped and released before the scaler array has sent them, which is more than the ring holds.
+    function void clipped_head();
+      model.raster[0] = short_raster(256, 2, 1'b0);
+      set_window(0, 0, make_window(0, 2048, 0, 2, 0, 9), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
+      if (written[0].valid[1]) begin
+        written[0].windows[1].enable = 1'b0;
+      end
+    endfunction
+
+    // Ring 8, in ring 9's bank, goes to head 1, which hides a window on it under a window on ring 10. No read
+    // waits for ring 8's words, so the scaler array's frame for it can be held and sent as one burst.
+    task bring_up_burst_head();
+      model.ring_alloc = RING_ALLOC_DEFAULT | 32'h0001_0000;
+      apb_write(RING_ALLOC, model.ring_alloc);
+      model.raster[1] = short_raster(256, 2, 1'b0);
+      set_window(1, 0, make_window(0, 128, 0, 2, 1, 10), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
+      set_window(1, 1, make_window(0, 128, 0, 2, 0, 8), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
+      clipped_head();
+      bring_up(4'b0011);
+      wait_frames(4'b0011, 1, 100);
+    endtask
+
+    // Burst to ring 8 on head 0's last line, two cycles later in each frame, with every frame end of both heads
+    // checked and the frame after the last burst shown clean (R25)
+    task clipped_frame_end();
+      int errors;
+      $display("%t: case clipped_frame_end", $realtime);
+      watch_stop = 1'b0;
+      errors = state.errors;
+      fork
+        hold_after_mark(1, 8);
+        check_frame_ends(4'b0011, "clipped_frame_end");
+      join_none
+
+      // Send the first burst in mid-frame, while the checker waits for a frame end to count from
+      for (int k = -1; k < BURST_FRAMES && state.errors == errors; k++) begin
+        realtime frame_time;
+        int delay;
+        wait_frame_start(0, frame_time);
+        delay = k < 0 ? LINE_END_NS / 2 : BURST_FIRST_NS + BURST_STEP_NS * k;
+        wait_until(frame_time + delay);
+        state.ring_stall[8] = 1'b0;
+        if (k >= 0) begin
+          $display("%t: clipped_frame_end: burst to ring 8 %0d ns after the frame start", $realtime, delay);
+        end
+      end
+
+      // Check the frame end after the last burst
+      wait_announcement(0);
+      @(negedge bus.core_clk);
+      watch_stop = 1'b1;
+      wait fork;
+      wait_frames(4'b0011, 1, 100);
+      if (state.errors == errors) begin
+        $display("%t: clipped_frame_end: every ring sent its whole frame before the frame ends after %0d bursts",
+                 $realtime, BURST_FRAMES);
+      end
+    endtask
+
+    task clipped_frame_end_case();
+      bring_up_burst_head();
+      clipped_frame_end();
+      stop_chosen_heads(4'b0011);
+    endtask
+
+    // Watchdog bit of HEAD_STATUS, cleared with a one when set (R28)
+    task check_watchdog_bit(string name, bit expected);
+      logic [31:0] value;
+      apb_read(head_register(0, HEAD_STATUS), value);
+      if (value[3] !== expected) begin
+        state.fail($sformatf("%s: head 0: HEAD_STATUS %h, expected the watchdog bit %0d", name, value, expected));
+      end
+      if (value[3]) begin
+        apb_write(head_register(0, HEAD_STATUS), 32'h8);
+        apb_read(head_register(0, HEAD_STATUS), value);
+        if (value[3]) begin
+          state.fail($sformatf("%s: head 0: HEAD_STATUS %h after writing 1 to the watchdog bit", name, value));
+        end
+      end
+    endtask
+
+    // Recovery within two frames (R26)
+    task expect_clean_again(string name, int errors);
+      expect_recovery(0, name);
+      if (state.errors != errors) begin
+        case_fail($sformatf("%s: head 0 not clean within two frames, %0d errors since the fault", name,
+                            state.errors - errors));
+      end
+    endtask
+
+    // Lost beat on a ring whose lines end in clipped words, so that the frame never ends
+    task clipped_drop_beat(bit status_bit);
+      int applied;
+      int errors;
+      $display("%t: case clipped_drop_beat", $realtime);
+      if (status_bit) begin
+        check_watchdog_bit("clipped_drop_beat", 1'b0);
+      end
+      wait_line(0, state.frame[0], 0, 100);
+      disarm(0);
+      errors = state.errors;
+      applied = state.faults_done;
+      state.drop_beat[9] = 1'b1;
+      wait_fault(applied, "clipped_drop_beat", 50);
+      expect_clean_again("clipped_drop_beat", errors);
+      if (status_bit) begin
+        check_watchdog_bit("clipped_drop_beat", 1'b1);
+      end
+    endtask
+
+    // Video reset alone just after the core side passes the last column, while the clipped words of the line are
+    // still on their way. The reset restarts the head but is no watchdog restart.
+    task clipped_video_reset(bit status_bit);
+      realtime frame_time;
+      int errors;
+      $display("%t: case clipped_video_reset", $realtime);
+      wait_frame_start(0, frame_time);
+      wait_until(frame_time + LINE_END_NS + 40);
+      errors = state.errors;
+      disarm(0);
+      state.video_rst_n = 1'b0;
+      #100;
+      apb_align();
+      state.video_rst_n = 1'b1;
+      $display("%t: clipped_video_reset: video reset 40 ns after the last column", $realtime);
+      expect_clean_again("clipped_video_reset", errors);
+      if (status_bit) begin
+        check_watchdog_bit("clipped_video_reset", 1'b0);
+      end
+    endtask
+
+    // Read of HEAD_STATUS, then a clear of its watchdog bit, at every core cycle around a watchdog pulse. A read
+    // and a write that start on one APB edge reach the head in the same core cycle, so the last offset at which a
+    // read does not show the bit is the one where the clear lands in the pulse's own cycle, and there the bit must
+    // stay set. Head 0 waits on a small raster for a mark that never comes, so each video reset is followed by a
+    // watchdog restart one frame after the first frame start.
+    task watchdog_race();
+      raster_t r;
+      bit seen[10];
+      bit kept[10];
+      realtime start;
+      $display("%t: case watchdog_race", $realtime);
+      stop_chosen_heads(4'b0001);
+      r = model.raster[0];
+      r.h_active = 16;
+      r.h_front = 16;
+      r.h_sync = 16;
+      r.h_back = 16;
+      r.v_active = 4;
+      r.v_front = 1;
+      r.v_sync = 1;
+      r.v_back = 1;
+      model.raster[0] = r;
+      program_raster(0);
+      state.ring_stall[9] = 1'b1;
+      apb_write(head_register(0, CONTROL), control_word(0, 1'b1));
+
+      // Start on a multiple of the period, where the core and video clocks have the phase of every run
+      start = RACE_PERIOD_NS * $ceil(($realtime + 2000.0) / RACE_PERIOD_NS);
+
+      for (int trial = 0; trial < 20; trial++) begin
+        realtime reset_time;
+        realtime access_time;
+        int offset;
+        logic [31:0] value;
+
+        // Restart the head with a video reset
+        reset_time = start + trial * RACE_PERIOD_NS;
+        wait_until(reset_time - 300.25);
+        state.video_rst_n = 1'b0;
+        wait_until(reset_time - 0.25);
+        state.video_rst_n = 1'b1;
+        apb_write(head_register(0, HEAD_STATUS), 32'h8);
+
+        // Take the APB edge within 5 ns of the lead
+        access_time = 5.0 + 10.0 * $ceil((reset_time + RACE_LEAD_NS - 10.0) / 10.0);
+        offset = int'(access_time - reset_time) - RACE_LEAD_NS + 5;
+        wait_until(access_time - 1.0);
+        if (trial < 10) begin
+          apb_read(head_register(0, HEAD_STATUS), value);
+          seen[offset] = value[3];
+        end else begin
+          apb_write(head_register(0, HEAD_STATUS), 32'h8);
+          apb_read(head_register(0, HEAD_STATUS), value);
+          kept[offset] = value[3];
+        end
+      end
+
+      // Check that a clear leaves the bit set exactly where a read does not show it yet
+      for (int offset = 0; offset < 10; offset++) begin
+        $display("%t: watchdog_race: access %0d ns after the reset: read %0d, after the clear %0d", $realtime,
+                 RACE_LEAD_NS - 5 + offset, seen[offset], kept[offset]);
+        if (kept[offset] == seen[offset]) begin
+          case_fail($sformatf("watchdog_race: an access %0d ns after the reset reads watchdog bit %0d, and a clear there leaves %0d",
+                              RACE_LEAD_NS - 5 + offset, seen[offset], kept[offset]));
+        end
+      end
+      for (int offset = 1; offset < 10; offset++) begin
+        if (seen[offset - 1] && !seen[offset]) begin
+          case_fail("watchdog_race: the reads do not place the watchdog pulse at one cycle of the trials");
+        end
+      end
+      if (seen[0] || !seen[9]) begin
+        case_fail("watchdog_race: the accesses do not span the watchdog pulse");
+      end
+    endtask
+
+    // A raster_enable toggle, which also brings the clipped head back after the race
+    task watchdog_toggle();
+      $display("%t: case watchdog_toggle", $realtime);
+      stop_chosen_heads(4'b0001);
+      apb_write(head_register(0, HEAD_STATUS), 32'h8);
+      state.ring_stall[9] = 1'b0;
+      clipped_head();
+      program_raster(0);
+      start_head(0);
+      wait_frames(4'b0001, 2, 100);
+      check_watchdog_bit("watchdog_toggle", 1'b0);
+    endtask
+
+    // Restarts of the clipped head and the watchdog bit (R26, R28)
+    task clipped_restarts();
+      stop_chosen_heads(4'b0001);
+      clipped_head();
+      bring_up(4'b0001);
+      wait_frames(4'b0001, 2, 100);
+      clipped_drop_beat(1'b1);
+      clipped_video_reset(1'b1);
+      watchdog_race();
+      watchdog_toggle();
+    endtask
+
+    // One case alone, named by +case, without the watchdog bit, which release 1.0 lacks
+    task run_case_alone();
+      string name;
+      void'($value$plusargs("case=%s", name));
+      case (name)
+        "clipped_frame_end": begin
+          bring_up_burst_head();
+          clipped_frame_end();
+        end
+        "clipped_drop_beat": begin
+          clipped_head();
+          bring_up(4'b0001);
+          wait_frames(4'b0001, 2, 100);
+          clipped_drop_beat(1'b0);
+        end
+        "clipped_video_reset": begin
+          clipped_head();
+          bring_up(4'b0001);
+          wait_frames(4'b0001, 2, 100);
+          clipped_video_reset(1'b0);
+        end
+        default: state.fail($sformatf("unknown case %s", name));
+      endcase
+      check_status(1'b1);
+    endtask
--- a/tb/mvc_tb_tests.svh
+++ b/tb/mvc_tb_tests.svh
@@ -1463,6 +1463,7 @@
 
     // Commits in mid-frame and in the wait after a restart, on head 0 with a small window on ring 0
     task test_commit();
+      clipped_frame_end_case();
       state.late_ready = 1'b1;
       small_window_head(0);
       bring_up(4'b0001);
@@ -1479,6 +1480,7 @@
     task stream_fault(string name);
       int applied;
       $display("%t: case %s", $realtime, name);
+      check_watchdog_bit(name, 1'b0);
       wait_line(0, state.frame[0], 2, 100);
       disarm(0);
       applied = state.faults_done;
@@ -1489,6 +1491,7 @@
       endcase
       wait_fault(applied, name, 50);
       expect_recovery(0, name);
+      check_watchdog_bit(name, 1'b1);
     endtask
 
     task test_faults();
@@ -1498,6 +1501,7 @@
       stream_fault("drop_mark");
       stream_fault("drop_beat");
       stream_fault("short_frame");
+      clipped_restarts();
     endtask
 
     // Restart head 0 at line 3, while ring 0 holds the unread mark of the frame being shown, and check the frame after (R22)
@@ -1624,6 +1628,10 @@
     endtask
 
     task run_test(string test);
+      if ($test$plusargs("case=")) begin
+        run_case_alone();
+        return;
+      end
       case (test)
         "workload": test_workload(1'b0);
         "throughput": test_workload(1'b1);
@@ -1641,3 +1649,5 @@
       endcase
       check_status(test == "throughput" || test == "faults" || test == "marks");
     endtask
+
+    `include "mvc_tb_eco_cases.svh"
