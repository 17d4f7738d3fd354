// Video output monitor of one head
module mvc_video_monitor #(
  parameter int HEAD = 0
) (
  input logic         vclk_uhd,
  input logic         vclk_hd,
  input logic [119:0] data,
  input logic         de,
  input logic         hs,
  input logic         vs
);

  import mvc_model_pkg::*;
  import mvc_bench_pkg::state;
  import mvc_bench_pkg::model;

  localparam int PRINTED = 6;
  localparam realtime NARROWEST = 3.367;

  raster_t raster;
  int lanes;
  int line_clocks;
  int frame_lines;
  int first_active;
  int sync_start;
  int sync_end;
  int active_clocks;
  int position;
  int line_number;
  int frame;
  int active_line;
  bit previous_vs;
  bit was_armed;
  int shown_announcement;
  int announcements_at_start;
  int timing_errors;
  int pixel_errors;
  int quiet_errors;
  realtime last_change;

  initial begin
    was_armed = 1'b0;
    previous_vs = 1'b1;
    timing_errors = 0;
    pixel_errors = 0;
    quiet_errors = 0;
    last_change = 0;
  end

  function automatic void report(ref int count, input string message);
    if (count < PRINTED) begin
      state.fail($sformatf("head %0d: %s", HEAD, message));
    end else begin
      state.errors++;
    end
    count++;
  endfunction

  // Reference raster from the first clean frame start
  function automatic void start_frame();
    raster = model.raster[HEAD];
    lanes = raster.hd ? 2 : 4;
    line_clocks = (raster.h_active + raster.h_front + raster.h_sync + raster.h_back) / lanes;
    frame_lines = raster.v_active + raster.v_front + raster.v_sync + raster.v_back;
    first_active = raster.v_sync + raster.v_back;
    sync_start = (raster.h_active + raster.h_front) / lanes;
    sync_end = sync_start + raster.h_sync / lanes;
    active_clocks = raster.h_active / lanes;
    position = 0;
    line_number = 0;
    frame = 0;
    active_line = -1;
    state.clean[HEAD] = 1'b1;
    state.frame[HEAD] = 0;
    state.line[HEAD] = -1;
    begin_frame();
  endfunction

  // Take the latest announcement as the frame's, and check its layout number against the model
  function automatic void begin_frame();
    int expected;
    if (frame > 0 && state.check_data[HEAD] && state.announcements[HEAD] - announcements_at_start != 1) begin
      report(timing_errors, $sformatf("frame %0d begins after %0d announcements since the frame before, not one", frame,
                                      state.announcements[HEAD] - announcements_at_start));
    end
    announcements_at_start = state.announcements[HEAD];
    shown_announcement = state.announcements[HEAD];
    expected = model.number_for(HEAD, frame) % 256;
    if (state.check_data[HEAD] && state.announced_layout[HEAD] != expected) begin
      report(timing_errors, $sformatf("frame %0d follows an announcement of layout %0d, expected %0d", frame,
                                      state.announced_layout[HEAD], expected));
    end
  endfunction

  function automatic void check_pixels();
    logic [119:0] word;
    word = data;
    if (state.tolerate_zero[HEAD] && word[59:0] == '0 && (lanes == 2 || word[119:60] == '0)) begin
      state.zero_words[HEAD]++;
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      pixel_t got;
      pixel_t expected;
      int column;
      int ring;
      got = word[30 * lane +: 30];
      if (lane >= lanes) begin
        if (got !== '0) begin
          report(pixel_errors, $sformatf("lane %0d is %h in HD mode, not zero", lane, got));
        end
        continue;
      end
      column = position * lanes + lane;
      ring = model.column_ring(HEAD, column);
      expected = model.expect_pixel(HEAD, column, shown_announcement);
      if (expected !== got) begin
        report(pixel_errors, $sformatf("frame %0d line %0d column %0d: expected %h got %h (window %0d, ring %0d)",
                                       frame, active_line, column, expected, got, model.column_window[HEAD][column], ring));
      end
      state.pixels_checked[HEAD]++;
    end
  endfunction

  function automatic void check_clock();
    bit expect_de;
    bit expect_hs;
    bit expect_vs;
    expect_vs = line_number < raster.v_sync;
    expect_hs = position >= sync_start && position < sync_end;
    expect_de = active_line >= 0 && position < active_clocks;
    if (de !== expect_de || hs !== expect_hs || vs !== expect_vs) begin
      report(timing_errors, $sformatf("frame %0d line %0d clock %0d: de hs vs %b%b%b, expected %b%b%b",
                                      frame, line_number, position, de, hs, vs, expect_de, expect_hs, expect_vs));
    end
    if (expect_de && state.check_data[HEAD]) begin
      if (position == 0) begin
        model.prepare_line(HEAD, frame, active_line);
      end
      check_pixels();
    end
  endfunction

  function automatic void advance();
    position++;
    if (position == line_clocks) begin
      position = 0;
      line_number++;
      if (line_number == frame_lines) begin
        line_number = 0;
        frame++;
        state.frame[HEAD] = frame;
        state.frames_done[HEAD]++;
        begin_frame();
      end
      active_line = line_number - first_active;
      if (active_line >= raster.v_active) begin
        active_line = -1;
      end
      state.line[HEAD] = active_line;
    end
  endfunction

  function automatic void sample();
    if (state == null || model == null || !state.active) begin
      return;
    end

    // Blank outputs before the first clean frame
    if (state.quiet[HEAD] && !state.clean[HEAD] && (de !== 1'b0 || data !== '0)) begin
      report(quiet_errors, $sformatf("de %b data %h before the first frame start", de, data));
    end

    // Arm on the next frame start
    if (!state.armed[HEAD]) begin
      was_armed = 1'b0;
      state.clean[HEAD] = 1'b0;
    end else if (!state.clean[HEAD]) begin
      if (!was_armed) begin
        was_armed = 1'b1;
        previous_vs = 1'b1;
      end
      if (vs === 1'b1 && !previous_vs) begin
        start_frame();
      end
    end

    if (state.clean[HEAD]) begin
      check_clock();
      advance();
    end
    previous_vs = vs === 1'b1;
  endfunction

  always @(negedge vclk_uhd) begin
    if (state != null && !state.hd_select[HEAD]) begin
      sample();
    end
  end

  always @(negedge vclk_hd) begin
    if (state != null && state.hd_select[HEAD]) begin
      sample();
    end
  end

  // Time the line from each rising hsync to the next
  always @(posedge hs) begin
    if (state != null && state.active) begin
      if (state.hs_rises[HEAD] > 0) begin
        realtime period;
        period = $realtime - state.hs_rise[HEAD];
        if (state.hs_rises[HEAD] == 1 || period < state.hs_shortest[HEAD]) begin
          state.hs_shortest[HEAD] = period;
        end
        if (state.hs_rises[HEAD] == 1 || period > state.hs_longest[HEAD]) begin
          state.hs_longest[HEAD] = period;
        end
      end
      state.hs_rise[HEAD] = $realtime;
      state.hs_rises[HEAD]++;
    end
  end

  // Time each frame start
  always @(posedge vs) begin
    if (state != null && state.active) begin
      state.vs_rise[HEAD] = $realtime;
      state.vs_rises[HEAD]++;
    end
  end

  // No output pulse may be narrower than half a UHD clock
  always @(data or de or hs or vs) begin
    if (state != null && state.active && $realtime > last_change && $realtime - last_change < NARROWEST) begin
      state.fail($sformatf("head %0d: outputs changed %.3f ns after their last change", HEAD, $realtime - last_change));
    end
    last_change = $realtime;
  end

endmodule
