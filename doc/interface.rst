snowfall-mvc interface
======================

This document gives what is seen at the ports and registers of ``mvc_top`` and
``mvc_head``. You can verify the design from it together with the
specification (*snowfall-mvc specification*). Numbers are decimal unless they
carry a ``0x`` prefix. Bit 0 is the least significant bit.

Data formats
------------

Pixel
~~~~~

A pixel is 30 bits: ``{R[9:0], G[9:0], B[9:0]}`` with R in bits 29 to 20 and B
in bits 9 to 0.

Ring word and ingress beat
~~~~~~~~~~~~~~~~~~~~~~~~~~

One ingress beat carries one ring word of four lanes. Lane ``k`` is
``tdata[32k+31:32k]``. Bits 29 to 0 of a lane are a pixel and bits 31 and 30
are reserved, are sent as zero and are ignored. Pixel ``j`` of a window line
is lane ``j mod 4`` of beat ``floor(j / 4)`` of that line. A window line of
``width`` pixels is ``ceil(width / 4)`` beats long. Lanes past the end of the
line in its last beat are ignored.

Video word
~~~~~~~~~~

``videoH_data[119:0]`` holds four pixels. Lane ``k`` is
``data[30k+29:30k]``, and lane 0 is the leftmost pixel. In HD mode lanes 0 and
1 carry pixels and lanes 2 and 3 are zero.

Window descriptor
~~~~~~~~~~~~~~~~~

A descriptor is one 64-bit word. Window ``w`` (0 to 63) belongs to head
``floor(w / 16)`` and is entry ``w mod 16`` of that head.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 12:0
     - x0
     - first column of the window, in pixels from the start of active video
   * - 25:13
     - width
     - width in pixels; zero means the window is not shown
   * - 37:26
     - y0
     - first line of the window
   * - 49:38
     - height
     - height in lines; zero means the window is not shown
   * - 53:50
     - layer
     - priority; the highest layer is shown, and on equal layers the lower
       window number wins
   * - 57:54
     - ring
     - ring (0 to 15) that carries the window's lines
   * - 58
     - enable
     - the window is shown and its ring is consumed only while this is 1
   * - 63:59
     - reserved
     - write zero

A window covers columns ``x0`` to ``x0 + width - 1`` and lines ``y0`` to
``y0 + height - 1``. Columns at or past ``h_active`` are clipped: the ring
still carries the whole line and the head consumes it. Software keeps
``y0 + height <= v_active``. Windows that name one ring must not overlap in
columns on any line. If they do, the order of their data in the ring is
undefined and so is their picture.

Attribute word (label store word 0 of a window)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - alpha
     - overlay alpha of the border and the level bar (0 transparent, 255
       opaque)
   * - 11:8
     - border
     - border width in pixels, 0 to 15
   * - 13:12
     - tally
     - 0 none, 1 red, 2 green, 3 amber; a tally colours the border
   * - 14
     - label_en
     - draw the glyph label
   * - 15
     - meter_en
     - draw the audio level bar
   * - 23:16
     - level
     - audio level, 0 to 255
   * - 31:24
     - reserved
     - write zero

Label store words 1 to 3 of a window hold its twelve characters, four to a
word, character ``4(n-1)+k`` in bits ``8k+7:8k`` of word ``n``. Bits 6:0 of a
character give the glyph; bit 7 is ignored. Window ``w`` owns label store
words ``4w`` to ``4w+3``.

Font word
~~~~~~~~~

Font word ``16g + r`` holds row ``r`` of glyph ``g``. Bits ``2p+1:2p`` of its
32 data bits are the coverage of pixel ``p`` of the row (0 is the leftmost).
The store adds seven check bits of a single-error-correcting,
double-error-detecting code (bits 38 to 32 of the stored word).

Fixed colours
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - R, G, B
   * - tally 1 (red)
     - 1023, 0, 0
   * - tally 2 (green)
     - 0, 1023, 0
   * - tally 3 (amber)
     - 1023, 768, 0
   * - label
     - 1023, 1023, 1023
   * - lit level bar
     - 0, 1023, 0

