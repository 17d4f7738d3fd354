snowfall-mvc specification
==========================

snowfall-mvc is the output compositor of a broadcast multiviewer. It takes
scaled window pictures from the scaler array over one AXI4-Stream port, keeps
them in sixteen line-buffer rings, and composes four independent video heads
of up to 16 windows each. Every head draws borders, tally colours, glyph
labels and audio level bars over its windows, blends them with 8-bit alpha
and sends four pixels per video clock to its output. A host sets the layout
over APB.

This specification is normative for the RTL, the reference model and the
testbench. Ports, registers and word formats are given in *snowfall-mvc
interface*. The design is built in ASAP7 at a 1.0 GHz core clock.

Levels and units
----------------

The top module ``mvc_top`` holds the shared memories and the units that serve
all heads. It instantiates ``mvc_head`` four times as ``u_head0`` to
``u_head3``, with no parameter override. The head is hardened once and
placed four times.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - module
     - function
   * - mvc_top
     - ingress
     - ``mvc_ingress``
     - AXI4-Stream slave, ring write positions, free space, start-of-frame
       marks
   * - mvc_top
     - line-buffer crossbar
     - ``mvc_lb_xbar``
     - eight banks, one writer and four readers, return pipeline
   * - mvc_top
     - list builder
     - ``mvc_list_builder``
     - builds each head's span list for its next line
   * - mvc_top
     - font and label server
     - ``mvc_font_server``
     - shares the font and label store, SEC-DED on font words
   * - mvc_top
     - APB slave and register hub
     - ``mvc_apb_hub``
     - APB4 slave, descriptor copies and commit, crossing to core_clk
   * - mvc_top
     - frame-store pass-through
     - ``mvc_xbus_pass``
     - two stages of 512 flops on xbus_clk
   * - mvc_top
     - clock, reset and test control
     - ``mvc_top_clocks``
     - test clock muxes and reset synchronisers
   * - mvc_head
     - span table and walker
     - ``head_walker``
     - double-buffered span table, one-cycle advance, priority resolve
   * - mvc_head
     - fetch unit
     - ``head_fetch``
     - ring positions, word requests, return buffer, pixel select, release
   * - mvc_head
     - overlay
     - ``head_overlay``
     - attributes, labels, font rows, borders, tally and level bars
   * - mvc_head
     - alpha blend
     - ``head_blend``
     - three-stage 8-bit alpha blend
   * - mvc_head
     - output FIFO and raster
     - ``head_out_fifo``, ``head_raster``
     - asynchronous FIFO to the muxed video clock and raster timing
   * - mvc_head
     - head control
     - ``head_ctrl``, ``head_clocks``
     - registers, line sequencing, glitch-free video clock mux, resets

``SPAN_ENTRIES`` is a parameter of ``mvc_head``: the number of windows that a
head composes on one line. The first synthesis sets it between 10 and 16
(see *Size*).

