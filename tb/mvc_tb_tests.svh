// Testbench runs

    int ring_turn;

    // Default rings of the head ring_turn places on, which turn_rings gives to this head
    function int default_ring(int head, int column);
      int owner;
      int rings[4];
      owner = (head + ring_turn) % 4;
      rings = '{2 * owner, 2 * owner + 1, 2 * owner + 8, 2 * owner + 9};
      return rings[column];
    endfunction

    // Hand every head the default rings of the head turn places on, before any head starts. Each turn gives the
    // ingress other pairs of ring and owning head to judge marks for.
    task turn_rings(int turn);
      ring_turn = turn;
      for (int r = 0; r < 16; r++) begin
        model.ring_alloc[2 * r +: 2] = 2'((r % 8 / 2 - turn + 4) % 4);
      end
      apb_write(RING_ALLOC, model.ring_alloc);
      $display("%t: RING_ALLOC %h", $realtime, model.ring_alloc);
    endtask

    function void set_window(int head, int index, window_t window, logic [31:0] attribute);
      written[head].windows[index] = window;
      written[head].valid[index] = 1'b1;
      model.attribute[16 * head + index] = attribute;
    endfunction

    // Four by four mosaic, one ring per mosaic column, with varied overlays
    function void mosaic(int head, bit labels);
      int width;
      int height;
      int alphas[5];
      alphas = '{0, 255, 128, 64, 200};
      width = model.raster[head].h_active / 4;
      height = model.raster[head].v_active / 4;
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          int index;
          int border;
          logic [31:0] attribute;
          index = 4 * row + column;
          border = labels ? (column == 3 ? 1 : 0) : index % 3;
          attribute = make_attribute(alphas[(index + head) % 5], border, (index + head) % 4, labels || index % 4 == 1,
                                     index % 2 == 0, 40 * index + 17 * head);
          set_window(head, index, make_window(width * column, width, height * row, height, (index * 7 + head) % 5,
                                              default_ring(head, column)), attribute);
          model.set_label(head, index, $sformatf("CAM%0d%0d ABBA CD", head, index));
        end
      end
    endfunction

    // Wait for active line 1 or 2 of a frame, so that a commit lands well before the next frame's line 0
    task safe_point(int head, output int frame);
      realtime started;
      started = $realtime;
      forever begin
        @(posedge bus.apb_clk);
        if (state.clean[head] && state.line[head] >= 1 && state.line[head] <= 2) begin
          break;
        end
        if ($realtime - started > 200000.0) begin
          state.fail($sformatf("head %0d did not reach active line 1 within 200 us", head));
          break;
        end
      end
      frame = state.frame[head];
    endtask

    // The commit must have been written before the core side reaches the frame's last lines
    function void check_in_time(int head, int frame);
      if (state.frame[head] != frame || state.line[head] > model.raster[head].v_active - 3) begin
        state.fail($sformatf("bench: commit of head %0d written too late in frame %0d (now frame %0d line %0d)", head, frame,
                             state.frame[head], state.line[head]));
      end
    endfunction

    // Check a line figure against the stated bound, and against the columns that the walker must pass
    function void check_figure(string name, int figure, int columns);
      if (figure > 4096) begin
        state.fail($sformatf("%s %0d is over 4096 core cycles", name, figure));
      end
      if (figure < columns) begin
        state.fail($sformatf("%s %0d is below the %0d columns of the line, so cycles in which the walker moved were subtracted",
                             name, figure, columns));
      end
    endfunction

    // Line figures with the FIFO bypassed. Line 0 of each frame waits for its rings to refill after the announcement,
    // so LINE_CYCLES_MAX is cleared once line 0's figure is in and read after the next announcement, which gives
    // lines 1 and later alone. The read waits 1 us for the last line's figure, which lands a few cycles after the
    // frame end, and must come before line 0 can end, h_active cycles after the announcement.
    task bypass_figures(logic [3:0] heads, int frames, output int later, output int first);
      logic [31:0] value;
      logic [31:0] last;
      bit waiting_first[4];
      int seen[4];
      int measured[4];
      realtime polled[4];
      realtime started;
      later = 0;
      first = 0;
      for (int h = 0; h < 4; h++) begin
        waiting_first[h] = 1'b0;
        seen[h] = state.announcements[h];
        measured[h] = heads[h] ? -1 : frames;
      end
      started = $realtime;
      forever begin
        bit done;
        bit accessed;
        done = 1'b1;
        accessed = 1'b0;
        for (int h = 0; h < 4; h++) begin
          if (measured[h] < frames) begin
            done = 1'b0;
          end
        end
        if (done) begin
          break;
        end
        if ($realtime - started > 200000.0) begin
          state.fail($sformatf("bypass figures: heads %b did not show %0d frames within 200 us", heads, frames));
          break;
        end

        for (int h = 0; h < 4; h++) begin
          realtime since;
          realtime line_ns;
          if (measured[h] >= frames) begin
            continue;
          end
          since = $realtime - state.announced_time[h];
          line_ns = model.raster[h].h_active * 1.0;

          // Lines 1 and later of the frame applied, read after the announcement
          if (!waiting_first[h] && state.announcements[h] != seen[h] && since >= 1000.0) begin
            seen[h] = state.announcements[h];
            if (measured[h] >= 0) begin
              apb_read(head_register(h, LINE_CYCLES_MAX), value);
              $display("%t: head %0d lines 1 and later LINE_CYCLES_MAX %0d", $realtime, h, value);
              if (value == 0) begin
                state.fail($sformatf("head %0d: LINE_CYCLES_MAX is zero after lines 1 and later", h));
              end
              if (int'(value) > later) begin
                later = int'(value);
              end
            end
            measured[h]++;
            if (measured[h] < frames) begin
              apb_write(head_register(h, LINE_CYCLES_MAX), 32'h0);
              waiting_first[h] = 1'b1;
              polled[h] = $realtime;
            end
            if ($realtime - state.announced_time[h] >= line_ns || state.announcements[h] != seen[h]) begin
              state.fail($sformatf("bench: head %0d: figures read %.0f ns after the announcement, too late to keep line 0 apart",
                                   h, $realtime - state.announced_time[h]));
            end
            accessed = 1'b1;

          // Line 0, the first figure after the clear
          end else if (waiting_first[h]) begin
            apb_read(head_register(h, LINE_CYCLES_MAX), value);
            accessed = 1'b1;
            if (value == 0) begin
              polled[h] = $realtime;
              continue;
            end
            apb_read(head_register(h, LINE_CYCLES), last);
            apb_write(head_register(h, LINE_CYCLES_MAX), 32'h0);
            waiting_first[h] = 1'b0;
            $display("%t: head %0d line 0 LINE_CYCLES %0d", $realtime, h, value);
            if (int'(value) > first) begin
              first = int'(value);
            end
            if (last != value) begin
              state.fail($sformatf("head %0d: LINE_CYCLES %0d after line 0, LINE_CYCLES_MAX %0d", h, last, value));
            end
            if (since < line_ns || state.announcements[h] != seen[h]) begin
              state.fail($sformatf("bench: head %0d: a figure %.0f ns after the announcement is not line 0's", h, since));
            end
            if ($realtime - polled[h] > 0.8 * line_ns) begin
              state.fail($sformatf("bench: head %0d: LINE_CYCLES_MAX cleared %.0f ns after line 0's figure, maybe after line 1's",
                                   h, $realtime - polled[h]));
            end
          end
        end
        if (!accessed) begin
          @(posedge bus.apb_clk);
        end
      end
    endtask

    // Sustained workload: one full-screen window on every head
    task test_workload(bit bypass);
      int figure;
      int first;
      for (int h = 0; h < 4; h++) begin
        model.raster[h] = short_raster(3840, 4, 1'b0);
        model.raster[h].fifo_bypass = bypass;
        model.raster[h].background = 30'(32'h0010_0401 * (h + 1));
        set_window(h, 0, make_window(0, 3840, 0, 4, 0, 2 * h), make_attribute(255, 1, h, 1'b0, 1'b1, 128 + 20 * h));
        state.check_data[h] = !bypass;
      end
      bring_up(4'hF);
      for (int h = 0; h < 4; h++) begin
        wait_line(h, 0, 1, 200);
      end

      // Judge lines 1 and later when bypassed, and print line 0 beside them
      if (bypass) begin
        bypass_figures(4'hF, 2, figure, first);
        report_progress(4'hF);
        $display("FIGURE line_cycles %0d", figure);
        $display("FIGURE line0_cycles %0d", first);
      end else begin
        clear_line_figures(4'hF);
        $display("%t: line figures cleared", $realtime);
        wait_frames(4'hF, 2, 300);
        report_progress(4'hF);
        line_figure(4'hF, figure);
        $display("FIGURE line_cycles %0d", figure);
      end
      check_figure("line figure", figure, 3840);
    endtask

    // Ten labelled windows on line 0 and six on the lines below, so that every span slot holds label characters and
    // neighbouring lines hold other characters in the same slot
    function void label_columns(int head);
      for (int index = 0; index < 16; index++) begin
        int column;
        int columns;
        string text;
        columns = index < 10 ? 10 : 6;
        column = index < 10 ? index : index - 10;
        set_window(head, index, make_window(3840 / columns * column, 3840 / columns, index < 10 ? 0 : 1, index < 10 ? 1 : 3,
                                            index % 3, default_ring(head, column % 4)),
                   make_attribute(index % 2 == 0 ? 0 : 128, 0, index % 4, 1'b1, 1'b0, 0));
        text = "";
        for (int k = 0; k < 12; k++) begin
          text = {text, string'(8'(65 + (5 * index + 3 * k) % 26))};
        end
        model.set_label(head, index, text);
      end
    endfunction

    // Largest line figure of every head over every line of two frames
    task settled_figure(output int figure);
      clear_line_figures(4'hF);
      $display("%t: line figures cleared", $realtime);
      wait_frames(4'hF, 2, 300);
      report_progress(4'hF);
      line_figure(4'hF, figure);
    endtask

    // Four by four mosaics with a twelve-character label on every window, and labelled columns on head 3
    task test_labels();
      int labelled;
      int unlabelled;
      int labelled_heads[4];
      turn_rings(3);
      for (int h = 0; h < 4; h++) begin
        model.raster[h] = short_raster(3840, 4, 1'b0);
        if (h < 3) begin
          mosaic(h, 1'b1);
        end else begin
          label_columns(h);
        end
      end
      bring_up(4'hF);
      wait_frames(4'hF, 1, 200);
      report_progress(4'hF);

      // Read attribute words over APB while the heads keep the label store busy
      for (int w = 0; w < 64; w += 9) begin
        if (written[w / 16].valid[w % 16]) begin
          apb_check(LABELS + 16'(16 * w), model.attribute[w], "attribute word while the heads read labels");
        end
      end

      // Take the figure over every line of two frames in normal running
      settled_figure(labelled);
      $display("FIGURE label_line_cycles %0d", labelled);
      check_figure("line figure with labels", labelled, 3840);
      labelled_heads = head_figure;

      // Stop every head and clear label_en in every window, keeping the windows, rings and raster
      for (int h = 0; h < 4; h++) begin
        disarm(h);
        apb_write(head_register(h, CONTROL), control_word(h, 1'b0));
      end
      #300;
      for (int w = 0; w < 64; w++) begin
        if (written[w / 16].valid[w % 16]) begin
          model.attribute[w][14] = 1'b0;
          apb_write(LABELS + 16'(16 * w), model.attribute[w]);
        end
      end
      for (int h = 0; h < 4; h++) begin
        start_head(h);
      end
      $display("%t: heads restarted with labels off", $realtime);
      wait_frames(4'hF, 1, 200);

      // Measure the same layout without labels
      settled_figure(unlabelled);
      $display("FIGURE unlabelled_line_cycles %0d", unlabelled);
      check_figure("line figure without labels", unlabelled, 3840);

      // Charge the labels only with the cycles that they add to the same layout, head by head, which also bounds the
      // largest figure of the four
      for (int h = 0; h < 4; h++) begin
        if (labelled_heads[h] > head_figure[h] + LABEL_MARGIN) begin
          state.fail($sformatf("head %0d: line figure with labels %0d is over %0d without labels + %0d, so %s", h,
                               labelled_heads[h], head_figure[h], LABEL_MARGIN, "label columns held the pixel stream"));
        end
      end
      labels_ahead();
    endtask

    // Stop every head and keep its windows, rings and raster
    task stop_heads();
      for (int h = 0; h < 4; h++) begin
        disarm(h);
        apb_write(head_register(h, CONTROL), control_word(h, 1'b0));
      end
      #300;
    endtask

    // Five labelled windows across a 1024-pixel line, every other window off
    function void label_row(int head);
      model.raster[head] = short_raster(1024, 2, 1'b0);
      for (int index = 0; index < 16; index++) begin
        if (index < 5) begin
          set_window(head, index, make_window(204 * index, 200, 0, 2, index % 2, default_ring(head, index % 4)),
                     make_attribute(index % 2 == 0 ? 0 : 160, 0, index % 4, 1'b1, 1'b0, 0));
          model.set_label(head, index, $sformatf("ROW%0d%0d QZX%0dWV", head, index, 4 - index));
        end else if (written[head].valid[index]) begin
          written[head].windows[index].enable = 1'b0;
        end
      end
    endfunction

    // Start every head and read its figure of line 1 of the first frame. Line 0 is left out because the core side
    // starts it at the announcement, while the scaler array is still filling the rings.
    task line_one_figures(output int figures[4]);
      int largest;
      for (int h = 0; h < 4; h++) begin
        start_head(h);
      end

      // Clear while the raster shows line 1 and read at the next frame start, before the next line 0 can end
      for (int h = 0; h < 4; h++) begin
        wait_line(h, 0, 1, 100);
      end
      clear_line_figures(4'hF);
      for (int h = 0; h < 4; h++) begin
        if (state.frame[h] != 0 || state.line[h] != 1) begin
          state.fail($sformatf("bench: head %0d: line figures cleared at frame %0d line %0d, not frame 0 line 1", h,
                               state.frame[h], state.line[h]));
        end
      end
      wait_frames(4'hF, 1, 100);
      line_figure(4'hF, largest);
      figures = head_figure;
    endtask

    // Labels on lines that never wait on the scaler array: each ring holds the 64 words of its part of line 1
    // before the walker starts it, so the labels may add no more than AHEAD_MARGIN cycles. A font row that the walk
    // stream does not hint costs a fetch at the label's first character.
    task labels_ahead();
      int labelled[4];
      int unlabelled[4];
      $display("%t: case labels_ahead", $realtime);

      // Restart every head on the narrow raster with five labels
      stop_heads();
      for (int h = 0; h < 4; h++) begin
        label_row(h);
        program_raster(h);
        for (int i = 0; i < 5; i++) begin
          write_attributes(h, i);
        end
      end
      write_needed_font();
      for (int h = 0; h < 4; h++) begin
        for (int i = 0; i < 16; i++) begin
          if (written[h].valid[i]) begin
            write_window(h, i, written[h].windows[i]);
          end
        end
      end
      commit(4'hF, 3000);
      for (int h = 0; h < 4; h++) begin
        take_commit(h, -1);
      end
      line_one_figures(labelled);

      // Measure the same lines without labels
      stop_heads();
      for (int h = 0; h < 4; h++) begin
        for (int i = 0; i < 5; i++) begin
          model.attribute[16 * h + i][14] = 1'b0;
          apb_write(LABELS + 16'(16 * (16 * h + i)), model.attribute[16 * h + i]);
        end
      end
      line_one_figures(unlabelled);
      for (int h = 0; h < 4; h++) begin
        $display("%t: head %0d labels_ahead: %0d cycles with labels, %0d without", $realtime, h, labelled[h],
                 unlabelled[h]);
        if (labelled[h] > unlabelled[h] + AHEAD_MARGIN) begin
          state.fail($sformatf("head %0d: labels_ahead: line figure with labels %0d is over %0d without labels + %0d",
                               h, labelled[h], unlabelled[h], AHEAD_MARGIN));
        end
      end
    endtask

    // Mosaics on every head at once, with opaque and transparent overlays over black and white
    task test_mosaic();
      turn_rings(1);
      for (int h = 0; h < 4; h++) begin
        model.raster[h] = short_raster(256, 8, 1'b0);
        model.raster[h].background = 30'(32'h0123_4567 + h);
        mosaic(h, 1'b0);
      end

      // Black windows with white borders and labels, white windows with black borders
      model.raster[0].border_colour = WHITE;
      model.raster[1].border_colour = '0;
      for (int k = 0; k < 4; k++) begin
        model.pattern[k] = PATTERN_FLAT;
        model.flat_colour[k] = '0;
        model.pattern[16 + k] = PATTERN_FLAT;
        model.flat_colour[16 + k] = WHITE;
      end
      model.attribute[0] = make_attribute(255, 1, 0, 1'b1, 1'b0, 0);
      model.attribute[1] = make_attribute(0, 1, 0, 1'b1, 1'b1, 255);
      model.attribute[2] = make_attribute(255, 0, 0, 1'b0, 1'b1, 255);
      model.attribute[3] = make_attribute(0, 2, 2, 1'b0, 1'b1, 128);
      model.attribute[16] = make_attribute(255, 1, 0, 1'b0, 1'b1, 255);
      model.attribute[17] = make_attribute(0, 1, 0, 1'b1, 1'b0, 0);
      model.attribute[18] = make_attribute(255, 3, 3, 1'b1, 1'b1, 90);
      model.attribute[19] = make_attribute(128, 1, 1, 1'b1, 1'b1, 200);

      // Leave the last row of head 2 empty, so that its last lines have no window and show the background
      for (int i = 12; i < 16; i++) begin
        written[2].valid[i] = 1'b0;
      end
      bring_up(4'hF);
      wait_frames(4'hF, 3, 200);
    endtask

    // Commit before raster enable, refused writes, a partial update and layout changes
    task test_layout();
      logic [31:0] status;
      window_t window;
      int frame;
      turn_rings(2);
      for (int h = 0; h < 3; h++) begin
        model.raster[h] = short_raster(256, 8, 1'b0);
        mosaic(h, 1'b0);
      end
      model.raster[3] = short_raster(128, 4, 1'b0);
      bring_up(4'b0111);

      // Commit to the stopped head 3, which takes effect at once, and run it on the rings of head 1
      for (int k = 0; k < 4; k++) begin
        set_window(3, k, make_window(32 * k, 32, 0, 4, 0, default_ring(3, k)), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
        write_attributes(3, k);
        write_window(3, k, written[3].windows[k]);
      end
      commit(4'b1000, 1000);
      take_commit(3, -1);
      $display("%t: commit to the stopped head 3 took effect", $realtime);
      program_raster(3);
      start_head(3);
      $display("%t: head 3 started on rings %0d, %0d, %0d and %0d", $realtime, default_ring(3, 0), default_ring(3, 1),
               default_ring(3, 2), default_ring(3, 3));

      // Move one window of head 0 and commit; further descriptor writes are refused while pending
      safe_point(0, frame);
      window = written[0].windows[5];
      window.x0 += 8;
      window.layer = 7;
      write_window(0, 5, window);
      apb_write(COMMIT, 32'h1);
      apb_read(STATUS, status);
      if (!status[0]) begin
        state.fail("STATUS does not show the commit of head 0 pending");
      end
      window = written[0].windows[6];
      window.x0 += 4;
      check_in_time(0, frame);
      write_refused(0, 6, window);
      take_commit(0, frame + 1);
      $display("%t: head 0 window 5 moved for frame %0d, window 6 refused", $realtime, frame + 1);

      // Change positions and layers of head 1 for its next frame
      safe_point(1, frame);
      window = written[1].windows[1];
      window.x0 -= 4;
      window.layer = 0;
      write_window(1, 1, window);
      window = written[1].windows[6];
      window.x0 += 12;
      window.layer = 6;
      write_window(1, 6, window);
      apb_write(COMMIT, 32'h2);
      check_in_time(1, frame);
      take_commit(1, frame + 1);
      $display("%t: head 1 layout changed for frame %0d", $realtime, frame + 1);
      wait_commit_clear(4'b0011, 30000);

      // Second partial update of head 0, and an empty commit of head 2
      safe_point(0, frame);
      window = written[0].windows[9];
      window.x0 += 20;
      window.layer = 6;
      write_window(0, 9, window);
      apb_write(COMMIT, 32'h1);
      check_in_time(0, frame);
      take_commit(0, frame + 1);
      safe_point(2, frame);
      apb_write(COMMIT, 32'h4);
      check_in_time(2, frame);
      take_commit(2, frame + 1);
      wait_commit_clear(4'b0101, 30000);
      $display("%t: head 0 window 9 moved, head 2 committed with nothing written", $realtime);

      // One window of each of heads 1 to 3 moved twice, at a different slot of each head
      repeat_updates();
      wait_frames(4'hF, 2, 100);
    endtask

    // Move one window of each of heads 1 to 3 in two commits running, each checked from the frame that it names (R3).
    // The second write must go to the copy that the first commit left spare, which needs the APB side's record of
    // each head's front selects to follow that head's commit.
    task repeat_updates();
      window_t window;
      int slots[4];
      int frame;
      slots = '{0, 0, 15, 3};
      for (int n = 1; n <= 2; n++) begin
        for (int head = 1; head < 4; head++) begin
          safe_point(head, frame);
          window = written[head].windows[slots[head]];
          window.x0 += window.x0 >= 16 ? -8 : 8;
          window.layer = 7;
          write_window(head, slots[head], window);
          apb_write(COMMIT, 32'(1 << head));
          check_in_time(head, frame);
          take_commit(head, frame + 1);
          $display("%t: head %0d window %0d at x0 %0d for frame %0d, update %0d of 2", $realtime, head, slots[head],
                   window.x0, frame + 1, n);
        end
        wait_commit_clear(4'b1110, 30000);
      end
    endtask

    // Shared start columns, zero-width, hidden and clipped windows, and two busy windows in one bank
    task test_columns();
      logic [31:0] status;
      int strip_layers[9];
      strip_layers = '{3, 0, 2, 0, 1, 0, 3, 0, 1};
      model.ring_alloc = 32'hFA50FA90;
      apb_write(RING_ALLOC, model.ring_alloc);
      for (int h = 0; h < 3; h++) begin
        model.raster[h] = short_raster(2048, 4, 1'b0);
      end
      model.raster[3] = short_raster(256, 6, 1'b0);

      // Head 0: windows at columns 0 and 1920, a window hidden for 640 columns, clipped and empty windows
      set_window(0, 0, make_window(0, 2048, 0, 4, 0, 0), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      set_window(0, 1, make_window(0, 640, 0, 4, 3, 1), make_attribute(255, 2, 1, 1'b0, 1'b0, 0));
      set_window(0, 2, make_window(1920, 128, 0, 4, 2, 8), make_attribute(100, 1, 0, 1'b0, 1'b1, 150));
      set_window(0, 3, make_window(1920, 64, 0, 4, 4, 9), make_attribute(255, 0, 0, 1'b0, 1'b1, 200));
      set_window(0, 4, make_window(1920, 0, 0, 4, 7, 1), make_attribute(255, 1, 1, 1'b0, 1'b0, 0));
      set_window(0, 5, make_window(100, 300, 1, 3, 1, 9), make_attribute(255, 1, 2, 1'b0, 1'b0, 0));
      set_window(0, 6, make_window(0, 16, 0, 4, 1, 8), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      set_window(0, 7, make_window(2100, 40, 0, 2, 5, 0), make_attribute(255, 1, 3, 1'b0, 1'b0, 0));
      set_window(0, 8, make_window(2000, 100, 0, 4, 6, 1), make_attribute(180, 2, 0, 1'b0, 1'b1, 255));
      set_window(0, 9, make_window(500, 100, 0, 4, 7, 9), make_attribute(255, 0, 0, 1'b0, 1'b0, 0));
      written[0].windows[9].enable = 1'b0;
      set_window(0, 10, make_window(700, 50, 0, 0, 7, 8), make_attribute(255, 0, 0, 1'b0, 1'b0, 0));

      // Head 0: a window narrower than its border
      set_window(0, 11, make_window(1200, 4, 0, 4, 7, 8), make_attribute(255, 6, 2, 1'b0, 1'b1, 255));

      // Heads 1 and 2: full-width windows on rings 2 and 3, both in bank 1
      set_window(1, 0, make_window(0, 2048, 0, 4, 0, 2), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      set_window(2, 0, make_window(0, 2048, 0, 4, 0, 3), make_attribute(64, 1, 2, 1'b0, 1'b0, 0));

      // Head 2: all sixteen windows on lines 2 and 3, fifteen of them on one layer, so the cut falls inside the
      // layer and the last windows by column are dropped from rings 12 and 13 in turn
      for (int i = 1; i < 16; i++) begin
        set_window(2, i, make_window(128 * (i - 1), 64, 2, 2, 1, i % 2 == 1 ? 12 : 13),
                   make_attribute(i % 5 == 0 ? 200 : 0, i % 5 == 0 ? 1 : 0, i % 4, 1'b0, 1'b0, 0));
      end

      // Head 3: a window hidden over lines 1 to 4, a zero-width window sharing column 128, and lines 0 and 1
      // with more windows than the span table holds
      set_window(3, 0, make_window(0, 256, 0, 6, 0, 7), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      set_window(3, 1, make_window(32, 64, 1, 4, 0, 15), make_attribute(255, 1, 1, 1'b0, 1'b0, 0));
      set_window(3, 2, make_window(0, 128, 0, 6, 2, 14), make_attribute(120, 2, 2, 1'b0, 1'b0, 0));
      set_window(3, 3, make_window(128, 0, 0, 6, 4, 15), make_attribute(255, 0, 0, 1'b0, 1'b0, 0));
      set_window(3, 4, make_window(128, 64, 0, 6, 1, 15), make_attribute(0, 1, 3, 1'b0, 1'b1, 100));
      set_window(3, 5, make_window(192, 64, 2, 2, 3, 14), make_attribute(255, 0, 0, 1'b0, 1'b1, 255));
      for (int k = 0; k < 8; k++) begin
        set_window(3, 6 + k, make_window(32 * k, 24, 0, 2, strip_layers[k], 6), make_attribute(160, 1, k % 4, 1'b0, 1'b0, 0));
      end
      set_window(3, 14, make_window(136, 48, 0, 2, strip_layers[8], 14), make_attribute(0, 0, 0, 1'b0, 1'b1, 200));

      bring_up(4'hF);
      wait_frames(4'hF, 2, 300);
      apb_read(STATUS, status);
      if (status[7:4] != 4'b1100) begin
        state.fail($sformatf("STATUS shows span overflow %b, expected heads 2 and 3 alone", status[7:4]));
      end
      apb_write(STATUS, 32'h0000_00C0);
      wait_frames(4'b1100, 1, 100);
      apb_read(STATUS, status);
      if (status[7:4] != 4'b1100) begin
        state.fail($sformatf("STATUS shows span overflow %b after a clear and another frame, expected heads 2 and 3",
                             status[7:4]));
      end
      $display("%t: heads 2 and 3 dropped windows beyond %0d on their crowded lines", $realtime, SPAN_ENTRIES);
    endtask

    // Each reset alone in mid-traffic, with an access in the first cycle after its release
    task test_resets();
      logic [31:0] status;
      logic [31:0] value;
      window_t window;
      int frame;
      int accepted_before;
      int announced;
      int faults;
      state.late_ready = 1'b1;
      for (int h = 0; h < 4; h++) begin
        model.raster[h] = short_raster(128, 4, 1'b0);
        set_window(h, 0, make_window(0, 64, 0, 4, 0, 2 * h), make_attribute(200, 1, h, 1'b0, 1'b0, 0));
        set_window(h, 1, make_window(64, 64, 0, 4, 1, 2 * h + 1), make_attribute(255, 0, 0, 1'b0, 1'b1, 100 + h));
      end

      // Widen head 0, so that its walker is in mid-line when a reset arrives. Ring 0's frame (640 pixels by
      // 4 lines) is longer than the ring, so after the core reset the scaler is still in mid-frame on it and
      // the head must wait for the next start of frame rather than lock to position 0.
      model.raster[0] = short_raster(1024, 4, 1'b0);
      set_window(0, 0, make_window(0, 640, 0, 4, 0, 0), make_attribute(200, 1, 0, 1'b0, 1'b0, 0));
      set_window(0, 1, make_window(512, 96, 0, 4, 1, 1), make_attribute(255, 0, 0, 1'b0, 1'b1, 100));
      bring_up(4'hF);
      wait_frames(4'hF, 1, 100);

      // APB reset drops a pending commit and leaves the video alone
      safe_point(0, frame);
      window = written[0].windows[0];
      window.x0 = 8;
      write_window(0, 0, window);
      apb_write(COMMIT, 32'h1);
      apb_read(STATUS, status);
      if (!status[0]) begin
        state.fail("STATUS does not show the commit of head 0 pending");
      end
      state.apb_rst_n = 1'b0;
      $display("%t: apb_rst_n asserted with the commit of head 0 pending", $realtime);
      #60;
      apb_align();
      state.apb_rst_n = 1'b1;
      first_after_reset = 1'b1;
      apb_check(ID, ID_VALUE, "ID in the first cycle after the APB reset");
      apb_read(STATUS, status);
      if (status[3:0] != 4'h0) begin
        state.fail($sformatf("STATUS shows commits %b pending after the APB reset", status[3:0]));
      end
      apb_check(LAYOUT, layout_word(), "LAYOUT after the APB reset");
      written[0].windows[0] = model.committed[0].windows[0];
      wait_frames(4'hF, 2, 100);
      $display("%t: video unchanged after the APB reset", $realtime);

      write_window(0, 0, window);
      safe_point(0, frame);
      apb_write(COMMIT, 32'h1);
      check_in_time(0, frame);
      take_commit(0, frame + 1);
      wait_commit_clear(4'h1, 30000);
      wait_frames(4'h1, 2, 100);
      $display("%t: commit after the APB reset took effect", $realtime);

      // Video reset restarts every raster; clean video from the next frame start
      wait_line(0, state.frame[0], 2, 100);
      state.video_rst_n = 1'b0;
      for (int h = 0; h < 4; h++) begin
        disarm(h);
      end
      $display("%t: video_rst_n asserted", $realtime);
      #30;
      for (int h = 0; h < 4; h++) begin
        state.quiet[h] = 1'b1;
      end
      #70;
      apb_align();
      state.video_rst_n = 1'b1;
      apb_check(head_register(1, H_ACTIVE), 32'd128, "H_ACTIVE of head 1 in the first cycle after the video reset");
      for (int h = 0; h < 4; h++) begin
        model.restart(h);
        state.armed[h] = 1'b1;
      end
      wait_frames(4'hF, 2, 100);
      $display("%t: video clean after the video reset", $realtime);

      // Core reset clears registers and layouts; the scaler keeps sending
      wait_line(0, state.frame[0], 2, 100);
      state.present_at_release = 1'b1;
      state.core_rst_n = 1'b0;
      for (int h = 0; h < 4; h++) begin
        disarm(h);
      end
      $display("%t: core_rst_n asserted", $realtime);
      #40;
      for (int h = 0; h < 4; h++) begin
        state.quiet[h] = 1'b1;
      end
      #60;
      apb_align();
      accepted_before = 0;
      for (int r = 0; r < 16; r++) begin
        accepted_before += int'(state.beats_accepted[r]);
      end
      state.core_rst_n = 1'b1;
      first_after_reset = 1'b1;
      apb_check(ID, ID_VALUE, "ID in the first cycle after the core reset");
      state.present_at_release = 1'b0;
      announced = state.announcements[1];
      faults = state.faults_done;
      state.early_mark[2] = 1'b1;
      value = 0;
      for (int r = 0; r < 16; r++) begin
        value += 32'(state.beats_accepted[r]);
      end
      if (int'(value) == accepted_before) begin
        state.fail("ingress took no beat after the core reset");
      end
      apb_check(RING_ALLOC, RING_ALLOC_DEFAULT, "RING_ALLOC after the core reset");
      apb_check(STATUS, 32'h0, "STATUS after the core reset");
      apb_check(LAYOUT, 32'h0, "LAYOUT after the core reset");

      // The ingress must discard a mark that comes before the head's first announcement
      wait_fault(faults, "early mark after the core reset", 20);
      if (state.announcements[1] != announced) begin
        state.fail("bench: head 1 announced before the scaler sent its early mark");
      end
      apb_check(head_register(2, CONTROL), 32'h0, "CONTROL of head 2 after the core reset");
      apb_check(head_register(3, H_ACTIVE), 32'd3840, "H_ACTIVE of head 3 after the core reset");
      for (int h = 0; h < 4; h++) begin
        model.clear_layouts(h);
      end
      for (int h = 0; h < 4; h++) begin
        program_raster(h);
        for (int i = 0; i < 2; i++) begin
          write_window(h, i, written[h].windows[i]);
        end
      end
      commit(4'hF, 3000);
      for (int h = 0; h < 4; h++) begin
        take_commit(h, -1);
        start_head(h);
      end
      wait_frames(4'hF, 2, 100);
      $display("%t: video clean after the core reset", $realtime);
    endtask

    // Switch a head's video clock and rearm its monitor
    task switch_mode(int head);
      logic [31:0] value;
      realtime started;
      disarm(head);
      state.quiet[head] = 1'b0;
      model.raster[head].hd = !model.raster[head].hd;
      apb_write(head_register(head, CONTROL), control_word(head, 1'b1));
      started = $realtime;
      #300;
      forever begin
        apb_read(head_register(head, HEAD_STATUS), value);
        if (!value[2]) begin
          break;
        end
        if ($realtime - started > 5000) begin
          state.fail($sformatf("head %0d: HEAD_STATUS.switching still set 5 us after the mode write", head));
          break;
        end
      end

      // Check that the core side waits for the frame start, which comes at least one line after the switch
      #300;
      apb_read(head_register(head, HEAD_STATUS), value);
      if (value[1]) begin
        state.fail($sformatf("head %0d: HEAD_STATUS.running is set before the first frame start after the switch", head));
      end
      state.hd_select[head] = model.raster[head].hd;
      model.restart(head);
      state.quiet[head] = 1'b1;
      state.armed[head] = 1'b1;
      $display("%t: head %0d switched to %s", $realtime, head, model.raster[head].hd ? "HD" : "UHD");
    endtask

    // Poll HEAD_STATUS until the head's video mux has settled
    task wait_mux_settled(int head, int limit_ns, string what);
      logic [31:0] value;
      realtime started;
      started = $realtime;
      forever begin
        apb_read(head_register(head, HEAD_STATUS), value);
        if (!value[2]) begin
          break;
        end
        if ($realtime - started > limit_ns) begin
          state.fail($sformatf("head %0d: HEAD_STATUS.switching still set %0d ns after %s", head, limit_ns, what));
          break;
        end
      end
    endtask

    // Enter or leave test mode under all three resets
    task set_test_mode(bit on);
      state.core_rst_n = 1'b0;
      state.apb_rst_n = 1'b0;
      state.video_rst_n = 1'b0;
      #50;
      bus.test_mode = on;
      bus.clocks_held = on;
      slow_core = on;
      #100;
      apb_align();
      state.core_rst_n = 1'b1;
      state.apb_rst_n = 1'b1;
      state.video_rst_n = 1'b1;
      first_after_reset = 1'b1;
      if (on) begin
        apb_check(ID, ID_VALUE, "ID in test mode");
        $display("%t: test mode on, functional clocks held high at the pins", $realtime);
      end else begin
        apb_check(ID, ID_VALUE, "ID after test mode");
        $display("%t: test mode off", $realtime);
      end
    endtask

    // Run on scan_clk alone with the functional clocks held high: registers, both legs of every video mux and each
    // raster's line period. A test mux that let its held clock through would stop a mux leg or a raster.
    task test_mode_roots();
      int line_clocks;
      realtime started;
      realtime expected;
      string mode;
      $display("%t: case test_mode_roots", $realtime);
      set_test_mode(1'b1);

      // Program a 32-pixel line and eight front-porch lines
      for (int h = 0; h < 4; h++) begin
        apb_write(head_register(h, H_ACTIVE), 32'd16);
        apb_write(head_register(h, H_FRONT), 32'd4);
        apb_write(head_register(h, H_SYNC), 32'd4);
        apb_write(head_register(h, H_BACK), 32'd8);
        apb_write(head_register(h, V_ACTIVE), 32'd2);
        apb_write(head_register(h, V_FRONT), 32'd8);
        apb_write(head_register(h, V_SYNC), 32'd1);
        apb_write(head_register(h, V_BACK), 32'd1);
      end

      // Switch to HD, then back to UHD
      for (int hd = 1; hd >= 0; hd--) begin
        mode = "UHD";
        if (hd) begin
          mode = "HD";
        end
        for (int h = 0; h < 4; h++) begin
          apb_write(head_register(h, CONTROL), {30'h0, 1'(hd), 1'b0});
        end
        #300;
        for (int h = 0; h < 4; h++) begin
          wait_mux_settled(h, 3000, {"a switch to ", mode, " in test mode"});
        end

        // Time the lines of the first front porch, before any watchdog restart
        for (int h = 0; h < 4; h++) begin
          state.hs_rises[h] = 0;
          apb_write(head_register(h, CONTROL), {30'h0, 1'(hd), 1'b1});
        end
        line_clocks = hd ? 16 : 8;
        expected = 10.0 * line_clocks;
        started = $realtime;
        for (int h = 0; h < 4; h++) begin
          while (state.hs_rises[h] < 7 && $realtime - started < 2000.0) begin
            @(posedge bus.apb_clk);
          end
          if (state.hs_rises[h] < 7) begin
            state.fail($sformatf("head %0d: %0d hsync pulses within 2 us of raster_enable in test mode, %s", h,
                                 state.hs_rises[h], mode));
          end else if (state.hs_shortest[h] != expected || state.hs_longest[h] != expected) begin
            state.fail($sformatf("head %0d: lines of %.1f to %.1f ns in test mode, %s, expected %0d scan_clk cycles", h,
                                 state.hs_shortest[h], state.hs_longest[h], mode, line_clocks));
          end
        end
        for (int h = 0; h < 4; h++) begin
          apb_write(head_register(h, CONTROL), {30'h0, 1'(hd), 1'b0});
        end
        $display("%t: test mode: every head settled in %s and ran its raster on scan_clk", $realtime, mode);
      end
      set_test_mode(1'b0);
    endtask

    // Every root on scan_clk in test mode, then HD and mixed heads, and a switch of every head both ways in mid-frame
    task test_modes();
      test_mode_roots();
      for (int h = 0; h < 4; h++) begin
        model.raster[h] = short_raster(128, 2, 1'b0);
        model.raster[h].hd = h >= 2;
        set_window(h, 0, make_window(0, 64, 0, 2, 0, 2 * h), make_attribute(255, 1, h, 1'b0, 1'b1, 200));
        set_window(h, 1, make_window(64, 64, 0, 2, 1, 2 * h + 8), make_attribute(128, 0, 0, 1'b0, 1'b0, 0));
        set_window(h, 2, make_window(40, 48, 1, 1, 2, 2 * h + 1), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
        set_window(h, 3, make_window(88, 40, 1, 1, 3, 2 * h + 9), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      end

      // Give ring 0 a frame longer than the ring, so that a switch of head 0 finds the start of frame already
      // released and the head waits for the next one
      model.raster[0] = short_raster(128, 5, 1'b0);
      set_window(0, 0, make_window(0, 128, 0, 5, 0, 0), make_attribute(255, 1, 0, 1'b0, 1'b1, 200));
      bring_up(4'hF);
      wait_frames(4'hF, 1, 200);
      for (int pass = 0; pass < 2; pass++) begin
        for (int h = 0; h < 4; h++) begin
          wait_line(h, state.frame[h], 1, 100);
          switch_mode(h);
        end
        wait_frames(4'hF, 1, 200);
      end
    endtask

    // Stall a head's first ring from active line 0, and also from the middle line of a tall frame
    task stall_ring(int head, int count);
      int points;
      int first;
      points = model.raster[head].v_active >= 16 ? 2 : 1;
      first = state.frame[head] + 1;
      for (int k = 0; k < count; k++) begin
        wait_line(head, first + k / points, (k % points) * model.raster[head].v_active / 2, 100);

        // Start each stall 40 ns later than the one before. From the line start alone the ring always ran empty at
        // the same write position, because the head frees ring words in bursts.
        #(40 * k);
        state.ring_stall[2 * head] = 1'b1;
        #(5000 + 370 * k);
        state.ring_stall[2 * head] = 1'b0;
      end
    endtask

    // Register classes, font error correction, ring overflow and a ring running empty
    task test_registers();
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] defaults[15];
      int glyph;
      int first_low;
      int zeros[3];
      defaults = '{32'h0, 32'd3840, 32'd176, 32'd88, 32'd296, 32'd2160, 32'd8, 32'd10, 32'd72, 32'h0, 32'h3FFFFFFF,
                   32'h0, 32'h0, 32'h0, 32'h0};

      // Reset values
      apb_check(RING_ALLOC, RING_ALLOC_DEFAULT, "RING_ALLOC reset value");
      apb_check(STATUS, 32'h0, "STATUS reset value");
      apb_check(ECC_INJECT, 32'h0, "ECC_INJECT reset value");
      apb_check(WINDOW_VALID, 32'h0, "WINDOW_VALID");
      for (int h = 0; h < 4; h++) begin
        for (int n = 0; n < 15; n++) begin
          apb_check(head_register(h, n), defaults[n], $sformatf("head %0d register %0d reset value", h, n));
        end
      end

      // Read-write and read-only registers
      apb_write(RING_ALLOC, 32'h1234_5678);
      apb_check(RING_ALLOC, 32'h1234_5678, "RING_ALLOC");
      apb_write(RING_ALLOC, RING_ALLOC_DEFAULT);
      apb_write(ECC_INJECT, 32'hFFFF_FFFF);
      apb_check(ECC_INJECT, 32'h0000_7F7F, "ECC_INJECT unused bits");
      apb_write(ECC_INJECT, 32'h0);
      apb_write(WINDOW_VALID, 32'hFFFF_FFFF);
      apb_check(WINDOW_VALID, 32'h0, "WINDOW_VALID after a write");
      apb_write(ID, 32'h0);
      apb_check(ID, ID_VALUE, "ID after a write");
      apb_check(LAYOUT, 32'h0, "LAYOUT reset value");
      apb_write(LAYOUT, 32'hFFFF_FFFF);
      apb_check(LAYOUT, 32'h0, "LAYOUT after a write");
      apb_write(COMMIT, 32'h0);
      apb_write(head_register(3, BACKGROUND), 32'h0);
      commit(4'b1000, 1000);
      take_commit(3, -1);
      apb_check(LAYOUT, 32'h0100_0000, "LAYOUT after a commit of the stopped head 3");
      for (int h = 0; h < 4; h++) begin
        for (int n = H_ACTIVE; n <= V_BACK; n++) begin
          apb_write(head_register(h, n), 32'hFFFF_FFFF);
          apb_check(head_register(h, n), n <= H_BACK ? 32'h1FFF : 32'hFFF, $sformatf("head %0d register %0d width", h, n));
          apb_write(head_register(h, n), 32'(100 + 4 * n + h * 8));
          apb_check(head_register(h, n), 32'(100 + 4 * n + h * 8), $sformatf("head %0d register %0d", h, n));
        end
        apb_write(head_register(h, BACKGROUND), 32'hFFFF_FFFF);
        apb_check(head_register(h, BACKGROUND), 32'h3FFF_FFFF, "BACKGROUND unused bits");
        apb_write(head_register(h, BORDER_COLOR), 32'h1555_5555);
        apb_check(head_register(h, BORDER_COLOR), 32'h1555_5555, "BORDER_COLOR");
        apb_write(head_register(h, HEAD_STATUS), 32'hFFFF_FFFF);
        apb_write(head_register(h, LINE_CYCLES), 32'h55);
        apb_write(head_register(h, FRAME_COUNT), 32'h66);
        apb_check(head_register(h, HEAD_STATUS), 32'h0, "HEAD_STATUS after a write");
        apb_check(head_register(h, LINE_CYCLES), 32'h0, "LINE_CYCLES after a write");
        apb_check(head_register(h, FRAME_COUNT), 32'h0, "FRAME_COUNT after a write");
      end

      // Unused words of a head block are in the map and read zero
      apb_write(head_register(1, 15), 32'hFFFF_FFFF);
      apb_check(head_register(1, 15), 32'h0, "unused head register word");
      apb_check(head_register(3, 63), 32'h0, "last word of the head 3 block");

      // Label store and font
      for (int a = 0; a < 256; a += 85) begin
        apb_write(LABELS + 16'(4 * a), mix(32'(a)));
        apb_check(LABELS + 16'(4 * a), mix(32'(a)), "label store word");
      end
      apb_write(FONT + 16'(4 * 2047), 32'hA5A5_0F0F);
      apb_check(FONT + 16'(4 * 2047), 32'hA5A5_0F0F, "font word 2047");
      apb_write(FONT, 32'h0123_4567);
      apb_check(FONT, 32'h0123_4567, "font word 0");

      // Single errors in a data bit and a check bit, then a double error
      apb_write(ECC_INJECT, 32'h0000_0045);
      apb_write(FONT + 16'(4 * 1500), 32'hDEAD_BEEF);
      apb_write(ECC_INJECT, 32'h0);
      apb_check(FONT + 16'(4 * 1500), 32'hDEAD_BEEF, "font word with a single error");
      apb_read(STATUS, value);
      if (value[10:9] != 2'b10) begin
        state.fail($sformatf("STATUS %h after a single font error, expected bit 10 alone", value));
      end
      apb_write(STATUS, 32'h0000_0400);
      apb_check(STATUS, 32'h0, "STATUS after clearing bit 10");
      apb_write(ECC_INJECT, 32'h0000_0063);
      apb_write(FONT + 16'(4 * 1501), 32'h1357_9BDF);
      apb_write(ECC_INJECT, 32'h0);
      apb_check(FONT + 16'(4 * 1501), 32'h1357_9BDF, "font word with a check bit error");
      apb_read(STATUS, value);
      if (value[10:9] != 2'b10) begin
        state.fail($sformatf("STATUS %h after a check bit error, expected bit 10 alone", value));
      end
      apb_write(STATUS, 32'h0000_0400);
      apb_write(ECC_INJECT, 32'h0000_5143);
      apb_write(FONT + 16'(4 * 1502), 32'h0F0F_3C3C);
      apb_write(ECC_INJECT, 32'h0);
      apb_check(FONT + 16'(4 * 1502), 32'h0F0F_3C3C ^ 32'h0002_0008, "font word with a double error");
      apb_read(STATUS, value);
      if (!value[9]) begin
        state.fail($sformatf("STATUS %h after a double font error, expected bit 9", value));
      end
      apb_write(STATUS, 32'h0000_0600);
      apb_check(STATUS, 32'h0, "STATUS after clearing bits 9 and 10");

      // Descriptor reads, broken descriptor pairs, strobes and addresses outside the map
      apb_check(DESCRIPTORS + 16'd8, 32'h0, "descriptor low word");
      apb_check(DESCRIPTORS + 16'd12, 32'h0, "descriptor high word");
      apb_expect_error(1'b1, DESCRIPTORS + 16'd4, 32'h0, 4'hF, "high word without its low word");
      apb_write(DESCRIPTORS + 16'd16, 32'h0);
      apb_expect_error(1'b1, DESCRIPTORS + 16'd28, 32'h0, 4'hF, "high word after another window's low word");
      apb_write(DESCRIPTORS + 16'd16, 32'h0);
      apb_check(ID, ID_VALUE, "ID between the words of a descriptor");
      apb_expect_error(1'b1, DESCRIPTORS + 16'd20, 32'h0, 4'hF, "high word after a read");
      apb_write(head_register(0, BACKGROUND), 32'h0000_0155);
      apb_expect_error(1'b1, head_register(0, BACKGROUND), 32'h3FFF_FFFF, 4'h3, "write with strobes low");
      apb_check(head_register(0, BACKGROUND), 32'h0000_0155, "BACKGROUND after a dropped write");
      begin
        logic [15:0] outside[7];
        outside = '{16'h001C, 16'h0100, 16'h0800, 16'h0FFC, 16'h1400, 16'h4000, 16'hFFFC};
        foreach (outside[k]) begin
          apb_expect_error(1'b0, outside[k], 32'h0, 4'h0, "read outside the map");
          apb_expect_error(1'b1, outside[k], 32'hFFFF_FFFF, 4'hF, "write outside the map");
        end
      end
      $display("%t: register classes checked", $realtime);

      // Ring 15 of the stopped head 3: ready falls below 8 free words, then beats overflow
      state.probe_ring = 15;
      state.probe_beats = 130;
      state.probe_gap = 12;
      state.probe_request = 1'b1;
      while (!state.probe_done) begin
        @(posedge bus.apb_clk);
      end
      first_low = -1;
      foreach (state.probe_ready[k]) begin
        if (state.probe_ready[k] != (k <= 120) && first_low < 0) begin
          first_low = k;
          state.fail($sformatf("ring 15: ingress_ring_ready is %b after %0d beats with 128 - %0d words free", state.probe_ready[k], k, k));
        end
      end
      for (int k = 0; k < state.probe_ready.size(); k++) begin
        if (!state.probe_ready[k]) begin
          first_low = k;
          break;
        end
      end
      $display("%t: ring 15 ready fell after %0d beats", $realtime, first_low);
      apb_read(STATUS, value);
      if (!value[8]) begin
        state.fail($sformatf("STATUS %h after beats to a full ring, expected bit 8", value));
      end
      apb_write(STATUS, 32'h0000_0100);
      apb_check(STATUS, 32'h0, "STATUS after clearing bit 8");

      // Head 0: a tall label whose glyph E has a corrected row and an uncorrectable row
      model.raster[0] = short_raster(256, 20, 1'b0);
      set_window(0, 0, make_window(0, 256, 0, 20, 0, 0), make_attribute(255, 1, 0, 1'b1, 1'b1, 77));
      model.set_label(0, 0, "EEBAT 0123EZ");
      glyph = 69;
      for (int r = 0; r < 16; r++) begin
        data = glyph_row(glyph, r);
        if (r == 3) begin
          apb_write(ECC_INJECT, 32'h0000_004B);
        end
        if (r == 7) begin
          apb_write(ECC_INJECT, 32'h0000_6647);
        end
        write_font_word(16 * glyph + r, data);
        if (r == 3 || r == 7) begin
          apb_write(ECC_INJECT, 32'h0);
        end
      end
      model.font_bad[16 * glyph + 7] = 1'b1;

      // Head 1: two windows; its ring 2 runs empty later
      model.raster[1] = short_raster(256, 8, 1'b0);
      set_window(1, 0, make_window(0, 128, 0, 8, 0, 2), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      set_window(1, 1, make_window(128, 128, 0, 8, 0, 3), make_attribute(150, 1, 3, 1'b0, 1'b0, 0));

      // Head 2: one window on ring 4, which runs empty later
      model.raster[2] = short_raster(256, 8, 1'b0);
      set_window(2, 0, make_window(0, 256, 0, 8, 0, 4), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      bring_up(4'b0111);
      wait_frames(4'b0111, 1, 100);
      apb_read(head_register(0, HEAD_STATUS), value);
      if (value[1:0] != 2'b10) begin
        state.fail($sformatf("head 0: HEAD_STATUS %h while running, expected running alone", value));
      end
      apb_read(head_register(3, HEAD_STATUS), value);
      if (value[1]) begin
        state.fail("head 3: HEAD_STATUS shows running while stopped");
      end
      apb_read(STATUS, value);
      if (value[10:9] != 2'b11) begin
        state.fail($sformatf("STATUS %h after showing both faulty font rows, expected bits 9 and 10", value));
      end
      apb_read(head_register(0, FRAME_COUNT), value);
      wait_frames(4'b0001, 1, 100);
      apb_read(head_register(0, FRAME_COUNT), data);
      if (data - value < 1 || data - value > 2) begin
        state.fail($sformatf("head 0: FRAME_COUNT went from %0d to %0d over one frame", value, data));
      end
      apb_read(head_register(0, LINE_CYCLES), value);
      if (value == 0) begin
        state.fail("head 0: LINE_CYCLES is zero while running");
      end

      // Ring 2 runs empty: zero words and underflow, with the picture kept in place. Each stall starts at a line
      // that leaves the frame end before the next frame start, since a later frame end restarts the head.
      wait_line(1, state.frame[1] + 1, 0, 100);
      state.tolerate_zero[1] = 1'b1;
      state.ring_stall[2] = 1'b1;
      $display("%t: ring 2 stalled", $realtime);
      #5500;
      state.ring_stall[2] = 1'b0;
      wait_frames(4'b0010, 2, 100);
      apb_read(head_register(1, HEAD_STATUS), value);
      if (!value[0]) begin
        state.fail("head 1: HEAD_STATUS.underflow is not set after its ring ran empty");
      end
      if (state.zero_words[1] == 0) begin
        state.fail("head 1: no zero word was sent while its ring was empty");
      end

      // Stall rings 0, 2 and 4 several times, so that heads 0 to 2 reach the write positions of their rings and
      // their FIFOs run empty, at many pointer values
      for (int h = 0; h < 3; h++) begin
        zeros[h] = state.zero_words[h];
        state.tolerate_zero[h] = 1'b1;
      end
      for (int h = 0; h < 3; h++) begin
        fork
          automatic int head = h;
          stall_ring(head, 6);
        join_none
      end
      wait fork;
      for (int h = 0; h < 3; h++) begin
        if (state.zero_words[h] - zeros[h] < 6) begin
          state.fail($sformatf("head %0d: %0d zero words over six stalls of its ring", h, state.zero_words[h] - zeros[h]));
        end
      end
      wait_frames(4'b0111, 1, 100);
      for (int h = 0; h < 3; h++) begin
        apb_write(head_register(h, HEAD_STATUS), 32'h1);
        state.tolerate_zero[h] = 1'b0;
      end
      wait_frames(4'b0111, 1, 100);
      for (int h = 0; h < 3; h++) begin
        apb_read(head_register(h, HEAD_STATUS), value);
        if (value[0]) begin
          state.fail($sformatf("head %0d: HEAD_STATUS.underflow set again after its ring recovered", h));
        end
      end
      $display("%t: head 1 recovered from its empty ring, %0d zero words", $realtime, state.zero_words[1]);
    endtask

    // Frame period of a head's raster
    function real frame_ns(int head);
      raster_t r;
      real pixel_ns;
      r = model.raster[head];
      pixel_ns = r.hd ? 6.734 : 1.6835;
      return pixel_ns * (r.h_active + r.h_front + r.h_sync + r.h_back) * (r.v_active + r.v_front + r.v_sync + r.v_back);
    endfunction

    // Line period of a head's raster
    function real line_ns(int head);
      raster_t r;
      r = model.raster[head];
      return (r.hd ? 6.734 : 1.6835) * (r.h_active + r.h_front + r.h_sync + r.h_back);
    endfunction

    // Wait for the scaler model to apply one more fault than it had applied before the request
    task wait_fault(int applied, string what, int limit_us);
      realtime started;
      started = $realtime;
      while (state.faults_done <= applied) begin
        @(posedge bus.core_clk);
        if ($realtime - started > 1000.0 * limit_us) begin
          state.fail($sformatf("%s: scaler did not apply the fault within %0d us", what, limit_us));
          break;
        end
      end
    endtask

    // Rearm a head's monitor at its next announcement after a fault, and expect the frame after it, which must begin
    // within two frames of the fault, and the frame after that to be clean
    task expect_recovery(int head, string what);
      realtime fault_time;
      int seen;
      fault_time = $realtime;
      seen = state.announcements[head];
      while (state.announcements[head] == seen) begin
        @(posedge bus.core_clk);
        if ($realtime - fault_time > 2.0 * frame_ns(head)) begin
          state.fail($sformatf("head %0d: no announcement within two frames of %s", head, what));
          return;
        end
      end
      model.restart(head);
      state.armed[head] = 1'b1;
      while (!state.clean[head]) begin
        @(posedge bus.core_clk);
        if ($realtime - fault_time > 2.0 * frame_ns(head) + 2000.0) begin
          state.fail($sformatf("head %0d: no clean frame start within two frames of %s", head, what));
          return;
        end
      end

      // Check that the restart took the raster back to its first front-porch line as well
      if ($realtime - state.announced_time[head] > (model.raster[head].v_front + 1) * line_ns(head)) begin
        state.fail($sformatf("head %0d: frame start %.0f ns after the restart exit, over v_front + 1 lines, so the raster did not restart",
                             head, $realtime - state.announced_time[head]));
      end
      $display("%t: head %0d: clean frame start %.1f frames after %s", $realtime, head,
               ($realtime - fault_time) / frame_ns(head), what);
      wait_frames(4'(1 << head), 2, int'(3.0 * frame_ns(head) / 1000.0) + 20);
    endtask

    // A head with a full-screen window on ring 1 and a small window on ring 0, whose ring holds more than a frame
    function void small_window_head(int head);
      model.raster[head] = short_raster(256, 8, 1'b0);
      set_window(head, 0, make_window(0, 256, 0, 8, 0, 2 * head + 1), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      set_window(head, 1, make_window(16, 64, 2, 4, 1, 2 * head), make_attribute(96, 1, 1, 1'b0, 1'b0, 0));
    endfunction

    // Resize and move a window in mid-frame, and check every pixel of the frames after the commit (R15)
    task commit_resize();
      window_t window;
      int frame;
      $display("%t: case commit_resize", $realtime);
      safe_point(0, frame);
      window = written[0].windows[1];
      window.x0 = 120;
      window.width = 96;
      window.y0 = 1;
      window.height = 6;
      write_window(0, 1, window);
      apb_write(COMMIT, 32'h1);
      check_in_time(0, frame);
      take_commit(0, frame + 1);
      $display("%t: commit_resize: head 0 window 1 resized and moved for frame %0d", $realtime, frame + 1);
      wait_commit_clear(4'b0001, 30000);
      wait_frames(4'b0001, 3, 100);
    endtask

    // Commit while the head waits for its first frame start after a raster_enable toggle (R21)
    task restart_commit();
      logic [31:0] value;
      window_t window;
      int seen;
      realtime started;
      $display("%t: case restart_commit", $realtime);
      wait_line(0, state.frame[0], 2, 100);
      disarm(0);
      apb_write(head_register(0, CONTROL), control_word(0, 1'b0));
      #300;

      // Lengthen the wait for the first frame start, while the raster is stopped
      model.raster[0].v_front = 3;
      apb_write(head_register(0, V_FRONT), 32'd3);
      seen = state.announcements[0];
      start_head(0);

      // Commit once the restart exit is announced
      started = $realtime;
      while (state.announcements[0] == seen) begin
        @(posedge bus.apb_clk);
        if ($realtime - started > 20000.0) begin
          state.fail("restart_commit: head 0 did not announce within 20 us of raster_enable");
          return;
        end
      end
      apb_align();
      window = written[0].windows[1];
      window.x0 = 140;
      window.width = 100;
      window.y0 = 0;
      window.height = 8;
      write_window(0, 1, window);
      apb_write(COMMIT, 32'h1);
      apb_read(STATUS, value);
      if (!value[0]) begin
        state.fail("restart_commit: commit of head 0 took effect at once after the announcement that ended its restart");
      end
      apb_check(LAYOUT, layout_word(), "restart_commit: LAYOUT while the commit waits for the frame end");
      if (state.clean[0]) begin
        state.fail("bench: restart_commit: the commit was written after the first frame start, not in the wait");
      end
      take_commit(0, 1);
      $display("%t: restart_commit: head 0 window 1 resized and moved during the wait after the restart, for frame 1",
               $realtime);
      wait_commit_clear(4'b0001, 30000);
      wait_frames(4'b0001, 3, 100);
    endtask

    // Wait until a head has announced more often than seen, and return the time of its latest announcement
    task announcement_after(int head, int seen, output realtime time_ns);
      realtime started;
      started = $realtime;
      while (state.announcements[head] <= seen) begin
        @(posedge bus.core_clk);
        if ($realtime - started > 3.0 * frame_ns(head)) begin
          state.fail($sformatf("head %0d: no announcement within three frames", head));
          break;
        end
      end
      time_ns = state.announced_time[head];
    endtask

    // Commit ever closer to a frame end until a COMMIT reaches the core side in the cycle of commit_open and waits
    // for the next frame end. The 2,909.1 ns frame drifts 0.91 ns a frame against the APB clock, so the lead of the
    // write over the announcement falls by one core cycle at most each frame. The interface states no latency from
    // APB to the core side, so the case takes the boundary from the outcomes: the first commit that waits must
    // follow, one core cycle later, a commit that took effect.
    task commit_race();
      raster_t r;
      window_t window;
      realtime announced;
      realtime predicted;
      realtime write_edge;
      realtime lead;
      realtime last_lead;
      realtime latest_waited;
      realtime earliest_taken;
      logic [31:0] value;
      bit last_taken;
      bit met;
      int seen;
      int trials;
      $display("%t: case commit_race", $realtime);

      // Restart head 0 on the short raster with a window to move
      disarm(0);
      apb_write(head_register(0, CONTROL), control_word(0, 1'b0));
      #300;
      r = short_raster(128, 2, 1'b0);
      r.h_back = 288 - 128 - r.h_front - r.h_sync;
      r.v_back = 2;
      model.raster[0] = r;
      program_raster(0);
      set_window(0, 0, make_window(0, 128, 0, 2, 0, 1), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      set_window(0, 1, make_window(16, 32, 0, 2, 1, 0), make_attribute(120, 1, 2, 1'b0, 1'b0, 0));
      for (int i = 0; i < 2; i++) begin
        write_attributes(0, i);
        write_window(0, i, written[0].windows[i]);
      end
      commit(4'b0001, 1000);
      take_commit(0, -1);
      start_head(0);
      wait_frames(4'b0001, 1, 100);

      // Move window 1 and commit once a frame
      met = 1'b0;
      last_taken = 1'b0;
      last_lead = 0;
      latest_waited = 0;
      earliest_taken = 1.0e9;
      trials = 0;
      announcement_after(0, state.announcements[0], announced);
      while (!met && trials < 16) begin
        trials++;
        window = written[0].windows[1];
        window.x0 = window.x0 == 16 ? 64 : 16;
        write_window(0, 1, window);

        // Give the scaler model the layout under its next number now, since either announcement may carry it
        model.numbered[0][(model.layout_count[0] + 1) % 256] = written[0].copy();

        // Start COMMIT on the APB edge RACE_LEAD to RACE_LEAD + 10 ns ahead of the predicted announcement
        predicted = announced + frame_ns(0);
        write_edge = 5.0 + 10.0 * $floor((predicted - RACE_LEAD - 5.0) / 10.0);
        if (write_edge - $realtime < 20.0) begin
          state.fail($sformatf("bench: commit_race: descriptor written %.1f ns before the COMMIT edge",
                               write_edge - $realtime));
        end else begin
          #(write_edge - $realtime - 2.0);
        end
        seen = state.announcements[0];
        state.commit_racing[0] = 1'b1;
        apb_write(COMMIT, 32'h1);
        announcement_after(0, seen, announced);
        lead = announced - write_edge;

        // Check that it takes effect at this frame end, or stays pending until the next
        if (state.announced_layout[0] == (model.layout_count[0] + 1) % 256) begin
          take_commit(0, state.frame[0] + 1);
          $display("%t: commit_race: COMMIT %.1f ns before the announcement, taken at that frame end", $realtime, lead);
          if (lead < earliest_taken) begin
            earliest_taken = lead;
          end
          last_taken = 1'b1;
        end else begin
          apb_read(STATUS, value);
          if (!value[0]) begin
            state.fail($sformatf("commit_race: head 0: a commit %.1f ns before the announcement missed it and is not pending",
                                 lead));
          end
          announcement_after(0, seen + 1, announced);
          if (state.announced_layout[0] != (model.layout_count[0] + 1) % 256) begin
            state.fail($sformatf("commit_race: head 0: a commit %.1f ns before an announcement is not in the one after it",
                                 lead));
          end
          take_commit(0, state.frame[0] + 1);
          $display("%t: commit_race: COMMIT %.1f ns before the announcement, taken at the next frame end", $realtime,
                   lead);
          if (lead > latest_waited) begin
            latest_waited = lead;
          end
          met = last_taken && last_lead - lead > 0.5 && last_lead - lead < 1.5;
          last_taken = 1'b0;
        end
        last_lead = lead;
        state.commit_racing[0] = 1'b0;
        wait_commit_clear(4'b0001, 2000);
      end

      // Check for one boundary, crossed one core cycle apart
      if (earliest_taken <= latest_waited) begin
        state.fail($sformatf("commit_race: a commit %.1f ns before the announcement waited, one %.1f ns before took effect",
                             latest_waited, earliest_taken));
      end else if (!met) begin
        state.fail($sformatf("bench: commit_race: no commit met the frame end in %0d frames", trials));
      end else begin
        $display("%t: commit_race: a COMMIT %.1f ns before the announcement waited, one a core cycle earlier did not",
                 $realtime, last_lead);
      end
      wait_frames(4'b0001, 2, 100);
    endtask

    // Commits in mid-frame and in the wait after a restart, on head 0 with a small window on ring 0
    task test_commit();
      clipped_frame_end_case();
      state.late_ready = 1'b1;
      small_window_head(0);
      bring_up(4'b0001);
      wait_frames(4'b0001, 2, 100);
      commit_resize();

      // Keep to ready with one cycle of delay again
      state.late_ready = 1'b0;
      restart_commit();
      commit_race();
    endtask

    // Lose a mark, a beat or the last line of a frame on ring 0 and expect the picture back within two frames (R20)
    task stream_fault(string name);
      int applied;
      $display("%t: case %s", $realtime, name);
      check_watchdog_bit(name, 1'b0);
      wait_line(0, state.frame[0], 2, 100);
      disarm(0);
      applied = state.faults_done;
      case (name)
        "drop_mark": state.drop_mark[0] = 1'b1;
        "drop_beat": state.drop_beat[0] = 1'b1;
        default: state.short_frame[0] = 1'b1;
      endcase
      wait_fault(applied, name, 50);
      expect_recovery(0, name);
      check_watchdog_bit(name, 1'b1);
    endtask

    task test_faults();
      small_window_head(0);
      bring_up(4'b0001);
      wait_frames(4'b0001, 2, 100);
      stream_fault("drop_mark");
      stream_fault("drop_beat");
      stream_fault("short_frame");
      clipped_restarts();
      stop_chosen_heads(4'b0001);
      test_clipped();
    endtask

    // Restart head 0 at line 3, while ring 0 holds the unread mark of the frame being shown, and check the frame after (R22)
    task old_mark();
      logic [31:0] value;
      $display("%t: case old_mark", $realtime);

      // Switch the video clock at line 3, then back
      for (int pass = 0; pass < 2; pass++) begin
        wait_line(0, state.frame[0], 3, 100);
        switch_mode(0);
        wait_frames(4'b0001, 1, 100);
      end

      // Toggle raster_enable at line 3
      wait_line(0, state.frame[0], 3, 100);
      disarm(0);
      apb_write(head_register(0, CONTROL), control_word(0, 1'b0));
      #300;
      apb_read(head_register(0, HEAD_STATUS), value);
      if (value[1]) begin
        state.fail("old_mark: head 0: HEAD_STATUS.running is set after raster_enable was cleared");
      end
      start_head(0);
      $display("%t: old_mark: head 0 raster_enable toggled at line 3", $realtime);
      wait_frames(4'b0001, 1, 100);

      // Video reset at line 3
      wait_line(0, state.frame[0], 3, 100);
      state.video_rst_n = 1'b0;
      disarm(0);
      #100;
      apb_align();
      state.video_rst_n = 1'b1;
      model.restart(0);
      state.quiet[0] = 1'b1;
      state.armed[0] = 1'b1;
      $display("%t: old_mark: video reset at head 0 line 3", $realtime);
      wait_frames(4'b0001, 2, 100);
    endtask

    // A mark with the tag of the next announcement, sent before it, or with the previous tag; either sets STATUS bit 11
    task mark_tag(bit early);
      logic [31:0] value;
      string name;
      int applied;
      name = early ? "early_mark" : "stale_mark";
      $display("%t: case %s", $realtime, name);
      apb_check(STATUS, 32'h0, {name, ": STATUS before the bad mark"});
      wait_line(0, state.frame[0], 2, 100);
      applied = state.faults_done;
      if (early) begin
        state.early_mark[0] = 1'b1;
        wait_fault(applied, name, 50);
        wait_frames(4'b0001, 2, 100);
      end else begin
        disarm(0);
        state.stale_mark[0] = 1'b1;
        wait_fault(applied, name, 50);
        expect_recovery(0, name);
      end
      apb_read(STATUS, value);
      if (value[11] !== 1'b1) begin
        state.fail($sformatf("%s: STATUS %h after the bad mark, expected bit 11", name, value));
      end
      apb_write(STATUS, 32'h0000_0800);
      apb_check(STATUS, 32'h0, {name, ": STATUS after clearing bit 11"});
    endtask

    // Old marks at restarts with a late-reacting scaler, then an early and a stale mark, on head 0 with a small window
    // on ring 0 at lines 6 and 7
    task test_marks();
      logic [31:0] value;
      state.late_ready = 1'b1;
      model.raster[0] = short_raster(256, 8, 1'b0);
      set_window(0, 0, make_window(0, 256, 0, 8, 0, 1), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      set_window(0, 1, make_window(64, 64, 6, 2, 1, 0), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
      bring_up(4'b0001);
      wait_frames(4'b0001, 2, 100);
      old_mark();
      state.late_ready = 1'b0;
      mark_tag(1'b1);

      // Only the stale mark may leave an underflow
      apb_read(head_register(0, HEAD_STATUS), value);
      if (value[0]) begin
        state.fail("old_mark, early_mark: head 0: HEAD_STATUS shows an underflow");
      end
      mark_tag(1'b0);
    endtask

    // LAYOUT as the model counts the commits
    function logic [31:0] layout_word();
      logic [31:0] word;
      for (int h = 0; h < 4; h++) begin
        word[8 * h +: 8] = 8'(model.layout_count[h]);
      end
      return word;
    endfunction

    // No ring overflows while the scaler keeps to ingress_ring_ready, and no head misses a word where its video is checked
    task check_status(bit underflow_allowed);
      logic [31:0] value;
      apb_read(STATUS, value);
      if (value[8]) begin
        state.fail("STATUS shows a ring overflow although the scaler kept to ingress_ring_ready");
      end
      if (value[11]) begin
        state.fail("STATUS shows a mark with a stale tag although the scaler kept to the announcements");
      end

      // Compare LAYOUT with the commits that took effect, once none is pending
      if (value[3:0] == 4'h0) begin
        apb_check(LAYOUT, layout_word(), "LAYOUT at the end of the run");
      end
      for (int h = 0; h < 4; h++) begin
        if (started[h] && !underflow_allowed) begin
          apb_read(head_register(h, HEAD_STATUS), value);
          if (value[0]) begin
            state.fail($sformatf("head %0d: HEAD_STATUS shows an underflow", h));
          end
        end
      end
    endtask

    task run_test(string test);
      if ($test$plusargs("case=")) begin
        run_case_alone();
        return;
      end
      case (test)
        "workload": test_workload(1'b0);
        "throughput": test_workload(1'b1);
        "labels": test_labels();
        "mosaic": test_mosaic();
        "layout": test_layout();
        "columns": test_columns();
        "resets": test_resets();
        "modes": test_modes();
        "registers": test_registers();
        "commit": test_commit();
        "faults": test_faults();
        "marks": test_marks();
        default: state.fail($sformatf("unknown test %s", test));
      endcase
      check_status(test == "throughput" || test == "faults" || test == "marks");
    endtask

    `include "mvc_tb_clipped_cases.svh"