``mvc_top`` ports
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - vclk_uhd
     - in
     - 1
     -
     - video clock for 2160p60, 148.5 MHz
   * - vclk_hd
     - in
     - 1
     -
     - video clock for 1080p60, 74.25 MHz
   * - apb_clk
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - xbus_clk
     - in
     - 1
     -
     - frame-store pass-through clock, 1.1 GHz
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - apb_rst_n
     - in
     - 1
     - async
     - APB reset, active low
   * - video_rst_n
     - in
     - 1
     - async
     - video reset of every head, active low
   * - ingress_tdata
     - in
     - 128
     - core_clk
     - AXI4-Stream data, one ring word
   * - ingress_tvalid
     - in
     - 1
     - core_clk
     - AXI4-Stream valid
   * - ingress_tready
     - out
     - 1
     - core_clk
     - AXI4-Stream ready, registered
   * - ingress_tlast
     - in
     - 1
     - core_clk
     - last beat of a window line
   * - ingress_tdest
     - in
     - 4
     - core_clk
     - ring number
   * - ingress_tuser
     - in
     - 3
     - core_clk
     - bit 0 marks the first beat of a frame on this ring (a mark), bits 2:1
       carry the tag of the announcement that the frame follows
   * - ingress_ring_ready
     - out
     - 16
     - core_clk
     - bit r: ring r has room for at least 8 beats, counting the beats taken
       up to two cycles before
   * - ingress_frame_start
     - out
     - 4
     - core_clk
     - bit H: pulse, head H announces a frame
   * - ingress_frame_layout
     - out
     - 32
     - core_clk
     - bits 8H+7:8H head H's layout number, valid with the pulse and held
       until head H's next announcement
   * - ingress_frame_tag
     - out
     - 8
     - core_clk
     - bits 2H+1:2H head H's tag, valid with the pulse and held until head
       H's next announcement
   * - videoH_data (H = 0 to 3)
     - out
     - 120
     - head H's video clock
     - four pixels
   * - videoH_de
     - out
     - 1
     - head H's video clock
     - data enable
   * - videoH_hs
     - out
     - 1
     - head H's video clock
     - horizontal sync, active high
   * - videoH_vs
     - out
     - 1
     - head H's video clock
     - vertical sync, active high
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - apb_clk
     - APB4 control
   * - apb_paddr
     - in
     - 16
     - apb_clk
     - byte address; bits 1:0 are ignored
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - write data
   * - apb_pstrb
     - in
     - 4
     - apb_clk
     - write strobes; a write with any strobe low is dropped with PSLVERR
   * - apb_pprot
     - in
     - 3
     - apb_clk
     - ignored
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - read data
   * - apb_pready
     - out
     - 1
     - apb_clk
     - ready
   * - apb_pslverr
     - out
     - 1
     - apb_clk
     - error
   * - xbus_in
     - in
     - 512
     - xbus_clk
     - frame-store bus from the west
   * - xbus_out
     - out
     - 512
     - xbus_clk
     - the same bus two xbus_clk cycles later, to the east
   * - scan_in
     - in
     - 20
     - scan_clk
     - scan chain inputs. Chains 0 to 3 are the top's, and chain 3 holds
       the frame-store pass-through flops alone, so outside shift its ports
       are timed on xbus_clk. Chains 4 to 19 are the heads', with head H on
       4H+4 to 4H+7.
   * - scan_out
     - out
     - 20
     - scan_clk
     - scan chain outputs, numbered as scan_in
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable
   * - test_mode
     - in
     - 1
     - static
     - selects scan_clk at every clock root

Ingress
~~~~~~~

A beat is taken in a core_clk cycle with ``tvalid`` and ``tready`` both 1.
``tready`` is 0 while the core logic is in reset and for the first 2 cycles
after the core reset ends, and is otherwise 1. The ingress writes beat data to
ring ``tdest`` at the ring's write position and advances it by one word. A
beat taken in cycle 0 is included in ``ring_wr_ptr`` at every head's ports in
cycle 4, and so is a mark that it carries and that the ingress records, in
``ring_sof_ptr`` and ``ring_sof_valid`` (see *Frame announcement*). ``tlast``
is not needed for ring addressing, since every window line has a known
length, and is ignored. Every ring is empty after a core reset.

A ring word is free once the head that owns the ring, given by
``RING_ALLOC``, has released it. ``ingress_ring_ready`` is registered. The
scaler array sends to ring ``r`` while ``ingress_ring_ready[r]`` is 1, and
sends it no beat later than the fifth cycle after the first cycle in which
the bit is 0. A ring then never overflows. A beat that finds the ring full is
dropped and sets ``STATUS.ring_overflow``. The ingress counts the ring's
occupancy from a release position that is two cycles old, so a beat sent
past the rule above can be dropped although the head has just released a
word for it.

