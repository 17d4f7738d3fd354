snowfall-mvc integration notes
==============================

snowfall-mvc is delivered as one hard block, ``mvc_top``, that contains four
placements of the hardened head ``mvc_head`` and eleven SRAMs. On the chip it
sits between the scaler array, which feeds it over one 128-bit AXI4-Stream
port and passes its 512-bit frame-store bus through it, the four video
outputs and the host's APB4 bus. These notes give what you must provide
around the block and how you bring it up. The behaviour at the ports is
specified in *snowfall-mvc interface*, and the design in *snowfall-mvc
specification*.

Hand-off views
--------------

The views are built by make from a clean checkout and the installed tools,
each into its level's build folder (``build/mvc_head`` or ``build/mvc_top``).

.. list-table::
   :header-rows: 1

   * - view
     - level
     - make target
     - output
   * - synthesized netlist
     - both
     - ``synth-head``, ``synth-top``
     - ``synth.v``
   * - placed netlist, DEF and constraints
     - both
     - ``place-head``, ``place-top``
     - ``place.v``, ``place.def``, ``place.sdc``
   * - abstract and slow-corner timing view
     - head
     - ``abstract-head``
     - ``mvc_head.lef``, ``mvc_head_ss.lib``
   * - constraints by mode
     - both
     - none, kept as source
     - one file per mode (``uhd``, ``hd``, ``shift``) under each level's
       constraints folder
   * - layout picture
     - top
     - ``layout-pictures``
     - a picture of the placed top for the documents

The clock tree, routing, extraction and GDS merge stages are not yet in the
build, so the top's GDS, LEF and Liberty, the routed netlists and the SPEF
are not yet produced. Until they are, treat every figure below that depends
on the layout as an estimate.

The constraints of each level hold its clocks, derates, port budgets and case
analysis by mode. Drivers and loads (a ``BUFx2_ASAP7_75t_R`` on every input
and 5 fF on every output) stand apart, and a head mode read with the variable
``timing_view`` set leaves them out, so that you can write the head's timing
views without the driving cell.

Clocks
------

Every clock enters the block raw at its port. The video clocks, apb_clk and
xbus_clk are asynchronous to core_clk, and the two video clocks meet only at
each head's glitch-free mux.

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
     - what you must provide
   * - core_clk
     - 1.0 GHz
     - fabric PLL
     - the clock, running whenever any reset is released
   * - vclk_uhd
     - 148.5 MHz
     - video PLL
     - the clock, running whenever a head switches or the core is reset
   * - vclk_hd
     - 74.25 MHz
     - video PLL divided by 2 outside the block
     - the divided clock itself, not an enable, running like vclk_uhd
   * - apb_clk
     - 100 MHz
     - host
     - the host's APB clock
   * - xbus_clk
     - 1.1 GHz
     - the neighbouring block
     - the neighbour's clock, with its flops on either side matched to the
       block's 350 ps insertion
   * - scan_clk
     - 100 MHz
     - tester
     - the shift clock, with core_clk, vclk_uhd and vclk_hd held low during
       shift; held low itself outside shift, since the heads take it raw

A head's mux needs both video clocks to complete a switch. A core reset
returns every head to vclk_uhd through the same sequence, so keep both video
clocks running while a core reset is released. The muxed clock stays low for
at least two periods of the new clock during a switch.

Resets
------

The three resets (``core_rst_n``, ``apb_rst_n`` and ``video_rst_n``) are
active low. Each is asserted asynchronously and released through a two-stage
synchroniser in each domain that it reaches. Functional flops take the
synchronised reset as a synchronous reset, so keep the clocks running while a
reset is low, and hold it low for at least two periods of the slowest clock
that it reaches (vclk_hd for ``core_rst_n`` and ``video_rst_n``, apb_clk for
``apb_rst_n``).

No order between the resets is required, and each can be applied alone in
mid-traffic. At power-up assert all three, start the clocks, and release them
in any order. After release you will see the following:

- ``ingress_tready`` is 0 for two core cycles after ``core_rst_n`` ends and
  then stays 1, and every ring is empty.
- APB accesses wait with PREADY low until the register hub has read the
  window selects back, about 7 APB cycles after both resets are released.
- Each head waits with its video outputs at 0 until ``raster_enable`` is set,
  and announces its first frame when it then leaves restart.

A core reset alone clears the rings, the layout's valid bits, every register
and the heads' tags and layout numbers, so the host must program the block
again, and each head's next announcement carries tag 1. An APB reset alone
drops the held descriptor low word, the written bits and any pending commit,
but keeps the committed layout running and its announcements unchanged, so
the host writes the windows of a lost commit again. A video reset alone
restarts the heads' rasters and their core sides, and each head announces
again with its next tag and runs from the next frame start.

