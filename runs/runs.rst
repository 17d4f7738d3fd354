Runs
====

One row for each run that decided something. Slack is at the SS corner in
``uhd`` with ideal clocks and placement parasitics unless the record says
otherwise. Hold is not timed before the clock tree. Area is the standard-cell
area that the placer reports.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - none: the working tree before the head units were first committed
     - mvc_head
     - synthesis
     - -52 (ideal, before repair)
     - -858
     - not timed
     - n/a
     - n/a
     - 8,653 at 16
     - First synthesis and the head size
   * - S2
     - 78b5a7f
     - both
     - synthesis
     - head -45, top -49 (ideal, before repair)
     - head -1,277, top -4,844
     - not timed
     - n/a
     - n/a
     - head 7,120, top 18,784
     - First synthesis and the head size
   * - P1
     - 78b5a7f
     - mvc_head
     - detailed placement
     - 0 (+73 worst)
     - 0
     - not timed
     - 0.098 (placer density)
     - not routed
     - 8,444 (60%)
     - First placement of both levels
   * - P1
     - 78b5a7f
     - mvc_top
     - detailed placement
     - -90 (scan path into xbus_clk)
     - -104
     - not timed
     - 0.100 (placer density)
     - not routed
     - 78,347 with macros and heads
     - First placement of both levels
   * - R2
     - 93d0d56 (RTL of 39c391f)
     - mvc_head
     - routed, GDS and views
     - +43.8 (SS, extracted)
     - 0
     - +11.6 (FF, uhd and shift)
     - none
     - 0
     - 8,998 (64%)
     - Routing and the first full sign-off of both levels
   * - R2
     - 93d0d56 (RTL of 39c391f)
     - mvc_top
     - routed, GDS merged with the heads
     - +67.7 (SS, extracted)
     - 0
     - +3.2 (FF)
     - none
     - 0
     - 79,395 with macros and heads (66%)
     - Routing and the first full sign-off of both levels
   * - R3c
     - 931138a
     - mvc_top
     - routed, GDS merged with the heads
     - +36.6 (SS, extracted)
     - 0
     - -3.4 (FF, one pass-through input)
     - none over real capacity
     - 0
     - not kept: the folder was rebuilt before it was read
     - Second full pass
   * - R4
     - 36dea8a (RTL of 3bdc768)
     - mvc_head
     - routed, GDS and views; the layout of R3 unchanged (same DEF)
     - +26.2 (SS, extracted)
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 9,124 (65%)
     - Second full pass
   * - R4
     - 36dea8a (RTL of 3bdc768)
     - mvc_top
     - routed, ECO, GDS merged with the heads
     - +22.5 (SS, extracted)
     - 0
     - +14.1 (FF)
     - none over real capacity (365 gcell edges over the 25% reserve)
     - 0
     - 79,641 with macros and heads (66%)
     - Second full pass
   * - R5
     - 3a0528a (RTL of 3bdc768)
     - both
     - R4 rebuilt from a clean checkout by ``make signoff``: netlists, DEFs,
       GDS and views equal to R4's byte for byte
     - as R4
     - 0
     - as R4
     - as R4
     - 0
     - as R4
     - Full sign-off from a clean checkout
   * - R6
     - e716e55 (RTL of 088dc6f)
     - both
     - routed, ECO, GDS; the sign-off command's physical checks failed the
       head's slew on its scan enable tree
     - not kept (the build folder was lost)
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - Frame announcement: layouts and sign-off
   * - R7
     - e6fb2eb (RTL of 088dc6f)
     - mvc_head
     - the head of R6 from its clock trees on, with the held inputs repaired
       after the routing stage's timing repairs; routed, GDS and views
     - +27.5 (SS, extracted)
     - 0
     - +11.2 (FF)
     - none over real capacity (2 gcell edges over the reserve)
     - 0
     - 8,962 (64%)
     - Frame announcement: layouts and sign-off
   * - R7
     - e6fb2eb (RTL of 088dc6f)
     - mvc_top
     - routed, ECO, GDS merged with the heads
     - +37.4 (SS, extracted)
     - 0
     - +8.2 (FF)
     - none over real capacity (233 gcell edges over the reserve)
     - 0
     - 79,689 with macros and heads (66%)
     - Frame announcement: layouts and sign-off
   * - R8
     - 81f6f28 (RTL of 088dc6f)
     - both
     - R7 rebuilt from an empty build folder in a clean checkout (``make
       finish-top``, 18 min), for the sign-off run SO6
     - as R7 (head +27.5, top +37.4)
     - 0
     - as R7 (head +11.2, top +8.2)
     - as R7
     - 0
     - as R7
     - Frame announcement: layouts and sign-off
   * - R9
     - cdc20b3 (RTL of 088dc6f)
     - mvc_top
     - R8's top rebuilt from its clock tree on, the shared root padded to
       265 ps at the heads' pins; routed, ECO, GDS merged with the heads
     - +40.4 (SS, extracted)
     - 0
     - +10.8 (FF)
     - none over real capacity (280 gcell edges over the reserve)
     - 0
     - 79,678 with macros and heads (66%)
     - Frame announcement: layouts and sign-off
   * - E1
     - 9553a33 (release 1.1's patched RTL)
     - mvc_head
     - ECO of release 1.0's routed head (R9): edits from the patched
       netlist, new cells placed with the frozen ones locked, repair,
       incremental routing with three rounds for one short, finishing,
       views; the top's GDS merged with it; judged by SO10
     - +9.0 (SS, extracted, finishing stage)
     - 0
     - +10.3 (FF)
     - none (incremental)
     - 0
     - 8,987 (64%)
     - Release 1.1: ECO of the head
   * - E2
     - 5d6590f (release 1.1's patched RTL)
     - mvc_head
     - E1 with the leaf buffers of the nine clock leaves that routing moved
       taken to SLVT in place; judged by SO11. A clean checkout of 4a16de3
       rebuilt release 1.0's layouts and E1 from an empty build folder in
       50 min, every file equal to the development build's by SHA-256
     - +9.0 (SS, extracted, finishing stage)
     - 0
     - +8.1 (FF)
     - none (incremental)
     - 0
     - 8,987 (64%)
     - Release 1.1: ECO of the head
   * - E3
     - 9870897 (release 1.1's patched RTL)
     - mvc_head
     - E2 rebuilt with release 1.0's layouts on a replaced machine from an
       empty build folder by ``make eco`` (07:58 to 09:29); the same ECO
       counts as E2 (599 added, 271 removed, 9 resized, none moved, no
       routing violation); not compared with E2 by checksum; judged by no
       sign-off run
     - not read
     - not read
     - not read
     - none (incremental)
     - 0
     - not read
     - Release 1.1: ECO of the head
   * - E4
     - ab65aa1 (release 1.1's patched RTL)
     - mvc_head
     - E2 rebuilt with release 1.0's layouts on the next replaced machine
       from an empty build folder by ``make eco`` (15:12 to 15:27); the same
       ECO counts as E2 and E3, and ``make eco-picture`` wrote E2's
       committed picture byte for byte; judged by SO12 and, rebuilt again in
       a clean checkout, by SO13
     - +6.0 (SS, sign-off, SO12)
     - 0
     - +8.4 (FF, sign-off, SO12)
     - none (incremental)
     - 0
     - 8,987 (64%)
     - Release 1.1: ECO of the head
   * - R10
     - ba9b41f (release 1.2's RTL)
     - both
     - a new run of the whole flow from an empty build folder by ``make
       finish-top`` (7 min 48 s): both levels from synthesis to GDS; the
       head is release 1.2's; the top failed its clock target on bank 7's
       SRAM (31.5 ps from its registers, against 20) and was rebuilt from
       its clock tree as R11
     - head +27.8 (SS, sign-off, SO14); top +13.8 (SS, finishing stage)
     - 0
     - head +7.5 (FF, sign-off, SO14)
     - none over real capacity (head: 9 gcell edges over the reserve)
     - 0
     - head 9,064 (65%)
     - Release 1.2: frame end without the wait, by a new run
   * - R11
     - cd13d24 (release 1.2's RTL)
     - mvc_top
     - R10's top rebuilt from its clock tree with each SRAM clock buffer
       judged again at its legal site (4 min 57 s); routed, ECO, GDS merged
       with R10's heads; every SRAM clock pin within 20 ps of its registers
     - +68.2 (SS, sign-off, SO14)
     - 0
     - +12.0 (FF, sign-off, SO14)
     - none over real capacity (351 gcell edges over the reserve)
     - 0
     - 80,108 with macros and heads (66%)
     - Release 1.2: frame end without the wait, by a new run
