snowfall-mvc specification
==========================

snowfall-mvc is the output compositor of a broadcast multiviewer. It takes
scaled window pictures from the scaler array over one AXI4-Stream port, keeps
them in sixteen line-buffer rings, and composes four independent video heads
of up to 16 windows each, at most ten of them on any one line. Every head
draws borders, tally colours, glyph labels and audio level bars over its
windows, blends them with 8-bit alpha and sends four pixels per video clock
to its output. A host sets the layout over APB. Each head announces every
frame to the scaler array with the number of its layout, and the scaler array
sends the frame after the announcement, so that a committed layout is
followed from a known frame.

This specification is normative for the RTL, the reference model and the
testbench. Ports, registers and word formats are given in *snowfall-mvc
interface*, and what chip integration must provide is given in *snowfall-mvc
integration notes*. The design is built in ASAP7 at a 1.0 GHz core clock.
Cycle counts are core_clk cycles unless they name another clock.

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
     - AXI4-Stream slave, ring write positions, free space, frame
       announcements, tags and start-of-frame marks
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
     - ``head_ctrl``, ``head_seq``, ``head_clocks``
     - registers, line sequencing, glitch-free video clock mux, resets

``SPAN_ENTRIES`` is the number of windows that a head composes on one line.
It is set to 10 for both levels (see *Size*), and the list builder and the
head take the same value.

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

The design has three modes on one layout. In ``uhd`` and ``hd`` the enable of
the other leg's clock gate in every head's mux is held at 0 by case analysis,
so that each head runs from the named clock and its video outputs are timed
against that clock alone. In ``shift``, ``test_mode`` and ``scan_en`` are 1, a
test clock mux at every clock root of both levels selects scan_clk, and the
tester holds core_clk, vclk_uhd and vclk_hd low. Each level muxes its own
roots, so the top sends raw clocks to every head. In shift mode the heads'
registers sit behind the top's scan_clk wire and their own test mux and tree,
so the top delays scan_clk ahead of its own test muxes until its registers lie
as far behind the scan_clk port as the heads' core registers do, at the fast
corner; the head's timing views record that latency and carry the scan clock's
arcs, so that the top also repairs hold on its paths into the heads in shift.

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
the first beat of each frame on the ring with ``tuser`` bit 0 and the tag of
the frame's announcement in bits 2:1 (see *Frame announcement*). Windows that
share a ring must not overlap in columns.

Write side
~~~~~~~~~~

The ingress keeps for each ring its write position ``W`` (words written), the
position ``S`` of its latest recorded mark and a bit that says whether that
mark is valid for the current frame. The write path never stalls. A beat
passes these stages, counted from the cycle in which it is taken:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - beat taken (``tvalid`` and ``tready`` both 1)
   * - 1
     - beat register, accept or drop
   * - 2
     - write request to the crossbar, overflow event for a dropped beat
   * - 3
     - crossbar write register, bank written at the end of the cycle
   * - 4
     - ``ring_wr_ptr``, ``ring_sof_ptr`` and ``ring_sof_valid`` include the
       beat

A beat for ring ``r`` is accepted while the ring holds fewer than 128 words,
counting the words written and those accepted but not yet written. The
occupancy is ``W - R`` taken as a signed 12-bit number, where ``R`` is the
owning head's release position as the ingress saw it two cycles before the
decision. A late ``R`` can only make the ingress drop a beat that had room,
and never lets it overwrite an unreleased word. A dropped beat sets
``STATUS.ring_overflow``.

``ingress_ring_ready[r]`` is registered. It is 1 in cycle ``k + 2`` when 128
less the occupancy, less the beats accepted and not yet written, less a beat
taken for the ring in cycle ``k``, is at least 8. A release position reaches
this decision three cycles after it leaves the head. The time that the
scaler array has to react to a falling bit is given in *snowfall-mvc
interface, Ingress*.

Read side
~~~~~~~~~

The head keeps for each ring a cursor ``C`` (the position where the next
window line on the ring starts) and a release position ``R``. When a span
entry on ring ``r`` becomes active, its window line starts at
``B = C + skip`` and ``C`` becomes ``B + ceil(width / 4)``. Word ``k`` of the
window line is at position ``B + k``. A word can be read once ``W - (B + k)``,
taken as a signed 12-bit number, is above zero.

The head releases words in order. It moves ``R`` past word ``k`` once every
column of the word, or the window's last column, has passed the fetch unit's
issue stage, and the read of the word, if there was one, has returned. When
the window's last column passes, or the line ends with the window still
active, ``R`` moves to ``B + ceil(width / 4)``, so the rest of the line is
released unread. A window that did not become active on the line (because its
``x0`` is at or past ``h_active``) is treated the same way at the end of the
line. When the last column of a line passes the issue stage, the line base of
every ring that is in step moves on by the sum of ``skip`` and
``ceil(width / 4)`` over the ring's entries, plus ``list_ring_skip``.

A scanner visits one ring per cycle in four stages and works out the ring's
release target, its line base plus the offset of the latest window on the
ring that has begun. It sets the release position to the target, but holds
it at the oldest read on the ring that has not returned. Each ring's
``ring_rd_ptr`` can therefore lag the columns by up to 20 cycles.

Words of a hidden window are released as the walker passes them, whether or
not they have arrived. ``R`` can therefore lead ``W``. The ingress then writes
the late words to positions that are already free, and the head never reads
them.

Frame announcement
~~~~~~~~~~~~~~~~~~

A head announces every frame before it reads it, and the scaler array sends
each frame only after its announcement. The head announces once after each
frame end and once when its core side leaves a restart. Its ``frame_announce``
pulse reaches the top's own registers, and the top sends the announcement
with the head's layout number and tag on ``ingress_frame_start``,
``ingress_frame_layout`` and ``ingress_frame_tag`` (see *snowfall-mvc
interface, Frame announcement*).

The frame end of a head comes when the walker's last column of line
``v_active - 1`` has passed the fetch unit's issue stage and no line-buffer
read of the head is outstanding. Every word of the frame that the head reads
has then been asked for and has returned. The frame end is not taken earlier,
when the builder sends the list of the last active line, because the walker
has then not yet read the last one or two lines, whose words are still
arriving (a ring holds 512 pixels). An announcement at that point would let
the scaler array abandon words that the head still has to read. The head
therefore asks for the list of line 0 only after the announcement, which
costs one list build in the vertical blanking and nothing on an active line.