Scaler array at ingress
-----------------------

The ingress port runs on core_clk with 450 ps of the period for the scaler
array's side of every input and output. ``ingress_tready``,
``ingress_ring_ready`` and the announcement outputs (``ingress_frame_start``,
``ingress_frame_layout`` and ``ingress_frame_tag``) come from flops. The
scaler array must meet these rules:

- It sends to ring ``r`` only while ``ingress_ring_ready[r]`` is 1, and sends
  the ring no beat later than the fifth cycle after the cycle in which the
  bit falls (*snowfall-mvc interface, Ingress*).
- It sends a frame of head ``H`` only after the head has announced it with a
  pulse on ``ingress_frame_start[H]``, and sends the frame laid out as the
  layout number on ``ingress_frame_layout``, from its first line. On each
  announcement it abandons any frame that it has half sent on the head's
  rings.
- On each displayed line, a ring carries one whole window line of
  ``ceil(width / 4)`` beats for every enabled window of the announced layout
  that names the ring and covers the line, in order of ``x0``. Windows that
  are hidden by a higher layer, dropped by the list builder or clipped at
  ``h_active`` are sent all the same.
- The first beat of each ring's frame carries ``tuser`` = ``{tag, 1}``, with
  the tag from ``ingress_frame_tag``, and every other beat carries
  ``tuser[0]`` = 0.
- It sends the first beat of every ring that line 0 reads before the
  raster's frame start, and line 0's words before the raster reaches line 0.
  With the default rasters this leaves about 59.3 us and 666.7 us after the
  announcement. Both times follow from the raster registers, as given in
  *snowfall-mvc interface, Announcement timing*, and a short ``V_FRONT``
  leaves little time for the first beats.
- ``tlast`` marks the last beat of each window line as AXI4-Stream expects,
  although the block does not use it. Bits 31 and 30 of every lane are 0.
- Rings are given to heads by ``RING_ALLOC``. By default head ``H`` owns rings
  ``2H``, ``2H+1``, ``2H+8`` and ``2H+9``, in banks ``H`` and ``H+4``, so place
  two busy windows of a head on rings of different banks.

The port carries one ring word of 4 pixels per cycle. Four heads that each
show one full-screen UHD window need 3.75 pixels per cycle of it.

A head aligns its rings to their marks at the start of every frame, so a
dropped beat displaces a ring's windows only for the rest of its frame. A head
that waits for a mark at the raster's frame start, or has not finished its
frame by then, restarts and announces again with a new tag, so a lost mark or
a short frame costs at most two frames and needs no action from the host.
``STATUS`` bit 8 records a dropped beat and bit 11 a mark with a stale tag.

Video sink
----------

Each head drives ``videoH_data[119:0]``, ``videoH_de``, ``videoH_hs`` and
``videoH_vs`` from one set of output registers on its muxed video clock. The
sink clocks them with the port clock of the head's mode (vclk_uhd or
vclk_hd) and has half its period for capture.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - pixels per clock
     - default raster
   * - UHD
     - vclk_uhd
     - 4, lanes 0 to 3
     - 2160p60 (CTA-861 VIC 97)
   * - HD
     - vclk_hd
     - 2, lanes 0 and 1, lanes 2 and 3 at 0
     - 1080p60 (CTA-861 VIC 16) once programmed

Syncs are active high. The outputs are 0 while a head is disabled or in
reset. After a restart the raster runs its sync timing with ``de`` and data
at 0 until the first frame start, and from then on the video is clean. A word
that the head could not deliver in time is sent as zero pixels, and the
picture stays in place.

Bring-up
--------

Program the block in this order after the resets are released:

1. Read ``ID`` (0x4D564301) to see that APB is up.
2. Write ``RING_ALLOC`` if the rings are not to follow the default.
3. For each head, with ``CONTROL.raster_enable`` at 0, write ``CONTROL.hd``
   for its mode and wait until ``HEAD_STATUS.switching`` is 0. Then write
   ``H_ACTIVE`` to ``V_BACK``, ``BACKGROUND`` and ``BORDER_COLOR``. The
   defaults are 2160p60. For 1080p60 write 1920, 88, 44, 148 and 1080, 4, 5,
   36.
4. Write the font words (``0x2000 + 4a``) and, for each window ``w``, its
   attribute word and label characters at label store words ``4w`` to
   ``4w + 3`` (``0x0400 + 4a``). The server adds the check bits of the font.
5. Write each window's descriptor as its low word (``0x0200 + 8w``) directly
   followed by its high word (``0x0204 + 8w``), with no other access between
   them, and set its enable bit.
