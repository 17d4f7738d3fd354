snowfall-mvc integration notes
==============================

snowfall-mvc is delivered as one hard block, ``mvc_top``, that contains four
placements of the hardened head ``mvc_head`` and eleven SRAMs. On the chip it
sits between the scaler array, which feeds it over one 128-bit AXI4-Stream
port and passes its 512-bit frame-store bus through it, the four video
outputs and the host's APB4 bus. These notes tell you what you must provide
around the block, how you bring it up and how you use its hand-off views.
The behaviour at the ports is specified in *snowfall-mvc interface*, and the
design in *snowfall-mvc specification*.

The figures below name the runs that made them, and the run record *Runs*
lists every run. The released layouts are those of release 1.2: the head of
run R10 and the top of run R11, which the sign-off run SO15 built from a
clean checkout of commit 284d4bc and signed off with the release bars
(run record *Release 1.2*). SO14 judged the same layouts in the development
build. Check the manifest of the views that you receive before you use them
(see *Hand-off views*). A figure that rests on the head's abstract or timing
view, or on the SRAMs' typical-only views, is marked as an estimate.

Clocks
------

Every clock enters the block raw at its port. The top's constraints give
each clock the setup uncertainty in the table and a hold uncertainty of
8 ps. Keep your clock's jitter within them.

.. list-table::
   :header-rows: 1

   * - port
     - period
     - source
     - setup uncertainty
     - what you must provide
   * - core_clk
     - 1.000 ns (1.0 GHz)
     - fabric PLL
     - 30 ps
     - the clock, running whenever the block is in use and while any reset
       is low
   * - vclk_uhd
     - 6.734 ns (148.5 MHz)
     - video PLL
     - 202 ps
     - the clock, running while a head uses it or switches, and while
       core_rst_n is low and released
   * - vclk_hd
     - 13.468 ns (74.25 MHz)
     - video PLL divided by 2 outside the block
     - 404 ps
     - the divided clock itself, not an enable, running like vclk_uhd
   * - apb_clk
     - 10.000 ns (100 MHz)
     - host
     - 300 ps
     - the host's APB clock, running while any reset is low
   * - xbus_clk
     - 0.909 ns (1.1 GHz)
     - the neighbouring block
     - 27.3 ps
     - the neighbour's clock, with its flops on either side matched to the
       block's insertion (below)
   * - scan_clk
     - 10.000 ns (100 MHz)
     - tester
     - 300 ps
     - held low in the functional modes (``test_mode`` at 0), since the
       heads take it raw; with ``test_mode`` at 1, the shift clock while
       ``scan_en`` is 1 and one pulse for each capture while ``scan_en`` is
       0

core_clk, apb_clk, xbus_clk and the video clocks are asynchronous to each
other, and every crossing between them ends on a two-stage synchroniser or a
handshake (*snowfall-mvc specification, Timing budgets*). vclk_hd is
vclk_uhd divided by two outside the block, but the block does not rely on
their phase, because the two meet only at each head's glitch-free mux. The
frame-store bus runs on xbus_clk alone. While ``test_mode`` is 1, in shift
and in capture, a test clock mux at every clock root of both levels selects
scan_clk.

Inside the block the clocks arrive as follows. The port budgets count from
these arrivals (see *Port budgets, drivers and loads*).

.. list-table::
   :header-rows: 1

   * - clock
     - from the port to
     - target
     - measured
   * - core_clk
     - the top's registers
     - 550 ps within 40 ps
     - 527.3 to 562.8 ps at SS, SRAM clock pins 530.6 to 563.3 ps (R11,
       in SO14)
   * - core_clk
     - each head's core_clk pin
     - 270 ps within 10 ps
     - 264.3 to 273.5 ps at SS (R11, in SO14)
   * - xbus_clk
     - the pass-through flops
     - 350 ps within 25 ps
     - 350.7 to 357.4 ps at SS (R11, in SO14)
   * - muxed video clock
     - a head's flops
     - insertion at most 700 ps, skew at most 80 ps
     - insertion at most 459.2 ps and skew at most 30.2 ps in any head,
       mode and corner (flat timing in SO14)

