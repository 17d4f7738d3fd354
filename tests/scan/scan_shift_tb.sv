// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam realtime QUARTER = 2.5ns;
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_0100;
  localparam int PATTERN_BITS = 40;

  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;

  // Hold the functional clocks and resets still and leave the data inputs open.
  // Open inputs are X, so a chain that picks up functional data shows it.
`ifdef LEVEL_TOP
  mvc_top dut (
    .core_clk    (1'b0),
    .vclk_uhd    (1'b0),
    .vclk_hd     (1'b0),
    .apb_clk     (1'b0),
    .xbus_clk    (1'b0),
    .scan_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .apb_rst_n   (1'b1),
    .video_rst_n (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );
`else
  mvc_head dut (
    .core_clk    (1'b0),
    .vclk_uhd    (1'b0),
    .vclk_hd     (1'b0),
    .scan_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .video_rst_n (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );
`endif

  // Marker, then 0011 repeated, with zeros before and after
  function automatic logic pattern_bit(int index);
    if (index < 0) begin
      return 1'b0;
    end
    if (index < MARKER_BITS) begin
      return MARKER[MARKER_BITS - 1 - index];
    end
    if (index < PATTERN_BITS) begin
      return logic'(((index - MARKER_BITS) >> 1) & 1);
    end
    return 1'b0;
  endfunction

  int longest;
  int cycles;
  int first_known [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];
  int failed_chains;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      longest = CHAIN_LENGTH[k] > longest ? CHAIN_LENGTH[k] : longest;
      first_known[k] = -1;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
    cycles = longest + CHAIN_COUNT + PATTERN_BITS;

    // Enter shift mode with the scan clock low
    scan_clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    #20ns;
    $display("scan: shifting %0d chains for %0d cycles", CHAIN_COUNT, cycles);

    // Sample after c rising edges, then drive bit c for the next edge.
    // After c edges the far end holds bit c - length, inverted once for each QN and inverter on the way.
    // Every chain starts at X in four states, so its first known bit also shows its length.
    // Chain k gets the pattern k cycles late, so that no two chains carry the same bits.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #QUARTER;
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) begin
          first_known[k] = cycle;
        end
        if (cycle >= CHAIN_LENGTH[k] && cycle < CHAIN_LENGTH[k] + k + PATTERN_BITS) begin
          if (scan_out[k] !== (pattern_bit(cycle - CHAIN_LENGTH[k] - k) ^ CHAIN_INVERTS[k])) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) begin
              first_mismatch[k] = cycle;
            end
          end
        end
      end
      #QUARTER;
      scan_clk = 1'b0;
      #QUARTER;
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        scan_in[k] = pattern_bit(cycle - k);
      end
      #QUARTER;
      scan_clk = 1'b1;
      if (cycle % 1000 == 999) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      if (!CHAIN_TRACED[k]) begin
        failed_chains++;
        $error("scan: chain %0d FAIL, not traced in the netlist", k);
      end else if (mismatches[k] != 0 || first_known[k] != CHAIN_LENGTH[k]) begin
        failed_chains++;
        $error("scan: chain %0d FAIL, length %0d, %0d lockup latches, first known bit %0s, %0d of %0d bits wrong from cycle %0d",
               k, CHAIN_LENGTH[k], CHAIN_LOCKUPS[k],
               first_known[k] < 0 ? "never" : $sformatf("after %0d cycles", first_known[k]),
               mismatches[k], PATTERN_BITS + k, first_mismatch[k]);
      end else begin
        $display("scan: chain %0d PASS, length %0d, %0d lockup latches, %0s, first bit out after %0d cycles, %0d bits matched",
                 k, CHAIN_LENGTH[k], CHAIN_LOCKUPS[k], CHAIN_INVERTS[k] ? "inverting" : "not inverting", first_known[k],
                 PATTERN_BITS + k);
      end
    end
    $display("scan: %0d passed, %0d failed", CHAIN_COUNT - failed_chains, failed_chains);
    $finish;
  end

endmodule
