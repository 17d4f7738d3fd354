// snowfall-mvc top-level testbench
module mvc_tb;

  import mvc_model_pkg::*;
  import mvc_bench_pkg::*;
  import mvc_tests_pkg::*;

  // Clocks and resets
  logic core_clk_source = 1'b0;
  logic vclk_uhd = 1'b0;
  logic vclk_hd = 1'b0;
  logic apb_clk = 1'b0;
  logic xbus_clk = 1'b0;
  logic scan_clk = 1'b0;
  real core_period = 1.0;

  // Clock of the bench's core-side models, which follows the design's core root to scan_clk in test mode
  wire core_clk = bus.test_mode ? scan_clk : core_clk_source;

  // Hold the functional clocks high at the pins in test mode, so that only scan_clk can reach the roots
  wire core_clk_pin = core_clk_source | bus.clocks_held;
  wire vclk_uhd_pin = vclk_uhd | bus.clocks_held;
  wire vclk_hd_pin = vclk_hd | bus.clocks_held;
  wire apb_clk_pin = apb_clk | bus.clocks_held;
  wire xbus_clk_pin = xbus_clk | bus.clocks_held;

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
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  mvc_bench_if bus (
    .core_clk (core_clk),
    .apb_clk  (apb_clk)
  );

  // Apply the sequencer's resets and APB signals on falling edges, half a cycle ahead of the design's sampling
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

  // Frame-store bus and scan
  logic [511:0] xbus_in;
  logic [511:0] xbus_out;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         scan_en = 1'b0;
  wire          test_mode = bus.test_mode;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period <= 0.0) begin
        core_period = 1.0;
      end
    end
    forever begin
      #(core_period / 2.0) core_clk_source = ~core_clk_source;
    end
  end

  always #3.367 vclk_uhd = ~vclk_uhd;

  // Take the HD clock from the UHD clock, as the video PLL's divider does
  always @(posedge vclk_uhd) begin
    vclk_hd <= ~vclk_hd;
  end

  always #5.0 apb_clk = ~apb_clk;

  always #5.0 scan_clk = ~scan_clk;

  // Run the frame-store clock only where the pass-through is checked, because its edges cost simulation time
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (test == "workload" || test == "registers") begin
      forever begin
        #0.455 xbus_clk = 1'b1;
        #0.454 xbus_clk = 1'b0;
      end
    end
  end

  mvc_top dut (
    .core_clk             (core_clk_pin),
    .vclk_uhd             (vclk_uhd_pin),
    .vclk_hd              (vclk_hd_pin),
    .apb_clk              (apb_clk_pin),
    .xbus_clk             (xbus_clk_pin),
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
    .apb_pprot            (apb_pprot),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .xbus_in              (xbus_in),
    .xbus_out             (xbus_out),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .scan_en              (scan_en),
    .test_mode            (test_mode)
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

  mvc_announce_check u_announce (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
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

  mvc_xbus_check u_xbus (
    .xbus_clk (xbus_clk),
    .xbus_in  (xbus_in),
    .xbus_out (xbus_out)
  );

  mvc_tests tests;
  int limit_us = 2000;

  initial begin
    #1;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(1000.0 * limit_us);
    state.fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
    tests.finish_bench();
  end

  initial begin
    string test;
    $timeformat(-9, 3, " ns", 12);
    state = new();
    model = new();
    tests = new(bus);
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("%t: test %s", $realtime, test);
    tests.reset_all();
    tests.run_test(test);
    tests.report_progress(4'hF);
    tests.finish_bench();
  end

endmodule