Every SRAM sits behind a wrapper (``lb_bank_ram``, ``font_ram``,
``label_ram``, ``desc_regfile``), and so does every clock gate
(``clock_gate``), clock mux (``clock_mux_test``, ``clock_mux_glitchfree``) and
synchroniser (``sync_bit``, ``reset_sync``, ``pulse_sync``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - core_clk
     - 1.000 ns
     - top and heads
   * - vclk_uhd
     - 6.734 ns
     - each head, through its glitch-free mux
   * - vclk_hd
     - 13.468 ns
     - each head, through the same mux
   * - apb_clk
     - 10.000 ns
     - APB slave and the descriptor table's write port
   * - xbus_clk
     - 0.909 ns
     - the 1,024 pass-through flops
   * - scan_clk
     - 10.000 ns
     - every flop in shift mode

The video clocks, apb_clk and xbus_clk are asynchronous to core_clk. vclk_hd
comes from the video PLL divided by two outside the block, and the two video
clocks are exclusive at each head's mux.

The design has three modes on one layout. In ``uhd`` and ``hd`` every head's
mux is held by case analysis on the enable of its other leg, so that each head
runs from the named clock. In ``shift``, ``test_mode`` and ``scan_en`` are 1 and
a test clock mux at every clock root of both levels selects scan_clk. Each
level muxes its own roots, so the top sends raw clocks to every head.

Rings
-----

There are sixteen rings of 128 words, two in each line-buffer bank. Ring
``r`` lies in bank ``floor(r / 2)`` at bank addresses ``128 (r mod 2)`` to
``128 (r mod 2) + 127``. A ring position is a 12-bit count of words, and the
word at position ``p`` lies at ring address ``p mod 128``.

Each ring belongs to one head, given by ``RING_ALLOC``. By default head ``H``
owns rings ``2H``, ``2H+1``, ``2H+8`` and ``2H+9``, which lie in banks ``H`` and
``H+4``. Each window descriptor names one ring. On each displayed line, a
ring carries one window line for every enabled, committed window of its head
that names the ring and covers the line, in order of ``x0`` (and of window
number on equal ``x0``). The scaler array sends these lines whole, and marks
with ``tuser`` the first beat of the first window line of each frame. Windows
that share a ring must not overlap in columns.

Write side
~~~~~~~~~~

The ingress keeps for each ring its write position ``W`` (words written) and
the position ``S`` and count of its latest start-of-frame beat. All three are
sent to every head (``ring_wr_ptr``, ``ring_sof_ptr``, ``ring_sof_count``)
once the word is in the bank. The free space of a ring is
``128 - (W - R)``, where ``R`` is the owning head's release position and the
difference is taken as a signed 12-bit number. ``ingress_ring_ready[r]`` is 1
while the free space, less the beats that the ingress holds for the ring and
has not yet written, is at least 8. A beat that finds no free word is dropped
and sets ``STATUS.ring_overflow``.

Read side
~~~~~~~~~

The head keeps for each ring a cursor ``C`` (the position where the next
window line on the ring starts) and a release position ``R``. When a span
entry on ring ``r`` becomes active, its window line starts at
``B = C + skip`` and ``C`` becomes ``B + ceil(width / 4)``. Word ``k`` of the
window line is at position ``B + k``. A word can be read once ``W - (B + k)``,
taken as a signed 12-bit number, is above zero.

The head releases words in order. It moves ``R`` past word ``k`` once the
walker has passed the last column of the word, or the window's last column,
and the read of the word, if there was one, has returned. When the walker
passes the window's last column, or reaches the end of the line with the
window still active, ``R`` moves to ``B + ceil(width / 4)``, so the rest of
the line is released unread. A window that did not become active on the line
(because its ``x0`` is at or past ``h_active``) is treated the same way at the
end of the line. At the end of each line ``C`` and ``R`` of each ring also
advance by ``list_ring_skip``.

Words of a hidden window are released as the walker passes them, whether or
not they have arrived. ``R`` can therefore lead ``W``. The ingress then writes
the late words to positions that are already free, and the head never reads
them.

Start of frame
~~~~~~~~~~~~~~

When a head's core side starts after a reset, a mode switch or a raster
enable, every ring of the head is out of step. For each ring, if the latest
start-of-frame beat lies at or after ``R`` and before ``W``, ``C`` and ``R``
move to it at once. Otherwise ``R`` follows ``W``, so that everything that
arrives is released, until the start-of-frame count changes. ``C`` and ``R``
then move to the new ``S``. A span entry on a ring that is still out of step
holds the walker at the entry's first column.

List builder
------------

A head asks for the list of its next line with ``list_req_valid`` and the line
number. The builder serves one request at a time, heads in round-robin order.
For line ``l`` of head ``H`` it reads the 16 descriptors of the head from the
front copies and keeps each window that is valid, enabled, of non-zero width
and height, and covers ``l``. If more than ``SPAN_ENTRIES`` windows are kept,
it keeps the ``SPAN_ENTRIES`` of highest priority (layer, then lower window
number) and sets the head's ``STATUS`` span overflow bit. It sends the kept
windows in order of ``x0``, window order on equal ``x0``, as span entries with
``list_wr_valid``. Each entry's ``run`` bit is set when its ``x0`` equals that
of the entry before it. The words of each dropped window are added to the
``skip`` of the next kept entry on the same ring, or to ``list_ring_skip`` of
the ring when no kept entry follows it. ``list_done_valid`` closes the list.

The builder answers a request within 200 core cycles when no other head is
waiting.

Commit
~~~~~~

The descriptor table holds two copies of each descriptor. A front-select bit
and a valid bit per window, kept on the core side, say which copy the builder
reads and whether the window has ever been committed. APB writes go to the
copy that is not in front, and set the window's written bit on the APB side.
Writing ``COMMIT`` sends the head's written bits to the core side and sets its
pending bit. The commit takes effect when the builder starts the head's list
for line 0, or at once if the head's ``list_idle`` is 1. It flips the front
select of each written window and sets its valid bit, and the APB side then
updates its copy of the selects and clears the pending bit and the written
bits. While a commit is pending, descriptor writes to the head are refused
with PSLVERR. APB is never stalled by a commit.

Font and label server
---------------------

The server owns the font (2048 words of 39 bits) and the label store (256
words of 32 bits). Each head can have one font read and one label read out at
a time. Head requests are granted round-robin, one font and one label read in
each core cycle. An APB access to either store is served in a cycle with no
head request on that store, and after 8 consecutive head grants on a store
the next cycle goes to a waiting APB access. Read data returns to a head 4
cycles after its grant. Font words are corrected by a Hsiao SEC-DED code. A
corrected word sets ``STATUS`` bit 10, and an uncorrectable word is returned
with ``font_rsp_error`` and sets bit 9.

Head core side
--------------

Line sequence
~~~~~~~~~~~~~

The core side of a head works one line at a time. It starts at line 0 on the
first frame start (see *Raster*) after its core reset, its video reset, a
change of ``CONTROL.hd`` or a rising ``raster_enable``. For each line it asks
the builder for the list, reads the attribute word and three label words of
every entry into the overlay's back buffer, and starts the line once the
walker has finished the previous line and the list is complete. After line
``v_active - 1`` it goes on with line 0 of the next frame without waiting, and
counts ``FRAME_COUNT``. It asks for the next line's list when it starts a
line, so the list is built while the line is walked.

Walker
~~~~~~

The walker steps a column count ``c`` from 0 to ``h_active - 1``, one column
per core cycle unless a later stage holds it. Its span table holds
``SPAN_ENTRIES`` entries, double-buffered: the builder writes the back half
while the front half is walked, and the halves swap at line start.

The advance compares ``c`` with the start column of the next entry in order
(a 13-bit compare), and on a match makes that entry and every following entry
of its run active, and moves the pointer past the run. This compare and the
pointer select complete in one cycle. Each active entry compares ``c`` with
its own last column and becomes inactive after it. A registered priority
resolve picks the active entry of highest layer, lower window number on
equal layers, one cycle later. The walker passes each column on with the
winning entry, or with none.

Fetch
~~~~~

The fetch unit turns each column into a word request. A request is sent when
the winning entry's word differs from the word of the previous request. A
head sends at most one request per cycle, only while it holds a request credit
and a free return-buffer slot (16 slots, one per tag). The return buffer keeps
words in request order for the pixel select, which takes lane
``(c - x0) mod 4`` of the word. The round trip is 9 cycles without
contention:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - head request register at the boundary
   * - 1
     - top request register
   * - 2
     - bank arbitration, macro address and enable
   * - 3
     - macro read
   * - 4
     - bank read register
   * - 5
     - read-data mux to the requesting head
   * - 6
     - top return register
   * - 7
     - head return register
   * - 8
     - return buffer write; the pixel is available in cycle 9

A column whose word cannot be read yet (the ring has not received it) holds
the walker until it arrives.

Overlay
~~~~~~~

For the winning window at column ``c`` on line ``l`` let ``x = c - x0``,
``y`` the entry's row, ``W`` its width, ``H`` its height and ``B`` its border
width. The overlay gives a colour and an alpha, taken from the first of these
that applies:

1. Border: ``B > 0`` and ``x < B`` or ``x >= W - B`` or ``y < B`` or
   ``y >= H - B``. The colour is the tally colour, or ``BORDER_COLOR`` when
   tally is 0. The alpha is the attribute alpha.
2. Label: ``label_en``, ``B <= y < B + 16``, ``B <= x`` and ``x - B < 192``.
   Character ``k = floor((x - B) / 16)`` gives glyph ``g``, row ``r = y - B``
   and pixel ``p = (x - B) mod 16``. The coverage ``v`` is bits ``2p+1:2p`` of
   font word ``16g + r``, or 0 if that word is uncorrectable. It applies only
   when ``v > 0``, with the label colour and alpha ``85 v``.
3. Level bar: ``meter_en``, ``W - B - 8 <= x < W - B`` and ``B <= y < H - B``.
   With ``N = floor(level (H - 2B) / 256)``, it applies when
   ``H - B - 1 - y < N``, with the lit bar colour and the attribute alpha.

Otherwise the alpha is 0. A column with no window has no overlay. The overlay
requests each font row about one glyph ahead of the column, from the walker's
stream, and holds the pixel pipeline if a row has not arrived.

Blend
~~~~~

The video pixel ``v`` is the window's ring pixel, or ``BACKGROUND`` where no
window covers. With overlay colour ``o`` and alpha ``a``, each channel is
``(a' o + (256 - a') v) >> 8`` with ``a' = a + a[7]``. Alpha 255 is opaque
and 0 is transparent. The blend takes three pipeline stages and puts four
pixels into each output FIFO word.