The frame end does not wait for words that the head never reads. Because the
head releases the words of hidden and clipped windows without reading them, a
release position can lead the write position at the end of the walk, by up to
the words of every window line on the ring that lies past ``h_active`` or
behind a higher layer. The scanner notes on each visit whether an in-step
ring lags in this way, comparing the write position with the release target
and not with the release position, which an outstanding read holds back. At
the frame end the fetch unit sets the release position of each lagging ring
to its write position. From the frame end to the end of the alignment pass
the scanner leaves the release positions of in-step rings as they are. The
scaler array abandons the rest of the frame at the announcement, so the
next frame's mark never lands behind the release position, and the
announcement timing does not depend on how many words lie past ``h_active``.

The restart exit comes when the core side leaves restart, at step 3 of the
restart sequence, once no read or list request of the head is outstanding
(see *Restart*). The announcement follows the frame end or the restart exit
after the announcement delay (see *snowfall-mvc interface, Announcement
timing*), which is long enough that the layout number sent with it counts a
commit that took effect at that frame end or during the restart.

The top keeps for each head a 2-bit tag and an 8-bit layout number. The tag
steps at each announcement of the head, so the first announcement after a
core reset carries tag 1. The layout number steps at each commit that takes
effect on the head, and ``LAYOUT`` shows it. Both wrap and are cleared by the
core reset.

The ingress learns each announcement from the head's ``frame_announce``
through the top's registers. In one cycle it steps the head's latest tag and
clears ``ring_sof_valid`` of every ring that the head owns, and only then
passes the announcement to the ports. It records a mark (a beat with
``tuser`` bit 0 at 1) in ``S`` and sets the ring's valid bit only when the
mark carries the owning head's latest tag. Any other mark is written as data,
and one whose tag differs sets ``STATUS`` bit 11 (``mark_tag``). After a core
reset the ingress discards marks until the head's first announcement, so a
tag sent before the reset cannot match. The rules are given in full in
*snowfall-mvc interface, Frame announcement*.

Ring alignment
~~~~~~~~~~~~~~

A head aligns each of its rings to the mark of its latest tag at the start of
every frame, so the marks and words of an earlier announcement are never
shown. After a frame end the alignment pass starts at least 8 cycles after
the announcement, so that the cleared valid bits have reached the head, and
after a restart it runs at the first raster frame start. The pass visits one
ring per cycle in the scanner's order, in 20 cycles, and line 0 starts only
when it is done. For each ring of the head:

.. list-table::
   :header-rows: 1

   * - ring's mark
     - action
   * - ``ring_sof_valid[r]`` is 1 and ``S`` lies at or after ``R`` and before
       ``W``
     - ``C``, ``R`` and the ring's line base move to ``S``, and the ring is in
       step
   * - ``ring_sof_valid[r]`` is 1 and ``S`` lies before ``R``
     - the ring goes out of step, and the head notes a stale lock, which
       restarts it at the next raster frame start (see *Watchdog*)
   * - ``ring_sof_valid[r]`` is 0
     - the ring goes out of step

While a ring is out of step and its head runs, ``R`` is set to ``W`` on each
visit of the scanner, so every word before the mark is released unread. When
``ring_sof_valid[r]`` rises, ``C`` and ``R`` move to ``S`` and the ring is in
step. The walker holds at the first column of a run while the ring of any
entry in the run is out of step. No read is outstanding at a frame end, and
elsewhere a ring's release never passes a read that has not returned.

Line-buffer crossbar
--------------------

Each head has a queue of 4 requests at the top, as many as its credits. A
request leaves the queue only when its bank grants it, and a head's requests
leave in order, so an oldest request that waits for a busy bank also holds
the head's later requests. A bank that the ingress writes in a cycle serves
no read in that cycle. Otherwise it grants one of the heads whose oldest
request names it, round-robin from the head after the one it granted last.

The fetch round trip is 9 cycles without contention, counted from the cycle
in which the request sits in the head's boundary register:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - head request register at the boundary
   * - 1
     - top request register
   * - 2
     - oldest request of the head's queue, bank arbitration, macro address
       and enable
   * - 3
     - macro read, ``lb_req_credit`` leaves the top
   * - 4
     - bank read register
   * - 5
     - read-data mux register of the head
   * - 6
     - top return register (``lb_rsp_valid`` leaves the top)
   * - 7
     - head return register, return buffer written at the end of the cycle
   * - 8
     - pixel select reads the return buffer
   * - 9
     - the pixel leaves the fetch unit

The latency after the grant is fixed, so a head's words return in request
order. The head still accepts them in any order.

List builder
------------

A head asks for the list of its next line with ``list_req_valid`` and the line
number. The builder serves one request at a time and picks the waiting head
that follows the head it served last. For line ``l`` of head ``H`` it reads
the 16 descriptors of the head from the front copies in window order, one a
cycle. It keeps each window that is valid, enabled, of non-zero width and
height, and covers ``l``, in a list sorted by ``x0`` as the windows arrive.

If more than ``SPAN_ENTRIES`` windows are kept, the builder counts the windows
of each layer and finds the cut between kept and dropped windows, one layer a
cycle from the highest. It keeps the ``SPAN_ENTRIES`` windows of highest
priority (layer, then lower window number) and sets the head's ``STATUS`` span
overflow bit. It then reads the kept windows again in order of ``x0``, window
order on equal ``x0``, one a cycle, and sends each as a span entry with
``list_wr_valid``. Each entry's ``run`` bit is set when its ``x0`` equals that
of the entry before it. The words of each dropped window are added to the
``skip`` of the next kept entry on the same ring, or to ``list_ring_skip`` of
the ring when no kept entry follows it. ``list_done_valid`` closes the list,
at least 2 cycles after the last ``list_wr_valid``.

With ``n`` windows covering the line, ``list_done_valid`` comes at most
``30 + n`` cycles after ``list_req_valid``. Line 0 adds 2 cycles and an
overflow adds at most 16, so the builder answers within 64 cycles when no
other head is waiting.

Commit
~~~~~~

The descriptor table holds two copies of each descriptor. A front-select bit
and a valid bit per window, kept on the core side, say which copy the builder
reads and whether the window has ever been committed. APB writes go to the
copy that is not in front, and set the window's written bit on the APB side.
Writing ``COMMIT`` sets the pending bit of each head that it names, and sends
the head's written bits to the core side through the register hub.

