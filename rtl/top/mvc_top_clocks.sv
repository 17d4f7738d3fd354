// Top clock roots and resets
module mvc_top_clocks (
  input  logic core_clk,
  input  logic apb_clk,
  input  logic xbus_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic apb_rst_n,
  output logic core_clk_root,
  output logic apb_clk_root,
  output logic xbus_clk_root,
  output logic core_rst,
  output logic hub_core_rst,
  output logic hub_apb_rst
);

  // Test clock muxes at the roots
  clock_mux_test u_core_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  clock_mux_test u_apb_mux (
    .clk_func  (apb_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk_root)
  );

  clock_mux_test u_xbus_mux (
    .clk_func  (xbus_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (xbus_clk_root)
  );

  // Core domain
  reset_sync u_core_rst (
    .clk         (core_clk_root),
    .rst_n_async (core_rst_n),
    .rst_sync    (core_rst)
  );

  // Both ends of the hub crossing, each held by either reset
  logic hub_rst_n;

  assign hub_rst_n = core_rst_n & apb_rst_n;

  reset_sync u_hub_core_rst (
    .clk         (core_clk_root),
    .rst_n_async (hub_rst_n),
    .rst_sync    (hub_core_rst)
  );

  reset_sync u_hub_apb_rst (
    .clk         (apb_clk_root),
    .rst_n_async (hub_rst_n),
    .rst_sync    (hub_apb_rst)
  );

endmodule
