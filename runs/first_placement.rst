First placement of both levels
==============================

Run P1 took commit 78b5a7f through ``make place-top check-floorplan``:
floorplan, scan swap and stitch, and timing-driven placement of the head,
then the head's abstract from its placed database, then the top with the
four heads as blocks. Timing is at the SS corner in ``uhd`` with ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization
     - worst slack (ps)
     - scan
   * - mvc_head
     - 62.64 x 234.09
     - 58% at floorplan, 60% placed
     - +73, no failing endpoint
     - 4 chains
   * - mvc_top
     - 272.92 x 450.09
     - 65% of the core with macros and heads
     - -90 on one scan path
     - 4 chains, 7,357 flops, 3 lockup latches

The top's failing path runs from a lockup latch on core_clk into the scan
input of a frame-store pass-through flop on xbus_clk. In the functional modes
this path carries nothing, since scan_en is 0, but the timer still checks the
scan input. The fix planned is structural: the pass-through flops get chains of their
own so that no chain mixes the two clocks. A scan output (scan_out[4]) from a
head's north edge to the die's north edge had 0.25 ps less than its budget in
an earlier placement.

The floorplan check passed every item: utilization, halos, pin sides, the
mirrored bank pairs with pins facing an 18 um channel, the west column
macros, channels of 6 um between heads, and every scan flop on a chain that
does not end on a synchroniser's first stage. It failed as it should on a
DEF with one video pin moved to the north edge, and on one with bank 4
flipped.

Not run: clock trees, hold, routing, extraction.