A pending commit of a head takes effect at the head's frame end, or at once
while the head's core side is in restart, up to its restart exit (see *Frame
announcement*). The head shows both with ``commit_open``, which is 1 for one
cycle at each frame end and in every cycle of a restart up to the restart
exit, and the core side of the hub applies a pending commit of the head when
its registered copy of ``commit_open`` is 1. A commit whose request reaches
the core side in the cycle in which it sees the frame end's ``commit_open``
waits for the next frame end, because the head's pending bit on the core
side is set only in the next cycle.

From the restart exit on, a commit waits for the next frame end, also while
the head waits for its first raster frame start. The announcement that
follows the restart exit has then given the scaler array the layout that the
head will show, and a commit applied after it would have the head read a
layout that the scaler array does not send. The announcement follows the
frame end or the restart exit by the announcement delay, so its layout
number counts the commit, and the head asks for the list of line 0 only
after the announcement, so the builder reads line 0's descriptors from the
new copies.

The commit flips the front select of each written window, sets its valid bit
and steps the head's layout number. The effect returns to the APB side through
a pulse synchroniser per head, and 2 to 3 APB cycles later the APB side flips
its own copy of the selects and clears the head's pending and written bits.
While a commit is pending, descriptor writes to the head are refused with
PSLVERR. APB is never stalled by a commit.

Register hub
------------

The APB slave runs on apb_clk and answers the accesses that need no core
state itself. Every other access crosses to the core side of the hub through
a four-phase handshake. The APB side raises a request with the access held in
its registers, the core side performs the access and raises an acknowledge
with the read data held, and each side lowers its signal once it sees the
other's. Request and acknowledge each pass a two-stage synchroniser. The
request reaches the core logic 2 to 3 core cycles after the APB edge that
raised it, and the acknowledge reaches the APB logic 2 to 3 APB cycles after
it rises. A new request waits until the APB side has seen the previous
acknowledge fall. The wait states that result are listed in *snowfall-mvc
interface, APB timing*.

After any reset the APB side first reads the core's front-select bits back
through the handshake and holds PREADY low until it has them. A descriptor
write therefore never meets a stale copy of the selects.

Font and label server
---------------------

The server owns the font (2048 words of 39 bits) and the label store (256
words of 32 bits). Each store has its own arbiter, which grants one head or
the APB access per cycle. Head requests are registered at the top's boundary
before arbitration. The grant is a registered pulse, and the read data leaves
the top's output register 4 cycles after the grant. A head is not considered
again until its data has left, so each head receives at most one font grant
and one label grant every 6 cycles. Heads are served round-robin from the
head after the one granted last. An APB access takes a cycle in which no head
can be granted, and after 8 head grants in a row while it waits, the next
cycle goes to it. An APB access completes once its word has been written, or
read and corrected.

A head knows the entry index of each window but not its own number, so it
sends a head-local label address (bits 5:2 the entry index, bits 1:0 the word
of the window). The server reads label store word ``64 H + label_req_addr[5:0]``
for head ``H``, which is word ``4 w + n`` of window ``w = 16 H + index``. Font
addresses are used as sent.

SEC-DED code
~~~~~~~~~~~~

Font words use a Hsiao (39,32) code with the check bits in bits 38 to 32. The
column of data bit ``i`` is the ``i``-th of the 7-bit values of weight three
in ascending order, leaving out 0x07, 0x19 and 0x62. The column of check bit
``j`` is ``1 << j``. Check bit ``j`` is the parity of the data bits whose
column has bit ``j`` set, which gives these masks over the 32 data bits:

.. list-table::
   :header-rows: 1

   * - check bit
     - data mask
   * - 0
     - 0x112C4B1B
   * - 1
     - 0x0254956D
   * - 2
     - 0x249926B6
   * - 3
     - 0x48E238C7
   * - 4
     - 0x8F03C0F8
   * - 5
     - 0xF003FF00
   * - 6
     - 0xFFFC0000

On a read the syndrome is the stored check bits against those computed from
the stored data bits.

.. list-table::
   :header-rows: 1

   * - syndrome
     - data returned
     - ``STATUS``
   * - zero
     - as stored
     - none
   * - one bit set (a check bit was wrong)
     - as stored
     - bit 10
   * - the column of a data bit
     - that data bit inverted
     - bit 10
   * - any other
     - as stored, with ``font_rsp_error`` to a head
     - bit 9

An APB font write stores the encoded word with each position enabled in
``ECC_INJECT`` inverted.

Head core side
--------------

Line sequence
~~~~~~~~~~~~~

The core side of a head works one line at a time. After a restart (see
*Restart*) it announces its first frame and waits for a raster frame start. A
frame start that comes before the announcement is not taken, and the head
waits for the next one. At the frame start the head asks for the list of
line 0 and aligns its rings (see *Ring alignment*). Line 0 starts when both
are complete. For every line the head then follows this sequence:

.. list-table::
   :header-rows: 1

   * - event
     - condition
   * - ``list_req_valid`` for line ``n + 1``
     - line ``n`` has started, the pixel stream has taken its first column
       and the overlay's back bank is free, and for line 0 the head has
       announced the frame
   * - list complete
     - 19 cycles after ``list_done_valid``, once ``list_ring_skip`` has been
       added, one ring per cycle
   * - line ``n + 1`` starts
     - the last column of line ``n`` has passed the issue stage, the list is
       complete and the overlay's back bank is ready
   * - first walk column
     - 8 cycles after the start conditions are met (table swap, two cycles to
       load the first run, and the stages to the walk stream)

After line ``v_active - 1`` the head reaches its frame end (see *Frame
announcement*), raises ``commit_open`` for one cycle and announces the next
frame after the announcement delay. It then aligns its rings and asks for the
list of line 0, and line 0 starts when both are complete, without waiting for
a raster frame start. The head counts ``FRAME_COUNT`` at the first walk
column of line 0.

Walker and fetch pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

The walker steps a column count ``c`` from 0 to ``h_active - 1``, one column
per cycle unless a later stage holds it. Its span table holds
``SPAN_ENTRIES`` entries in each of two halves. The builder writes the back
half while the front half is walked, and the halves swap at line start.

