Second full pass: rebuilt layouts and sign-off of both levels
=============================================================

This record covers the rebuild of both levels from the RTL of commit 3bdc768
and the sign-off runs on them. Each build ran ``make finish-top`` (both levels
from synthesis to GDS, content hashes deciding which stages rerun) at the
flow's pinned thread counts (4 for placement, trees and finishing, 8 for
routing).

Runs R3a to R3c: the head, the port buffers and the shift clock
---------------------------------------------------------------

Before the first build the flat timing of the R2 layouts was read again in
shift mode at FF (``FLAT_SESSIONS="shift fast hold" make flat-timing``):
hold -140.5 ps on 1,000-odd paths from the top's registers into the heads.
The clock paths showed the cause: in shift, the top's registers took scan_clk
at about 185 ps and the heads' registers at about 438 ps, since the heads
take scan_clk raw at their own pins and the top's tree was balanced only for
core_clk. The head's timing views were also written with ``test_mode`` held
low, so the top's own timing could not see these paths, and with the 5%
derates, which the top applies again.

Changes, each judged on the next build:

- head views: no derates; scan_clk and the scan paths kept; the mean clock
  latency to the core registers written beside the views (core_clk 176.7 ps,
  scan_clk 196.7 ps at FF);
- top tree: the heads' scan_clk pins padded to one arrival, and each of the
  top's test muxes padded until its registers reach the heads' pin arrival
  plus that latency (core registers 425.2 ps, heads about 422.5 ps at FF);
- top floorplan: the heads stand 6.48 um above the core's south edge, so five
  rows under their halo hold the 492 video port buffers;
- SRAM clock pins: a pin more than 8 ps from its registers at placement is
  moved to the nearby leaf that brings it closest.

R3a (head and top): the head's tree took a ninth level, and core_clk reached
the head's registers at 307 to 323 ps against 280 within 30
(``make clock-targets-head``); clusters of 32 registers gave eight levels and
264.8 to 290.9 ps (mean 281.2). The top routed with no violation, +24.1 ps
setup and +7.1 ps hold in the flow; bank 7's clock pin lay 22.7 ps from its
registers, every other SRAM pin within 4 ps.

R3b: the early sign-off of the top (``signoff run --early`` on the synthesized
top against the new views) failed ``constrained``: scan_clk had no input delay
and the heads' scan_clk pins no clock in uhd and hd. The functional modes now
hold scan_clk low by case analysis, as the integration notes ask; the early
run then passed constrained (26 of 26). The flow's own placement check lists a
block input as unconstrained when one of the block's clock pins has no clock;
it now fails only on inputs that no timed path reaches (all 3,712 are reached).

R3b's top (commit bf4535a) routed clean but missed setup by 9.8 ps at SS on
xbus_in: 4,012 hold buffers, many on the pass-through inputs for shift mode,
whose inputs were timed from the scan_clk edge itself. Five nets from the heads
to the ingress broke the slew limit after routing (up to 344 ps against 320).

R3c (commit 931138a): shift inputs timed from 1 ns after the edge (the tester
must change them no sooner, as the integration notes now say), and repeaters
on nets over 150 um in the tree stage. 2,284 hold buffers; flow figures after
routing +36.6 ps setup, -3.4 ps hold (one xbus input at FF), seven slew misses
up to 340 ps on APB hub nets. These last misses led to the ECO stage below.

Sign-off SO2 on R3c
-------------------

The head's run (``signoff run signoff/mvc_head.toml -j 6 --record``, 87
minutes, most of it in the constraint audit of each mode) and the top's
(``-j 8 --record``) ran on the R3c layouts, beside the builds. The head's
verdict was SIGNOFF FAIL with 25 checks passed: lock, placement, size,
structure, design, grid, LVS, crossings (12 of 12, the three synchronisers
now listed), coverage, parasitics, electrical, corners, slack (54 of 54 over
uhd, hd and shift at SS, TT and FF), equivalence, routing, rtl, bench, power,
IR, DRC, gatesim, mutants, clocks, constrained and sdc. Its figures:

