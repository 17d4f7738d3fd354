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

Fixes and run R4
----------------

The fixes above went into commits 6654025 to 36dea8a; ``make finish-top``
then rebuilt the head (its DEF equal, byte for byte, to the one that SO2
judged; new views) and the top with the ECO stage (R4). The ECO found one
slew miss and hold at +2.6 ps, added its buffers and routed 1,472 nets again
with no violation; after finishing, the flow read +22.5 ps setup and +14.1 ps
hold. ``make clock-targets-head clock-targets-top`` passed every window:

.. code-block:: text

   PASS core_clk at the heads' pins: 4 sinks, 265.1 to 274.2 ps, mean 267.9, skew 9.1 (window 260 to 280, skew 20)
   PASS core_clk at the registers: 6055 sinks, 525.4 to 555.2 ps, mean 540.3, skew 29.8 (window 510 to 590, skew 80)
   PASS core_clk at the SRAM clock pins: 11 sinks, 534.3 to 561.3 ps, mean 548.3, skew 27.0 (window 510 to 590, skew 80)
   PASS xbus_clk at the pass-through flops: 1024 sinks, 347.5 to 357.0 ps, mean 352.3, skew 9.4 (window 325 to 375, skew 50)
   PASS core_clk at the head's registers: 13465 sinks, 264.8 to 290.9 ps, mean 281.2, skew 26.1 (window 250 to 310, skew 60)
   PASS vclk_uhd through both muxes: 369 sinks, 252.3 to 278.3 ps, mean 275.5, skew 25.9 (window 0 to 450, skew 80)
   PASS vclk_hd through both muxes: 369 sinks, 277.6 to 301.1 ps, mean 293.4, skew 23.5 (window 0 to 450, skew 80)

with each SRAM clock pin within 20 ps of the registers beside its buffer.

Sign-off SO3 on R4
------------------

Both levels ran in full on R4 side by side (head ``-j 6``, top ``-j 8``, both
``--record``), the head from 01:01 to 02:32 and the top from 01:19 to 02:30.

.. code-block:: text

   SIGNOFF PASS mvc_head: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=43107 cell_area_um2=9048.9 power_mw=20.079 setup_slack_ns=0.028864 hold_slack_ns=0.004581
            ir_drop_pct=0.224 lines_percent=99.61 branches_percent=99.18 mutants_percent=86.7 control_mutants_percent=90

   FAIL  levels       0 of 1 items passed
           fail mvc_head: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL mvc_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=25530 power_mw=108.35 setup_slack_ns=0.033784 hold_slack_ns=0.013837 ir_drop_pct=1.477
            lines_percent=99.67 branches_percent=98.91 mutants_percent=90 control_mutants_percent=80

The top's power of 108.35 mW in SO3 leaves out its four heads: the top counts
each head with the power of the head's own run, which had not finished when
the top's power check read it. With the heads it is 188.67 mW (run record
*Full sign-off from a clean checkout*).

Slack per mode and corner (ps), setup and hold:

.. list-table::
   :header-rows: 1

   * - level
     - uhd SS
     - uhd TT
     - uhd FF
     - hd SS
     - hd TT
     - hd FF
     - shift SS
     - shift TT
     - shift FF
   * - mvc_head setup
     - +28.9
     - +143.7
     - +200.4
     - +28.9
     - +143.7
     - +200.4
     - +818.1
     - +877.4
     - +908.3
   * - mvc_head hold
     - +29.6
     - +18.3
     - +8.9
     - +29.6
     - +18.3
     - +8.9
     - +16.2
     - +11.5
     - +4.6
   * - mvc_top setup
     - +33.8
     - +166.1
     - +214.9
     - +33.8
     - +166.1
     - +214.9
     - +550.7
     - +704.5
     - +788.9
   * - mvc_top hold
     - +29.9
     - +23.3
     - +13.8
     - +29.9
     - +23.3
     - +13.8
     - +33.4
     - +23.3
     - +13.8

The top's one failure is the order of the two runs: its levels check ran at
02:29:55, and the head's run wrote its PASS on the same GDS at 02:32:27. Run
alone afterwards (``signoff run signoff/mvc_top.toml --only levels --out
build/signoff/mvc_top_levels``), the levels check passed; that run is
partial, and the item stays on the pending list until a full run of the top
follows a full run of the head, as ``make signoff`` orders them. Every other
check of the top passed: slack in all three modes at SS, TT and FF,
electrical, IR (1.48% on VDD and 1.18% on VSS at the bumps), DRC, LVS,
routing, crossings, structure, equivalence, rtl, gatesim, coverage, mutants,
power, clocks, sdc, constrained and exceptions. ``make ir-split`` on the two
reports passed (VDD 1.477% at the top and 0.214% in a head, 1.692% in all;
VSS 1.182%, 0.224%, 1.406%).