A column passes seven register stages from the advance to the issue stage,
all held together by one stall, and then waits in a queue of 24 columns for
its word. The walk stream, which the overlay uses to fetch font rows, leaves
after the fourth stage and the pixel stream after the queue. The walk stream
therefore runs at most 29 columns ahead of the pixel stream.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - advance
     - compares ``c`` with the start column of the next run, activates the
       run, ends every entry whose last column is ``c``
   * - resolve
     - picks the active entry of highest layer, lower window number on equal
       layers
   * - select
     - takes the winner's slot, ``x0``, ring and ring offset
   * - column
     - computes ``x = c - x0`` and the word's offset in the line, and sends
       the walk stream
   * - base
     - adds the ring's line base to give the word's ring position
   * - test
     - tests ``W - pos > 0`` and compares the word with the last requested
       one
   * - issue
     - sends the request and puts the column into the queue
   * - queue
     - 24 columns in request order
   * - pixel
     - takes lane ``x mod 4`` of the column's word and sends the pixel

The advance is the one-cycle loop that the requirements fix. When the list is
loaded, the ``run`` bits number each entry's run, so the advance compares
``c`` (13 bits) with one registered start column and moves the run pointer to
the next run in the same cycle. The priority resolve uses one bit per pair of
entries, also set while the list is loaded.

A column needs a request when a window covers it and its ring and word differ
from those of the last column that a window covered. A head sends at most one
request per cycle. The return buffer has 16 slots, one per tag, and keeps
words for the pixel select. The slot of a word is freed when the pixel select
takes the first column of the next requested word, so the word in use stays
in its slot. Without contention a line of ``h_active`` columns takes
``h_active + 11`` cycles from its first walk column to its last pixel.

The issue stage holds its column, and with it every stage back to the
advance, when any of these is true:

- the column needs a request and the head holds no credit,
- the column needs a request and all 16 return-buffer slots are in use,
- the column needs a request and ``W - pos``, taken as a signed 12-bit
  number, is not above zero,
- the queue holds 24 columns, which happens while the overlay is not ready or
  the pixel select waits for a word.

The advance also holds at the first column of a run while a ring of the run
is out of step. No column is lost or repeated by a hold.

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
   when ``v > 0``, with the label colour and alpha ``85 v`` (the byte
   ``{v, v, v, v}``).
3. Level bar: ``meter_en``, ``W - B - 8 <= x < W - B`` and ``B <= y < H - B``.
   With ``N = floor(level (H - 2B) / 256)``, it applies when
   ``H - B - 1 - y < N``, which the RTL tests as ``N >= H - B - y``. The
   colour is the lit bar colour and the alpha the attribute alpha.

Otherwise the alpha is 0. A column with no window has no overlay.

The overlay keeps two banks of per-entry state, one for the line being drawn
and one being filled for the next line. For each entry a bank holds the
border, label and bar figures derived from its attribute word and the twelve
characters of its label. The walk stream switches bank at its first column of
a line and the pixel stream at its own, so the two streams can be on
different lines for as many columns as the walk stream runs ahead.

As each span entry arrives, the overlay reads its attribute word, and then
words 1 to 3 only if ``label_en`` is set and the entry's row lies in the label
band (``B <= y < B + 16``). The bar test takes 8 cycles, overlapped with the
label reads. The back bank is ready within 3 cycles once every entry is
complete and ``list_done_valid`` has been seen. It is free again once the
first column of the new line has reached the coverage stage, so no column of
the older line still needs it. With the server's timing each read takes 8
cycles, so an entry with a label takes 35 cycles and one without takes 19.

The overlay holds four font rows, each named by the bank, slot and character
that it serves. Rows of the older bank are dropped when the pixel stream
starts a line. Requests are issued in this order of priority:

1. a row that the pixel stream needs now and that is neither held nor
   requested,
2. the first character of each run of label columns on the walk stream (a
   new entry, or a character that does not follow the previous one),
3. the character after the one that the pixel stream has just started.

When a label column reaches the coverage stage and its row has not arrived,
the pixel pipeline holds until it does. A row returned with
``font_rsp_error`` gives coverage 0 for all 16 pixels of the row.

Blend and pixel pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

The video pixel ``v`` is the window's ring pixel, or ``BACKGROUND`` where no
window covers. With overlay colour ``o`` and alpha ``a``, each channel is
``(a' o + (256 - a') v) >> 8`` with ``a' = a + a[7]``. Alpha 255 is opaque
and 0 is transparent. A column taken from the pixel stream in cycle ``t``
passes these stages:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - t + 1
     - input queue of two places
   * - t + 2
     - entry fields of the pixel bank
   * - t + 3
     - border, label and bar tests, label character and pixel
   * - t + 4
     - glyph coverage, overlay colour and alpha
   * - t + 5
     - blend 1, ``a'`` and ``o - v`` per channel
   * - t + 6
     - blend 2, partial products of ``a' (o - v)``
   * - t + 7
     - blend 3, ``v + floor(a' (o - v) / 256)``, which equals
       ``(a' o + (256 - a') v) >> 8``
   * - t + 8
     - output FIFO write of the word, when the column is lane 3

Lane 0 of a word is the leftmost column and a word is complete at lane 3. The
word that holds column ``h_active - 1`` is marked as the last of the line. A
finished word stays at the FIFO's write port until it is taken, and if the
next word is finished while it waits, the whole pipeline holds and moves
again in the cycle after the word is taken.

Raster
------

The raster runs on the head's muxed video clock at 4 pixels per clock in UHD
and 2 in HD. A line has ``h_active`` active pixels, then ``h_front``,
``h_sync`` and ``h_back`` blanking pixels. A frame has ``v_active`` active
lines, then ``v_front``, ``v_sync`` and ``v_back`` blanking lines. ``de`` is 1
on active pixels of active lines. ``data`` is 0 whenever ``de`` is 0. ``hs``
is 1 during the horizontal sync pixels, and ``vs`` is 1 for the whole of
every vertical sync line. ``data``, ``de``, ``hs`` and ``vs`` leave from one
set of output registers and are aligned with each other. Outputs are 0 while
the raster is disabled or in reset.

The frame start is the first clock of the first vertical sync line. It is
passed to the core side through a pulse synchroniser. After a restart the
raster starts at the first front-porch line, so the first frame start comes
``v_front`` lines later. Program the raster so that ``v_front`` is at least 1,
each line lasts at least ``h_active + 800`` core cycles, and the vertical sync
and back porch together last at least 1,000 core cycles. The front porch also
sets the time that the scaler array has for the first beats of each frame
(see *snowfall-mvc interface, Announcement timing*).