Video clock mux per head
~~~~~~~~~~~~~~~~~~~~~~~~

Each head has its own glitch-free mux between vclk_uhd and vclk_hd, selected
by ``CONTROL.hd`` of that head (*snowfall-mvc specification, Video clock
mux*). The heads are independent, and each can run on either clock.

To change a head's mode, clear ``raster_enable``, write ``hd``, wait until
``HEAD_STATUS.switching`` is 0, write the raster registers of the new mode
and set ``raster_enable`` again. The switch restarts the head, so its
outputs go to 0, and once you set ``raster_enable`` it announces a frame
with its next tag. During a switch the muxed clock stays low for at least two
periods of the new clock, and no high or low phase is shorter than half a
vclk_uhd period.

A switch completes only while both video clocks run. A core reset returns
every mux to vclk_uhd through the same sequence, which also needs both
clocks. A video reset leaves the muxes running.

Resets
------

The three resets (``core_rst_n``, ``apb_rst_n`` and ``video_rst_n``) are
active low. Each is asserted asynchronously and released through a two-stage
synchroniser in each domain that it reaches. Functional flops take the
synchronised reset as a synchronous reset, which is why the clocks must run
while a reset is low (see *Clocks*). Hold each reset low for at least two
periods of the slowest clock that it reaches (vclk_hd for ``core_rst_n`` and
``video_rst_n``, apb_clk for ``apb_rst_n``).

No order between the resets is required, and you can apply each alone in
mid-traffic. At power-up assert all three, start the clocks, and release them
in any order. After release ``ingress_tready`` is 0 for two core cycles and
then stays 1. APB accesses wait with PREADY low while the register hub reads
the window selects back, for as long as *snowfall-mvc interface, APB timing*
gives. Each head waits with its video outputs at 0 until you set
``raster_enable``.

The table gives what each reset does when you apply it alone.
*snowfall-mvc interface, Resets* lists every register that it clears.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - announcement and tag
     - what you do
   * - ``core_rst_n``
     - Empties every ring, clears every register, every window's valid bit
       and any pending commit, and stops every head in restart. Every mux
       returns to vclk_uhd. The SRAMs keep their contents.
     - Tags, layout numbers, the announcement ports and the mark valid bits
       are cleared, and marks are discarded until each head's first
       announcement. That announcement, when you set ``raster_enable``,
       carries tag 1 and layout number 0, or 1 after the first commit of
       *Bring-up*.
     - Keep the scaler array from sending until each head announces, and
       program the block again as in *Bring-up*. The font and label store
       keep their words, but you must write and commit every window again.
   * - ``apb_rst_n``
     - Clears the APB slave, the held descriptor low word, the written bits,
       any pending commit and the hub handshake on both sides. The
       registers, rings and committed layouts stay, and the heads run on.
     - Nothing changes. A dropped commit never takes effect and steps no
       layout number.
     - Write the windows of a dropped commit again and write ``COMMIT``. Its
       layout number is still ``LAYOUT`` plus one.
   * - ``video_rst_n``
     - Restarts every head and clears its raster and output FIFO, so its
       outputs go to 0. The registers, muxes, request credits and rings
       stay.
     - Each head announces at its restart exit with its next tag, and with a
       layout number that counts any commit that took effect during the
       restart. It then runs from the next raster frame start.
     - Nothing. The scaler array abandons its half-sent frames at the new
       announcements.

When an announcement meets a reset in the same cycle, a core reset wins, and
after a video reset the head announces again (*snowfall-mvc interface,
Requests that meet*).

Scaler array and the frame announcement
---------------------------------------

The ingress runs on core_clk, and its outputs come from flops. The port
carries one ring word of 4 pixels per cycle, and four heads that each show
one full-screen UHD window need 3.75 pixels per cycle of it.