Raster
------

The raster runs on the head's muxed video clock at 4 pixels per clock in UHD
and 2 in HD. A line has ``h_active`` active pixels, then ``h_front``,
``h_sync`` and ``h_back`` blanking pixels. A frame has ``v_active`` active
lines, then ``v_front``, ``v_sync`` and ``v_back`` blanking lines. ``de`` is 1
on active pixels of active lines. ``hs`` is 1 during the horizontal sync
pixels, and ``vs`` is 1 for the whole of every vertical sync line. ``data``,
``de``, ``hs`` and ``vs`` leave from one set of output registers and are
aligned with each other. Outputs are 0 while the raster is disabled or in
reset.

The frame start is the first clock of the first vertical sync line. It is
passed to the core side through a pulse synchroniser. After a video reset,
a mode switch or a rising ``raster_enable`` the raster starts at the first
front-porch line, so the first frame start comes ``v_front`` lines later.
Program the raster so that each line lasts at least ``h_active + 800`` core
cycles and the vertical sync and back porch together last at least 1,000 core
cycles.

Output FIFO
~~~~~~~~~~~

The output FIFO holds 16 words of four pixels and crosses from core_clk to
the video clock with Gray pointers. The video side reads one word each clock
in UHD and one each two clocks in HD. If the FIFO is empty when the raster
needs a word, the raster sends zero pixels for that word, sets
``HEAD_STATUS.underflow``, and discards one later word for each word it
missed, so the picture stays in place. With ``fifo_bypass`` set the core side's
words are discarded and the FIFO never reads as full.