Until the first frame start after a restart, the raster keeps its sync timing
but holds ``de`` and ``data`` at 0. From that frame start the video is clean.

Output FIFO
~~~~~~~~~~~

The output FIFO holds 16 words of four pixels in flop rows, each row written
on its own gated core clock. Both pointers are 12-bit word counts, exchanged
in Gray code through two-stage synchronisers. The write side sees room while
the number of words, taken as a signed 12-bit difference of the pointers, is
below 16. The video side reads one word each clock in UHD and one each two
clocks in HD.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - depth
     - 16 words (64 pixels)
   * - write to read
     - a word written in core cycle ``t`` can leave the output registers at
       the third or fourth video clock edge after the end of cycle ``t``
   * - read to room
     - 4 to 5 core cycles after the video clock edge of the read
   * - largest lead of the read side
     - 1,024 words

If the FIFO is empty when the raster needs a word, the raster sends zero
pixels for that word, sets ``HEAD_STATUS.underflow`` and still moves its read
pointer on by one word. The late word is then written to a slot that the read
side has already passed and is never read, so one word is dropped for each
word missed and the picture stays in place. With ``fifo_bypass`` set the core
side's words are discarded and the FIFO never reads as full.

Video clock mux
---------------

Each leg of the mux has its own clock gate, and the two gated clocks are
joined by an OR cell. A leg's enable is a flop on that leg's clock. It goes
high only while the leg is selected and the other leg's enable, seen through
a two-stage synchroniser on this leg's clock, is low. The gates take a new
enable in the clock's low phase, so the muxed clock always carries whole high
phases of one leg.

Writing ``CONTROL.hd`` moves the mux to the other video clock. The mux takes a
new value only when the last switch has settled, that is when the core side
sees the selected leg on and the other leg off. A switch runs as follows:

.. list-table::
   :header-rows: 1

   * - step
     - event
   * - 1
     - the select reaches the old leg through two of its clocks, and its
       enable falls
   * - 2
     - the old leg's gate closes after the high phase in progress
   * - 3
     - the new leg sees the old enable low after two of its own clocks and
       sets its enable on the next one
   * - 4
     - the new leg's gate opens in its low phase, so the first pulse is whole
   * - 5
     - the core side sees the new leg on and the old leg off, and
       ``HEAD_STATUS.switching`` falls

The muxed clock stays low for at least two periods of the new clock, and no
high or low phase is shorter than half a vclk_uhd period (3.367 ns). Both
video clocks must run for a switch to complete. A core reset returns the
select to vclk_uhd through the same sequence. A video reset leaves the mux
running, so the video side is cleared on a running clock. In ``shift`` the
legs and the muxed clock each pass a test clock mux, so the mux's own flops
also run on scan_clk.

Restart and resets
------------------

Restart
~~~~~~~

A head restarts after a core reset, a video reset or a switch of the mux, or
when its watchdog fires (see *Watchdog*), and stays in restart while
``raster_enable`` is 0. The core side asserts its restart and asks the video
side to hold:

.. list-table::
   :header-rows: 1

   * - step
     - core side
     - video side
   * - 1
     - restart is asserted, the walker and fetch unit stop and drain, the
       overlay drops its pipeline, font rows and list, the FIFO write pointer
       is held at 0 and words are accepted and discarded
     - after two video clocks the raster goes to the start of its first
       front-porch line with all outputs at 0, and the FIFO read pointer is
       held at 0
   * - 2
     - waits until no cause is left, every line-buffer, font and label read
       has returned, every list request has had its ``list_done_valid`` and
       the video side has answered, then releases the hold
     - answers one clock after clearing its read pointer
   * - 3
     - waits for the answer to fall, then ends the restart
     - starts counting from the first front-porch line and drops its answer
   * - 4
     - leaves restart (the restart exit) and announces, then waits for the
       next frame start, aligns its rings and begins line 0
     - sends the frame start ``v_front`` lines after step 3

When a restart begins, whatever its cause, the fetch unit sets each ring's
release position to its write position and takes the ring out of step, so
the first mark after the restart exit lies at or after the release position.
It does so in the restart's first cycle and again while the release
scanner's last sample leaves its three-stage pipeline, which would otherwise
write an older position back. The release positions then hold for the rest
of the restart, so a stopped head's rings fill and hold back the scaler
array.

During a restart the head drops returned words and absorbs list entries of an
earlier request. A font or label request already raised is held until its
grant and its data is dropped. Request credits are counted through a restart,
and only a core reset sets them back to 4. ``HEAD_STATUS.running`` is set when
the core side begins its first frame after a restart and is cleared by the
next restart.

Watchdog
~~~~~~~~

A head must not wait for the scaler array while the scaler array waits for
the head's next announcement. A lost or misplaced mark, a dropped beat or a
short frame would otherwise stop the head until the host cleared and set
``raster_enable``. At each raster frame start while its core side runs, the
head therefore restarts when any of these holds:

- it has passed no frame end since the previous raster frame start, or since
  it began to run,
- the walker holds because a ring that it needs is out of step, waiting for
  its mark,
- the ring alignment noted a stale lock since the previous raster frame
  start.

The restart is the one that clearing and setting ``raster_enable`` causes,
the video side included. The head announces again at the restart exit, with a
new tag, and aligns every ring at the next raster frame start, so such a
fault disturbs the frames up to the raster frame start at which the watchdog
fires and the one that the restart takes. With ``fifo_bypass`` set the core
side runs free and passes its frame ends faster than the raster, so only the
other two causes can fire.

Each watchdog restart sets ``HEAD_STATUS.watchdog`` (bit 3), which stays set
until the host writes 1 to it. A watchdog restart in the cycle of the clear
wins, and no other restart sets the bit, so it tells a fault on the link from
the scaler array from a restart that the host asked for.

Resets
~~~~~~

Every reset is asserted asynchronously and released through a two-stage
synchroniser in each domain of each level. Functional flops take the
synchronised reset as a synchronous reset. Both ends of every crossing are
reset when either domain's reset is asserted, each through its own
synchroniser. What each reset clears is listed in *snowfall-mvc interface,
Resets*.