Each head announces every frame before it reads it, once after each frame
end and once when it leaves a restart. An announcement of head ``H`` is a
one-cycle pulse on ``ingress_frame_start[H]``, with the head's layout number
on ``ingress_frame_layout[8H+7:8H]`` and its tag on
``ingress_frame_tag[2H+1:2H]``, both held until its next announcement. The
layout number counts the commits that have taken effect on the head since
the core reset, modulo 256, as ``LAYOUT`` shows it, and the scaler array
keeps each committed layout under that number. *snowfall-mvc interface,
Frame announcement* gives the protocol in full. For each head ``H`` your
scaler array must follow these rules:

- It never sends a beat of a frame before the head has announced that
  frame. After each announcement it sends the announced frame from its
  first line, laid out as the announced layout number, on each ring of head
  ``H``.
- The first beat of each ring's frame carries ``tuser`` = ``{tag, 1}``, with
  the tag from ``ingress_frame_tag[2H+1:2H]``, and every other beat carries
  ``tuser[0]`` = 0.
- On each displayed line, a ring carries one whole window line of
  ``ceil(width / 4)`` beats for every enabled window of the announced layout
  that names the ring and covers the line, in order of ``x0``. Windows that
  are hidden by a higher layer, dropped by the list builder or clipped at
  ``h_active`` are sent all the same.
- It sends to ring ``r`` only while ``ingress_ring_ready[r]`` is 1, and sends
  the ring no beat later than the fifth cycle after the first cycle in which
  the bit is 0 (*snowfall-mvc interface, Ingress*).
- ``tlast`` marks the last beat of each window line as AXI4-Stream expects,
  although the block does not use it. Bits 31 and 30 of every lane are 0.
- Rings are given to heads by ``RING_ALLOC``. By default head ``H`` owns rings
  ``2H``, ``2H+1``, ``2H+8`` and ``2H+9``, in banks ``H`` and ``H+4``, so place
  two busy windows of a head on rings of different banks.
- On each pulse of ``ingress_frame_start[H]`` it abandons any frame that it
  has half sent on the rings of head ``H``, even when the layout number has
  not changed. It may complete a beat that it already presents with
  ``tvalid``, as AXI4-Stream requires, because that beat lies before the
  next mark and the head releases it unread.

Alignment to the latest tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each announcement the ingress steps the head's tag and clears the mark
valid bits of its rings, and from then on it records only a mark that
carries that latest tag. A mark with another tag is written as data and sets
``STATUS`` bit 11. At the start of every frame the head aligns each of its
rings to the recorded mark and releases unread every word before it, so the
words and marks of an abandoned frame are never shown. A dropped beat
(``STATUS`` bit 8) displaces its ring's windows only for the rest of its
frame. A head that still waits for a mark at the raster's next
frame start, or has not finished its frame by then, restarts and announces
again with a new tag. A lost mark, a dropped beat or a short frame therefore
costs at most two frames and needs no action from the host.

Announcement timing
~~~~~~~~~~~~~~~~~~~

An announcement that follows a frame end leaves the scaler array at least
the times in the table. ``H_TOTAL`` is ``H_ACTIVE + H_FRONT + H_SYNC +
H_BACK``, and the pixel period ``T_pix`` is 1.6835 ns in UHD (a quarter of
the vclk_uhd period) and 6.734 ns in HD (half the vclk_hd period).

.. list-table::
   :header-rows: 1

   * - from the announcement to
     - at least
     - 2160p60 (default) and 1080p60 alike
   * - the raster's frame start
     - ``V_FRONT x H_TOTAL x T_pix``
     - 59.3 us
   * - the first pixel of line 0
     - ``(V_FRONT + V_SYNC + V_BACK) x H_TOTAL x T_pix``
     - 666.7 us

The first beat of every ring that line 0 reads must be taken at the port at
least 30 core cycles before the frame start, or the head can restart. A word
of line 0 that has not arrived by the first pixel of line 0 is sent as zero
pixels. An announcement at a restart exit comes up to 40 core cycles later in
the raster's frame, which shortens both times by as much. ``V_FRONT`` sets
the time for the first beats, so a short front porch leaves little. The
cycle counts come from the RTL's register stages, not from a run
(*snowfall-mvc interface, Announcement timing*).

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
reset. A word that the head could not deliver in time is sent as zero
pixels, and the picture stays in place. A restart takes the raster back to
its first front-porch line, so the sink sees one frame of irregular sync
timing. The raster then runs its sync timing with ``de`` and data at 0 until
the first frame start, and from then on the video is clean.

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
set.