6. Write ``COMMIT`` with a bit for each head. The heads are stopped, so the
   commit takes effect at once. Read ``STATUS`` until bits 3:0 are 0, and
   read ``LAYOUT`` for each head's layout number (1 after the first commit).
7. Start the scaler array with the committed layout under that number,
   before the next step, so that it sees each head's first announcement. It
   sends nothing to a head until then.
8. Set ``CONTROL.raster_enable``, keeping ``hd``. The head leaves restart and
   announces its first frame with tag 1, the first frame start comes
   ``v_front`` lines later, and ``HEAD_STATUS.running`` rises when the head
   begins its first frame.
9. After the first frame, read ``STATUS`` and each ``HEAD_STATUS`` to see that
   no ring, span list or FIFO overflowed or ran dry.

To change the layout while a head runs, write the descriptors of the windows
that change, give the scaler array the new layout under the head's field of
``LAYOUT`` plus one (modulo 256), and then write ``COMMIT``. The commit takes
effect at the head's next frame end, and the announcement that follows
carries the new number, from which the scaler array sends the new layout.
Wait until the head's pending bit clears before you write to that head's
descriptors again, because those writes are refused with PSLVERR while it is
set. The label store and the font are held
in one copy each and are read as each line's list is loaded, so a change of
an attribute, a label or a glyph shows from the next line and not from the
next frame.

Frame-store bus
---------------

The scaler array's 512-bit frame-store bus crosses the block from the west
edge to the east edge in the north strip. ``xbus_out`` is ``xbus_in`` two
xbus_clk cycles later. The two stages of flops sit at the west and east
edges, clocked by xbus_clk alone with 350 ps of insertion within 25 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - xbus_clk period
     - 909 ps
   * - ``xbus_in`` arrival at the west edge
     - 500 ps after the clock, leaving 409 ps to the first stage
   * - ``xbus_out`` at the east edge
     - 459 ps after the clock, leaving 450 ps for the receiver
   * - reset
     - none

The pass-through flops are on the top's scan chains, so ``xbus_out`` carries
scan data in shift mode. Keep the neighbour's receiving flops out of use
while the block shifts.

Power and IR drop
-----------------

The static IR drop budget of 3% per rail is counted from the block's M9
bumps. The top takes 2% of it and each head 1%, because the drops of the two
levels add. Provide a bump array on M9 with each rail's bumps every 50 um,
aligned with the top's M9 straps (1.6 um wide, each rail every 50 um). The
drop analysis takes 6 mW per line-buffer bank, 4 mW for the font and 2 mW
for each other SRAM, as estimated in the requirements. The block uses M8 and
M9 for power only and routes signals on M1 to M7, so chip signals must pass
around it.

Floorplan and pins
------------------

The block is a rectangle. The heads sit side by side along the south edge,
the ingress pins on the north edge, APB on the west edge and the frame-store
bus on both side edges of the north strip. The die is 272.92 x 456.30 um, with
ten span entries per head (see *snowfall-mvc specification, Floorplan*). A band
of rows 6.48 um tall lies between the die's south edge and the heads, for the
buffers of the video outputs.

The top is fed for the drop analysis at a bump array on M9: each rail's bumps
stand every 50 um, in rows that both rails share, with the VSS columns half a
pitch from the VDD columns (45 VDD and 54 VSS bumps). The package's bump map
must match it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - north
     - ingress, core_clk, vclk_uhd, vclk_hd, scan_clk, core_rst_n,
       video_rst_n, scan and test ports
     - 246
     - M5
   * - west, north strip
     - ``xbus_in``, ``xbus_clk``
     - 513
     - M4, M6
   * - west, below the strip
     - APB, apb_clk, apb_rst_n
     - 94
     - M4, M6
   * - east, north strip
     - ``xbus_out``
     - 512
     - M4, M6
   * - south, under each head
     - ``videoH_*`` of that head
     - 4 x 123
     - M5

Each interface is kept together on its edge. The frame-store bus fills the
30 um of the north strip on both side edges, which holds 546 places at
two-track spacing on M4 and M6.

Test
----

The block has 20 scan chains. Chains 0 to 3 are the top's, and head ``H``
takes chains ``4H + 4`` to ``4H + 7``. ``test_mode`` and ``scan_en`` are
static and at 1 during shift, when a test clock mux at every clock root
selects scan_clk. Every chain starts and ends on flops of core_clk's root.
The shift constraints time every data input from 1 ns after the scan_clk edge
at the port (the tester must change inputs no sooner) to 4 ns, and every output
from the edge to 4 ns.
With 16 span entries per head a head chain held 4,127 to 4,128 flops and a
top chain 1,709 to 1,710, and the head chains shorten with 10 entries.