.. list-table::
   :header-rows: 1

   * - level
     - synchronised reset
     - asserted by
   * - mvc_top
     - core domain
     - core_rst_n
   * - mvc_top
     - both ends of the hub crossing
     - core_rst_n or apb_rst_n
   * - mvc_head
     - core domain and mux select
     - core_rst_n
   * - mvc_head
     - both ends of the FIFO and frame-start crossings, video side
     - core_rst_n or video_rst_n
   * - mvc_head
     - each leg of the video mux, on its own clock
     - core_rst_n

The frame-store pass-through flops have no reset.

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
   * - raster frame start and underflow to core side
     - pulse synchronisers
   * - ``CONTROL`` to the video side and mux
     - two-stage synchronisers, with the timing registers static
   * - resets
     - two-stage reset synchronisers

Line figure
-----------

The line figure of a head is ``t1 - t0 - s``, where ``t0`` is the cycle of the
first walk column of a line, ``t1`` the cycle of the line's last output FIFO
write, and ``s`` the number of cycles from ``t0`` to ``t1 - 1`` in which a
finished word waited at a full FIFO. A line starts in the walker before the
last word of the line before it reaches the FIFO, so the head keeps the
count of held cycles at each line start in a queue of four lines, which a
restart empties. The head keeps the figure in ``LINE_CYCLES`` and its maximum
in ``LINE_CYCLES_MAX``. The figure is about ``h_active + 42`` on lines 1 and
later (3,882 for a UHD line). A 1,920-pixel HD line reads 2,447 to 2,448,
because the FIFO paces every word.

The testbench prints ``FIGURE line_cycles N``, the largest
``LINE_CYCLES_MAX`` of the four heads over the measured lines, and N must be
at most 4,096. This bound applies to the UHD line. The sustained workload
runs every head in UHD with one full-screen window (3840 pixels wide) on its
first default ring, with the scaler model sending at full rate round-robin
over the rings that are ready. At full rate four such windows need 3.75
pixels per cycle of the 4 that ingress carries. A second throughput run sets
``fifo_bypass`` so that no cycle is subtracted.

The scaler array sends a frame only after its announcement, so every ring of a
head is empty at the frame end. Line 0 starts while its rings refill after the
announcement. Its figure depends on how many rings refill at once and on the
order in which the scaler array serves them. In run P1 (``make
probe-line0-order``, RTL of commit 361b78a), with the ready rings served in a
fixed order, lowest-numbered first, line 0 read up to ``h_active + 128``
(3,968) with one window a head, the sustained workload, and up to ``h_active +
259`` (4,099) with four windows a head on 16 rings. Served round-robin, it
read up to 3,882 and 3,972. In normal running the sustained workload stays
within 4,096 with either order. With ``fifo_bypass`` set, the core side runs
its frames back to back with no blanking, and its lines wait while rings
refill after each announcement. With four heads in lockstep only line 0 waits,
and the bypass run of the sustained workload judges lines 1 and later and
prints line 0's figure beside them. With many rings, and heads whose frames
drift apart, a head's later lines can fall in another head's refill. The
bypass run has the scaler array serve the ready rings round-robin, and its
bound on lines 1 and later is met with that order, not with every order. In
run P2 (``make probe-line0-order`` at commit 3eb1f75), with the sustained
workload's windows on four active lines in bypass and the ready rings served
round-robin, one head at a time fell behind the others by about 0.07 us a
frame, and lines 1 and later read at most 3,941 over 300 frames. Served
lowest-numbered first, the last-served head fell behind by about 0.27 us every
frame, its later lines fell in the others' refill, and they read up to 4,195.
The labelled-mosaic run (16 rings) read 5,338 cycles on line 0 and up to 4,110
on a later line in bypass mode (bench on the RTL of commit 088dc6f), so it
takes its figure in normal running. A bypass figure measures the refill and
not the head, and the specification sets no bound on it beyond the sustained
workload's. The run then restarts the heads with ``label_en`` clear in every
window, keeping the windows, rings and raster, and fails when the labelled
figure exceeds that unlabelled figure by more than 40 cycles.

Timing budgets
--------------

Every head port is registered on both sides of the boundary. The head keeps
40% of the core period for its side of each path and leaves 60% for the
top's flop, the boundary wires and their buffers, because the crossbar's read
data and the ring pointers run the furthest, from the crossbar strip into the
heads. Every budget counts from the mean clock arrival at the registers, so
that the 280 ps of the head's own tree is not charged to the ports.

.. list-table::
   :header-rows: 1

   * - head ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - ``lb_*``, ``ring_*``, ``list_*``, ``font_*``, ``label_*``, ``reg_*``,
       ``commit_open``, ``frame_announce``
     - core_clk
     - 0, 600 ps
     - 0, 600 ps
   * - ``scan_in``, ``scan_out`` in ``uhd`` and ``hd``
     - core_clk
     - 0, 600 ps
     - 0, 600 ps
   * - ``video_*``
     - the mode's video clock
     -
     - 0, 50% of its period
   * - every data port in ``shift``
     - scan_clk
     - 0, 4,000 ps
     - 0, 4,000 ps

The top's port budgets are those of the requirements. *snowfall-mvc
integration notes, Port budgets, drivers and loads* lists them with the
drivers and loads. The announcement outputs (``ingress_frame_start``,
``ingress_frame_layout`` and ``ingress_frame_tag``) lie under the ingress
prefix and take its budget of 450 ps, and the scan ports take the same
budget in the functional modes. No clock group covers a real crossing.
Every crossing between unrelated clocks is bounded by a maximum delay that
ignores clock latency, with hold removed, and the bound is the period of the
faster clock of the pair.

.. list-table::
   :header-rows: 1

   * - level
     - exception
     - reason
   * - head
     - 1,000 ps from core_clk to both video clocks, no hold
     - the FIFO's Gray write pointer and the ``CONTROL`` bits end on
       synchronisers
   * - head
     - 1,000 ps from both video clocks to core_clk, no hold
     - the Gray read pointer and the frame-start and underflow toggles end on
       synchronisers
   * - head
     - 6,734 ps between vclk_uhd and vclk_hd, both ways, no hold
     - each leg's enable crosses to the other leg's synchroniser inside the
       glitch-free mux
   * - top
     - 1,000 ps between apb_clk and core_clk, both ways, no hold
     - the hub's request and acknowledge end on synchronisers, and its data
       is held while they are up
   * - top
     - vclk_uhd and vclk_hd logically exclusive
     - the two clocks meet only at each head's mux, which passes one of them
   * - head
     - 1,000 ps from every reset port, no hold
     - resets are asserted asynchronously and released through two-stage
       synchronisers
   * - top
     - 2,000 ps from every reset port in ``uhd`` and ``hd`` and 1,000 ps in
       ``shift``, no hold
     - as in the head, and in the functional modes the bound also covers
       the top's wiring to each head's reset pins and the head's own bound