.. code-block:: text

   synth_cells=43107 die_area_um2=14646 cell_area_um2=9048.9 power_mw=20.079 period_ns=1
   setup_slack_ns=0.028864 hold_slack_ns=0.004581 timed_endpoints=84277 exceptions=20

It failed ``exceptions`` on one case analysis said to have no reason, at
line 22 of the head's uhd constraints. That line number belongs to the file as
it was edited while the run was in its audit (four lines were added above it
for the view's clock groups); in the file that the run started with, line 22
has its reason right above it. The next run of the head judges it again. The
record check wrote 15 figures to ``runs/signoff.csv``.

The top's run, on the same R3c layout:

.. code-block:: text

   FAIL  structure    7 of 8 items passed
           fail pending/*: nothing fails under the pending row mvc_top:structure: remove the row
   FAIL  crossings    ... fail reset/core_rst_n: video_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   fail slew/uhd/SS: 5 pins over; worst u_clocks.u_core_mux.u_mux/A2 0.3487 ns (at most 0.32),
                      u_clocks.u_core_mux.u_inv/Y 0.3434 ns (at most 0.32)
   FAIL  slack        fail min_period/uhd/SS: -0.22266 ns (at least 0), u_head0/vclk_hd; 4 of 4 endpoints miss
                      fail min_period/shift/SS: -0.23554 ns (at least 0), u_head0/scan_clk; 4 of 4 endpoints miss
   FAIL  ir           fail drop/VDD: 2.3384 % (at most 2), 16.4 mV at u_lb_xbar.g_bank[7].u_lb_bank.u_macro (262.376, 377.04)
                      fail drop/VSS: 2.5519 % (at most 2), 17.9 mV at clkbuf_leaf_28__3701_ (162.324, 448.2)
   PASS  size, design, coverage, bench, placement, equiv, grid, gatesim, macros, rtl, parasitics, corners,
         power, lvs, routing, exceptions, clocks, sdc, constrained

Diagnosis and what followed, each in its own commit:

- structure: the pending row named a miss that the configuration already
  answers; the row was removed.
- crossings: video_rst_n reaches only the heads, so the reset entry that also
  named it matched nothing. The entry now names core_rst_n and apb_rst_n.
- electrical: every mode holds test_mode by case analysis, so the repairs
  passed its wire by; the tree stage and the ECO now free it for repair, as
  they do scan_en and scan_clk. The 492 video outputs, the earlier
  electrical miss, now have their buffers and did not appear.
- slack: the head's view was written with scan_clk and the functional clocks
  live together. It then timed paths between them that no mode has (a
  timing run of the head with the view's constraints found scan_clk to
  vclk_hd at -2,150 ps) and took its minimum periods from them (scan_clk
  10.24 ns, vclk_hd 13.69 ns). The view's constraints now make the two groups
  logically exclusive, as the test muxes do, and the same run then met
  (vclk_hd +6,153 ps, scan_clk +4,415 ps).
- ir: the top is now fed at its bumps only (45 VDD and 48 VSS bumps, each a
  16 um pad). The bank row dropped furthest, and bank 7 lies 22 um from the
  nearest VDD strap on M9; the north strip's edge lay 48 um above the last
  VSS bump row. M8 now has each rail every 12.5 um instead of 25, the SRAMs'
  M5 straps stand every 2.7 um instead of 5.4, and both rails' bumps share
  rows centred on the die (54 VSS bumps).

The ECO stage
-------------

The flow's estimates after routing passed what extraction then missed, so a
scripted ECO stage now runs on the routed top: it extracts in a session of
its own (extraction drops the router's patches), repairs slew, load, hold
(3 ps margin) and setup on those parasitics with every placed cell locked,
takes the wires off the nets of new or resized cells and routes them again.
On a copy of R3c's routed top it added 53 repeaters and 430 hold buffers,
routed 749 nets again with no violation in about a minute, and left +36.6 ps
setup, +14.1 ps hold and one slew of 320.26 ps; the slew margin is now 10%.
The same copy put the heads' clock pins at 259.8 to 267.3 ps, so the top's
tree now pads them to 275 ps at placement.
