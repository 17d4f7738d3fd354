Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a failing case that they
worked through the plan, with the fix that the plan and the specification
took and the bench run or layout run that covers it. Bench runs are named by
their ``+test=`` argument. Cases R14 to R19 came from a second reading of the
plan and the requirements. Cases R20 to R24 came from a review of the frame
announcement that closes R15, made with the requirements, the plan and the
specification. Cases R25 to R28 came from a review after release 1.0 of the
decisions that no earlier review had seen, and release 1.1 takes their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sixteen rings with one window each carry 16 windows in all, so a 4x4
       mosaic on head 0 leaves heads 1 to 3 with nothing.
     - serious
     - A descriptor names a ring of its head, and a ring carries every window
       line of its windows on each line in column order. Windows on one ring
       never overlap in columns. Rings are given to heads by ``RING_ALLOC``,
       four each by default.
     - ``mosaic``: a 4x4 mosaic on all four heads at once
   * - R2
     - A pending commit held PREADY until the next frame start. At bring-up
       the commit waits for a raster enable that itself stalls, and APB
       deadlocks.
     - serious
     - A commit never stalls APB. ``STATUS`` shows it pending, descriptor
       writes to that head get PSLVERR and are dropped, and a commit to a
       stopped or reset head applies at once.
     - ``layout``: commit before raster enable, and a write during a pending
       commit
   * - R3
     - After a bank swap the back bank holds the layout of two commits ago,
       so moving one window brings back old positions of the other fifteen.
     - serious
     - A front-select bit and a valid bit per window. APB writes the spare
       copy of a window and the commit flips only written windows.
     - ``layout``: two partial updates of head 0, and one window of each of
       heads 1 to 3 moved in two commits running, checked against the model
   * - R4
     - The builder prepares line 0 of the next frame from the old layout, so
       after a commit every new window is one line late.
     - serious
     - The commit takes effect at the head's frame end, and the head asks for
       the list of line 0 only after it has announced the frame (see R15).
     - ``layout``: layout change with line 0 of the next frame checked
   * - R5
     - A label read and a font read through the shared server take about 20
       cycles against a 9-cycle run-ahead, so glyphs lose pixels or stall the
       walker (about 4,400 cycles a line for a labelled 4x4 mosaic).
     - serious
     - Attribute and label words are read into the overlay's back buffer when
       the list is loaded, and font rows are requested one glyph ahead from
       the walker's stream.
     - ``labels``: labelled 4x4 mosaic in UHD, pixels checked and the line
       figure printed (3,864 in the first run)
   * - R6
     - With alpha 255 a white overlay over black gives 1019, so nothing is
       ever opaque.
     - minor
     - Blend with the 9-bit ``a' = a + a[7]``.
     - ``mosaic``: alpha 0 and 255 over black and white, against the model
   * - R7
     - Four full-screen heads bound to rings 0 to 3 load banks 0 and 1 at
       0.94 accesses a cycle, and a losing write stalls all 16 rings.
     - minor
     - Head ``H`` owns the rings of banks ``H`` and ``H+4`` by default, and
       ingress writes have fixed priority at every bank.
     - ``workload`` with the default allocation; ``columns`` with two busy
       full-width windows in bank 1
   * - R8
     - A reset of one domain alone leaves the two ends of a crossing
       disagreeing.
     - serious
     - Both ends of every crossing are reset by either domain's reset, each
       through its own synchroniser. After a core or video reset the core
       side waits for the next frame start.
     - ``resets``: each reset alone in mid-traffic, with an access in the
       first cycle after release
   * - R9
     - Two windows that start in one column are activated a cycle apart or
       never.
     - serious
     - Entries of equal start column form a run that activates together, and
       the pointer jumps past it. The builder drops zero-width windows.
     - ``columns``: windows sharing columns 0 and 1920, and a zero-width
       window sharing column 128
   * - R10
     - A dropped or hidden window is never read, so its ring fills and the
       source stalls for the rest of the frame.
     - serious
     - A ring advances one window line for every window on it that covers
       the line. The head releases words as the walker passes them, and the
       builder passes the words of dropped windows as skips.
     - ``columns``: a window hidden over lines 1 to 4, and lines with more
       windows than ``SPAN_ENTRIES``
   * - R11
     - The font (166.6 um, M1 to M4 blocked) and a 30 um frame-store strip do
       not fit a 290 um die over 100 um heads.
     - serious
     - The die height is set by the west column stack.
     - floorplan run with the project's floorplan check
   * - R12
     - The core_clk budgets spent the 100 ps skew twice, and top-to-head
       pairs missed hold at FF by about 30 ps.
     - serious
     - Windows of 270 within 10 ps to head pins, 280 within 30 ps in the
       head, 550 within 40 ps at top flops and SRAM pins.
     - ``make clock-targets-head clock-targets-top`` on R9 in SO8, every
       window met at SS: head pins 268.2 to 275.1 ps, head tree 285.3 to
       303.6 ps, top flops 551.9 to 575.9 ps, SRAM pins 551.9 to 576.4 ps;
       ``make flat-timing`` in SO8: 60,028 core_clk sinks of both levels at
       542.2 to 582.7 ps (skew 40.4 ps) at SS, hold +9.0 ps at FF (run
       record *Release 1.0*)
   * - R13
     - About 1,342 SRAM inputs need 50 ps of hold each, and the plan neither
       counted the hold cells nor bounded the SRAM clock pins.
     - minor
     - About 3,500 hold and clock cells are counted in the top, and each SRAM
       clock pin is hung on the register tree.
     - routed top of R9: 4,447 hold buffers and 532 clock tree cells, more
       than the 3,500 counted (record *Worst paths and cells of the routed
       levels*); each SRAM clock pin 551.9 to 576.4 ps at SS and within
       20 ps of the registers beside its clock buffer (``make
       clock-targets-top`` in SO8); hold of the top +9.0 ps at FF (SO8)
   * - R14
     - A window hidden for more than 512 pixels and then shown again hangs
       the head, because its unread words fill the ring.
     - serious
     - Words of every active window are released as the walker passes them,
       shown or hidden, and late words are written to free positions.
     - ``columns``: a window hidden for 640 columns and then shown
   * - R15
     - The scaler array cannot tell in which frame a committed layout starts,
       so a window can be shown at the old scale.
     - serious
     - Each head announces every frame on ``ingress_frame_start`` with its
       layout number and a 2-bit tag, and the scaler array sends each frame
       from its first line after the announcement, with the tag on each
       ring's first beat. A commit takes effect at the head's frame end, once
       the last column has been issued and every read has returned, so the
       announcement that follows carries it and no word that the head still
       reads is abandoned.
     - ``commit`` run, case ``commit_resize``: a commit in mid-frame that
       moves and resizes a window, every pixel of the next frames checked against the model. It
       fails on the frozen RTL as the case predicts (run A1 in *Frame
       announcement runs*) and passes on the RTL of commit 088dc6f.
   * - R16
     - The builder released a dropped window's line while earlier data of
       the ring was still in use.
     - serious
     - The builder passes dropped windows' words as skips in ring order, and
       the head releases them only when it reaches them.
     - ``columns``: lines with more windows than ``SPAN_ENTRIES``, pixels
       checked on the following lines
   * - R17
     - An APB reset alone switched running heads to old or never-written
       descriptors.
     - serious
     - Front selects and valid bits are on the core side and survive an APB
       reset. The APB side reads the selects back before it accepts a
       descriptor write.
     - ``resets``: APB reset alone drops a pending commit and leaves the
       picture unchanged
   * - R18
     - Updating one 32-bit half of a descriptor brought back an old value in
       the other half.
     - serious
     - The low half is held on the APB side and all 64 bits are written with
       the high half. A high half without its low half gets PSLVERR.
     - ``registers``: broken descriptor pairs get PSLVERR and change nothing
   * - R19
     - The line figure could pass with a slow fetch path, because a full FIFO
       hides the stall.
     - serious
     - A second throughput run sets ``fifo_bypass``, so no cycle is
       subtracted.
     - ``throughput``
   * - R20
     - A lost, early or misplaced mark, a dropped beat or a short frame
       stopped the head for good. The head waited for a mark or a word, and
       the scaler array waited for an announcement that needs the head's
       frame end.
     - serious
     - At each raster frame start a head restarts as after a
       ``raster_enable`` toggle when it has passed no frame end since the
       previous one, waits for a mark, or found a mark behind its release
       position. It then announces again and realigns every ring.
     - ``faults`` run, cases ``drop_mark``, ``drop_beat`` and ``short_frame``
       in turn: one fault on a ring
       in the second half of a frame, no hang, and two frames checked from
       two frame periods after the fault. All three pass on the RTL of
       commit 088dc6f, each with a clean frame start 1.2 to 1.3 frames after
       its fault (run record *Frame announcement runs*).
   * - R21
     - A commit during the wait after a restart took effect without an
       announcement, so the head read 960 words a line of the new layout
       while the scaler array sent 480 of the announced one.
     - serious
     - A commit takes effect at once only while the core side is in restart,
       up to its restart exit. After the announcement it waits for the next
       frame end, also while the head waits for its first frame start.
     - ``commit`` run, case ``restart_commit``: a commit during the wait after a
       ``raster_enable`` toggle, pixels checked; passes on the RTL of commit
       088dc6f
   * - R22
     - A restart while a ring held the mark of an earlier announcement aligned
       the head to a stale frame, so the first frame after a mux switch was
       shifted or the scaler array ran one announcement behind.
     - serious
     - Each announcement carries a 2-bit tag that the scaler array puts on
       each ring's first beat. The head aligns only to a mark of its latest
       tag, recorded after its latest announcement, and releases older words
       unread. A mark of another tag sets ``STATUS`` bit 11, and after a core
       reset the ingress discards marks until the head's first announcement.
     - ``marks`` run, case ``old_mark``: a mux switch to HD and back, a
       ``raster_enable`` toggle
       and a video reset while a ring holds marks of frames not yet shown,
       with the first frame after each checked; cases ``early_mark`` and
       ``stale_mark``, each setting ``STATUS`` bit 11; ``resets``, each reset
       alone in mid-traffic with the announcements checked. All pass on the
       RTL of commit 088dc6f.
   * - R23
     - The time from the announcement to line 0 is long only on the default
       rasters. A raster with one front-porch line leaves the scaler array a
       few microseconds for a frame's first beats.
     - minor
     - The interface gives the times from the announcement to the raster's
       frame start and to line 0 as formulas of the raster registers, with
       the figures of both default rasters.
     - the formulas in *snowfall-mvc interface, Announcement timing*, which
       no run checks
   * - R24
     - The top's port constraints named the ingress outputs one by one, so
       new outputs would have gone unconstrained, and the top could not see a
       head's frame end or restart exit.
     - minor
     - The head gains ``frame_announce`` and ``commit_open`` and is hardened
       again. The port constraints of both levels and the head's pin plan take
       the new ports.
     - the port constraints of both levels, and the early sign-off of both
       levels in CI with its check for unconstrained endpoints: on commit
       81f6f28 both passed (head sdc 32 of 32 items, top 4 checks), after the
       head's sign-off configuration gave the two new outputs the core-side
       budget
   * - R25
     - The frame end could be taken before a ring was written up to its
       release position. A ring's lagging bit compared the write position
       with the release, which an outstanding read holds back, so a late
       last read let the frame end pass with clipped words unsent. The next
       mark landed behind the release position and the watchdog restarted
       the head, with two frames lost.
     - serious
     - The frame end does not wait for words that the head never reads. At
       the frame end each in-step ring whose release target leads its write
       position has its release position set to the write position, and the
       release positions hold until the alignment pass. The lagging bit
       compares the write position with the release target, which no
       outstanding read holds back. The announcement timing then holds
       however many words lie past ``h_active``.
     - ``clipped_frame_end`` in the ``commit`` run, on the bench's short
       raster (a window 2,048 pixels wide on a 256-pixel screen, on ring 9
       of head 0, its last read late behind a burst to ring 8 of head 1 at
       16 offsets), with no restart, every announcement on time and clean
       video. ``clipped_lead``, ``clipped_overrun``,
       ``clipped_overrun_small`` and ``clipped_drop_beat`` in the
       ``faults`` run check the announcement
       lead on every frame and that no restart comes, with up to 8,192
       words past ``h_active``. Each of these four fails with the frame end's
       wait for those words put back (``make bench-confirm``; record
       *Release 1.2*).
   * - R26
     - A restart kept each ring's release position. After a dropped beat or
       a short frame on a ring with clipped words, or a video reset with
       clipped words unsent, the next mark landed behind it and was taken as
       stale, and a second watchdog restart followed (about four disturbed
       frames).
     - minor
     - When a restart begins, each ring's release position is set to its
       write position and the ring goes out of step; the positions then hold
       for the rest of the restart, so a stopped head still holds back the
       scaler array. In the head alone.
     - bench cases in the ``faults`` run: a lost mark on a ring with
       clipped words (``clipped_drop_mark``), with exactly one restart, and
       a video reset with clipped words unsent (``clipped_video_reset``),
       each with the picture clean within two frames (record *Release
       1.1* for their runs on release 1.0's RTL)
   * - R27
     - The integration notes asked for scan_clk held low in every mode but
       shift, while a capture cycle has ``test_mode`` high and takes its
       edge from scan_clk alone, so a chip that followed them gave no
       capture edge.
     - minor
     - scan_clk is held low in the functional modes and pulsed for capture
       with ``test_mode`` at 1 and ``scan_en`` at 0.
     - the integration notes, *Clocks* and *Test*; text only, and no run
       checks a capture cycle
   * - R28
     - A watchdog restart was invisible to the host, so a faulty link from
       the scaler array could not be told from a good one.
     - minor
     - ``HEAD_STATUS`` bit 3, set by each watchdog restart and cleared by
       writing 1, read through the head's register path, so no port
       changes.
     - bench checks in the ``faults`` run: each fault case that restarts the
       head sets the bit, a ``raster_enable`` toggle, a video reset and a
       dropped beat on a ring with clipped words do not, a write of 1 clears
       it, and a watchdog restart in the cycle of the clear wins
