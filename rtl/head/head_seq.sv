// Line sequencer and list port
module head_seq (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_restart,
  input  logic         frame_start,
  input  logic [11:0]  v_active,

  output logic         list_req_valid,
  output logic [11:0]  list_req_line,
  input  logic         list_wr_valid,
  input  logic [75:0]  list_wr_entry,
  input  logic         list_done_valid,
  input  logic [4:0]   list_done_count,
  input  logic [191:0] list_ring_skip,
  output logic         commit_open,
  output logic         frame_announce,
  output logic         watchdog,

  output logic         list_wr_valid_q,
  output logic [75:0]  list_wr_entry_q,
  output logic         list_done_valid_q,
  output logic [4:0]   list_done_count_q,
  output logic [191:0] list_ring_skip_q,

  input  logic         ovl_back_free,
  input  logic         ovl_back_ready,

  output logic         flush,
  output logic         scan_run,
  output logic         load_clear,
  input  logic         list_complete,
  output logic         line_start,
  output logic         line_zero,
  input  logic         line_end,
  input  logic         pix_first_taken,
  output logic         resync_start,
  input  logic         resync_done,
  input  logic         reads_pending,
  input  logic         walk_hold,
  input  logic         stale_lock,
  output logic         frame_end,
  output logic         core_quiet
);

  // Cycles from the frame end or restart exit, shown by commit_open, to the announcement,
  // and from the announcement to the ring alignment pass. The announcement comes once the
  // top's layout number counts a commit that took effect with commit_open, and the pass once
  // the valid bits that the announcement clears at the ingress have reached the fetch unit.
  localparam int ANNOUNCE_DELAY = 2;
  localparam int SETTLE         = 8;

  typedef enum logic [1:0] {
    DRAIN,
    WAIT_FRAME,
    RUN
  } seq_state_t;

  seq_state_t  state;
  logic        back_free_q;
  logic        back_ready_q;
  logic        pix_first_q;
  logic        line_end_q;
  logic        list_pending;
  logic        have_list;
  logic        line_active;
  logic        resyncing;
  logic [1:0]  first_owed;
  logic [11:0] next_line;
  logic [11:0] list_line;
  logic [11:0] last_line;
  logic        request;
  logic        start;
  logic        drain_done;
  logic        end_wait;
  logic        list_last;
  logic        line_last;
  logic        wrap_hold;
  logic        settled;
  logic        frame_ended;
  logic        stale_seen;
  logic [ANNOUNCE_DELAY-1:0] announce_line;
  logic [3:0]  settle_count;
  logic [5:0]  end_age;

  // Register the list inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      list_wr_valid_q   <= 1'b0;
      list_done_valid_q <= 1'b0;
    end else begin
      list_wr_valid_q   <= list_wr_valid;
      list_done_valid_q <= list_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    list_wr_entry_q   <= list_wr_entry;
    list_done_count_q <= list_done_count;
  end

  // Hold the ring skips of the last list for the walker's ring pass
  always_ff @(posedge clk) begin
    if (list_done_valid) begin
      list_ring_skip_q <= list_ring_skip;
    end
  end

  // Register the overlay handshake and the pipeline events
  always_ff @(posedge clk) begin
    if (rst) begin
      back_free_q  <= 1'b0;
      back_ready_q <= 1'b0;
      pix_first_q  <= 1'b0;
      line_end_q   <= 1'b0;
    end else begin
      back_free_q  <= ovl_back_free;
      back_ready_q <= ovl_back_ready;
      pix_first_q  <= pix_first_taken;
      line_end_q   <= line_end;
    end
  end

  assign last_line = v_active - 12'd1;

  // The next list is asked for once the pixel stream has reached the line just started, so
  // that ovl_back_free is no longer the value from before that line's first walk column.
  // Line 0's list is asked for only after the frame's announcement.
  assign request = (state == RUN) && !have_list && !wrap_hold && (first_owed == 2'd0) && back_free_q;
  assign start   = (state == RUN) && !line_active && have_list && !list_pending && list_complete
                   && back_ready_q && !resyncing;

  // The core side leaves restart once its reads and its list are done. Its frame ends once the
  // last column of the last active line has passed the issue stage and no read is outstanding.
  // core_quiet is a cycle late, and end_wait is set a cycle after that column, so the quiet flag
  // already counts the column's own read.
  assign drain_done = (state == DRAIN) && !core_restart && !reads_pending && !list_pending;
  assign frame_end  = (state == RUN) && !core_restart && end_wait && end_age[5] && core_quiet;
  assign settled    = (announce_line == '0) && (settle_count == 4'd0);

  // Give the release scanner two passes over the rings after the last line before the frame end
  always_ff @(posedge clk) begin
    if (rst || !end_wait) begin
      end_age <= 6'd0;
    end else if (!end_age[5]) begin
      end_age <= end_age + 6'd1;
    end
  end

  // Announce after each frame end and restart exit, then let the valid bits settle
  always_ff @(posedge clk) begin
    if (rst) begin
      announce_line  <= '0;
      settle_count   <= 4'd0;
      frame_announce <= 1'b0;
    end else begin
      announce_line  <= {announce_line[ANNOUNCE_DELAY-2:0], frame_end || drain_done};
      frame_announce <= announce_line[ANNOUNCE_DELAY-1];
      if (announce_line[ANNOUNCE_DELAY-1]) begin
        settle_count <= 4'(SETTLE);
      end else if (settle_count != 4'd0) begin
        settle_count <= settle_count - 4'd1;
      end
    end
  end

  // Step the sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= WAIT_FRAME;
      list_pending <= 1'b0;
      have_list    <= 1'b0;
      line_active  <= 1'b0;
      resyncing    <= 1'b0;
      first_owed   <= 2'd0;
      next_line    <= 12'd0;
      list_line    <= 12'd0;
      resync_start <= 1'b0;
      list_last    <= 1'b0;
      line_last    <= 1'b0;
      wrap_hold    <= 1'b0;
      end_wait     <= 1'b0;
    end else begin
      resync_start <= 1'b0;

      if (list_done_valid_q) begin
        list_pending <= 1'b0;
      end

      if (core_restart) begin
        state       <= DRAIN;
        have_list   <= 1'b0;
        line_active <= 1'b0;
        resyncing   <= 1'b0;
        first_owed  <= 2'd0;
        wrap_hold   <= 1'b0;
        end_wait    <= 1'b0;
      end else begin
        case (state)
          DRAIN: begin
            if (drain_done) begin
              state <= WAIT_FRAME;
            end
          end

          // A frame start before the announcement has settled is not taken
          WAIT_FRAME: begin
            if (frame_start && settled) begin
              state        <= RUN;
              resyncing    <= 1'b1;
              resync_start <= 1'b1;
              next_line    <= 12'd0;
              first_owed   <= 2'd0;
            end
          end

          default: begin
            // Align the rings again after each frame end, once the announcement has settled
            if (resync_done) begin
              resyncing <= 1'b0;
            end else if (frame_end) begin
              resyncing <= 1'b1;
            end

            if (resyncing && settle_count == 4'd1) begin
              resync_start <= 1'b1;
            end

            if (frame_announce) begin
              wrap_hold <= 1'b0;
            end

            if (request) begin
              list_pending <= 1'b1;
              have_list    <= 1'b1;
              list_line    <= next_line;
              if (next_line == last_line) begin
                next_line <= 12'd0;
                list_last <= 1'b1;
                wrap_hold <= 1'b1;
              end else begin
                next_line <= next_line + 12'd1;
                list_last <= 1'b0;
              end
            end

            if (start) begin
              have_list   <= 1'b0;
              line_active <= 1'b1;
              line_last   <= list_last;
            end else if (line_end_q) begin
              line_active <= 1'b0;
            end

            if (line_end_q && line_last) begin
              end_wait <= 1'b1;
            end else if (frame_end) begin
              end_wait <= 1'b0;
            end

            if (start && !pix_first_q) begin
              first_owed <= first_owed + 2'd1;
            end else if (!start && pix_first_q && first_owed != 2'd0) begin
              first_owed <= first_owed - 2'd1;
            end
          end
        endcase
      end
    end
  end

  // Drive the list request
  always_ff @(posedge clk) begin
    if (rst) begin
      list_req_valid <= 1'b0;
      list_req_line  <= 12'd0;
    end else begin
      list_req_valid <= request && !core_restart;
      if (request) begin
        list_req_line <= next_line;
      end
    end
  end

  // Drive the walker controls
  always_ff @(posedge clk) begin
    if (rst) begin
      load_clear <= 1'b0;
      line_start <= 1'b0;
      line_zero  <= 1'b0;
    end else begin
      load_clear <= request && !core_restart;
      line_start <= start && !core_restart;
      line_zero  <= list_line == 12'd0;
    end
  end

  // Restart the head at a raster frame start when the frame has not ended since the last one,
  // the walker waits for a mark, or a ring took a stale lock
  always_ff @(posedge clk) begin
    if (rst) begin
      watchdog    <= 1'b0;
      frame_ended <= 1'b0;
      stale_seen  <= 1'b0;
    end else begin
      watchdog <= (state == RUN) && !core_restart && frame_start
                  && (!(frame_ended || frame_end) || walk_hold || stale_seen || stale_lock);
      if (core_restart || state != RUN || frame_start) begin
        frame_ended <= 1'b0;
        stale_seen  <= 1'b0;
      end else begin
        if (frame_end) begin
          frame_ended <= 1'b1;
        end
        if (stale_lock) begin
          stale_seen <= 1'b1;
        end
      end
    end
  end

  // Drive the status flags.
  // A pending commit may take effect at the frame end and in every cycle of a restart up to its exit.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_open <= 1'b1;
      core_quiet  <= 1'b1;
      flush       <= 1'b1;
      scan_run    <= 1'b0;
    end else begin
      commit_open <= core_restart || state == DRAIN || frame_end;
      core_quiet <= !reads_pending && !list_pending;
      flush      <= core_restart || state != RUN;
      scan_run   <= !core_restart && state == RUN;
    end
  end

endmodule