Until the first frame start after a reset, a mode switch or a rising
``raster_enable``, the raster keeps its sync timing but holds ``de`` and
``data`` at 0. From that frame start the video is clean.

Mode switch and resets
----------------------

Writing ``CONTROL.hd`` moves the head's glitch-free mux to the other video
clock. The mux stops the old clock at its low phase, waits for two edges of
the new clock and starts it at its low phase, so the muxed clock has no pulse
shorter than either clock's own. During the switch ``HEAD_STATUS.switching``
is 1. The head then behaves as after a video reset: the FIFO is flushed on
both sides, the raster restarts at its first front-porch line and the core
side restarts at line 0 from the next frame start.

Every reset is asserted asynchronously and released through a two-stage
synchroniser in each domain of each level. Functional flops take the
synchronised reset as a synchronous reset. What each reset clears is listed
in *snowfall-mvc interface, Resets*. Both ends of every crossing are reset
when either domain's reset is asserted, each through its own synchroniser.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - APB side to core side of the register hub
     - four-phase handshake, data held while the request is up
   * - descriptor table
     - write on apb_clk, read on core_clk, kept apart by the commit protocol
   * - core side to raster (output FIFO)
     - Gray pointers through two-stage synchronisers
   * - raster frame start to core side
     - pulse synchroniser
   * - ``CONTROL`` to the video side and mux
     - two-stage synchronisers; the timing registers are static
   * - resets
     - two-stage reset synchronisers

Line figure
-----------

The line figure of a head is the number of core cycles from the walker's
first column of a line to the last output FIFO write of the line, less the
cycles in which only a full output FIFO held the head. The head keeps it in
``LINE_CYCLES`` and its maximum in ``LINE_CYCLES_MAX``. The testbench prints
``FIGURE line_cycles N``, the largest ``LINE_CYCLES_MAX`` of the four heads
over the measured lines, and N must be at most 4,096.

The sustained workload runs every head in UHD with one full-screen window
(3840 pixels wide) on its first default ring, with the scaler model sending
at full rate round-robin over the rings that are ready. At full rate four
such windows need 3.75 pixels per cycle of the 4 that ingress carries. A
second throughput run sets ``fifo_bypass`` so that no cycle is subtracted.

Size
----

The first synthesis sets ``SPAN_ENTRIES`` and the outline. Its figures are in
the project's run records.

Floorplan
---------

The die is a rectangle. The four heads sit side by side on the south edge,
each with its video pins on its own south edge and channels under 12 um
between them. North of them lie the crossbar strip, the bank row of four
mirrored pairs and the north strip with the ingress and the frame-store bus.
A west column holds the APB slave, register hub, descriptor table, label store
and font, next to the APB pins. The frame-store bus runs west to east on M4
and M6 in the north strip, away from the crossbar's read bits, which run south
into the heads. Partitions route on M1 to M6, the top on M1 to M7, and M8 and
M9 carry power only.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - tree
     - segment
     - target
   * - core_clk
     - top port to a head's core_clk pin
     - 270 ps within 10 ps
   * - core_clk
     - head pin to head flops
     - 280 ps within 30 ps
   * - core_clk
     - top port to top flops and SRAM clock pins
     - 550 ps within 40 ps, each SRAM within 20 ps of its registers
   * - muxed video clock
     - top port to head pin
     - under 200 ps
   * - muxed video clock
     - head pin through both muxes to head flops
     - under 450 ps, skew under 80 ps
   * - xbus_clk
     - port to pass-through flops
     - 350 ps within 25 ps

Every core_clk sink then lies between 510 and 590 ps, inside the required
100 ps of skew and 600 ps of insertion.

Power
-----

The static IR drop budget of 3% per rail is split as 2% at the top and 1% in
each head. The top is fed from a bump array on M9 with each rail's bumps
every 50 um, and each head at its M6 straps. SRAM power for the drop analysis
is 6 mW per line-buffer bank, 4 mW for the font and 2 mW for each other SRAM,
as estimated in the requirements.