The label store and the font are held in one copy each, and a change to them
needs no commit. The head reads a window's attribute and label words as it
loads the list of the line after the one that it composes. A change of an
attribute or a label shows from the second line after the one that the head
composes when you make it, and a change of a glyph by then at the latest,
since the head fetches font rows as it composes. The head composes up to 20
words ahead of the raster (*snowfall-mvc interface*, ``BACKGROUND``), so on
lines of 20 words or more a change can take up to two line periods to show,
and a change of an attribute or a label made in the vertical blanking shows
from line 2 of the next frame, because the lists of lines 0 and 1 are loaded
before the blanking.

Frame-store bus
---------------

The scaler array's 512-bit frame-store bus crosses the block from the west
edge to the east edge in the north strip. ``xbus_out`` is ``xbus_in`` two
xbus_clk cycles later. The two stages of flops are clocked by xbus_clk alone
and have no reset. Their port budgets (see *Port budgets, drivers and
loads*) leave the block 409 ps from the west edge to the first stage and
459 ps from the second stage to the east edge.

The pass-through flops form the top's scan chain 3, so ``xbus_out`` carries
scan data in shift mode. Keep the neighbour's receiving flops out of use
while the block shifts.

Port budgets, drivers and loads
-------------------------------

The port budgets are set in ``constraints/mvc_top/ports.sdc`` for the
functional modes and in ``constraints/mvc_top/shift.sdc`` for shift. Each
delay is the time outside the block, counted from the clock's mean arrival
at the block's registers on that clock. The hand-off constraints name
the register clock pin that serves as the reference. Clock your flops on the
other side of a port at the same time, or time the port with your own
figures. The video clocks reach only the heads' registers. The video
outputs therefore count from the clock at the port, and the delay through
each head's mux and tree lies inside the block's half. A minimum of 0 means
that the block meets hold with no delay outside it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - modes
     - input delay (min, max)
     - output delay (min, max)
   * - ``ingress_tdata``, ``ingress_tvalid``, ``ingress_tlast``,
       ``ingress_tdest``, ``ingress_tuser``
     - core_clk
     - uhd, hd
     - 0, 450 ps
     -
   * - ``ingress_tready``, ``ingress_ring_ready``, ``ingress_frame_start``,
       ``ingress_frame_layout``, ``ingress_frame_tag``
     - core_clk
     - uhd, hd
     -
     - 0, 450 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - apb_clk
     - uhd, hd
     - 0, 4,000 ps (40% of the period)
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - apb_clk
     - uhd, hd
     -
     - 0, 4,000 ps (40% of the period)
   * - ``xbus_in``
     - xbus_clk
     - uhd, hd
     - 0, 500 ps
     -
   * - ``xbus_out``
     - xbus_clk
     - uhd, hd
     -
     - 0, 450 ps
   * - ``scan_in``, ``scan_out``, all but bit 3
     - core_clk
     - uhd, hd
     - 0, 450 ps
     - 0, 450 ps
   * - ``scan_in[3]``, ``scan_out[3]`` (the pass-through chain)
     - xbus_clk
     - uhd, hd
     - 0, 450 ps
     - 0, 450 ps
   * - ``videoH_data``, ``videoH_de``, ``videoH_hs``, ``videoH_vs``
     - vclk_uhd in uhd, vclk_hd in hd, at the port
     - uhd, hd
     -
     - 0, 3,367 ps in uhd and 0, 6,734 ps in hd (half the period)
   * - every input but the clocks, the resets, ``test_mode`` and
       ``scan_en``, and every output
     - scan_clk
     - shift
     - 1,000, 4,000 ps
     - 0, 4,000 ps
   * - ``core_rst_n``, ``apb_rst_n``, ``video_rst_n``
     - none, asynchronous
     - all
     - at most 2,000 ps in uhd and hd and 1,000 ps in shift, no hold check
     -

