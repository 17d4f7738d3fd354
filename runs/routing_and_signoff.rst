Routing and the first full sign-off of both levels
==================================================

Run R2 built both levels from synthesis to GDS with ``make finish-top`` on
the content of commit 93d0d56, whose RTL is that of commit 39c391f. It took
15 minutes. Runs SO1 then ran the sign-off command in full on each level's
R2 layout. Figures from the flow are at SS for setup and at FF for hold
(uhd, and shift at FF), with parasitics from the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS (ps)
     - hold WNS (ps)
     - global route overflow
     - DRC
     - cell area (um2)
   * - mvc_head
     - +43.8
     - +11.6
     - none
     - 0
     - 8,998 (64% of the core)
   * - mvc_top
     - +67.7
     - +3.2
     - none
     - 0
     - 79,395 with macros and heads (66%)

The top's detailed routing first kept 116 to 144 violations at the
descriptor table's pin column: the router entered the pins by a via from M5
whose M4 patch came within 24 nm of the macro's own M4 supply stripe. Route
obstructions on M3 and M5 over that column make it enter the pins on M4, and
the top then routed clean.

Clock trees (``make clock-targets-head clock-targets-top`` on R2, SS,
extracted)
------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - tree
     - measured
     - target
     - result
   * - core_clk, head pin to head flops
     - 268.6 to 289.4 ps, skew 20.8
     - 280 within 30
     - met
   * - muxed video clock in the head
     - 240.4 to 306.9 ps, skew at most 34.7
     - under 450, skew under 80
     - met in uhd and hd
   * - core_clk, top port to head pins
     - 271.7 to 274.5 ps
     - 270 within 10
     - met
   * - core_clk, top registers
     - 543.6 to 573.9 ps, mean 555.4
     - 550 within 40
     - met
   * - core_clk, SRAM clock pins
     - 547.9 to 577.4 ps
     - 550 within 40, each within 20 ps of its registers
     - banks 3 and 7 are 21.2 and 22.1 ps behind their registers
   * - xbus_clk at the pass-through flops
     - 349.6 to 354.8 ps
     - 350 within 25
     - met
   * - video clocks, top port to head pins
     - 129.3 to 134.1 ps
     - under 200
     - met

Every core_clk sink, a head's flops included, lies between 540 and 578 ps, inside
the required 100 ps of skew and 600 ps of insertion.

Sign-off of the head (SO1)
--------------------------

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   FAIL  crossings    9 of 11 items passed
           fail unlisted/uhd: 3 crossings with no [[crossing]] entry: u_ctrl.control_hd (core_clk) to
           u_raster.u_sync_hd.stage1 (vclk_uhd), u_ctrl.video_restart (core_clk) to
           u_raster.u_sync_restart.stage1 (vclk_uhd), u_raster.held (vclk_uhd) to u_ctrl.u_sync_held.stage1

Lock, size, placement, structure, design, grid, LVS, coverage, bench,
parasitics, electrical, corners, equivalence, the RTL comparison, DRC,
gatesim, mutants, sdc, constrained, exceptions and clocks passed as well:
25 checks. The verdict was SIGNOFF FAIL on crossings and on record, which
has no ``runs/signoff.csv`` to compare with yet. Its figures:

.. code-block:: text

   figures: bench_line_cycles=3882 bench_label_line_cycles=3865 synth_cells=43263 die_area_um2=14646
   core_area_um2=14011 cell_area_um2=8922.7 wire_length_um=3.0416e+05 power_mw=20.022 period_ns=1
   setup_slack_ns=0.039004 hold_slack_ns=0.010685 timed_endpoints=84175

The three crossings are two-stage synchronisers that the
configuration did not name; they were listed after the run started, and the
run has not been repeated. Setup and hold passed in uhd, hd and shift at the
SS, TT and FF corners.

Sign-off of the top (SO1)
-------------------------

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_1_0, scan_lockup_1_1
   FAIL  crossings    7 of 9 items passed
           fail reset/core_rst_n: core_rst_n reaches u_head0.core_rst_n, which is no flip-flop, ...
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  rtl          6 of 6 items passed
   (run stopped by the out-of-memory killer)

Both failures are entries of the configuration, added after the run started
(the lockup latches, six unread inputs, the raw resets into the heads). About
20 minutes in, the kernel's out-of-memory killer stopped the run (11 GB
resident) while the head's run, a CI run and mutant runs shared the machine,
so the top's timing, clocks, DRC, antenna, IR and level checks have not
reported. The next run of the top must run alone.

What the layout does not yet carry
----------------------------------

R2 predates commit 3bdc768, which fixes how a ring locks to a start of frame
after a core reset. The next build rebuilds both levels from that RTL.
