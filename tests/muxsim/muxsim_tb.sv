// Video clock mux switch simulation
`timescale 1ns/1ps

module muxsim_tb;

  import mvc_model_pkg::*;
  import mvc_bench_pkg::*;
  import mvc_tests_pkg::*;

  // Half a vclk_uhd period, in ps
  localparam longint NARROWEST_PS = 3367;

  // Delay of vclk_hd behind the vclk_uhd edge that divides it.
  // The lag puts every HD edge in a UHD low phase, so that any overlap of the two legs shows as a narrow pulse.
`ifdef MUXSIM_HD_LAG
  localparam realtime HD_LAG = `MUXSIM_HD_LAG;
`else
  localparam realtime HD_LAG = 4.4;
`endif

  localparam int OUTPUT_BITS = 123;
  localparam int SWITCH_POSITIONS = 4;

  // Clocks
  logic core_clk = 1'b0;
  logic vclk_uhd = 1'b0;
  logic vclk_hd = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  always #3.367 vclk_uhd = ~vclk_uhd;

  always @(posedge vclk_uhd) begin
    vclk_hd <= #(HD_LAG) ~vclk_hd;
  end

  always #5.0 apb_clk = ~apb_clk;

  always #5.0 scan_clk = ~scan_clk;

  // Ingress
  logic [127:0] ingress_tdata;
  logic         ingress_tvalid;
  logic         ingress_tready;
  logic         ingress_tlast;
  logic [3:0]   ingress_tdest;
  logic [2:0]   ingress_tuser;
  logic [15:0]  ingress_ring_ready;
  logic [3:0]   ingress_frame_start;
  logic [31:0]  ingress_frame_layout;
  logic [7:0]   ingress_frame_tag;

  // Video
  logic [119:0] video_data[4];
  logic         video_de[4];
  logic         video_hs[4];
  logic         video_vs[4];

  // APB and resets
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        video_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [511:0] xbus_out;
  logic [19:0]  scan_out;

  mvc_bench_if bus (
    .core_clk (core_clk),
    .apb_clk  (apb_clk)
  );

  // Apply the sequencer's resets and APB signals on falling edges
  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    video_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  end

  always @(negedge core_clk) begin
    if (state != null) begin
      core_rst_n <= state.core_rst_n;
      video_rst_n <= state.video_rst_n;
    end
  end

  always @(negedge apb_clk) begin
    if (state != null) begin
      apb_rst_n <= state.apb_rst_n;
      apb_psel <= state.apb_psel;
      apb_penable <= state.apb_penable;
      apb_pwrite <= state.apb_pwrite;
      apb_paddr <= state.apb_paddr;
      apb_pwdata <= state.apb_pwdata;
      apb_pstrb <= state.apb_pstrb;
    end
  end

  assign bus.apb_prdata = apb_prdata;
  assign bus.apb_pready = apb_pready;
  assign bus.apb_pslverr = apb_pslverr;

  // Hold the frame-store clock and scan off
  mvc_top dut (
    .core_clk             (core_clk),
    .vclk_uhd             (vclk_uhd),
    .vclk_hd              (vclk_hd),
    .apb_clk              (apb_clk),
    .xbus_clk             (1'b0),
    .scan_clk             (scan_clk),
    .core_rst_n           (core_rst_n),
    .apb_rst_n            (apb_rst_n),
    .video_rst_n          (video_rst_n),
    .ingress_tdata        (ingress_tdata),
    .ingress_tvalid       (ingress_tvalid),
    .ingress_tready       (ingress_tready),
    .ingress_tlast        (ingress_tlast),
    .ingress_tdest        (ingress_tdest),
    .ingress_tuser        (ingress_tuser),
    .ingress_ring_ready   (ingress_ring_ready),
    .ingress_frame_start  (ingress_frame_start),
    .ingress_frame_layout (ingress_frame_layout),
    .ingress_frame_tag    (ingress_frame_tag),
    .video0_data          (video_data[0]),
    .video0_de            (video_de[0]),
    .video0_hs            (video_hs[0]),
    .video0_vs            (video_vs[0]),
    .video1_data          (video_data[1]),
    .video1_de            (video_de[1]),
    .video1_hs            (video_hs[1]),
    .video1_vs            (video_vs[1]),
    .video2_data          (video_data[2]),
    .video2_de            (video_de[2]),
    .video2_hs            (video_hs[2]),
    .video2_vs            (video_vs[2]),
    .video3_data          (video_data[3]),
    .video3_de            (video_de[3]),
    .video3_hs            (video_hs[3]),
    .video3_vs            (video_vs[3]),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .apb_pprot            (3'b000),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .xbus_in              ('0),
    .xbus_out             (xbus_out),
    .scan_in              ('0),
    .scan_out             (scan_out),
    .scan_en              (1'b0),
    .test_mode            (1'b0)
  );

  mvc_scaler_model u_scaler (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .tdata        (ingress_tdata),
    .tvalid       (ingress_tvalid),
    .tlast        (ingress_tlast),
    .tdest        (ingress_tdest),
    .tuser        (ingress_tuser),
    .tready       (ingress_tready),
    .ring_ready   (ingress_ring_ready),
    .frame_start  (ingress_frame_start),
    .frame_layout (ingress_frame_layout),
    .frame_tag    (ingress_frame_tag)
  );

  for (genvar h = 0; h < 4; h++) begin : gen_monitor
    mvc_video_monitor #(
      .HEAD (h)
    ) u_monitor (
      .vclk_uhd (vclk_uhd),
      .vclk_hd  (vclk_hd),
      .data     (video_data[h]),
      .de       (video_de[h]),
      .hs       (video_hs[h]),
      .vs       (video_vs[h])
    );
  end

  // Muxed clock of each head, at the output of its mux's OR cell
  wire muxed_clock[4];

  `include "muxsim_probes.svh"

  // Pulse checks, judged once the resets have acted
  bit judging = 1'b0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic string bit_name(int index);
    if (index < 120) begin
      return $sformatf("data[%0d]", index);
    end
    return index == 120 ? "de" : index == 121 ? "hs" : "vs";
  endfunction

  longint narrowest_high[4];
  longint narrowest_low[4];
  longint widest_low[4];
  int uhd_pulses[4];
  int hd_pulses[4];
  longint narrowest[4][OUTPUT_BITS];

  initial begin
    for (int h = 0; h < 4; h++) begin
      narrowest_high[h] = -1;
      narrowest_low[h] = -1;
      widest_low[h] = -1;
      uhd_pulses[h] = 0;
      hd_pulses[h] = 0;
      for (int i = 0; i < OUTPUT_BITS; i++) begin
        narrowest[h][i] = -1;
      end
    end
  end

  // Narrowest pulse over a range of output bits, -1 where none was seen
  function automatic longint narrowest_of(int head, int first, int last);
    longint result;
    result = -1;
    for (int i = first; i <= last; i++) begin
      if (narrowest[head][i] >= 0 && (result < 0 || narrowest[head][i] < result)) begin
        result = narrowest[head][i];
      end
    end
    return result;
  endfunction

  for (genvar h = 0; h < 4; h++) begin : gen_pulses
    longint clock_edge = 0;
    int unknown_clock = 0;

    // Width of each high and low phase of the muxed clock
    always @(muxed_clock[h]) begin
      longint width;
      width = now_ps() - clock_edge;
      if (judging) begin
        if ($isunknown(muxed_clock[h])) begin
          if (unknown_clock == 0) begin
            state.fail($sformatf("head %0d: muxed clock is %b", h, muxed_clock[h]));
          end
          unknown_clock++;
        end else if (muxed_clock[h] === 1'b0) begin
          if (narrowest_high[h] < 0 || width < narrowest_high[h]) begin
            narrowest_high[h] = width;
          end
          uhd_pulses[h] += width == 3367;
          hd_pulses[h] += width == 6734;
          if (width < NARROWEST_PS) begin
            state.fail($sformatf("head %0d: muxed clock high for %0d ps", h, width));
          end
        end else begin
          if (narrowest_low[h] < 0 || width < narrowest_low[h]) begin
            narrowest_low[h] = width;
          end
          if (width > widest_low[h]) begin
            widest_low[h] = width;
          end
          if (width < NARROWEST_PS) begin
            state.fail($sformatf("head %0d: muxed clock low for %0d ps", h, width));
          end
        end
      end
      clock_edge = now_ps();
    end

    // Width of each pulse on every output bit
    logic [OUTPUT_BITS-1:0] outputs;
    logic [OUTPUT_BITS-1:0] previous;
    longint bit_edge[OUTPUT_BITS];
    int narrow_pulses = 0;
    int unknown_outputs = 0;

    assign outputs = {video_vs[h], video_hs[h], video_de[h], video_data[h]};

    initial begin
      for (int i = 0; i < OUTPUT_BITS; i++) begin
        bit_edge[i] = -1;
      end
    end

    always @(outputs) begin
      longint width;
      for (int i = 0; i < OUTPUT_BITS; i++) begin
        if (outputs[i] !== previous[i]) begin
          if (judging) begin
            if ($isunknown(outputs[i])) begin
              if (unknown_outputs == 0) begin
                state.fail($sformatf("head %0d: %s is %b", h, bit_name(i), outputs[i]));
              end
              unknown_outputs++;
            end
            if (bit_edge[i] >= 0) begin
              width = now_ps() - bit_edge[i];
              if (narrowest[h][i] < 0 || width < narrowest[h][i]) begin
                narrowest[h][i] = width;
              end
              if (width < NARROWEST_PS) begin
                if (narrow_pulses < 6) begin
                  state.fail($sformatf("head %0d: pulse of %0d ps on %s", h, width, bit_name(i)));
                end else begin
                  state.errors++;
                end
                narrow_pulses++;
              end
            end
            bit_edge[i] = now_ps();
          end
          previous[i] = outputs[i];
        end
      end
    end
  end

  // The first frame start after a switch must begin a checked frame
  bit watching[4];
  bit first_start_checked[4];

  for (genvar h = 0; h < 4; h++) begin : gen_first_start
    always @(posedge video_vs[h]) begin
      if (watching[h]) begin
        watching[h] = 1'b0;

        // Look once the monitor has sampled the frame start on the falling clock edge
        #7;
        first_start_checked[h] = state.clean[h] && state.frame[h] == 0;
        $display("%t: head %0d first frame start after the switch %s", $realtime, h,
                 first_start_checked[h] ? "checked" : "missed by the monitor");
      end
    end
  end

  // Switch positions, one line in each of four places, so that no two heads switch alike
  function automatic int switch_delay(int head, int pass);
    return ((head + pass) % SWITCH_POSITIONS) * 211;
  endfunction

  mvc_tests tests;
  int limit_us = 400;
  int switches_done[4];
  longint pixels_at_switch[4];

  // Wait for the start of an active line, then switch the head's clock some way into that line
  task automatic switch_mid_frame(int head, int pass);
    realtime started;
    int frame;
    int line;
    started = $realtime;
    line = state.line[head];
    forever begin
      @(posedge bus.apb_clk);
      if (state.clean[head] && state.line[head] >= 0 && state.line[head] != line) begin
        break;
      end
      line = state.line[head];
      if ($realtime - started > 40000.0) begin
        state.fail($sformatf("head %0d: no active line within 40 us", head));
        break;
      end
    end
    frame = state.frame[head];
    line = state.line[head];
    #(switch_delay(head, pass));
    if (!state.clean[head] || state.frame[head] != frame || state.line[head] != line) begin
      state.fail($sformatf("head %0d: the switch fell outside active line %0d of frame %0d", head, line, frame));
    end
    pixels_at_switch[head] = state.pixels_checked[head];
    $display("%t: head %0d switching from %s in frame %0d, %0d ns into active line %0d", $realtime, head,
             model.raster[head].hd ? "HD" : "UHD", frame, switch_delay(head, pass), line);
    first_start_checked[head] = 1'b0;
    watching[head] = 1'b1;
    tests.switch_mode(head);
    switches_done[head]++;
  endtask

  // Each head must show a whole clean frame in its new mode
  task automatic check_frames_after(string mode);
    int pixels_per_frame;
    for (int h = 0; h < 4; h++) begin
      pixels_per_frame = model.raster[h].h_active * model.raster[h].v_active;
      if (state.pixels_checked[h] - pixels_at_switch[h] < pixels_per_frame) begin
        state.fail($sformatf("head %0d: %0d pixels checked in %s after the switch, fewer than a frame of %0d", h,
                             state.pixels_checked[h] - pixels_at_switch[h], mode, pixels_per_frame));
      end
      if (!first_start_checked[h]) begin
        state.fail($sformatf("head %0d: the first frame start in %s was not followed by a checked frame", h, mode));
      end
      $display("%t: head %0d clean in %s, %0d pixels checked since the switch", $realtime, h, mode,
               state.pixels_checked[h] - pixels_at_switch[h]);
    end
  endtask

  task automatic report_pulses();
    int failed;
    failed = 0;
    for (int h = 0; h < 4; h++) begin
      $display("muxsim: head %0d muxed clock: narrowest high %0d ps, narrowest low %0d ps, longest low %0d ps, %0d UHD and %0d HD pulses",
               h, narrowest_high[h], narrowest_low[h], widest_low[h], uhd_pulses[h], hd_pulses[h]);
      $display("muxsim: head %0d outputs: narrowest pulse data %0d ps, de %0d ps, hs %0d ps, vs %0d ps", h,
               narrowest_of(h, 0, 119), narrowest_of(h, 120, 120), narrowest_of(h, 121, 121), narrowest_of(h, 122, 122));
    end
    for (int h = 0; h < 4; h++) begin
      // A run that never reached both modes has checked nothing
      if (uhd_pulses[h] == 0 || hd_pulses[h] == 0 || switches_done[h] != 2) begin
        state.fail($sformatf("head %0d: %0d switches, %0d UHD and %0d HD clock pulses, so not both modes were seen", h,
                             switches_done[h], uhd_pulses[h], hd_pulses[h]));
      end
      for (int i = 120; i < OUTPUT_BITS; i++) begin
        if (narrowest[h][i] < 0) begin
          state.fail($sformatf("head %0d: %s never changed", h, bit_name(i)));
        end
      end
    end
  endtask

  // End a run that overran its time or has failed many times over
  initial begin
    realtime limit;
    #1;
    void'($value$plusargs("limit_us=%d", limit_us));
    limit = 1000.0 * limit_us;
    while ($realtime < limit && state.errors < PRINTED_ERRORS) begin
      #1000;
    end
    if (state.errors < PRINTED_ERRORS) begin
      state.fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
    end else begin
      $display("%t: ending the run after %0d errors", $realtime, state.errors);
    end
    report_pulses();
    tests.finish_bench();
  end

  // Print the time every 10 us
  initial begin
    forever begin
      #10000;
      $display("%t: running", $realtime);
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    state = new();
    model = new();
    tests = new(bus);
    $display("%t: muxsim, vclk_hd %.3f ns behind vclk_uhd", $realtime, HD_LAG);
    for (int h = 0; h < 4; h++) begin
      switches_done[h] = 0;
      pixels_at_switch[h] = 0;
      watching[h] = 1'b0;
      first_start_checked[h] = 1'b0;
    end

    // Reset every domain from the unknown start, then judge
    tests.reset_all();
    #500;
    judging = 1'b1;
    $display("%t: resets applied, pulse checks on", $realtime);

    // Small raster in UHD on every head, three windows each
    for (int h = 0; h < 4; h++) begin
      model.raster[h] = tests.short_raster(128, 2, 1'b0);
      tests.set_window(h, 0, make_window(0, 64, 0, 2, 0, 2 * h), make_attribute(255, 1, h, 1'b0, 1'b1, 200));
      tests.set_window(h, 1, make_window(64, 64, 0, 2, 1, 2 * h + 8), make_attribute(128, 0, 0, 1'b0, 1'b0, 0));
      tests.set_window(h, 2, make_window(40, 48, 1, 1, 2, 2 * h + 1), make_attribute(0, 0, 0, 1'b0, 1'b0, 0));
    end
    tests.bring_up(4'hF);
    tests.wait_frames(4'hF, 1, 100);
    tests.report_progress(4'hF);

    // Switch every head to HD and back, one after another, each in active video
    for (int pass = 0; pass < 2; pass++) begin
      for (int h = 0; h < 4; h++) begin
        switch_mid_frame(h, pass);
      end
      tests.wait_frames(4'hF, 1, 100);
      check_frames_after(pass == 0 ? "HD" : "UHD");
    end

    tests.check_status(1'b0);
    report_pulses();
    tests.finish_bench();
  end

endmodule