Frame announcement
~~~~~~~~~~~~~~~~~~

Each head announces every frame before it reads it, once after each frame
end and once when its core side leaves a restart. The frame end and the
restart exit are defined in *snowfall-mvc specification, Frame
announcement*. An announcement of head ``H`` is a one-cycle pulse on
``ingress_frame_start[H]``, with the head's layout number on
``ingress_frame_layout`` and its tag on ``ingress_frame_tag``. The three
outputs come from flops and are 0 after a core reset, and head ``H``'s fields
of the layout number and the tag hold until its next announcement.

The layout number counts the commits that have taken effect on the head since
the core reset, modulo 256. An announcement carries every commit that took
effect at or before the frame end or restart exit that it follows, and the
head's field of ``LAYOUT`` shows the same count. The tag counts the head's
announcements modulo 4, so the first announcement after a core reset carries
tag 1.

For each head ``H`` the scaler array must follow these rules:

- On each pulse of ``ingress_frame_start[H]`` it abandons any frame that it
  has half sent on the rings of head ``H``.
- It then sends the announced frame, laid out as layout number
  ``ingress_frame_layout[8H+7:8H]``, from its first line on each ring of head
  ``H``. The first beat of each ring carries ``tuser`` =
  ``{ingress_frame_tag[2H+1:2H], 1}``, and every other beat carries
  ``tuser[0]`` = 0.
- It never sends a beat of a frame of head ``H`` before the head has
  announced that frame.
- It ignores the three outputs while ``core_rst_n`` is low. Their flops are
  reset synchronously, so they hold their power-up state until the first
  ``core_clk`` edge of the reset.

A head announces only after it has asked for the last words that it reads of
the previous frame, so in normal running the scaler array has by then sent
every word of that frame that the head reads. Abandoning a frame matters
after a restart or a fault.

The head does not wait for the words of a ring that it never reads after the
last word of the ring that it reads: words past ``h_active`` and words of
windows hidden by a higher layer, on any number of lines. Their number has no
limit other than the window descriptor's. At the frame end the head sets the
release position of each ring whose release has passed its write position back
to that write position, so the first mark after the announcement never lies
behind the release position.

The ingress treats a mark on ring ``r``, whose owning head ``H`` is given by
``RING_ALLOC``, as follows. Bits 2:1 of ``tuser`` are ignored on a beat
without a mark.

.. list-table::
   :header-rows: 1

   * - mark
     - effect
   * - head ``H`` has not announced since the core reset
     - written as data, the mark is discarded
   * - its tag is head ``H``'s latest tag
     - recorded: ``ring_sof_ptr[r]`` takes the beat's position and
       ``ring_sof_valid[r]`` is set
   * - any other tag
     - written as data, not recorded, ``STATUS`` bit 11 set

A beat dropped at a full ring is neither recorded nor sets ``STATUS`` bit 11.
At each announcement of head ``H`` the ingress steps the head's latest tag and
clears ``ring_sof_valid`` of every ring that the head owns, in one cycle, and
only then passes the announcement to the ports. A mark taken in or after the
cycle of the ``ingress_frame_start[H]`` pulse is therefore compared with the
new tag.

At each wrap to line 0 the head aligns each of its rings to its recorded
mark and releases every word before the mark unread. If a ring that the
walker needs has no mark yet, the head waits for it, and if it still waits
at the raster's next frame start, the head restarts and announces again with
a new tag (*snowfall-mvc specification, Watchdog*).

When a restart begins, whatever its cause, the head sets the release
position of each of its rings to the ring's write position and takes the ring
out of step. The release positions then hold until the head aligns its rings
after the restart exit, so the rings of a stopped head still fill and
``ingress_ring_ready`` falls. The first mark that the scaler array
sends after the announcement never lies behind a release position.

Announcement timing
~~~~~~~~~~~~~~~~~~~

The core side leads the raster, so a head announces each frame before the
raster's vertical front porch ends. The time from the announcement to the
raster's frame start is the deadline for the first beat of every ring that
line 0 reads, less the core cycles in the last row of the cycle figures
below, because the head restarts if it still waits for such a mark at the
frame start. The time to line 0 is the deadline for line 0's words, after
which the raster sends zero pixels for a word that is missing.

