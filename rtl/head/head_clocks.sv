// Head clocks and resets
module head_clocks (
  input  logic core_clk,
  input  logic vclk_uhd,
  input  logic vclk_hd,
  input  logic scan_clk,
  input  logic core_rst_n,
  input  logic video_rst_n,
  input  logic test_mode,
  input  logic control_hd,
  output logic clk_core,
  output logic clk_video,
  output logic core_rst,
  output logic cross_rst,
  output logic video_rst,
  output logic switching
);

  // Select the scan clock at every root
  logic leg_uhd;
  logic leg_hd;
  logic video_muxed;

  clock_mux_test u_test_mux_core (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  clock_mux_test u_test_mux_uhd (
    .clk_func  (vclk_uhd),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (leg_uhd)
  );

  clock_mux_test u_test_mux_hd (
    .clk_func  (vclk_hd),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (leg_hd)
  );

  clock_mux_test u_test_mux_video (
    .clk_func  (video_muxed),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_video)
  );

  // Core reset
  reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_n_async (core_rst_n),
    .rst_sync    (core_rst)
  );

  // Either reset clears both ends of the video crossings, each through its own synchroniser
  logic any_rst_n;

  assign any_rst_n = core_rst_n & video_rst_n;

  reset_sync u_reset_cross (
    .clk         (clk_core),
    .rst_n_async (any_rst_n),
    .rst_sync    (cross_rst)
  );

  reset_sync u_reset_video (
    .clk         (clk_video),
    .rst_n_async (any_rst_n),
    .rst_sync    (video_rst)
  );

  // Reset the mux select on each leg with the core reset only
  logic rst_uhd;
  logic rst_hd;

  reset_sync u_reset_uhd (
    .clk         (leg_uhd),
    .rst_n_async (core_rst_n),
    .rst_sync    (rst_uhd)
  );

  reset_sync u_reset_hd (
    .clk         (leg_hd),
    .rst_n_async (core_rst_n),
    .rst_sync    (rst_hd)
  );

  // Video clock mux
  clock_mux_glitchfree u_mux (
    .clk_uhd   (leg_uhd),
    .rst_uhd   (rst_uhd),
    .clk_hd    (leg_hd),
    .rst_hd    (rst_hd),
    .ctrl_clk  (clk_core),
    .ctrl_rst  (core_rst),
    .select_hd (control_hd),
    .clk_out   (video_muxed),
    .switching (switching)
  );

endmodule
