// Testbench clocks and APB answer, seen by the sequencer
interface mvc_bench_if (
  input logic core_clk,
  input logic apb_clk
);

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Test mode, and the functional clocks held high at the pins while it is on
  logic test_mode = 1'b0;
  logic clocks_held = 1'b0;

endinterface
