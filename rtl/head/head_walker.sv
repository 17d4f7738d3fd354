// Span table and walker
module head_walker #(
  parameter int SPAN_ENTRIES = 16
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        flush,
  input  logic [12:0]                 h_active,

  input  logic                        load_clear,
  input  logic                        list_wr_valid_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [75:0]                 list_wr_entry_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        list_done_valid_q,
  input  logic [4:0]                  list_done_count_q,
  input  logic [191:0]                list_ring_skip_q,
  output logic                        list_complete,

  input  logic                        line_start,
  input  logic                        line_zero,
  input  logic                        stall,
  input  logic [15:0]                 ring_in_step,
  output logic                        walk_hold,

  output logic                        col_valid,
  output logic                        col_first,
  output logic                        col_last,
  output logic                        col_hit,
  output logic [12:0]                 col_c,
  output logic [4:0]                  col_slot,
  output logic [12:0]                 col_x,
  output logic [11:0]                 col_word,
  output logic [3:0]                  col_ring,
  output logic [SPAN_ENTRIES-1:0]     col_cover,
  output logic [SPAN_ENTRIES-1:0]     col_stay,

  output logic                        walk_valid,
  output logic                        walk_first,
  output logic                        walk_hit,
  output logic [4:0]                  walk_entry,
  output logic [12:0]                 walk_x,
  output logic                        line_begin,
  output logic                        frame_begin,

  output logic [SPAN_ENTRIES-1:0]     entry_valid,
  output logic [SPAN_ENTRIES*4-1:0]   entry_ring,
  output logic [SPAN_ENTRIES*2-1:0]   entry_lane,
  output logic [SPAN_ENTRIES*12-1:0]  entry_origin,
  output logic [SPAN_ENTRIES*12-1:0]  entry_stop,
  output logic [191:0]                line_advance
);

  localparam int N = SPAN_ENTRIES;
  localparam int PAIRS = N * (N - 1) / 2;

  // Back half of the span table
  logic [12:0]  back_x0     [N];
  logic [13:0]  back_end    [N];
  logic [11:0]  back_origin [N];
  logic [11:0]  back_stop   [N];
  logic [3:0]   back_ring   [N];
  logic [3:0]   back_run    [N];
  logic [7:0]   back_key    [N];
  logic [PAIRS-1:0] back_beats;
  logic [N-1:0] back_valid;
  logic [11:0]  back_acc    [16];

  // Front half of the span table
  logic [12:0]  front_x0     [N];
  logic [13:0]  front_end    [N];
  logic [11:0]  front_origin [N];
  logic [11:0]  front_stop   [N];
  logic [3:0]   front_ring   [N];
  logic [3:0]   front_run    [N];
  logic [PAIRS-1:0] front_beats;
  logic [N-1:0] front_valid;
  logic [11:0]  front_acc    [16];

  // Loader
  logic [4:0]  load_count;
  logic [3:0]  load_run;
  logic [12:0] in_x0;
  logic [12:0] in_width;
  logic [3:0]  in_layer;
  logic [3:0]  in_ring;
  logic [3:0]  in_index;
  logic        in_run;
  logic [11:0] in_skip;
  logic [7:0]  in_key;
  logic [3:0]  in_run_number;
  logic        in_take;
  logic [N-1:0] in_beats;
  logic        l2_valid;
  logic [3:0]  l2_slot;
  logic [3:0]  l2_ring;
  logic [11:0] l2_span;
  logic [11:0] l2_lead;
  logic [11:0] l2_acc;
  logic        done_seen;
  logic        pass_active;
  logic [3:0]  pass_ring;
  logic [4:0]  done_count;

  assign in_x0    = list_wr_entry_q[12:0];
  assign in_width = list_wr_entry_q[25:13];
  assign in_layer = list_wr_entry_q[53:50];
  assign in_ring  = list_wr_entry_q[57:54];
  assign in_index = list_wr_entry_q[61:58];
  assign in_run   = list_wr_entry_q[62];
  assign in_skip  = list_wr_entry_q[75:64];
  assign in_key   = {in_layer, ~in_index};
  assign in_take  = list_wr_valid_q && (load_count < 5'(N));

  always_comb begin
    if (load_count == 5'd0) begin
      in_run_number = 4'd0;
    end else if (in_run) begin
      in_run_number = load_run;
    end else begin
      in_run_number = load_run + 4'd1;
    end
  end

  // Compare the new entry's priority with every entry already loaded
  always_comb begin
    for (int j = 0; j < N; j++) begin
      in_beats[j] = (5'(j) < load_count) && (in_key > back_key[j]);
    end
  end

  // Write the first half of each entry
  always_ff @(posedge clk) begin
    if (in_take) begin
      back_x0[load_count[3:0]]    <= in_x0;
      back_end[load_count[3:0]]   <= {1'b0, in_x0} + {1'b0, in_width};
      back_ring[load_count[3:0]]  <= in_ring;
      back_run[load_count[3:0]]   <= in_run_number;
      back_key[load_count[3:0]]   <= in_key;
    end
  end

  // Keep one bit per pair of entries, set in bit i(i-1)/2 + j when entry i beats entry j < i
  always_ff @(posedge clk) begin
    for (int i = 1; i < N; i++) begin
      if (in_take && load_count == 5'(i)) begin
        for (int j = 0; j < i; j++) begin
          back_beats[i * (i - 1) / 2 + j] <= in_beats[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_clear || flush) begin
      load_count <= 5'd0;
      load_run   <= 4'd0;
    end else if (in_take) begin
      load_count <= load_count + 5'd1;
      load_run   <= in_run_number;
    end
  end

  // Carry the ring offsets to the second load stage
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= in_take;
    end
  end

  always_ff @(posedge clk) begin
    l2_slot <= load_count[3:0];
    l2_ring <= in_ring;
    l2_span <= in_skip + {1'b0, in_width[12:2]} + {11'd0, |in_width[1:0]};
    l2_lead <= in_skip - {1'b0, in_x0[12:2]};
  end

  // Place each window on its ring and add the ring skips after the list is done
  assign l2_acc = back_acc[l2_ring];

  always_ff @(posedge clk) begin
    if (l2_valid) begin
      back_stop[l2_slot]   <= l2_acc + l2_span;
      back_origin[l2_slot] <= l2_acc + l2_lead;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_clear || flush) begin
      for (int r = 0; r < 16; r++) begin
        back_acc[r] <= 12'd0;
      end
    end else if (l2_valid) begin
      back_acc[l2_ring] <= l2_acc + l2_span;
    end else if (pass_active) begin
      back_acc[pass_ring] <= back_acc[pass_ring] + list_ring_skip_q[12*pass_ring +: 12];
    end
  end

  always_ff @(posedge clk) begin
    if (list_done_valid_q) begin
      done_count <= list_done_count_q;
    end
  end

  // Start the ring pass two cycles after list_done so that the last entry has left the loader
  always_ff @(posedge clk) begin
    if (rst || load_clear || flush || line_start) begin
      done_seen     <= 1'b0;
      pass_active   <= 1'b0;
      pass_ring     <= 4'd0;
      list_complete <= 1'b0;
    end else begin
      done_seen <= list_done_valid_q;
      if (done_seen) begin
        pass_active <= 1'b1;
        pass_ring   <= 4'd0;
      end else if (pass_active) begin
        pass_ring <= pass_ring + 4'd1;
        if (pass_ring == 4'd15) begin
          pass_active   <= 1'b0;
          list_complete <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_clear || flush) begin
      back_valid <= '0;
    end else if (in_take) begin
      back_valid[load_count[3:0]] <= 1'b1;
    end else if (done_seen) begin
      for (int j = 0; j < N; j++) begin
        if (5'(j) >= done_count) begin
          back_valid[j] <= 1'b0;
        end
      end
    end
  end

  // Swap the halves at line start
  always_ff @(posedge clk) begin
    if (line_start) begin
      for (int j = 0; j < N; j++) begin
        front_x0[j]     <= back_x0[j];
        front_end[j]    <= back_end[j];
        front_origin[j] <= back_origin[j];
        front_stop[j]   <= back_stop[j];
        front_ring[j]   <= back_ring[j];
        front_run[j]    <= back_run[j];
      end
      front_beats <= back_beats;
      for (int r = 0; r < 16; r++) begin
        front_acc[r] <= back_acc[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      front_valid <= '0;
    end else if (line_start) begin
      front_valid <= back_valid;
    end
  end

  // Export the front half to the release scanner
  always_comb begin
    for (int j = 0; j < N; j++) begin
      entry_ring[4*j +: 4]      = front_ring[j];
      entry_lane[2*j +: 2]      = front_x0[j][1:0];
      entry_origin[12*j +: 12]  = front_origin[j];
      entry_stop[12*j +: 12]    = front_stop[j];
    end
    for (int r = 0; r < 16; r++) begin
      line_advance[12*r +: 12] = front_acc[r];
    end
  end

  assign entry_valid = front_valid;

  // Column advance
  logic         walking;
  logic [1:0]   prime;
  logic         line_zero_q;
  logic [12:0]  h_last;
  logic [12:0]  column;
  logic [12:0]  column_next;
  logic [4:0]   run_pointer;
  logic [4:0]   run_pointer_next;
  logic [12:0]  next_start;
  logic         run_ready;
  logic [N-1:0] active;
  logic [N-1:0] ring_ready;
  logic [N-1:0] in_run_now;
  logic [N-1:0] in_run_after;
  logic         ready_now;
  logic         ready_after;
  logic [12:0]  start_now;
  logic [12:0]  start_after;
  logic         any_now;
  logic         any_after;
  logic         at_start;
  logic         hold;
  logic         advance;
  logic         match;
  logic         last_column;
  logic [N-1:0] covered;
  logic [N-1:0] stay;

  always_ff @(posedge clk) begin
    h_last <= h_active - 13'd1;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < N; j++) begin
      ring_ready[j] <= ring_in_step[front_ring[j]];
    end
  end

  // Find the members of the current run and of the one after it
  always_comb begin
    start_now   = '0;
    start_after = '0;
    for (int j = 0; j < N; j++) begin
      in_run_now[j]   = front_valid[j] && ({1'b0, front_run[j]} == run_pointer);
      in_run_after[j] = front_valid[j] && ({1'b0, front_run[j]} == run_pointer_next);
      start_now       = start_now | (front_x0[j] & {13{in_run_now[j]}});
      start_after     = start_after | (front_x0[j] & {13{in_run_after[j]}});
    end
    any_now     = |in_run_now;
    any_after   = |in_run_after;
    ready_now   = &(~in_run_now | ring_ready);
    ready_after = &(~in_run_after | ring_ready);
  end

  assign at_start    = column == next_start;
  assign hold        = at_start && !run_ready;
  assign advance     = walking && !stall && !hold;
  assign match       = advance && at_start;
  assign last_column = column == h_last;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      covered[j] = active[j] || (match && in_run_now[j]);
      stay[j]  = covered[j] && ({1'b0, column_next} != front_end[j]);
    end
  end

  // Step the column, the run pointer and the active set
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      walking          <= 1'b0;
      prime            <= 2'd0;
      column           <= 13'd0;
      column_next      <= 13'd1;
      run_pointer      <= 5'd0;
      run_pointer_next <= 5'd1;
      next_start       <= 13'h1fff;
      run_ready        <= 1'b0;
      active           <= '0;
      line_zero_q      <= 1'b0;
    end else if (line_start) begin
      walking          <= 1'b0;
      prime            <= 2'd2;
      column           <= 13'd0;
      column_next      <= 13'd1;
      run_pointer      <= 5'd0;
      run_pointer_next <= 5'd1;
      active           <= '0;
      line_zero_q      <= line_zero;
    end else begin
      if (prime != 2'd0) begin
        prime <= prime - 2'd1;
        if (prime == 2'd1) begin
          walking <= 1'b1;
        end
      end

      if (match) begin
        run_ready <= ready_after;
      end else begin
        run_ready <= ready_now;
      end

      if (match) begin
        run_pointer      <= run_pointer_next;
        run_pointer_next <= run_pointer_next + 5'd1;
        next_start       <= any_after ? start_after : 13'h1fff;
      end else if (prime != 2'd0) begin
        next_start <= any_now ? start_now : 13'h1fff;
      end

      if (advance) begin
        column      <= column_next;
        column_next <= column_next + 13'd1;
        active      <= stay;
        if (last_column) begin
          walking <= 1'b0;
        end
      end
    end
  end

  // Show a walker that holds at a run start for a ring out of step
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      walk_hold <= 1'b0;
    end else begin
      walk_hold <= walking && hold;
    end
  end

  // Resolve the priority
  logic         v1;
  logic         first1;
  logic         last1;
  logic [12:0]  c1;
  logic [N-1:0] cover1;
  logic [N-1:0] stay1;
  logic [N-1:0] win;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      v1 <= 1'b0;
    end else if (!stall) begin
      v1 <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      first1 <= column == 13'd0;
      last1  <= last_column;
      c1     <= column;
      cover1 <= covered;
      stay1  <= stay;
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      win[i] = cover1[i];
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          win[i] = win[i] && (!cover1[j] || front_beats[i * (i - 1) / 2 + j]);
        end else if (j > i) begin
          win[i] = win[i] && (!cover1[j] || !front_beats[j * (j - 1) / 2 + i]);
        end
      end
    end
  end

  // Select the winner's fields
  logic         v2;
  logic         first2;
  logic         last2;
  logic         hit2;
  logic [12:0]  c2;
  logic [N-1:0] cover2;
  logic [N-1:0] stay2;
  logic [N-1:0] win2;
  logic [4:0]   slot2;
  logic [12:0]  x0_2;
  logic [11:0]  origin2;
  logic [3:0]   ring2;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      v2 <= 1'b0;
    end else if (!stall) begin
      v2 <= v1;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      first2 <= first1;
      last2  <= last1;
      hit2   <= |cover1;
      c2     <= c1;
      cover2 <= cover1;
      stay2  <= stay1;
      win2   <= win;
    end
  end

  always_comb begin
    slot2   = '0;
    x0_2    = '0;
    origin2 = '0;
    ring2   = '0;
    for (int j = 0; j < N; j++) begin
      slot2   = slot2 | (5'(j) & {5{win2[j]}});
      x0_2    = x0_2 | (front_x0[j] & {13{win2[j]}});
      origin2 = origin2 | (front_origin[j] & {12{win2[j]}});
      ring2   = ring2 | (front_ring[j] & {4{win2[j]}});
    end
  end

  // Compute the window column and word
  logic         v3;
  logic         first3;
  logic         last3;
  logic         hit3;
  logic [12:0]  c3;
  logic [N-1:0] cover3;
  logic [N-1:0] stay3;
  logic [4:0]   slot3;
  logic [12:0]  x0_3;
  logic [11:0]  origin3;
  logic [3:0]   ring3;
  logic [12:0]  x3;
  logic         borrow3;
  logic [11:0]  word3;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      v3 <= 1'b0;
    end else if (!stall) begin
      v3 <= v2;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      first3  <= first2;
      last3   <= last2;
      hit3    <= hit2;
      c3      <= c2;
      cover3  <= cover2;
      stay3   <= stay2;
      slot3   <= slot2;
      x0_3    <= x0_2;
      origin3 <= origin2;
      ring3   <= ring2;
    end
  end

  // A column's word is origin + c/4, less one where its lane lies left of x0's lane
  assign x3      = c3 - x0_3;
  assign borrow3 = c3[1:0] < x0_3[1:0];
  assign word3   = origin3 + {1'b0, c3[12:2]} - {11'd0, borrow3};

  // Hand the column to the fetch unit
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      col_valid <= 1'b0;
    end else if (!stall) begin
      col_valid <= v3;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      col_first <= first3;
      col_last  <= last3;
      col_hit   <= hit3;
      col_c     <= c3;
      col_slot  <= slot3;
      col_x     <= x3;
      col_word  <= word3;
      col_ring  <= ring3;
      col_cover <= cover3;
      col_stay  <= stay3;
    end
  end

  // Send the walk stream to the overlay
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      walk_valid  <= 1'b0;
      line_begin  <= 1'b0;
      frame_begin <= 1'b0;
    end else begin
      walk_valid  <= v3 && !stall;
      line_begin  <= v3 && !stall && first3;
      frame_begin <= v3 && !stall && first3 && line_zero_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      walk_first <= first3;
      walk_hit   <= hit3;
      walk_entry <= slot3;
      walk_x     <= x3;
    end
  end

endmodule