Flat timing and clocks through the hierarchy on R4
--------------------------------------------------

``make flat-timing`` linked both routed netlists (255,015 instances), read
each level's parasitics from SO3 for each corner, and timed every mode at SS
(setup and hold), FF (hold) and TT (clocks only):

.. code-block:: text

   check  mode   corner      flat   head flat    head own    across  top flat   top own
   hold   hd     fast         9.0         9.0         8.9      67.7      13.8      13.8
   hold   hd     slow        29.9        32.0        29.6     146.0      29.9      29.9
   hold   shift  fast         9.0         9.0         4.6      39.5      13.8      13.8
   hold   shift  slow        32.0        32.0        16.2      66.6      33.4      33.4
   hold   uhd    fast         9.0         9.0         8.9      67.7      13.8      13.8
   hold   uhd    slow        29.9        32.0        29.6     146.0      29.9      29.9
   setup  hd     slow        25.1        59.2        28.9      25.1      62.4      33.8
   setup  shift  slow       371.7      4402.7       818.1     371.7     783.1     550.7
   setup  uhd    slow        25.1        59.2        28.9      25.1      62.4      33.8
   flat timing: PASS

Shift-mode hold across a head's edge, -140.5 ps at FF on R2, is now +39.5 ps.
The worst setup path runs from the top's scan inputs into a head's first
scan flops in the functional modes (+25.1 ps). Each clock at every register
clock pin of both levels, SRAM clock pins included:

.. code-block:: text

   PASS clock core_clk, every sink uhd slow: 59926 sinks, 522.7 to 567.8 ps, mean 543.2, skew 45.0
   PASS clock core_clk, every sink uhd typical: 59926 sinks, 390.0 to 428.9 ps, mean 405.5, skew 38.8
   PASS clock core_clk, every sink uhd fast: 59926 sinks, 315.2 to 353.2 ps, mean 328.1, skew 38.0
   PASS clock vclk_uhd in u_head0 uhd slow: 369 sinks, 385.7 to 412.4 ps, mean 410.7, skew 26.7
   PASS clock vclk_hd in u_head0 hd slow: 369 sinks, 410.7 to 434.0 ps, mean 428.6, skew 23.3
   PASS clock xbus_clk, pass-through flops uhd slow: 1024 sinks, 351.1 to 359.9 ps, mean 355.3, skew 8.8
   INFO clock scan_clk, every sink shift fast: 62744 sinks, 364.5 to 498.2 ps, mean 446.5, skew 133.7

Over every head, mode and corner the muxed video clock reached at most
435.1 ps with at most 26.7 ps of skew. The same results hold in hd. scan_clk
is reported only: its 133.7 ps of skew at FF comes from the pass-through and
APB trees, padded to the core registers' mean, and the flat hold in shift
passed. Before this run the clock section was seen to fail on a bad input:
the first run of the new script could not read arrivals (the timer's report
went past the capture) and failed every clock item, as a check that cannot
run must. ``make targets-bad-inputs`` then ran every target check on a
spoiled copy of its input, on the R4 layouts, and each failed as it must:

.. code-block:: text

   FAIL 4 heads, channels between them 5.62 6.05 19.97 um (under 12 um)
   FAIL mvc_head SLVT 36.8% of 53391 cells (RVT 31388, LVT 2335, SLVT 19668; at most 28%)
   FAIL VDD at the top 2.500% (at most 2%)
   FAIL setup shift slow: WNS -4939.1 ps, TNS -40878163.6 ps
   FAIL clock core_clk, every sink uhd typical: 59926 sinks, 1090.0 to 1128.9 ps, mean 1105.5, skew 38.8
        (insertion 0 to 600, skew 100)
   bad inputs: PASS, every check failed on its bad input

What stays open
---------------

- ``make signoff`` has not run end to end; its parts ran on R4 as above. One
  after another they take about four hours here (each level's sign-off run
  about 70 to 90 minutes, most of it in the constraint audit of each mode,
  the mux simulation 44 minutes, flat timing about 20).
- The top's levels item, until a full run of the top follows a full run of
  the head.
- A head has one timing view for all modes; its scan and functional clocks
  are logically exclusive groups in it. The top's own timing of each head
  rests on that view, flat timing on the netlists.
