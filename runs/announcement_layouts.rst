Frame announcement: layouts and sign-off
========================================

The frame announcement (review case R15, with R20 to R22) changed the head's
ports, so both levels were built again from the RTL of commit 088dc6f. The
bench runs of the change, the failing R15 case on the frozen RTL and the
passing one after it stand in the run record *Frame announcement runs*.
This record covers the layouts and the sign-off runs on them.

Layouts
-------

A first build from commit 38b770f, with a line-figure change that was later
withdrawn, served only to see the outline and timing early. Run R6 built
both levels from commit e716e55. Synthesis, floorplan,
placement, clock trees, routing, the top's ECO and GDS ran without a change
to the flow. The outline did not move: the head's extra cells still fit the
same number of rows at 58% start utilization.

The sign-off command's physical checks on R6 failed one item, the head's
slew at SS in every mode: 9 pins of the scan enable's buffer tree read up to
0.417 ns against 0.32 ns.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 2195 s
           fail slew/uhd/SS: 9 pins over; worst rebuffer10/A 0.4168 ns (at most 0.32), rebuffer9/A 0.4167 ns (at most 0.32)

The tree had been repaired in the clock tree stage with the scan enable's
case analysis lifted, as before. The setup repair that follows in the same
stage then rebuffered it with one-x inverters (``rebuffer1`` to
``rebuffer10``, one INVx1 driving eight inverters), and every later repair
passed the tree by, since every mode holds the input by case analysis. In
R5 the same repair had chosen an INVx4, so the tree met the limit by chance.
The routing stage now repairs the trees of such held inputs once more after
its timing repairs (``HELD_INPUTS_REPAIRED``, set for the head's scan
enable), commit e6fb2eb. That repair resized one cell and added two buffers.

Run R7 rebuilt the head from its clock trees on, and the top, from commit
e6fb2eb (the RTL unchanged).

.. list-table::
   :header-rows: 1

   * - figure
     - R5 (frozen RTL)
     - R7 (announcement)
   * - head cells after synthesis
     - 43,107
     - 43,387
   * - head die
     - 62.640 x 233.820 um (14,646.5 um2)
     - 62.640 x 233.820 um (14,646.5 um2)
   * - top cells after synthesis, heads as black boxes
     - 25,530
     - 26,114
   * - top die
     - 272.916 x 456.300 um (124,532 um2)
     - 272.916 x 456.300 um (124,532 um2)
   * - outline goals (at most 15,000 and 126,000 um2)
     - met
     - met
   * - head routing, DRC markers of the router
     - 0
     - 0
   * - top routing, DRC markers of the router
     - 0
     - 0
   * - head setup and hold in the flow's final report (SS, FF)
     - +26.2, +9.3 ps
     - +27.5, +11.2 ps
   * - top setup and hold in the flow's final report (SS, FF)
     - +22.5, +14.1 ps
     - +37.4, +8.2 ps
   * - top pins
     - 1,811
     - 1,857

Sign-off runs on R7, in part
----------------------------

The sign-off command's physical group ran on R7 (``--only physical``), and a
full run of the head was started after it. The machine stopped before either
finished, and their reports were lost with the build folder; what the
console had shown by then:

- mvc_head: size, placement, structure, lvs, grid, crossings, parasitics,
  routing, electrical (19 of 19), corners, slack (54 of 54), equiv, power,
  rtl, ir and drc (36 of 168 windows) passed; clocks, sdc, constrained,
  exceptions, goals and faults had not run.
- mvc_top: size, structure, placement, crossings, equiv, rtl, grid, power,
  macros, parasitics, electrical, slack (63 of 63), corners, lvs, ir and
  routing passed; drc and the rest had not run.

These partial runs sign nothing off; ``make signoff`` from a clean checkout
rebuilds R7 and judges it in full.

R8 and the clock windows of the top (R9)
----------------------------------------

