// Four-state reset testbench of mvc_top
`timescale 1ns/1ps

module fourstate_tb;

  localparam realtime CORE_PERIOD = 1.0ns;
  localparam realtime UHD_PERIOD = 6.734ns;
  localparam realtime HD_PERIOD = 13.468ns;
  localparam realtime APB_PERIOD = 10.0ns;
  localparam realtime XBUS_PERIOD = 0.909ns;
  localparam int RESET_APB_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 600;
  localparam int SETTLE_CYCLES = 16;
  localparam int HEADS = 4;
  localparam int READS = 2;
  localparam logic [15:0] READ_ADDRESS [READS] = '{16'h0000, 16'h0004};

  logic core_clk = 1'b0;
  logic vclk_uhd = 1'b0;
  logic vclk_hd = 1'b0;
  logic apb_clk = 1'b0;
  logic xbus_clk = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;
  logic video_rst_n;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [15:0] apb_paddr = '0;

  wire         ingress_tready;
  wire [15:0]  ingress_ring_ready;
  wire [3:0]   ingress_frame_start;
  wire [31:0]  ingress_frame_layout;
  wire [7:0]   ingress_frame_tag;
  wire [119:0] video_data [HEADS];
  wire         video_de [HEADS];
  wire         video_hs [HEADS];
  wire         video_vs [HEADS];
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [511:0] xbus_out;
  wire [19:0]  scan_out;

  // Run every clock, scan held off
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(UHD_PERIOD / 2) vclk_uhd = ~vclk_uhd;
  always #(HD_PERIOD / 2) vclk_hd = ~vclk_hd;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  always #(XBUS_PERIOD / 2) xbus_clk = ~xbus_clk;

  // Keep every input idle and known
  mvc_top dut (
    .core_clk             (core_clk),
    .vclk_uhd             (vclk_uhd),
    .vclk_hd              (vclk_hd),
    .apb_clk              (apb_clk),
    .xbus_clk             (xbus_clk),
    .scan_clk             (1'b0),
    .core_rst_n           (core_rst_n),
    .apb_rst_n            (apb_rst_n),
    .video_rst_n          (video_rst_n),
    .ingress_tdata        ('0),
    .ingress_tvalid       (1'b0),
    .ingress_tready       (ingress_tready),
    .ingress_tlast        (1'b0),
    .ingress_tdest        ('0),
    .ingress_tuser        (3'b000),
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
    .apb_pwrite           (1'b0),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           ('0),
    .apb_pstrb            ('0),
    .apb_pprot            ('0),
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

  // Control outputs by clock, each sampled on the falling edge of its own clock once it has settled
  localparam int CONTROLS = 5 + 3 * HEADS;

  logic checking_core = 1'b0;
  logic checking_apb = 1'b0;
  logic checking_video = 1'b0;
  int unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];
  string control_name [CONTROLS];

  function automatic void sample(int index, logic [15:0] value);
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_samples[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking_core) begin
      sample(0, {15'b0, ingress_tready});
      sample(1, ingress_ring_ready);
      sample(4 + 3 * HEADS, {12'b0, ingress_frame_start});
    end
  end

  always @(negedge apb_clk) begin
    if (checking_apb) begin
      sample(2, {15'b0, apb_pready});
      sample(3, {15'b0, apb_pslverr});
    end
  end

  // Sample the video outputs on the UHD clock, which every head's mux selects after reset
  always @(negedge vclk_uhd) begin
    if (checking_video) begin
      for (int head = 0; head < HEADS; head++) begin
        sample(4 + 3 * head, {15'b0, video_de[head]});
        sample(5 + 3 * head, {15'b0, video_hs[head]});
        sample(6 + 3 * head, {15'b0, video_vs[head]});
      end
    end
  end

  // Count unknown bits of a bus
  function automatic int unknown_bits(logic [511:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  realtime release_time;

  // Read one register and keep its data
  logic [31:0] read_data [READS];
  int unknown_reads;
  int reads_done;

  task automatic apb_read(int index);
    @(posedge apb_clk);
    #1ns;
    apb_psel = 1'b1;
    apb_paddr = READ_ADDRESS[index];
    @(posedge apb_clk);
    #1ns;
    apb_penable = 1'b1;
    do begin
      @(negedge apb_clk);
    end while (apb_pready !== 1'b1 && $realtime < release_time + 1000ns);
    read_data[index] = apb_prdata;
    unknown_reads += $isunknown(apb_prdata) || apb_pready !== 1'b1;
    reads_done++;
    @(posedge apb_clk);
    #1ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  int failed;

  initial begin
    control_name[0] = "ingress_tready";
    control_name[1] = "ingress_ring_ready";
    control_name[2] = "apb_pready";
    control_name[3] = "apb_pslverr";
    for (int head = 0; head < HEADS; head++) begin
      control_name[4 + 3 * head] = $sformatf("video%0d_de", head);
      control_name[5 + 3 * head] = $sformatf("video%0d_hs", head);
      control_name[6 + 3 * head] = $sformatf("video%0d_vs", head);
    end
    control_name[4 + 3 * HEADS] = "ingress_frame_start";
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_samples[index] = 0;
    end

    // Start from X with the clocks running and the resets released
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    video_rst_n = 1'b1;
    #(2 * APB_PERIOD + 0.3ns);
    $display("fourstate: outputs before reset: tready %b, pready %b, video0 de/hs/vs %b%b%b",
             ingress_tready, apb_pready, video_de[0], video_hs[0], video_vs[0]);

    // Assert the three resets together, release them apart
    $display("fourstate: resets asserted at %0t", $time);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    video_rst_n = 1'b0;
    #(RESET_APB_CYCLES * APB_PERIOD);
    apb_rst_n = 1'b1;
    #(3.1 * CORE_PERIOD);
    core_rst_n = 1'b1;
    #(2.3 * UHD_PERIOD);
    video_rst_n = 1'b1;
    release_time = $realtime;
    $display("fourstate: resets released by %0t", $time);

    // Check each clock's outputs once it has settled after the last release
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        checking_core = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge apb_clk);
        checking_apb = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge vclk_uhd);
        checking_video = 1'b1;
      end
    join_none

    // Read registers on the APB side while the core runs
    unknown_reads = 0;
    reads_done = 0;
    fork
      begin
        repeat (SETTLE_CYCLES + 4) @(posedge apb_clk);
        for (int index = 0; index < READS; index++) begin
          apb_read(index);
        end
      end
    join_none

    for (int cycle = 0; cycle < RUN_CORE_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % 100 == 99) begin
        $display("fourstate: %0d core cycles after the release", cycle + 1);
      end
    end
    @(negedge core_clk);

    // Report every control output
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        failed++;
        $error("fourstate: %s FAIL, unknown in %0d samples from %0t", control_name[index], unknown_samples[index],
               first_unknown[index]);
      end else begin
        $display("fourstate: %s PASS", control_name[index]);
      end
    end
    for (int index = 0; index < READS; index++) begin
      $display("fourstate: APB read of 0x%h returned %h", READ_ADDRESS[index], read_data[index]);
    end
    if (unknown_reads != 0 || reads_done != READS) begin
      failed++;
      $error("fourstate: apb_prdata FAIL, %0d of %0d reads completed, %0d unknown or without PREADY", reads_done,
             READS, unknown_reads);
    end else begin
      $display("fourstate: apb_prdata PASS");
    end
    $display("fourstate: final values: tready %b, ring_ready %h, pready %b, pslverr %b", ingress_tready,
             ingress_ring_ready, apb_pready, apb_pslverr);
    for (int head = 0; head < HEADS; head++) begin
      $display("fourstate: video%0d de/hs/vs %b%b%b, %0d of 120 data bits unknown", head, video_de[head],
               video_hs[head], video_vs[head], unknown_bits(video_data[head], 120));
    end
    $display("fourstate: xbus_out (not judged) has %0d of 512 bits unknown", unknown_bits(xbus_out, 512));
    $display("fourstate: %0d passed, %0d failed", CONTROLS + 1 - failed, failed);
    $finish;
  end

endmodule
