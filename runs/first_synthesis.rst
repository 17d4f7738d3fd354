First synthesis and the head size
=================================

Runs S1 and S2 synthesized both levels at 1.0 GHz against the SS libraries
in three thresholds, with every RTL register kept. S1 ran on the working tree
before the head units were first committed, so its figures cannot be
rebuilt from a commit. S2 ran on commit 78b5a7f with ``make synth``.

Head size against SPAN_ENTRIES (S1)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - SPAN_ENTRIES
     - head cells
   * - 16
     - 55,257
   * - 14
     - 52,891
   * - 12
     - 49,321
   * - 10
     - 46,282

Every span entry costs about 1,500 cells: the double-buffered span table
entry, and the overlay's double-buffered attribute and label words. No value
from 10 to 16 comes near the planned 24,000 cells, so SPAN_ENTRIES was set to
10, the value nearest the plan, and the specification's planned head size was
corrected. Nothing was added or cut to reach a number. The storage that the
specification needs does not fit 24,000 cells: 3,776 flops of per-slot label
and attribute words at 16 entries, 1,920 flops of return buffer (16 slots of
four 30-bit pixels), about 2,300 flops of span table, and the 16-word output
FIFO of 121 bits.

Cells per unit at SPAN_ENTRIES 10 (S2)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - cells
     - planned
   * - mvc_head
     - span table and walker
     - 7,645
     - 9,000
   * - mvc_head
     - fetch unit
     - 13,182
     - 3,500
   * - mvc_head
     - line sequencer
     - 875
     - (in head control)
   * - mvc_head
     - overlay
     - 12,530
     - 4,000
   * - mvc_head
     - alpha blend
     - 1,878
     - 2,000
   * - mvc_head
     - output FIFO and raster
     - 4,271
     - 4,500
   * - mvc_head
     - head control and clocks
     - 1,853
     - 1,000
   * - mvc_head
     - total
     - 43,380
     - 24,000
   * - mvc_top
     - ingress
     - 4,173
     - 1,500
   * - mvc_top
     - line-buffer crossbar
     - 8,853
     - 4,000
   * - mvc_top
     - list builder
     - 4,033
     - 1,500
   * - mvc_top
     - font and label server
     - 2,173
     - 1,200
   * - mvc_top
     - APB slave and register hub
     - 2,502
     - 2,000
   * - mvc_top
     - frame-store pass-through
     - 1,536
     - 1,600
   * - mvc_top
     - total without hold and clock-tree cells
     - 25,545
     - 12,500

The top's own count is 25,545 cells before the clock tree and hold repair,
against 16,000 planned with 3,500 of them for hold and clock cells. Most of
the excess is the crossbar's six-stage return path (2,048 read-data flops)
and the ingress's per-ring state. SLVT cells were 1.7% of the head and 1.2%
of the top.

Slack before repair, with ideal clocks and wires by fan-out, was -45 ps in
the head (static timing registers to the raster) and -49 ps at the top
(the crossbar's grant into the request queues). Placement closes both, see
*First placement of both levels*.
