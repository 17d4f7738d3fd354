// Scaler array model on the ingress port
module mvc_scaler_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  output logic [3:0]   tdest,
  output logic         tuser,
  input  logic         tready,
  input  logic [15:0]  ring_ready
);

  import mvc_model_pkg::*;
  import mvc_bench_pkg::state;
  import mvc_bench_pkg::model;

  localparam int RINGS = 16;

  segment_t segments[RINGS][$];
  int segment[RINGS];
  int beat[RINGS];
  int last_ring;
  int current;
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
    tuser = 1'b0;
    last_ring = RINGS - 1;
    current = 0;
    cycles_since_release = 0;
    held_in_reset = 1'b0;
    probing = 1'b0;
    for (int r = 0; r < RINGS; r++) begin
      segment[r] = 0;
      beat[r] = 0;
    end
  end

  // Load the streams of the committed layouts
  function automatic void load();
    for (int r = 0; r < RINGS; r++) begin
      model.ring_segments(r, segments[r]);
      segment[r] = 0;
      beat[r] = 0;
    end
  endfunction

  function automatic logic [127:0] beat_data(int ring);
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
        word[32 * lane +: 30] = model.ring_pixel(head, s.index, state.ring_frame[ring], s.row, column);
      end
    end
    return word;
  endfunction

  function automatic void present(int ring);
    segment_t s;
    bit mark;
    s = segments[ring][segment[ring]];
    mark = segment[ring] == 0 && beat[ring] == 0;
    if (mark && state.drop_mark[ring]) begin
      mark = 1'b0;
      state.drop_mark[ring] = 1'b0;
      state.faults_done++;
      $display("%t: scaler: ring %0d frame %0d sent without its mark", $realtime, ring, state.ring_frame[ring]);
    end
    tdata <= beat_data(ring);
    tdest <= 4'(ring);
    tuser <= mark;
    tlast <= beat[ring] == s.beats - 1;
    tvalid <= 1'b1;
    current = ring;
  endfunction

  // Begin the ring's next frame, from the committed layout once a switch is asked for
  function automatic void next_frame(int ring);
    segment[ring] = 0;
    state.ring_frame[ring]++;
    if (state.ring_switch[ring]) begin
      model.ring_segments(ring, segments[ring]);
      state.ring_switch[ring] = 1'b0;
      $display("%t: scaler: ring %0d switched layout at its frame %0d", $realtime, ring, state.ring_frame[ring]);
    end
  endfunction

  function automatic void advance(int ring);
    int size;
    size = segments[ring].size();
    beat[ring]++;
    if (beat[ring] == segments[ring][segment[ring]].beats) begin
      beat[ring] = 0;
      segment[ring]++;
      if (segment[ring] == size) begin
        next_frame(ring);
      end else if (state.short_frame[ring] && segments[ring][segment[ring]].line == segments[ring][size - 1].line) begin
        $display("%t: scaler: ring %0d frame %0d cut before its line %0d", $realtime, ring, state.ring_frame[ring],
                 segments[ring][segment[ring]].line);
        state.short_frame[ring] = 1'b0;
        state.faults_done++;
        next_frame(ring);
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

  function automatic bit can_send(int ring, bit ignore_ready);
    return state.ring_on[ring] && !state.ring_stall[ring] && segments[ring].size() > 0 && (ring_ready[ring] || ignore_ready);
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

  // Send beats round-robin over the ready rings
  always @(posedge core_clk) begin
    bit accepted;
    accepted = tvalid && tready && core_rst_n;
    if (state != null && model != null && state.scaler_reload && !tvalid) begin
      load();
      state.scaler_reload = 1'b0;
    end
    if (state != null && model != null) begin
      for (int r = 0; r < RINGS; r++) begin
        if (state.ring_switch[r] && segments[r].size() == 0) begin
          model.ring_segments(r, segments[r]);
          segment[r] = 0;
          beat[r] = 0;
          state.ring_switch[r] = 1'b0;
        end
      end
    end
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
            tuser <= 1'b0;
            tlast <= 1'b1;
            tvalid <= 1'b1;
          end
        end
      end
    end else begin
      if (accepted) begin
        state.beats_accepted[current]++;
        advance(current);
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
            skip_beat(ring);
            present(ring);
          end
        end
        if (!found) begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
