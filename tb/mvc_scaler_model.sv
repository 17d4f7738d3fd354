// Scaler array model on the ingress port
module mvc_scaler_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  output logic [3:0]   tdest,
  output logic [2:0]   tuser,
  input  logic         tready,
  input  logic [15:0]  ring_ready,
  input  logic [3:0]   frame_start,
  input  logic [31:0]  frame_layout,
  input  logic [7:0]   frame_tag
);

  import mvc_model_pkg::*;
  import mvc_bench_pkg::state;
  import mvc_bench_pkg::model;

  localparam int HEADS = 4;
  localparam int RINGS = 16;

  segment_t segments[RINGS][$];
  int segment[RINGS];
  int beat[RINGS];
  bit sending[RINGS];
  logic [1:0] tag[RINGS];
  int last_ring;
  int current;
  bit current_counts;
  int cycles_since_release;
  bit held_in_reset;
  int probe_sent;
  int probe_wait;
  bit probing;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tdest = '0;
    tuser = '0;
    last_ring = RINGS - 1;
    current = 0;
    current_counts = 1'b0;
    cycles_since_release = 0;
    held_in_reset = 1'b0;
    probing = 1'b0;
    for (int r = 0; r < RINGS; r++) begin
      segment[r] = 0;
      beat[r] = 0;
      sending[r] = 1'b0;
      tag[r] = '0;
    end
  end

  function automatic logic [127:0] beat_data(int ring, int frame);
    segment_t s;
    logic [127:0] word;
    int head;
    s = segments[ring][segment[ring]];
    head = model.ring_owner(ring);
    word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      int column;
      column = 4 * beat[ring] + lane;
      if (column < s.width) begin
        word[32 * lane +: 30] = model.ring_pixel(head, s.index, frame, s.row, column);
      end
    end
    return word;
  endfunction

  // Abandon the rings' half-sent frames and begin the announced one
  function automatic void announce(int head, int layout_number, logic [1:0] announced_tag);
    mvc_layout layout;
    state.announcements[head]++;
    state.announced_layout[head] = layout_number;
    state.announced_tag[head] = announced_tag;
    state.announced_time[head] = $realtime;
    layout = model.layout_numbered(head, layout_number);
    for (int r = 0; r < RINGS; r++) begin
      if (model.ring_owner(r) == head) begin
        model.ring_segments(r, layout, segments[r]);
        segment[r] = 0;
        beat[r] = 0;
        tag[r] = announced_tag;
        sending[r] = segments[r].size() > 0;
        state.ring_frame[r] = state.announcements[head];
        if (tvalid && current == r) begin
          current_counts = 1'b0;
        end
      end
    end
  endfunction

  function automatic void present(int ring);
    segment_t s;
    bit mark;
    logic [1:0] mark_tag;
    s = segments[ring][segment[ring]];
    mark = segment[ring] == 0 && beat[ring] == 0;
    mark_tag = tag[ring];
    if (mark && state.drop_mark[ring]) begin
      mark = 1'b0;
      state.drop_mark[ring] = 1'b0;
      state.faults_done++;
      $display("%t: scaler: ring %0d frame %0d sent without its mark", $realtime, ring, state.ring_frame[ring]);
    end
    if (mark && state.stale_mark[ring]) begin
      mark_tag = tag[ring] - 2'd1;
      state.stale_mark[ring] = 1'b0;
      state.faults_done++;
      $display("%t: scaler: ring %0d frame %0d marked with the previous tag %0d", $realtime, ring, state.ring_frame[ring],
               mark_tag);
    end
    tdata <= beat_data(ring, state.ring_frame[ring]);
    tdest <= 4'(ring);
    tuser <= mark ? {mark_tag, 1'b1} : 3'b000;
    tlast <= beat[ring] == s.beats - 1;
    tvalid <= 1'b1;
    current = ring;
    current_counts = 1'b1;
  endfunction

  // Send the first beat of the ring's next frame before its announcement, with the tag that it will carry
  function automatic void present_early(int ring);
    segment[ring] = 0;
    beat[ring] = 0;
    tdata <= beat_data(ring, state.ring_frame[ring] + 1);
    tdest <= 4'(ring);
    tuser <= {tag[ring] + 2'd1, 1'b1};
    tlast <= segments[ring][0].beats == 1;
    tvalid <= 1'b1;
    current = ring;
    current_counts = 1'b0;
    state.early_mark[ring] = 1'b0;
    state.faults_done++;
    $display("%t: scaler: ring %0d sent the mark of its next frame with tag %0d before the announcement", $realtime, ring,
             tag[ring] + 2'd1);
  endfunction

  function automatic void end_frame(int ring);
    sending[ring] = 1'b0;
    segment[ring] = 0;
    beat[ring] = 0;
  endfunction

  function automatic void advance(int ring);
    int size;
    size = segments[ring].size();
    beat[ring]++;
    if (beat[ring] == segments[ring][segment[ring]].beats) begin
      beat[ring] = 0;
      segment[ring]++;
      if (segment[ring] == size) begin
        end_frame(ring);
      end else if (state.short_frame[ring] && segments[ring][segment[ring]].line == segments[ring][size - 1].line) begin
        $display("%t: scaler: ring %0d frame %0d cut before its line %0d", $realtime, ring, state.ring_frame[ring],
                 segments[ring][segment[ring]].line);
        state.short_frame[ring] = 1'b0;
        state.faults_done++;
        end_frame(ring);
      end
    end
  endfunction

  // Skip one beat in the second half of a frame, as if the ring had lost it
  function automatic void skip_beat(int ring);
    if (state.drop_beat[ring] && 2 * segment[ring] >= segments[ring].size() && beat[ring] > 0) begin
      $display("%t: scaler: ring %0d frame %0d lost beat %0d of its line %0d", $realtime, ring, state.ring_frame[ring],
               beat[ring], segments[ring][segment[ring]].line);
      state.drop_beat[ring] = 1'b0;
      state.faults_done++;
      advance(ring);
    end
  endfunction

  // Ready as a scaler array sees it that reacts as late as the ingress rule allows, so that its last beat after a
  // falling bit is taken in the fifth cycle after the fall
  logic [15:0] ready_seen[4];

  always @(posedge core_clk) begin
    ready_seen[0] <= ring_ready;
    for (int k = 1; k < 4; k++) begin
      ready_seen[k] <= ready_seen[k - 1];
    end
  end

  // No beat may be taken later than the fifth cycle after its ring's ready fell, outside the overflow probe
  int low_cycles[RINGS];

  always @(posedge core_clk) begin
    if (state != null && state.active) begin
      for (int r = 0; r < RINGS; r++) begin
        if (ring_ready[r] || !core_rst_n) begin
          low_cycles[r] = 0;
        end else if (low_cycles[r] < 1000) begin
          low_cycles[r]++;
        end
      end
      if (tvalid && tready && core_rst_n && !probing && low_cycles[tdest] > 6) begin
        state.fail($sformatf("scaler: beat for ring %0d taken %0d cycles after its ready fell", tdest, low_cycles[tdest] - 1));
      end
    end
  end

  function automatic bit can_send(int ring, bit ignore_ready);
    bit ready;
    ready = state.late_ready ? ready_seen[3][ring] : ring_ready[ring];
    return state.ring_on[ring] && !state.ring_stall[ring] && (ready || ignore_ready)
           && (sending[ring] || (state.early_mark[ring] && segments[ring].size() > 0));
  endfunction

  // Ready must stay low through reset and for two cycles after it
  always @(posedge core_clk) begin
    if (state != null && state.active) begin
      if (!core_rst_n) begin
        cycles_since_release = 0;
        if (tready && held_in_reset) begin
          state.fail("ingress: tready is 1 while core_rst_n is asserted");
        end
        held_in_reset = 1'b1;
      end else begin
        held_in_reset = 1'b0;
        if (cycles_since_release < 1000) begin
          cycles_since_release++;
        end
        if (cycles_since_release <= 2 && tready) begin
          state.fail($sformatf("ingress: tready is 1 in cycle %0d after the core reset ends", cycles_since_release));
        end
        if (cycles_since_release == 8 && !tready) begin
          state.fail("ingress: tready is still 0 eight cycles after the core reset ends");
        end
      end
    end
  end

  // Follow the announcements and send beats round-robin over the ready rings
  always @(posedge core_clk) begin
    bit accepted;
    accepted = tvalid && tready && core_rst_n;
    if (state == null || model == null) begin
      tvalid <= 1'b0;
    end else if (probing) begin
      if (accepted) begin
        tvalid <= 1'b0;
        probe_sent++;
        probe_wait = 0;
      end else if (!tvalid) begin
        probe_wait++;
        if (probe_wait == state.probe_gap) begin
          state.probe_ready.push_back(ring_ready[state.probe_ring]);
          if (probe_sent == state.probe_beats) begin
            probing = 1'b0;
            state.probe_done = 1'b1;
          end else begin
            tdata <= {4{32'(probe_sent)}};
            tdest <= 4'(state.probe_ring);
            tuser <= '0;
            tlast <= 1'b1;
            tvalid <= 1'b1;
          end
        end
      end
    end else begin
      if (accepted) begin
        state.beats_accepted[current]++;
        if (current_counts) begin
          advance(current);
        end
      end
      // Take no announcement while the core reset is asserted, since the outputs hold their power-up state
      // until the reset's first clock edge
      for (int h = 0; h < HEADS; h++) begin
        if (frame_start[h] === 1'b1 && core_rst_n === 1'b1) begin
          announce(h, int'(frame_layout[8 * h +: 8]), frame_tag[2 * h +: 2]);
        end
      end
      if (tvalid && !accepted) begin
        // Hold the beat until it is taken
      end else if (state.probe_request) begin
        state.probe_request = 1'b0;
        state.probe_done = 1'b0;
        state.probe_ready.delete();
        probing = 1'b1;
        probe_sent = 0;
        probe_wait = 0;
        tvalid <= 1'b0;
      end else begin
        bit found;
        bit ignore_ready;
        found = 1'b0;
        ignore_ready = !core_rst_n && state.present_at_release;
        for (int k = 1; k <= RINGS && !found; k++) begin
          int ring;
          ring = (last_ring + k) % RINGS;
          if (can_send(ring, ignore_ready)) begin
            found = 1'b1;
            last_ring = ring;
            if (!sending[ring]) begin
              present_early(ring);
            end else begin
              skip_beat(ring);
              if (sending[ring]) begin
                present(ring);
              end else begin
                found = 1'b0;
              end
            end
          end
        end
        if (!found) begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