In the functional modes ``core_rst_n`` and ``video_rst_n`` also launch on
core_clk with no input delay, so that the heads' reset pins are timed under
that bound. ``test_mode`` and ``scan_en`` are static. The uhd and hd
constraints hold them and scan_clk at 0, and the shift constraints hold them
at 1 and core_clk, vclk_uhd and vclk_hd at 0.

``constraints/mvc_top/environment.sdc`` sets the drivers and loads in every
mode. A ``BUFx2_ASAP7_75t_R`` drives every input, clock ports included, and
every output drives 5 fF. Drive each input at least as strongly, and keep the
load of each output, wire and receiver together, within 5 fF, or time the
port again from the netlist with your own figures. The head's constraints
assume the same at the head's ports, and the head's timing views leave them
out. ``constraints/mvc_top/variation.sdc`` derates every cell and net by 5%
on both sides, and the SRAMs' delays by 10%, since the SRAMs have a
typical view only.

Test
----

Shift is the one test mode that the constraints time. No constraint times a
capture cycle (``scan_en`` at 0 with ``test_mode`` at 1), and the scan
enable's tree is repaired for slew but not timed as a switching signal. To
shift, set ``test_mode`` and ``scan_en`` to 1 and keep them static while you
shift. Hold core_clk, vclk_uhd and vclk_hd low, since the heads take them
raw, and hold the three resets high. Run scan_clk with a period of 10 ns or
more.

For a capture cycle, keep ``test_mode`` at 1, set ``scan_en`` to 0 and
pulse scan_clk once, then set ``scan_en`` back to 1 to shift the result out.
With ``test_mode`` at 1 only scan_clk reaches the clock roots, so scan_clk
gives the capture edge, and core_clk and the video clocks give none. In the
functional modes (``test_mode`` at 0) hold scan_clk low.

The shift budgets (see *Port budgets, drivers and loads*) count from the
scan_clk edge at the block's registers. Your tester must therefore change
each data input between 1 ns and 4 ns after that edge, and sample each
output in the last 4 ns before the next edge there. Outputs settle within
6 ns of an edge and hold until the next. scan_clk reached the registers of
both levels 366.3 to 475.2 ps after the port, 420.8 ps on average, at FF
(flat timing in SO14). At the port, wait at least 1 ns plus that insertion
after each edge before you change an input. The insertion grows at slower
corners.

Every flop is swapped for its scan twin. Each level has four chains,
stitched after a first placement band by band, alternately east and west,
with a lockup latch wherever a chain changes clock root (*snowfall-mvc
specification, Scan*).
Each flop passes its inverted output (QN) to the next, so derive your
patterns from the netlist. ``make scan-sim`` traces and shifts every chain of
the routed netlists.