Run R8 rebuilt R7 from an empty build folder in a clean checkout of commit
81f6f28 (18 minutes, the flow's final slack as in R7). Runs of the sign-off
checks whose figures had moved renewed the record (commit 5c67c7e), and
``make signoff`` started on R8 with the release bars (run SO6). Its own
check of the architecture's clock windows at the top failed:

.. code-block:: text

   FAIL core_clk at the heads' pins: 4 sinks, 279.5 to 286.6 ps, mean 283.1, skew 7.0 (window 260 to 280, skew 20)
   PASS core_clk at the registers: 6217 sinks, 564.8 to 588.1 ps, mean 576.4, skew 23.3 (window 510 to 590, skew 80)
   FAIL core_clk at the SRAM clock pins: 11 sinks, 564.9 to 591.1 ps, mean 577.3, skew 26.2 (window 510 to 590, skew 80)

The top's tree stage delays the shared core_clk root with RVT BUFx2 cells
until the heads' pins reach a target at placement. It aimed at 275 ps,
because on R4 routing read the pins about 6 ps earlier than placement. On
R8 it read them about 5 ps later (277.9 ps at placement, 283.1 ps routed),
and one BUFx2 on the root adds about 23 ps, more than the 20 ps window, so
no count of them reaches the window. The stage now aims at 265 ps and takes
its last step with an SLVT BUFx2 (commit cdc20b3). Run R9 rebuilt the top
from its tree on:

.. list-table::
   :header-rows: 1

   * - figure (SS, routed)
     - R8
     - R9
   * - core_clk at the heads' pins
     - 279.5 to 286.6 ps
     - 268.2 to 275.1 ps
   * - core_clk at the top's registers
     - 564.8 to 588.1 ps
     - 551.9 to 575.9 ps
   * - core_clk at the SRAM clock pins
     - 564.9 to 591.1 ps
     - 551.9 to 576.4 ps
   * - flow's final setup and hold slack at the top
     - +37.4, +8.2 ps
     - +40.4, +10.8 ps

SO6's head run ended with one failed check, the gate-level simulation,
whose 24 items all failed:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 2697 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR: model: head 1 has no layout number 151
   SIGNOFF FAIL mvc_head (not signed off): 27 passed; failed: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The gate-level runs start the netlist from three random states and from all
ones. The announcement outputs come from flops with a synchronous reset, so
they held a stray pulse and layout number until the reset's first clock
edge, and the bench's scaler model took that as an announcement at 0 ns.
The RTL runs start from zero, so they never showed it. The design is
correct here: the interface now says that the scaler array ignores the
outputs while ``core_rst_n`` is low, and the scaler model does so (commit
0f890fd). Rerun on R8's head with that bench (``--only gatesim``), the
gate-level check passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1091 s

SO6 and a second ``make signoff`` started on commit cdc20b3 (SO7) were
stopped, and ``make signoff`` started again from a clean checkout of commit
0f890fd (run SO8).

Sign-off of R9 (SO8)
--------------------

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of commit
0f890fd, built R9 from an empty build folder and signed off both levels
with the release bars (run record *Release 1.0*):

.. code-block:: text

   SIGNOFF PASS mvc_head: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - SO5 on R5 (frozen RTL)
     - SO8 on R9 (announcement)
   * - head setup and hold, worst over modes and corners
     - +28.9, +4.6 ps
     - +29.6, +10.8 ps
   * - top setup and hold, worst over modes and corners
     - +33.8, +13.8 ps
     - +35.7, +9.0 ps
   * - flat setup (SS) and hold (FF)
     - +25.1, +9.0 ps
     - +20.3, +9.0 ps
   * - head and top cells after synthesis
     - 43,107 and 25,530
     - 43,387 and 26,099
   * - head and top standard cells routed
     - 53,391 and 41,436
     - 52,220 and 41,183
   * - power, head and top with its heads
     - 20.08 and 188.67 mW
     - 20.01 and 188.17 mW
   * - IR drop in all, VDD and VSS
     - 1.692%, 1.434%
     - 1.715%, 1.476%
   * - labelled mosaic line figure
     - 3,865
     - 3,901 (3,952 for the same layout without labels)
   * - gate-level runs of the bench
     - 24 of 24 at each level
     - 24 of 24 at each level, after the scaler model's reset fix
