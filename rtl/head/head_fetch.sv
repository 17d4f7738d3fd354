// Fetch unit
module head_fetch #(
  parameter int SPAN_ENTRIES = 16,
  parameter int PEND_DEPTH   = 24
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        flush,
  input  logic                        restart,
  input  logic                        scan_run,
  input  logic                        resync_start,
  output logic                        resync_done,
  output logic                        stale_lock,
  input  logic                        frame_end,
  output logic                        reads_pending,

  input  logic                        col_valid,
  input  logic                        col_first,
  input  logic                        col_last,
  input  logic                        col_hit,
  input  logic [12:0]                 col_c,
  input  logic [4:0]                  col_slot,
  input  logic [12:0]                 col_x,
  input  logic [11:0]                 col_word,
  input  logic [3:0]                  col_ring,
  input  logic [SPAN_ENTRIES-1:0]     col_cover,
  input  logic [SPAN_ENTRIES-1:0]     col_stay,
  output logic                        stall,
  output logic                        line_end,

  input  logic [SPAN_ENTRIES-1:0]     entry_valid,
  input  logic [SPAN_ENTRIES*4-1:0]   entry_ring,
  input  logic [SPAN_ENTRIES*2-1:0]   entry_lane,
  input  logic [SPAN_ENTRIES*12-1:0]  entry_origin,
  input  logic [SPAN_ENTRIES*12-1:0]  entry_stop,
  input  logic [191:0]                line_advance,
  output logic [15:0]                 ring_in_step,

  output logic                        pix_valid,
  input  logic                        pix_ready,
  output logic                        pix_first,
  output logic                        pix_last,
  output logic                        pix_hit,
  output logic [4:0]                  pix_entry,
  output logic [12:0]                 pix_x,
  output logic [29:0]                 pix_data,
  output logic                        pix_first_taken,

  output logic                        lb_req_valid,
  output logic [3:0]                  lb_req_ring,
  output logic [6:0]                  lb_req_addr,
  output logic [3:0]                  lb_req_tag,
  input  logic                        lb_req_credit,
  input  logic                        lb_rsp_valid,
  input  logic [3:0]                  lb_rsp_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                lb_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [191:0]                ring_wr_ptr,
  input  logic [191:0]                ring_sof_ptr,
  input  logic [15:0]                 ring_sof_valid,
  output logic [191:0]                ring_rd_ptr
);

  localparam int N = SPAN_ENTRIES;
  localparam int PEND_BITS = $clog2(PEND_DEPTH + 1);

  // Input registers
  logic         credit_q;
  logic         rsp_valid_q;
  logic [3:0]   rsp_tag_q;
  logic [119:0] rsp_data_q;
  logic [11:0]  write_pos [16];
  logic [11:0]  sof_pos   [16];
  logic [15:0]  sof_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q    <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      credit_q    <= lb_req_credit;
      rsp_valid_q <= lb_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag_q <= lb_rsp_tag;
    for (int k = 0; k < 4; k++) begin
      rsp_data_q[30*k +: 30] <= lb_rsp_data[32*k +: 30];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < 16; r++) begin
        write_pos[r] <= 12'd0;
        sof_pos[r]   <= 12'd0;
      end
      sof_valid <= '0;
    end else begin
      for (int r = 0; r < 16; r++) begin
        write_pos[r] <= ring_wr_ptr[12*r +: 12];
        sof_pos[r]   <= ring_sof_ptr[12*r +: 12];
      end
      sof_valid <= ring_sof_valid;
    end
  end

  // Ring state.
  // A ring's mark is valid once the ingress has recorded a mark of the head's latest
  // announcement; sof_seen keeps the valid bit of the ring's last visit, so that a ring out of
  // step takes only a mark that arrived since.
  logic [11:0] release_pos [16];
  logic [11:0] ring_base   [16];
  logic [15:0] sof_seen;
  logic [15:0] in_step;

  assign ring_in_step = in_step;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      ring_rd_ptr[12*r +: 12] = release_pos[r];
    end
  end

  // Add the ring base
  logic [11:0] pos4;

  assign pos4 = ring_base[col_ring] + col_word;

  // Test the word against the write position and the last request
  logic         v5;
  logic         first5;
  logic         last5;
  logic         hit5;
  logic [12:0]  c5;
  logic [4:0]   slot5;
  logic [12:0]  x5;
  logic [3:0]   ring5;
  logic [11:0]  pos5;
  logic [N-1:0] cover5;
  logic [N-1:0] stay5;
  logic [11:0]  lead5;
  logic         readable5;
  logic [15:0]  prev_word;
  logic         prev_ok;
  logic         need5;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      v5 <= 1'b0;
    end else if (!stall) begin
      v5 <= col_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      first5 <= col_first;
      last5  <= col_last;
      hit5   <= col_hit;
      c5     <= col_c;
      slot5  <= col_slot;
      x5     <= col_x;
      ring5  <= col_ring;
      pos5   <= pos4;
      cover5 <= col_cover;
      stay5  <= col_stay;
    end
  end

  assign lead5     = write_pos[ring5] - pos5;
  assign readable5 = (lead5 != 12'd0) && !lead5[11];

  // Issue stage
  logic         vf;
  logic         firstf;
  logic         lastf;
  logic         hitf;
  logic [12:0]  cf;
  logic [4:0]   slotf;
  logic [12:0]  xf;
  logic [3:0]   ringf;
  logic [11:0]  posf;
  logic [N-1:0] coverf;
  logic [N-1:0] stayf;
  logic         needf;
  logic         readablef;
  logic [11:0]  leadf;
  logic         credit_ok;
  logic         slot_ok;
  logic         pend_full;
  logic         issue;
  logic         pass;
  logic [2:0]   credits;
  logic [4:0]   alloc_ptr;
  logic [4:0]   free_ptr;
  logic         have_held;

  // The previous request's word is the last hit column's word, which the column in F holds if it hits
  always_comb begin
    if (vf && hitf) begin
      need5 = hit5 && ({ring5, pos5} != {ringf, posf});
    end else begin
      need5 = hit5 && (!prev_ok || {ring5, pos5} != prev_word);
    end
  end

  assign leadf = write_pos[ringf] - posf;
  assign stall = vf && ((needf && !(credit_ok && slot_ok && readablef)) || pend_full);
  assign issue = vf && needf && credit_ok && slot_ok && readablef && !pend_full;
  assign pass  = vf && !stall;

  assign line_end = pass && lastf;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      vf <= 1'b0;
    end else if (!stall) begin
      vf <= v5;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      firstf <= first5;
      lastf  <= last5;
      hitf   <= hit5;
      cf     <= c5;
      slotf  <= slot5;
      xf     <= x5;
      ringf  <= ring5;
      posf   <= pos5;
      coverf <= cover5;
      stayf  <= stay5;
      needf  <= need5;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      readablef <= readable5;
    end else begin
      readablef <= (leadf != 12'd0) && !leadf[11];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      prev_ok   <= 1'b0;
      prev_word <= 16'd0;
    end else if (pass && hitf) begin
      prev_ok   <= 1'b1;
      prev_word <= {ringf, posf};
    end
  end

  // Send the request
  always_ff @(posedge clk) begin
    if (rst) begin
      lb_req_valid <= 1'b0;
    end else begin
      lb_req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lb_req_ring <= ringf;
      lb_req_addr <= posf[6:0];
      lb_req_tag  <= alloc_ptr[3:0];
    end
  end

  // Count credits
  logic [2:0] credits_next;

  always_comb begin
    credits_next = credits;
    if (issue && !credit_q) begin
      credits_next = credits - 3'd1;
    end else if (!issue && credit_q) begin
      credits_next = credits + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits   <= 3'd4;
      credit_ok <= 1'b1;
    end else begin
      credits   <= credits_next;
      credit_ok <= credits_next != 3'd0;
    end
  end

  // Return buffer
  logic [119:0] slot_data  [16];
  logic [3:0]   slot_ring  [16];
  logic [11:0]  slot_pos   [16];
  logic [15:0]  slot_valid;
  logic [15:0]  pending;
  logic         pop;
  logic         head_newword;
  logic         free_held;
  logic [4:0]   alloc_next;
  logic [4:0]   free_next;
  logic [4:0]   used_next;

  assign reads_pending = |pending;

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_ring[alloc_ptr[3:0]] <= ringf;
      slot_pos[alloc_ptr[3:0]]  <= posf;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid_q) begin
      slot_data[rsp_tag_q] <= rsp_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      if (issue) begin
        pending[alloc_ptr[3:0]] <= 1'b1;
      end
      if (rsp_valid_q) begin
        pending[rsp_tag_q] <= 1'b0;
      end
    end
  end

  assign free_held  = pop && head_newword && have_held;
  assign alloc_next = alloc_ptr + {4'd0, issue};
  assign free_next  = free_ptr + {4'd0, free_held};
  assign used_next  = alloc_next - free_next;

  // Words that return while flushing are dropped
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      slot_valid <= '0;
    end else begin
      if (rsp_valid_q) begin
        slot_valid[rsp_tag_q] <= 1'b1;
      end
      if (free_held) begin
        slot_valid[free_ptr[3:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (flush && !reads_pending)) begin
      alloc_ptr <= 5'd0;
      free_ptr  <= 5'd0;
      have_held <= 1'b0;
      slot_ok   <= 1'b1;
    end else begin
      alloc_ptr <= alloc_next;
      free_ptr  <= free_next;
      slot_ok   <= used_next != 5'd16;
      if (pop && head_newword) begin
        have_held <= 1'b1;
      end
    end
  end

  // Columns waiting for their words
  localparam int RECORD_BITS = 22;

  logic [RECORD_BITS-1:0] pend_mem [PEND_DEPTH];
  logic [PEND_BITS-1:0]   pend_write;
  logic [PEND_BITS-1:0]   pend_read;
  logic [PEND_BITS-1:0]   pend_count;
  logic [PEND_BITS-1:0]   pend_count_next;
  logic [RECORD_BITS-1:0] push_record;
  logic                   head_valid;
  logic                   head_load;
  logic [RECORD_BITS-1:0] head_record;
  logic [RECORD_BITS-1:0] head_next;
  logic                   head_first;
  logic                   head_last;
  logic                   head_hit;
  logic [4:0]             head_slot;
  logic [12:0]            head_x;
  logic [3:0]             head_tag;
  logic [119:0]           head_word;

  assign push_record = {issue, xf, slotf, hitf, lastf, firstf};

  assign head_first   = head_record[0];
  assign head_last    = head_record[1];
  assign head_hit     = head_record[2];
  assign head_slot    = head_record[7:3];
  assign head_x       = head_record[20:8];
  assign head_newword = head_record[21];

  // Words are used in request order, so a column's slot is the held slot or the one after it
  assign head_tag = (head_newword && have_held) ? free_ptr[3:0] + 4'd1 : free_ptr[3:0];

  assign pop       = head_valid && (!head_hit || slot_valid[head_tag]) && (!pix_valid || pix_ready);
  assign head_load = (pend_count != '0) && (!head_valid || pop);

  always_comb begin
    pend_count_next = pend_count;
    if (pass && !head_load) begin
      pend_count_next = pend_count + 1'b1;
    end else if (!pass && head_load) begin
      pend_count_next = pend_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      pend_mem[pend_write] <= push_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pend_write <= '0;
      pend_read  <= '0;
      pend_count <= '0;
      pend_full  <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (pass) begin
        if (pend_write == PEND_BITS'(PEND_DEPTH - 1)) begin
          pend_write <= '0;
        end else begin
          pend_write <= pend_write + 1'b1;
        end
      end
      if (head_load) begin
        if (pend_read == PEND_BITS'(PEND_DEPTH - 1)) begin
          pend_read <= '0;
        end else begin
          pend_read <= pend_read + 1'b1;
        end
      end
      pend_count <= pend_count_next;
      pend_full  <= pend_count_next == PEND_BITS'(PEND_DEPTH);
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    head_next = '0;
    for (int i = 0; i < PEND_DEPTH; i++) begin
      if (pend_read == PEND_BITS'(i)) begin
        head_next = pend_mem[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_record <= head_next;
    end
  end

  // Select the pixel
  assign head_word = slot_data[head_tag];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pix_valid <= 1'b0;
    end else if (pop) begin
      pix_valid <= 1'b1;
    end else if (pix_ready) begin
      pix_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pix_first <= head_first;
      pix_last  <= head_last;
      pix_hit   <= head_hit;
      pix_entry <= head_slot;
      pix_x     <= head_x;
      pix_data  <= head_word[30*head_x[1:0] +: 30];
    end
  end

  assign pix_first_taken = pix_valid && pix_ready && pix_first;

  // Track what has passed the issue stage
  logic [12:0]  pass_column;
  logic [N-1:0] begun;
  logic [N-1:0] live;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pass_column <= 13'd0;
      begun       <= '0;
      live        <= '0;
    end else if (pass) begin
      if (lastf) begin
        pass_column <= 13'd0;
        begun       <= '0;
        live        <= '0;
      end else begin
        pass_column <= cf + 13'd1;
        begun       <= begun | coverf;
        live        <= stayf;
      end
    end
  end

  // The release scanner visits one ring per cycle, so each ring's release position is at most
  // about 20 cycles behind the columns that have passed the issue stage.
  // Find the ring's latest window and its oldest unreturned read
  logic         resync_mode;
  logic [3:0]   scan_ring;
  logic [N-1:0] on_ring;
  logic [N-1:0] owner;
  logic         owner_any;
  logic         owner_live;
  logic [11:0]  owner_origin;
  logic [11:0]  owner_stop;
  logic [1:0]   owner_lane;
  logic [15:0]  unreturned;
  logic [15:0]  from_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      resync_mode <= 1'b0;
      scan_ring   <= 4'd0;
    end else if (resync_start) begin
      resync_mode <= 1'b1;
      scan_ring   <= 4'd0;
    end else if (flush) begin
      resync_mode <= 1'b0;
    end else if (scan_run) begin
      scan_ring <= scan_ring + 4'd1;
      if (scan_ring == 4'd15) begin
        resync_mode <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < N; j++) begin
      on_ring[j] = begun[j] && entry_valid[j] && (entry_ring[4*j +: 4] == scan_ring);
    end
    for (int j = 0; j < N; j++) begin
      owner[j] = on_ring[j];
      for (int i = j + 1; i < N; i++) begin
        owner[j] = owner[j] && !on_ring[i];
      end
    end
    owner_any    = |on_ring;
    owner_live   = |(owner & live);
    owner_origin = '0;
    owner_stop   = '0;
    owner_lane   = '0;
    for (int j = 0; j < N; j++) begin
      owner_origin = owner_origin | (entry_origin[12*j +: 12] & {12{owner[j]}});
      owner_stop   = owner_stop | (entry_stop[12*j +: 12] & {12{owner[j]}});
      owner_lane   = owner_lane | (entry_lane[2*j +: 2] & {2{owner[j]}});
    end
    for (int t = 0; t < 16; t++) begin
      unreturned[t] = pending[t] && (slot_ring[t] == scan_ring);
      from_free[t]  = 4'(t) >= free_ptr[3:0];
    end
  end

  // Sample the ring
  logic         s1_valid;
  logic         s1_resync;
  logic [3:0]   s1_ring;
  logic         s1_in_step;
  logic         s1_any;
  logic         s1_live;
  logic [11:0]  s1_origin;
  logic [11:0]  s1_stop;
  logic [1:0]   s1_lane;
  logic [12:0]  s1_column;
  logic [11:0]  s1_base;
  logic [15:0]  s1_unreturned;
  logic [15:0]  s1_from_free;
  logic [11:0]  s1_write;
  logic [11:0]  s1_sof;
  logic         s1_mark;
  logic         s1_seen;
  logic [11:0]  s1_release;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= scan_run;
    end
  end

  always_ff @(posedge clk) begin
    s1_resync     <= resync_mode;
    s1_ring       <= scan_ring;
    s1_in_step    <= in_step[scan_ring];
    s1_any        <= owner_any;
    s1_live       <= owner_live;
    s1_origin     <= owner_origin;
    s1_stop       <= owner_stop;
    s1_lane       <= owner_lane;
    s1_column     <= pass_column;
    s1_base       <= ring_base[scan_ring];
    s1_unreturned <= unreturned;
    s1_from_free  <= from_free;
    s1_write      <= write_pos[scan_ring];
    s1_sof        <= sof_pos[scan_ring];
    s1_mark       <= sof_valid[scan_ring];
    s1_seen       <= sof_seen[scan_ring];
    s1_release    <= release_pos[scan_ring];
  end

  logic [11:0] s1_offset;
  logic        s1_borrow;
  logic [15:0] s1_later;
  logic [15:0] s1_pick;
  logic [15:0] s1_oldest;
  logic [11:0] s1_oldest_pos;
  logic signed [11:0] s1_sof_lead;
  logic        s1_in_range;

  assign s1_borrow = s1_column[1:0] < s1_lane;

  always_comb begin
    if (!s1_any) begin
      s1_offset = 12'd0;
    end else if (s1_live) begin
      s1_offset = s1_origin + {1'b0, s1_column[12:2]} - {11'd0, s1_borrow};
    end else begin
      s1_offset = s1_stop;
    end
  end

  // Take the oldest unreturned read of the ring, counting from the free pointer
  assign s1_later = s1_unreturned & s1_from_free;
  assign s1_pick  = (s1_later != 16'd0) ? s1_later : s1_unreturned;

  always_comb begin
    s1_oldest_pos = '0;
    for (int t = 0; t < 16; t++) begin
      s1_oldest[t] = s1_pick[t];
      for (int i = 0; i < t; i++) begin
        s1_oldest[t] = s1_oldest[t] && !s1_pick[i];
      end
      s1_oldest_pos = s1_oldest_pos | (slot_pos[t] & {12{s1_oldest[t]}});
    end
  end

  // A valid mark has been written, so it always lies behind the write position
  assign s1_sof_lead = s1_sof - s1_release;
  assign s1_in_range = s1_sof_lead >= 12'sd0;

  // Add the base
  logic        s2_valid;
  logic        s2_resync;
  logic [3:0]  s2_ring;
  logic        s2_in_step;
  logic [11:0] s2_offset;
  logic [11:0] s2_base;
  logic        s2_bounded;
  logic [11:0] s2_oldest_pos;
  logic        s2_in_range;
  logic        s2_mark;
  logic        s2_rise;
  logic [11:0] s2_write;
  logic [11:0] s2_sof;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_resync     <= s1_resync;
    s2_ring       <= s1_ring;
    s2_in_step    <= s1_in_step;
    s2_offset     <= s1_offset;
    s2_base       <= s1_base;
    s2_bounded    <= s1_unreturned != 16'd0;
    s2_oldest_pos <= s1_oldest_pos;
    s2_in_range   <= s1_in_range;
    s2_mark       <= s1_mark;
    s2_rise       <= s1_mark && !s1_seen;
    s2_write      <= s1_write;
    s2_sof        <= s1_sof;
  end

  // Bound the release
  logic        s3_valid;
  logic        s3_resync;
  logic [3:0]  s3_ring;
  logic        s3_in_step;
  logic [11:0] s3_target;
  logic        s3_bounded;
  logic [11:0] s3_oldest_pos;
  logic        s3_in_range;
  logic        s3_mark;
  logic        s3_rise;
  logic [11:0] s3_write;
  logic [11:0] s3_sof;
  logic [11:0] s3_ahead;
  logic [11:0] s3_release;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_resync     <= s2_resync;
    s3_ring       <= s2_ring;
    s3_in_step    <= s2_in_step;
    s3_target     <= s2_base + s2_offset;
    s3_bounded    <= s2_bounded;
    s3_oldest_pos <= s2_oldest_pos;
    s3_in_range   <= s2_in_range;
    s3_mark       <= s2_mark;
    s3_rise       <= s2_rise;
    s3_write      <= s2_write;
    s3_sof        <= s2_sof;
  end

  // Hold the release at the oldest read that has not returned
  assign s3_ahead   = s3_target - s3_oldest_pos;
  assign s3_release = (s3_bounded && s3_ahead != 12'd0 && !s3_ahead[11]) ? s3_oldest_pos : s3_target;

  assign resync_done = s3_valid && s3_resync && s3_ring == 4'd15;

  // Note each in-step ring whose release target leads its write position.
  // Hidden and clipped windows release words before they arrive. The target is taken, not the
  // bounded release, because a read still outstanding holds the release back.
  logic [15:0] lagging;
  logic signed [11:0] s3_gap;

  assign s3_gap = s3_write - s3_target;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      lagging <= '0;
    end else if (s3_valid) begin
      lagging[s3_ring] <= s3_in_step && !s3_resync && (s3_gap < 12'sd0);
    end
  end

  // Hold the release positions from the frame end to the end of the alignment pass.
  // At the frame end a lagging ring's release comes back to its write position, since the head
  // reads none of the words still missing and the scaler array abandons them at the announcement.
  // The next frame's mark then never lands behind the release position.
  logic release_hold;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      release_hold <= 1'b0;
    end else if (frame_end) begin
      release_hold <= 1'b1;
    end else if (resync_done) begin
      release_hold <= 1'b0;
    end
  end

  // Note a valid mark behind the release position in the alignment pass
  always_ff @(posedge clk) begin
    if (rst) begin
      stale_lock <= 1'b0;
    end else begin
      stale_lock <= s3_valid && s3_resync && s3_mark && !s3_in_range;
    end
  end

  // Note the restart's first cycle
  logic restart_q;
  logic restart_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_q <= 1'b0;
    end else begin
      restart_q <= restart;
    end
  end

  // A restart releases every ring up to its write position and takes it out of step, so that the
  // first mark after the restart is never behind a release position left from before. This is done
  // in the restart's first cycle and again while the scanner's last sample leaves its pipeline, which
  // would otherwise write an older release position. The release then holds for the rest of the
  // restart, so a stopped head's rings still fill and hold back the scaler array.
  assign restart_release = restart && (!restart_q || s3_valid);

  // Update release positions, bases and start-of-frame lock.
  // The alignment pass takes a valid mark at or ahead of the release position; any other ring
  // goes out of step, releases what is written and takes the next mark that becomes valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < 16; r++) begin
        release_pos[r] <= 12'd0;
        ring_base[r]   <= 12'd0;
      end
      sof_seen <= '0;
      in_step  <= '0;
    end else begin
      if (line_end) begin
        for (int r = 0; r < 16; r++) begin
          if (in_step[r]) begin
            ring_base[r] <= ring_base[r] + line_advance[12*r +: 12];
          end
        end
      end

      if (s3_valid) begin
        sof_seen[s3_ring] <= s3_mark;
        if (s3_resync) begin
          if (s3_mark && s3_in_range) begin
            release_pos[s3_ring] <= s3_sof;
            ring_base[s3_ring]   <= s3_sof;
            in_step[s3_ring]     <= 1'b1;
          end else begin
            release_pos[s3_ring] <= s3_write;
            ring_base[s3_ring]   <= s3_write;
            in_step[s3_ring]     <= 1'b0;
          end
        end else if (!s3_in_step) begin
          if (s3_rise) begin
            release_pos[s3_ring] <= s3_sof;
            ring_base[s3_ring]   <= s3_sof;
            in_step[s3_ring]     <= 1'b1;
          end else begin
            release_pos[s3_ring] <= s3_write;
          end
        end else if (!release_hold) begin
          release_pos[s3_ring] <= s3_release;
        end
      end

      if (frame_end) begin
        for (int r = 0; r < 16; r++) begin
          if (lagging[r]) begin
            release_pos[r] <= write_pos[r];
          end
        end
      end

      if (restart_release) begin
        for (int r = 0; r < 16; r++) begin
          release_pos[r] <= write_pos[r];
        end
        in_step <= '0;
      end
    end
  end

endmodule
