// Shared testbench state
package mvc_bench_pkg;

  import mvc_model_pkg::mvc_model;

  localparam int HEADS = 4;
  localparam int RINGS = 16;
  localparam int PRINTED_ERRORS = 40;

  class mvc_bench_state;
    int errors;

    // Checks start once the first reset has acted
    bit active;

    // Resets and APB inputs, applied by the testbench top at the next falling clock edge
    bit core_rst_n;
    bit apb_rst_n;
    bit video_rst_n;
    bit apb_psel;
    bit apb_penable;
    bit apb_pwrite;
    logic [15:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [3:0] apb_pstrb;

    // Video monitors
    bit hd_select[HEADS];
    bit armed[HEADS];
    bit clean[HEADS];
    bit quiet[HEADS];
    bit check_data[HEADS];
    bit tolerate_zero[HEADS];
    int frame[HEADS];
    int line[HEADS];
    int frames_done[HEADS];
    longint pixels_checked[HEADS];
    int zero_words[HEADS];

    // Horizontal sync pulses, counted and timed for the raster checks in test mode
    int hs_rises[HEADS];
    realtime hs_rise[HEADS];
    realtime hs_shortest[HEADS];
    realtime hs_longest[HEADS];

    // Vertical sync rises, the raster frame starts as the output ports show them
    int vs_rises[HEADS];
    realtime vs_rise[HEADS];

    // Frame-store pass-through
    longint xbus_checked;

    // A commit written so close to a frame end that either of the next two announcements may carry it
    bit commit_racing[HEADS];

    // Announcements seen by the scaler model, counted from the start of the run
    int announcements[HEADS];
    int announced_layout[HEADS];
    logic [1:0] announced_tag[HEADS];
    realtime announced_time[HEADS];

    // Scaler model
    bit ring_on[RINGS];
    bit ring_stall[RINGS];
    bit late_ready;
    int ring_frame[RINGS];
    longint beats_accepted[RINGS];

    // Scaler faults, each cleared by the scaler model once applied
    bit drop_mark[RINGS];
    bit drop_beat[RINGS];
    bit short_frame[RINGS];
    bit early_mark[RINGS];
    bit stale_mark[RINGS];
    int faults_done;
    bit present_at_release;
    bit probe_request;
    bit probe_done;
    int probe_ring;
    int probe_beats;
    int probe_gap;
    bit probe_ready[$];

    function new();
      errors = 0;
      active = 1'b0;
      core_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      video_rst_n = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = '0;
      apb_pwdata = '0;
      apb_pstrb = '0;
      for (int h = 0; h < HEADS; h++) begin
        hd_select[h] = 1'b0;
        armed[h] = 1'b0;
        clean[h] = 1'b0;
        quiet[h] = 1'b0;
        check_data[h] = 1'b1;
        tolerate_zero[h] = 1'b0;
        commit_racing[h] = 1'b0;
        announcements[h] = 0;
        announced_layout[h] = 0;
        announced_tag[h] = '0;
        announced_time[h] = 0;
        frame[h] = -1;
        line[h] = -1;
        frames_done[h] = 0;
        pixels_checked[h] = 0;
        zero_words[h] = 0;
        hs_rises[h] = 0;
        hs_rise[h] = 0;
        hs_shortest[h] = 0;
        hs_longest[h] = 0;
        vs_rises[h] = 0;
        vs_rise[h] = 0;
      end
      for (int r = 0; r < RINGS; r++) begin
        ring_on[r] = 1'b0;
        ring_stall[r] = 1'b0;
        ring_frame[r] = 0;
        beats_accepted[r] = 0;
        drop_mark[r] = 1'b0;
        drop_beat[r] = 1'b0;
        short_frame[r] = 1'b0;
        early_mark[r] = 1'b0;
        stale_mark[r] = 1'b0;
      end
      faults_done = 0;
      late_ready = 1'b0;
      xbus_checked = 0;
      present_at_release = 1'b0;
      probe_request = 1'b0;
      probe_done = 1'b0;
      probe_ring = 0;
      probe_beats = 0;
      probe_gap = 0;
    endfunction

    function void fail(string message);
      if (errors < PRINTED_ERRORS) begin
        $display("ERROR: %t: %s", $realtime, message);
      end
      if (errors == PRINTED_ERRORS) begin
        $display("ERROR: further errors are counted but not printed");
      end
      errors++;
    endfunction
  endclass

  mvc_bench_state state;
  mvc_model model;

endpackage