.. list-table::
   :header-rows: 1

   * - from the announcement to
     - at least
   * - the raster's frame start
     - ``V_FRONT x H_TOTAL`` pixel periods
   * - the first pixel of line 0
     - ``(V_FRONT + V_SYNC + V_BACK) x H_TOTAL`` pixel periods

Here ``H_TOTAL = H_ACTIVE + H_FRONT + H_SYNC + H_BACK``. The raster sends four
pixels per vclk_uhd clock in UHD and two per vclk_hd clock in HD, so a pixel
period is 1.6835 ns in UHD (a quarter of 6.734 ns) and 6.734 ns in HD (half
of 13.468 ns). These times hold when the words of the frame before arrived in
time. After an underflow they can be shorter.

After a restart the raster already counts its first front-porch line when the
core side leaves restart, so an announcement at a restart exit comes later by
the exit delay in the table of cycle figures below, and both times are that
much shorter. The release positions hold through the restart (see *Frame
announcement*), so a ring that filled while the head was stopped takes the
announced frame's first beat only from the first raster frame start after
the restart exit. The head aligns its rings at that frame start, waits for
the ring's mark and does not restart.

.. list-table::
   :header-rows: 1

   * - raster
     - ``H_TOTAL``
     - to the frame start
     - to line 0
   * - 2160p60, UHD (the defaults)
     - 4400
     - 35,200 pixel periods, 59.3 us
     - 396,000 pixel periods, 666.7 us
   * - 1080p60, HD
     - 2200
     - 8,800 pixel periods, 59.3 us
     - 99,000 pixel periods, 666.7 us

The cycle figures of the announcement are these. They are counted from the
RTL's register stages, not measured in a run, and the last two are upper
bounds.