.. list-table::
   :header-rows: 1

   * - chains
     - top ports
     - flops
     - length on R10 and R11
   * - 0 to 2
     - bits 0 to 2 of ``scan_in`` and ``scan_out``
     - the top's flops, starting and ending on core_clk's root
     - 2,165 each, two lockup latches on chain 1
   * - 3
     - bit 3 of ``scan_in`` and ``scan_out``
     - the top's frame-store pass-through flops alone, on xbus_clk's root
     - 1,024
   * - ``4H + 4`` to ``4H + 7``
     - bits ``4H + 4`` to ``4H + 7`` of ``scan_in`` and ``scan_out`` (head
       ``H``'s chains 0 to 3)
     - head ``H``'s flops, starting and ending on core_clk's root
     - 3,454 each, four lockup latches on the head's chain 1

The 20 chains of R10 and R11 hold 62,783 scan flops, and every chain shifts
(``make scan-sim`` in SO14).

Power and IR drop
-----------------

The static IR drop budget of each rail is counted from the block's M9
bumps and is split between the levels as in the table below, because their
drops add. The sign-off's drop analysis feeds the top only at a bump array on
M9, and your package's bump map must match it. The feed points are in
``signoff/mvc_top_bumps.toml``, which ``make bump-sources`` (the script
``scripts/bump_sources.py``) writes from the M9 straps of the routed top.
``make signoff`` writes the file again on every run, and in SO15 it came out
equal to the committed file.

Each rail's M9 straps are 1.6 um wide and stand every 50 um, and the two
rails alternate every 25 um. Each rail has a bump every 50 um on its straps,
in nine rows that both rails share, centred on the straps' length, so the
VSS columns stand half a pitch from the VDD columns. Coordinates are bump
centres in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - rail
     - columns (x)
     - rows (y)
     - bumps
   * - VDD
     - 39.66 + 50k, k = 0 to 4
     - 28.69 + 50j, j = 0 to 8
     - 45
   * - VSS
     - 14.66 + 50k, k = 0 to 5
     - 28.69 + 50j, j = 0 to 8
     - 54

Each bump is taken as a 16 um pad that touches its strap along 16 um, so it
feeds the strap at five points 4 um apart. The analysis runs in uhd mode. It
takes the SRAMs at 6 mW per line-buffer bank (eight banks), 4 mW for the font
and 2 mW each for the label store and the descriptor table, 56 mW in all, as
estimated in the requirements. In SO14 on R10 and R11 it counts each head
at 20.14 mW, the power of the head's sign-off run, and the top with its heads
draws an estimated 189.51 mW. The drops below (SO14, ``make ir-split``)
are estimates, since they rest on the SRAM powers and on the heads'
figures.

.. list-table::
   :header-rows: 1

   * - rail
     - at the top (at most 2%)
     - in a head (at most 1%)
     - in all (at most 3%)
   * - VDD
     - 1.515%
     - 0.234%
     - 1.749%
   * - VSS
     - 1.474%
     - 0.208%
     - 1.682%

Floorplan and pins
------------------

.. figure:: images/mvc_top.png
   :width: 240
   :alt: routed mvc_top with the four heads along the south edge

   The routed top of run R11, drawn by ``make layout-pictures``.

The block is a rectangle of 272.916 x 457.380 um (124,826 um2), with its
core 2.16 um inside each edge. The four heads, 62.640 x 234.900 um each, stand
side by side along the south edge, the eight line-buffer banks in a row under
the 30 um north strip, and the font, label store and descriptor table in the
west column (R11, see *snowfall-mvc specification, Floorplan*).

The heads stand 6.48 um above the core's south edge. The band under them
holds the heads' 5 um halo and, below it, five rows of cells with the buffers
of the 492 video outputs, so a buffer of the block drives every video pin on
the south edge from close by. The band belongs to the block.

The heads route signals on M1 to M6 and the top on M1 to M7, with M7 over
the heads. M8 and M9 carry power only. M8 has each rail every 12.5 um, and
M9 holds the straps of the bump array above, which are the block's only
supply pins (``VDD`` and ``VSS``). The top's abstract blocks every layer that
the block uses, M1 to M9, over the whole outline, so route your signals
around the block and put nothing over it but the bumps on its M9 straps.

The routed top of R11 has 1,857 signal pins, and ``make handoff-check`` in
SO14 found the same 1,857 in its netlist, LEF and GDS.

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
two-track spacing on M4 and M6. Each head has its 1,211 pins to the top on
its north edge and its 123 video pins on its south edge, on M3 and M5. You
meet them only in the head's abstract.

Hand-off views
--------------

``make handoff`` writes every view of both finished levels into
``build/handoff/``. It takes the finished layouts as they stand and never
starts a flow stage, so build them first with ``make signoff``, which also
runs the sign-off that the manifest reports, or with ``make finish-top``. A
missing layout stops it, and so does a head view that its log does not show
written from the finished head. ``make handoff-check`` then reads the views
of both levels back as you would (see the end of this section).

.. list-table::
   :header-rows: 1

   * - files
     - what they hold
     - how you use them
   * - ``mvc_top.gds``
     - The top's merged layout, with its cells and wires, the four
       heads' layouts and the PDK's standard cells, and a label on each pin
       shape on the GDS layer of its metal (layer 10n for Mn). The eleven
       SRAMs are empty cells by name (``fakeram_256x128``,
       ``fakeram7_2048x39``, ``fakeram7_256x32``, ``fakeregfile_128x64``),
       since the PDK gives no layout for them.
     - Place it in the chip's layout, and fill the SRAM cells with memory
       layouts of the same outlines and pins.
   * - ``mvc_top.lef``
     - The top's abstract, with its outline, signal pins, ``VDD`` and
       ``VSS`` on M9, and obstructions over every layer that the block uses.
     - Floorplan and route the chip.
   * - ``mvc_head.lef``
     - The head's abstract, the one that the top was built with.
     - Read the top's netlist or layout with the heads as blocks.
   * - ``mvc_top_ss.lib``, ``mvc_top_tt.lib``, ``mvc_top_ff.lib``
     - The top's timing model of the main mode at each corner, an estimate,
       since it rests on the head's views and the SRAMs' typical-only views.
     - Time the chip's paths to the block in uhd and hd.
   * - ``mvc_top_shift_ss.lib``, ``mvc_top_shift_tt.lib``,
       ``mvc_top_shift_ff.lib``
     - The top's timing model of shift at each corner, an estimate for the
       same reason. Its cell is ``mvc_top`` too.
     - Time the chip's scan paths to the block in shift.
   * - ``mvc_head_ss.lib``, ``mvc_head_tt.lib``, ``mvc_head_ff.lib``
     - The head's timing view at each corner, written from the finished
       head, with which the top was built and signed off.
     - Time the top from its netlist, in every mode.
   * - ``mvc_top.v``, ``mvc_head.v``
     - The netlists of both levels without taps and fillers. The top
       instantiates ``mvc_head`` as ``u_head0`` to ``u_head3`` and the SRAMs
       by their PDK names.
     - Simulate the gates with both files together and the SRAM models in
       ``sim/macros/`` (the PDK's model of the descriptor table has other
       ports), time the block, and check equivalence.
   * - ``mvc_top_ss.spef``, ``mvc_top_tt.spef``, ``mvc_top_ff.spef`` and
       ``mvc_head_ss.spef``, ``mvc_head_tt.spef``, ``mvc_head_ff.spef``
     - Each level's parasitics, extracted from its finished layout with the
       PDK's rules. Those rules hold one RC corner, so the three files of a
       level hold the same values under their corners' names, as the
       sign-off run's own extraction does. The top's parasitics stop at the
       heads' pins.
     - Time the top with the head's timing view, or both levels flat with
       both files, together with the netlists.
   * - ``mvc_top_uhd.sdc``, ``mvc_top_hd.sdc``, ``mvc_top_shift.sdc`` and
       ``mvc_head_uhd.sdc``, ``mvc_head_hd.sdc``, ``mvc_head_shift.sdc``
     - Each mode's constraints as the timer holds them after reading the
       level's constraints on its extracted layout at SS. Every port budget
       is a plain number against a named register's clock pin, and no other
       file is sourced. The drivers, loads and derates are included.
     - Time a level from its netlist in that mode, and take the port budgets
       into your own constraints.
   * - ``MANIFEST.txt``
     - The commit and whether its tree was clean, the constraint folders
       read, for each level the verdict of the sign-off run that judged the
       same ``final.gds`` and ``final.def`` (by SHA-256), and the SHA-256 and
       size of every view.
     - Before you take the views, check for a clean tree and ``SIGNOFF
       PASS`` on both levels, and compare the hashes of the files that you
       received.

The timing views cover the three modes as follows.

- The head's view is one view for every mode. It keeps both legs of the video
  mux, and it holds its functional clocks and scan_clk as two logically
  exclusive groups, so the top times its paths into the heads in shift too. It
  has no derates, since the top derates its arcs as its own cells, and no
  drivers.
- The top's model is written from ``mvc_top_uhd.sdc`` without the driving
  cells of the clock ports, one corner at a time. These constraints hold
  ``test_mode``, ``scan_en`` and scan_clk at 0, so the model has no scan arcs.
  Because the head's view keeps both legs, both video clocks reach the video
  outputs and the same model serves hd. A chip whose heads run in different
  modes times each head's outputs against its own clock.
- The top's shift model is written in the same way from ``mvc_top_shift.sdc``,
  without scan_clk's driving cell. Those constraints hold ``test_mode`` and
  ``scan_en`` at 1 and define scan_clk as the only clock, so it has the scan
  arcs and no functional ones. Use the main mode's model or the shift model,
  whichever mode the chip is timed in.
- Time any mode that you want to see path by path from ``mvc_top.v`` with
  ``mvc_top_<corner>.spef``, the PDK's cell and SRAM views, ``mvc_head.lef``,
  ``mvc_head_<corner>.lib`` and ``mvc_top_<mode>.sdc``, as
  ``tests/handoff/time_views.tcl`` does. Slack read this way is an estimate,
  since it rests on the head's view and the SRAMs' typical-only views.

``make handoff-check`` times each level in that way in each mode at SS, TT and
FF, with a separate timer run for each; the head from ``mvc_head.v``,
``mvc_head_<corner>.spef`` and ``mvc_head_<mode>.sdc`` alone. It fails where a
mode's constraints source another file, call a procedure of the project's
constraints or leave a port budget without a number, and where a name in them
matches nothing. It fails where an endpoint is unconstrained, and where the
worst setup or hold slack is more than 2% of the core period (20 ps) from the
figure of the level's own sign-off run, so run it after ``make signoff``. It
also fails where an abstract's outline differs from its cell in
``mvc_top.gds``, where a supply pin lies on another layer than M9 (the top) or
M6 (the head), where an abstract's pins differ from its netlist's ports, and
where a GDS label misses its pin. It compares each timing model's pins and
their directions with its level's netlist ports, and fails where the head's
views or the top's shift models have no arc clocked by scan_clk. It does not
time a chip through the top's models. ``make handoff-check-bad`` spoils a copy
of the views and of the sign-off figures, one fault for each of eleven items,
and sees each of those items fail.

Known limitations
-----------------

*snowfall-mvc specification, Known limitations* lists the known limitations
of the design. These concern you:

- A lost or misplaced mark, a dropped beat, a short frame, or a wait for a
  word that the scaler array will not send leaves the output wrong or blank
  up to the next raster frame start and through the frame that the restart
  takes. ``HEAD_STATUS`` bit 3 records each watchdog restart until you write
  it with a 1.
- The tag has two bits, so a mark sent for the fourth announcement before the
  latest one carries the latest tag and is taken as current.
- A scaler array that sends past ``ingress_ring_ready`` can see a beat
  dropped that had room, since the ingress decides on a release position
  that is two cycles old.
- With ``fifo_bypass`` set, lines wait while the rings refill after each
  announcement, up to 5,338 cycles on line 0 with 16 rings (run A3, RTL of
  088dc6f). In normal running the sustained workload stays within the bound of
  4,096 cycles. In bypass, its lines 1 and later stay within it with the ready
  rings served round-robin, and not with every order. Line 0 of a layout on
  many rings can read more, by how many rings refill at once and the order in
  which the scaler array serves them (*snowfall-mvc specification*,
  *Line figure*).
- A watchdog restart also follows an underflow whose missing words arrive
  after the next raster frame start. After a long underflow, or
  ``fifo_bypass`` held and then cleared, the picture can stay moved until the
  next restart, which you can force by clearing and setting
  ``raster_enable``.
- A head has one timing view for every mode, so the top's timing sees
  each head only through it. Paths inside a head are judged by the head's
  own sign-off and by flat timing.
- SRAM timing rests on typical-only views, so every timing figure of the
  top and its model is an estimate.
- On ASAP7 the sign-off's DRC deck checks a sample of the die's 10 um
  windows (a fifth, at least 36), drawn by a seed, and counts without
  judging the markers of the rules that stock blocks break too. No run has
  checked every window.