Size
----

The first synthesis ran both levels at 1.0 GHz at the slow corner with the
UHD constraints and every RTL register kept. The head was tried with
``SPAN_ENTRIES`` at 16, 14, 12 and 10:

.. list-table::
   :header-rows: 1

   * - ``SPAN_ENTRIES``
     - head cells
     - registers
   * - 16
     - 55,257
     - 16,519
   * - 14
     - 52,891
     - 15,613
   * - 12
     - 49,321
     - 14,715
   * - 10
     - 46,282
     - 13,825

Each span entry costs about 1,500 cells, and no value brings the head near
the planned 24,000. ``SPAN_ENTRIES`` is therefore set to 10, the value nearest
the plan, and the planned head size is corrected to about 46,000 cells.
The storage that this specification requires does not fit 24,000 cells. The
overlay keeps double-buffered attributes and labels for every slot, the
return buffer has 16 slots of 120 bits, and the span table is double. At 10
entries the head still has 13,825 registers, more than half of 24,000 before
any of the logic that loads and reads them. Nothing was added to reach a
number.

A later run on the frozen RTL at 16 entries gave 53,138 head cells, and the
top without heads 25,465 cells against its planned 16,000. The units that
grew most are these:

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 16 entries
     - planned
   * - span table and walker
     - 10,996
     - 9,000
   * - fetch unit
     - 13,011
     - 3,500
   * - overlay
     - 19,062
     - 4,000
   * - head control
     - 2,756
     - 1,000
   * - ingress
     - 4,252
     - 1,500
   * - line-buffer crossbar
     - 8,893
     - 4,000
   * - list builder
     - 3,706
     - 1,500
   * - font and label server
     - 2,218
     - 1,200
   * - APB slave and register hub
     - 2,586
     - 2,000

The blend, the output FIFO and raster, the pass-through and the clock control
are within their plan. All these runs came before the frame announcement was
added to the RTL, and so did the outline, scan and layout figures that
follow from them.

Floorplan
---------

The floorplan follows the data flow. Ingress beats enter on the north edge
and are written into the bank row below the north strip. Read words leave
the banks southwards through the crossbar strip into the heads, and each head
sends its video out of its own south edge. The frame-store bus crosses the
north strip from west to east on M4 and M6 and never meets the crossbar's
read bits. APB enters on the west edge beside the west column, which holds
the APB slave, register hub, descriptor table, label store and font.
Partitions route on M1 to M6, the top on M1 to M7, and M8 and M9 carry power
only.

Head outline
~~~~~~~~~~~~

The head is hardened once, so its outline is fixed before the top is laid
out. Its width comes from the bank row, which with the west column must fit
over the four heads and their three channels:

.. list-table::
   :header-rows: 1

   * - part
     - width (um)
   * - font, mirrored, flush with the west core edge
     - 20.33
   * - font halo, column channel of 14 um rows, store halo
     - 18.00
   * - label store and descriptor table, stacked
     - 8.36
   * - gap to the first pair (two 2 um halos)
     - 4.00
   * - four pairs of two banks with an 18 um channel each
     - 205.76
   * - three gaps between pairs
     - 12.00
   * - bank row
     - 268.45

With 6 um channels between heads, each head is (268.45 - 3 x 6) / 4 = 62.6 um
wide, rounded to 62.64 um on the site grid. A narrower head would leave the
bank row wider than the heads, and a wider one makes the die wider while its
height stays set by the font. The head's north edge carries 1,211 pins, which
need at least 49.8 um at two-track spacing on M3 and M5.

The head's height follows from its cells at 58% start utilization, with each
flop counted at the area of its scan twin, because the flops are swapped for
scan flops right after the floorplan. The netlist at 10 entries gives
8,127 um2 with scan flops. At a core width of 60.48 um this is a core height
of 231.93 um and a head of 62.64 x 234.09 um (run P1). The netlists of the
frozen RTL (R4) and of the announcement RTL (R7) gave a head of
62.64 x 233.82 um, and the netlist of release 1.2 (R10) gives
62.64 x 234.90 um, which the die outline below takes.

Die outline
~~~~~~~~~~~

The die height is set by the west column, because the font (166.6 um tall,
M1 to M4 blocked) cannot pass under the north strip:

.. list-table::
   :header-rows: 1

   * - part
     - height (um)
   * - band under the heads: five rows of video port buffers and the
       heads' 5 um halo
     - 6.48
   * - head
     - 234.90
   * - gap above the heads
     - 5.00
   * - two font halos
     - 10.00
   * - font
     - 166.60
   * - north strip
     - 30.00
   * - core
     - 453.06 (on the row grid)

The core is 268.60 x 453.06 um and the die 272.92 x 457.38 um. Every top
port that switches needs a buffer of its own, and a head's video outputs
leave its south edge, so the heads stand 6.48 um above the core's south edge
(a multiple of both the row pitch and the M4 pitch) and the five rows under
their halo hold the 492 video port buffers. The stack above
the heads is fixed at 211.6 um, so the die area grows with the head width for
any width above about 20 um, and the narrowest head that the bank row allows
gives the smallest die. The outline moves with the head's cell count and is
derived again by the floorplan run after each synthesis.

Channels, halos and macros
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - place
     - width (um)
     - reason
   * - between heads
     - 5.99 to 6.05
     - under 12 um and without rows, because a row piece under 14 um gets no
       tap
   * - between the banks of a pair
     - 18.00 to 18.06
     - 14 um of rows for the pair's read and write registers and the SRAM
       hold buffers, with a 2 um halo on each pin edge
   * - column channel
     - 14.00
     - APB hub and the font server's memory-side registers, facing the pins
       of the font and the stores
   * - SRAM and head halos
     - 2 across, 5 along the stack
     - rows are cut under them