.. list-table::
   :header-rows: 1

   * - interval
     - core cycles
   * - the head's frame end or restart exit to ``frame_announce`` at its port
       (the announcement delay)
     - 3
   * - ``commit_open`` to ``frame_announce``, both at the head's ports, from
       the pulse at a frame end or from the last cycle of a restart's
       ``commit_open``
     - 2
   * - ``frame_announce`` at the head's port to the ``ingress_frame_start``
       pulse
     - 2
   * - start of the raster's first front-porch line to the core side's
       restart exit (the exit delay)
     - at most 40 (up to two video clock cycles, a two-stage synchroniser and
       the restart sequence's steps)
   * - ``frame_announce`` to the start of the head's ring alignment pass
     - at least 8
   * - the first beat of a ring that line 0 reads, taken at the port, to the
       raster's frame start, at the latest
     - 30 (the ingress's three stages, the head's input register, one visit
       of the release scanner and the walker's ready flag)

``mvc_head`` ports
------------------

All head ports except clocks, resets and static test inputs are registered on
both sides of the boundary. Signals named ``_valid`` are single-cycle events,
except the font and label requests, which are held until their grant, and
``ring_sof_valid``, which is a level.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - core_clk, vclk_uhd, vclk_hd, scan_clk
     - in
     - 1
     - raw clocks from the top
   * - core_rst_n, video_rst_n
     - in
     - 1
     - raw asynchronous resets, active low
   * - test_mode, scan_en
     - in
     - 1
     - static test inputs
   * - scan_in, scan_out
     - in, out
     - 4
     - scan chains
   * - video_data, video_de, video_hs, video_vs
     - out
     - 120, 1, 1, 1
     - video output on the muxed video clock
   * - lb_req_valid
     - out
     - 1
     - a line-buffer read request
   * - lb_req_ring
     - out
     - 4
     - ring of the request
   * - lb_req_addr
     - out
     - 7
     - word address in the ring
   * - lb_req_tag
     - out
     - 4
     - return-buffer slot of the request
   * - lb_req_credit
     - in
     - 1
     - pulse: the top has taken one request from its queue for this head
   * - lb_rsp_valid
     - in
     - 1
     - a returned word
   * - lb_rsp_tag
     - in
     - 4
     - slot of the returned word
   * - lb_rsp_data
     - in
     - 128
     - the ring word
   * - ring_wr_ptr
     - in
     - 16 x 12
     - write position of each ring (words written, modulo 4096)
   * - ring_sof_ptr
     - in
     - 16 x 12
     - position of the latest recorded mark of each ring, meaningful while
       the ring's ring_sof_valid bit is 1
   * - ring_sof_valid
     - in
     - 16
     - bit r: ring r holds a mark of its owning head's latest tag, recorded
       after that head's latest announcement
   * - ring_rd_ptr
     - out
     - 16 x 12
     - this head's release position of each ring (modulo 4096)
   * - list_req_valid
     - out
     - 1
     - request to build the list of a line
   * - list_req_line
     - out
     - 12
     - line number to build
   * - list_wr_valid
     - in
     - 1
     - one span entry
   * - list_wr_entry
     - in
     - 76
     - the entry, in the format below
   * - list_done_valid
     - in
     - 1
     - the list of the requested line is complete
   * - list_done_count
     - in
     - 5
     - number of entries written
   * - list_ring_skip
     - in
     - 16 x 12
     - words of dropped windows after the last kept window of each ring,
       valid with list_done_valid
   * - commit_open
     - out
     - 1
     - a pending commit of this head may take effect: 1 for one cycle at the
       frame end, and in every cycle of a restart up to the restart exit
   * - frame_announce
     - out
     - 1
     - pulse: the head announces a frame, the announcement delay after its
       frame end or restart exit
   * - font_req_valid
     - out
     - 1
     - font read request, held until two cycles after the grant
   * - font_req_addr
     - out
     - 11
     - font word address
   * - font_req_grant
     - in
     - 1
     - pulse: the request was taken
   * - font_rsp_valid
     - in
     - 1
     - font data returned
   * - font_rsp_data
     - in
     - 32
     - corrected font data
   * - font_rsp_error
     - in
     - 1
     - the word had an uncorrectable error
   * - label_req_valid
     - out
     - 1
     - label store read request, held until two cycles after the grant
   * - label_req_addr
     - out
     - 8
     - bits 5:2 the entry index and bits 1:0 the word of the window; bits
       7:6 are zero, and the server adds 64 times the head's number
   * - label_req_grant
     - in
     - 1
     - pulse: the request was taken
   * - label_rsp_valid
     - in
     - 1
     - label data returned
   * - label_rsp_data
     - in
     - 32
     - label store word
   * - reg_req_valid
     - in
     - 1
     - register access from the hub
   * - reg_req_write
     - in
     - 1
     - 1 for a write
   * - reg_req_addr
     - in
     - 6
     - word address in the head's register block
   * - reg_req_wdata
     - in
     - 32
     - write data
   * - reg_rsp_valid
     - out
     - 1
     - the access is complete
   * - reg_rsp_rdata
     - out
     - 32
     - read data

Span entry (``list_wr_entry``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 12:0
     - x0
     - first column
   * - 25:13
     - width
     - width in pixels, at least 1
   * - 37:26
     - row
     - line of the window being built (line minus y0)
   * - 49:38
     - height
     - the window's height
   * - 53:50
     - layer
     - the window's layer
   * - 57:54
     - ring
     - the window's ring
   * - 61:58
     - index
     - the window's entry in its head (0 to 15)
   * - 62
     - run
     - this entry starts in the same column as the entry before it
   * - 63
     - reserved
     - zero
   * - 75:64
     - skip
     - words of windows on the same ring that the builder dropped and that
       lie between this entry and the kept window before it on the ring (or
       the start of the line)

The builder sends entries in order of ``x0``, and in window order where
``x0`` is equal.

Line-buffer requests
~~~~~~~~~~~~~~~~~~~~

A head holds 4 request credits after a core reset and spends one per
request. Credits are kept through a video reset or a mode switch. The top
keeps a queue of 4 requests per head and returns a credit with
``lb_req_credit`` when the request's bank grants it. Counted from the cycle in
which ``lb_req_valid`` is 1 at the head's port (cycle 0), and without
contention, the credit is at the port in cycle 3 and the word, with its tag,
in cycle 6. The word of every request is returned once. ``mvc_top`` returns a
head's words in request order, but a head accepts them in any order. A head
never has two requests out with one tag.

Font and label requests
~~~~~~~~~~~~~~~~~~~~~~~

The font port and the label port follow the same rules, written here with
the port's prefix left out.

- The head has at most one read outstanding on each port.
- ``req_valid`` and ``req_addr`` come from flops. They are held until the
  grant and fall two cycles after the grant pulse reaches the head's port.
- A new request rises no earlier than two cycles after the previous response
  pulse reaches the port.
- The server ignores a head from its grant until it has sent the response,
  because ``req_valid`` is still high for two cycles after the grant.
- ``mvc_top`` sends the response 4 cycles after the grant, and grants each
  head at most once every 6 cycles on each port.

Font addresses are used as sent.

Register access
~~~~~~~~~~~~~~~

The hub sends at most one access at a time and waits for ``reg_rsp_valid``.
The head answers every access two cycles after ``reg_req_valid``. A write to
a read-only register is ignored, and a read of an unused address returns
zero.

Registers
---------

Every register is 32 bits. Unused bits read as zero and are ignored on a
write. A write takes effect at once unless its row says otherwise. A read or
write outside the map completes with PSLVERR, and reads zero.

.. list-table::
   :header-rows: 1

   * - addresses
     - contents
   * - 0x0000 to 0x0018
     - global registers
   * - 0x001C to 0x01FC
     - outside the map
   * - 0x0200 to 0x03FC
     - descriptors
   * - 0x0400 to 0x07FC
     - label store
   * - 0x0800 to 0x0FFC
     - outside the map
   * - 0x1000 to 0x13FC
     - head register blocks of 64 words each, every word in the map
   * - 0x1400 to 0x1FFC
     - outside the map
   * - 0x2000 to 0x3FFC
     - font
   * - 0x4000 to 0xFFFC
     - outside the map

APB timing
~~~~~~~~~~

An access is decoded in its setup phase. The wait states below hold for a
100 MHz apb_clk and a 1 GHz core_clk.

.. list-table::
   :header-rows: 1

   * - access
     - wait states
   * - ``ID``, ``WINDOW_VALID``, descriptor words, a ``COMMIT`` write that adds
       no head, a ``COMMIT`` read, and every access that ends with PSLVERR
     - 0
   * - ``RING_ALLOC``, ``STATUS``, ``ECC_INJECT``, ``LAYOUT``, a ``COMMIT``
       write that adds a head, head registers, label store and font
     - 3, or 4 when its setup phase comes with no idle cycle after another
       access of this row
   * - label store or font while the heads keep the store busy
     - one more than above

PREADY is low while the APB side is in reset. After any reset the APB side
reads the window front-select bits back from the core side, and PREADY stays
low until it has them. An access that is waiting when both resets are
released completes 7 to 8 APB cycles later if it is of the first row (``ID``,
for example). An access of the second row (``RING_ALLOC``, for example)
completes 12 to 13 APB cycles later, because it crosses the hub once more
after the read-back.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ID
     - RO
     - 0x4D564301
     - identification. A write is ignored without an error.
   * - 0x0004
     - RING_ALLOC
     - RW
     - 0xFA50FA50
     - bits 2r+1:2r give the head that owns ring r. Write it only while every
       head is stopped and the scaler array sends nothing.
   * - 0x0008
     - COMMIT
     - WO
     - 0
     - bit H requests a commit of head H's written windows and sets its
       pending bit at once. A bit for a head whose commit is pending is
       ignored. A read returns zero.
   * - 0x000C
     - STATUS
     - RO/W1C
     - 0
     - bits 3:0 commit pending per head (RO); bits 7:4 span overflow per head
       (W1C); bit 8 ring overflow (W1C); bit 9 font uncorrectable error
       (W1C); bit 10 font corrected error (W1C); bit 11 mark_tag (W1C), set
       when a ring takes a mark whose tag is not its owning head's latest
       tag, once that head has announced since the core reset. An event in
       the cycle of a clear wins over the clear.
   * - 0x0010
     - ECC_INJECT
     - RW
     - 0
     - bits 5:0 and 13:8 two bit positions (0 to 38) of a font word; bits 6
       and 14 enable each; every APB font write while enabled stores the word
       with those bits inverted. A position above 38 inverts nothing, and two
       enabled fields that name one position cancel.
   * - 0x0014
     - WINDOW_VALID
     - RO
     - 0
     - reads zero, and a write is ignored without an error
   * - 0x0018
     - LAYOUT
     - RO
     - 0
     - bits 8H+7:8H head H's layout number, the count of commits that have
       taken effect on head H since the core reset, modulo 256. A write is
       ignored without an error.

Descriptors
~~~~~~~~~~~

Window ``w`` has a low word at ``0x0200 + 8w`` and a high word at
``0x0204 + 8w``. Both are write-only and read as zero. A low-word write is held
in the APB side. The high-word write then writes the whole 64-bit descriptor
to the window's spare copy at the end of its access phase and marks the
window written. A high-word write is accepted only if the previous APB
access, of any kind, was the accepted low-word write of the same window.
Otherwise it completes with PSLVERR and is dropped. Any descriptor write to a
head whose commit is pending completes with PSLVERR and is dropped. No
descriptor write can complete while the APB side is synchronising after a
reset, because PREADY is then low.

A commit of head H takes effect at head H's frame end, so the first line of
the next frame is built from the new layout, and the announcement that
follows carries it. While the head's core side is in restart (raster_enable
at 0, a mux switch, a core or video reset, a watchdog restart, and the drain
that ends each), a commit takes effect at once, up to the restart exit. From
the restart exit on, a commit waits for the next frame end, also while the
head waits for its first frame start, because the announcement that follows
the restart exit has given the scaler array the layout that the head will
show. On effect, every written
window of head H swaps to its new copy and becomes valid, the pending bit
clears, and the head's layout number counts up by one. A window that has
never been committed is not shown and its ring is not consumed.

To have the scaler array follow a commit, give it the new layout under the
number that the commit will take, which is head H's field of ``LAYOUT`` plus
one, modulo 256, before you write ``COMMIT``. The scaler array switches to it
at the announcement that carries that number.

Label store and font
~~~~~~~~~~~~~~~~~~~~

Label store word ``a`` (0 to 255) is at ``0x0400 + 4a``, and font word ``a``
(0 to 2047) at ``0x2000 + 4a``. Both are read-write. An APB access waits
behind head reads on the shared store and completes when it is served (see
*APB timing*). A font read returns the corrected data, and
an uncorrectable word returns its stored data bits and sets
``STATUS`` bit 9.

Head registers
~~~~~~~~~~~~~~

Head ``H`` has its block at ``0x1000 + 0x100 H``, word address ``n`` at
``0x1000 + 0x100 H + 4n``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x00
     - CONTROL
     - RW
     - 0
     - bit 0 raster_enable; bit 1 hd (select vclk_hd); bit 2 fifo_bypass
       (the core side's words are discarded and the FIFO is never full). The
       raster then sends the words that the FIFO held when the bit was set,
       and after them zero words, each of which sets
       ``HEAD_STATUS.underflow``. The mux takes a new hd value once the
       previous switch has settled.
   * - 0x04
     - H_ACTIVE
     - RW
     - 3840
     - active pixels per line, a multiple of 4, 16 to 4096
   * - 0x08
     - H_FRONT
     - RW
     - 176
     - horizontal front porch in pixels
   * - 0x0C
     - H_SYNC
     - RW
     - 88
     - horizontal sync width in pixels
   * - 0x10
     - H_BACK
     - RW
     - 296
     - horizontal back porch in pixels
   * - 0x14
     - V_ACTIVE
     - RW
     - 2160
     - active lines per frame, 2 to 4095
   * - 0x18
     - V_FRONT
     - RW
     - 8
     - vertical front porch in lines
   * - 0x1C
     - V_SYNC
     - RW
     - 10
     - vertical sync width in lines
   * - 0x20
     - V_BACK
     - RW
     - 72
     - vertical back porch in lines
   * - 0x24
     - BACKGROUND
     - RW
     - 0
     - pixel shown where no window covers.
       A write applies to the pixels that the head composes after it. These
       reach the outputs up to 20 words later, so a write in the vertical
       blanking shows in line 0 from its 20th word at the latest.
   * - 0x28
     - BORDER_COLOR
     - RW
     - 0x3FFFFFFF
     - border colour of windows without a tally.
       A write takes effect as a write of ``BACKGROUND`` does.
   * - 0x2C
     - HEAD_STATUS
     - RO/W1C
     - 0
     - bit 0 underflow (W1C); bit 1 running (RO), set when the core side
       begins its first frame after a restart and cleared by the next
       restart; bit 2 switching (RO); bit 3 watchdog (W1C), set by each
       watchdog restart. No other restart sets it (a ``raster_enable``
       toggle, a mux switch, a core or video reset), and a watchdog restart
       in the cycle of a clear wins over the clear.
   * - 0x30
     - LINE_CYCLES
     - RO
     - 0
     - bits 23:0 the line figure of the last completed line, updated three
       cycles after the line's last FIFO write
   * - 0x34
     - LINE_CYCLES_MAX
     - RO, write clears
     - 0
     - bits 23:0 the largest line figure since cleared
   * - 0x38
     - FRAME_COUNT
     - RO
     - 0
     - frames started by the core side, modulo 2^32

The horizontal timing registers (``H_ACTIVE`` to ``H_BACK``) hold 13 bits and
the vertical ones (``V_ACTIVE`` to ``V_BACK``) 12 bits. They are static, so
write them only while raster_enable is 0. ``H_FRONT``, ``H_SYNC`` and
``H_BACK`` are multiples of 2 in HD mode and of 4 in UHD mode. ``V_FRONT``
must be at least 1, so that the first frame start after a restart reaches a
core side that is ready for it. ``V_FRONT`` also sets the scaler array's
deadline for the first beats of each frame (see *Announcement timing*). The
defaults are 2160p60 (CTA-861 VIC 97).
For 1080p60 (VIC 16) set 1920, 88, 44, 148 and 1080, 4, 5, 36.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - line-buffer bank
     - ingress write and head reads in one cycle
     - the write is served and the bank serves no read in that cycle.
       Otherwise the bank grants one of the heads whose oldest queued request
       names it, round-robin from the head after the one granted last.
   * - font and label store
     - head reads and an APB access
     - one grant per store in each cycle. Heads are served round-robin, and
       APB is served in a cycle in which no head can be granted, at the
       latest after 8 head grants in a row.
   * - descriptor table
     - APB write and builder read of one word
     - cannot happen: APB writes only spare copies and is refused while the
       head's commit is pending. The table model returns the old word.
   * - descriptor window
     - APB write during a pending commit
     - PSLVERR, dropped
   * - one ring
     - two windows
     - allowed when they never overlap in columns on a line
   * - a head's commit
     - commit request and the head's ``commit_open`` pulse at its frame end,
       both seen by the core side in one cycle
     - the commit waits for the next frame end, because its pending bit is
       set on the core side only in the next cycle
   * - ``HEAD_STATUS`` bit 3 of a head
     - a watchdog restart of the head and a write of 1 to the bit, in one
       cycle
     - the restart wins and the bit stays set, so no watchdog restart goes
       unseen.
   * - a head's tag and valid bits
     - announcement and the recording of a mark on one of its rings, in one
       cycle
     - the announcement wins. The valid bits clear and the mark is compared
       with the new tag, so it is recorded only if it carries that tag, and
       otherwise sets ``STATUS`` bit 11.
   * - a head's announcement
     - announcement and core_rst_n
     - the reset wins: nothing is announced, and the tags, layout numbers,
       port registers and valid bits are cleared
   * - a head's announcement
     - announcement and video_rst_n
     - the announcement stands. The head then restarts and announces again at
       its restart exit with the next tag.
   * - a head's announcement
     - announcement and apb_rst_n
     - the announcement stands, and the APB reset drops a pending commit as
       usual
   * - any port
     - an access in the first cycle after its reset ends
     - ingress: tready is 0 for two cycles, then beats are accepted, and
       marks on a head's rings are discarded until that head announces. APB: the
       access waits with PREADY low until the register hub is synchronised,
       and completes as given in *APB timing*. Heads: a head takes register
       requests from the third core cycle after ``core_rst_n`` rises at its
       pin, and the hub sends none earlier.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - core_rst_n
     - ingress, rings, builder, font and label server, every head's core side
       and registers, the global registers, window valid and front-select bits,
       and through each crossing's own synchroniser the APB side of the hub and
       each head's video side. Tags, layout numbers, the announcement ports,
       valid bits and each head's record of having announced are cleared, so
       marks are discarded until the head's first announcement. Each head
       announces at its restart exit with tag 1, and with layout number 0
       unless a commit took effect during the restart.
     - SRAM contents. The mux of every head returns to vclk_uhd.
   * - apb_rst_n
     - APB slave, written bits, held low word, pending commits (dropped) and
       the hub handshake on both sides
     - window valid and front-select bits (the APB side reads them back
       before it accepts a descriptor write), global and head registers,
       rings, and every tag, layout number, announcement port and valid bit
   * - video_rst_n
     - each head's raster and the read side of its output FIFO, and through
       the FIFO's own synchroniser its write side. Each head restarts and
       announces at its restart exit with its next tag, then waits for the
       next frame start.
     - everything else, including each head's video clock mux, request
       credits, tag and layout number

The frame-store pass-through flops are cleared by no reset.