Banks ``H`` and ``H+4`` form pair ``H``, placed from west to east in the bank
row above head ``H``. The lower-numbered bank of a pair is mirrored (MY) so
that its M4 pins face east, and the other stays upright with its pins facing
west across the shared channel. The heads are placed in name order from west
to east at the south core edge, upright. The font is mirrored against the
west core edge with its pins facing the column channel, and the descriptor
table and label store stand upright on the other side of that channel, level
with the bottom of the font. Every macro is fixed with its M4 pins on track.
The pins of both levels are listed in *snowfall-mvc integration notes,
Floorplan and pins*.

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

The drop analysis feeds the top only at its bumps. Each rail's bumps stand
every 50 um on its own M9 straps. The rails' straps alternate every 25 um,
so the VSS array stands half a pitch from the VDD array in x, and both share
rows that are centred on the die's height (45 VDD and 54 VSS bumps on the
272.92 x 457.38 um die).
Each bump is taken as a 16 um pad that touches its 1.6 um strap along 16 um,
so it feeds the strap at five points 4 um apart. The points are generated from
the routed DEF into the sign-off configuration (``make bump-sources``).

.. list-table::
   :header-rows: 1

   * - layer
     - head
     - top
   * - M1, M2
     - rails on the 0.54 um row pitch
     - the same, in the top's rows
   * - M5
     - straps of 0.12 um every 5.4 um
     - the same, and a macro grid over each SRAM that crosses its M4 supply
       pins with straps of 0.12 um every 2.7 um
   * - M6
     - straps of 0.288 um every 5.4 um, which are the head's supply pins
     - the same
   * - M7
     -
     - straps of 0.544 um every 10.8 um, with vias onto each head's M6
       straps
   * - M8
     -
     - straps of 1.6 um, each rail every 12.5 um
   * - M9
     -
     - straps of 1.6 um, each rail every 50 um to match the bump array

The M6 to M7 vias take a cut pitch of 0.078 um and the M8 to M9 vias
0.114 um, to keep the deck's via spacing.

Scan
----

Flops are swapped for their scan twins after the floorplan, and stitched
after a first placement into four chains per level, ordered in bands that
snake east and west (8 um in the head, 12 um at the top). Flops are grouped
by clock root, and a lockup latch on the sending root's clock sits wherever a
chain changes root. The 1,024 frame-store flops at the top form a chain of
their own on xbus_clk, so that no chain passes between core_clk and xbus_clk,
whose scan paths would otherwise be timed in the functional modes. Every
other chain starts and ends on core_clk, and no chain ends on a synchroniser's
first stage or passes one's first stage to a lockup latch. At SPAN_ENTRIES 10
the placed levels of run N1 (RTL of commit 39c391f) had these chains:

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chain lengths
     - lockup latches
   * - mvc_head
     - 13,811
     - 3,452 to 3,453
     - 4, on chain 1
   * - mvc_top, own chains
     - 7,357
     - 2,111, 2,111, 2,111 and 1,024 (frame-store flops)
     - 2

A head's four chains pass through the top's ``scan_in`` and ``scan_out`` ports
4 to 19, so the whole design shifts through 20 chains. On the routed
layouts of the announcement RTL (R7) they hold 62,771 scan flops.

Exit criteria
-------------

The design is ready for hand-off when all of the following hold on one
routed layout of both levels:

- every target of this specification is met in every mode (``uhd``, ``hd``
  and ``shift``) and at every corner;
- the mux simulation on the routed netlists passes on every head;
- the sustained run of the bench shows a line figure of at most 4,096 core
  cycles.

Every level must also pass the sign-off command's full run with the release
bars. The hand-off is then the top's GDS, the partition abstracts, the
timing models and the constraints of each mode.

Known limitations
-----------------

- A head realigns its rings to their marks once a frame, at the wrap to line
  0, and its watchdog acts only at a raster frame start. This replaces the
  alignment at a restart only, which left a ring displaced until the host
  restarted the head. A dropped beat still displaces the windows of its ring
  for the rest of its frame. When the head then waits for a word that the
  scaler array will not send, or a mark is lost or misplaced, or a frame is
  short, the output is wrong or blank up to the next raster frame start and
  through the frame that the restart takes. The restart takes the raster back
  to its first front-porch line, so the sink also sees one frame of irregular
  sync timing. ``HEAD_STATUS.watchdog`` records the restart.
- The tag has two bits, so a mark sent for the fourth announcement before the
  latest one carries the latest tag and is taken as current.
- With ``fifo_bypass`` set, frames follow each other with no blanking and
  the scaler array may not send ahead, so lines wait while the rings refill
  after each announcement. With 16 rings busy a line took up to 5,338 cycles.
  The bound of 4,096 is the sustained workload's, with the ready rings served
  round-robin. In normal running line 0
  of a layout on many rings can read more (see *Line figure*).
- A watchdog restart also follows an underflow whose missing words arrive
  after the next raster frame start, however short the underflow was.
- The output FIFO's read side stops after a lead of 1,024 words. A watchdog
  restart clears both FIFO pointers and restarts the raster, so it ends the
  lead whenever it fires. After a long underflow it fires when the read side
  missed more words past its lead than the FIFO and the pixel pipeline before
  it hold (16 words and about 9 more), because the core side is then still
  short of its frame end at the next raster frame start. A smaller excess
  moves the picture by at most about 25 words, and the core side passes its
  frame end in time. ``fifo_bypass`` held for a long time and then cleared
  leaves the core side's frames at any phase to the raster's, with one frame
  end in each raster frame. In both cases the watchdog need not fire, and the
  picture can stay moved until the next restart, which the host can force by
  clearing and setting ``raster_enable``.
- The ingress decides on a release position that is two cycles old, and the
  heads publish theirs up to 20 cycles late. A scaler array that sends past
  ``ingress_ring_ready`` can see a beat dropped that had room.
- The top without heads is 26,114 cells after synthesis (R7) against its
  planned 16,000, before its hold and clock-tree cells.
- A head has one timing view for every mode, so the top times each head
  with the functional and the scan clock's arcs together, as two logically
  exclusive groups. Paths inside a head are judged by the head's own sign-off
  and by flat timing, not by the top's.
- The shift constraints assume that the tester changes the data inputs no
  sooner than 1 ns after a scan_clk edge reaches the block's registers.
- SRAM timing rests on typical-only views, derated by 10%, and is an
  estimate.
