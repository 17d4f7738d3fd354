Frame announcement runs
=======================

These runs cover the frame announcement to the scaler array (review cases
R15 and R20 to R22). Run A1 puts them on the frozen RTL of commit 7a57ac9,
with the scaler model as it was before the change, so that each run shows
what it catches there. Run A2 puts the testbench, moved to the announcement
ports, on the merged RTL of commit 088dc6f.

Runs on the frozen RTL
----------------------

Five runs were added to the testbench. Each uses head 0 alone on a
256 x 8 raster (about 12 us a frame) with a full-screen window on ring 1 and
a small window on ring 0. The small window needs 64 words a frame, so the
scaler model keeps close to two frames of it in the ring.

``commit_resize`` writes a commit at active line 1 or 2 that moves window 1
from column 16 to 120 and from line 2 to 1 and resizes it from 64 x 4 to
96 x 6. The scaler model takes the new layout at the next frame it begins on
ring 0, which is the best it can do without being told the frame. The head
takes the commit at line 0 of the next frame, while the scaler had already
begun the frame after that with the old layout:

.. code-block:: text

   29595.000 ns: head 0 window 1 resized and moved for frame 3, scaler switches at its next frame
   29839.500 ns: scaler: ring 0 switched layout at its frame 5
   ERROR: 41804.672 ns: head 0: frame 3 line 1 column 184: expected 3a99dcec got 36671469 (window 1, ring 0)

The head then reads 24 words a line from a ring that holds lines of 16, and
every later frame of window 1 is wrong (1,088 errors in 62 us). This is case
R15.

``drop_mark``, ``drop_beat`` and ``short_frame`` ask the scaler model for one
fault on ring 0 in the second half of a frame: the next frame's first beat
without its mark, one beat of a line left out, or a frame cut before its last
line. The monitor is disarmed from the fault, rearmed two frame periods
later, and then checks two frames. A lost beat or line shifts every later
line of the ring by the lost words, because the frozen head aligns a ring to
its mark only after a restart. A lost mark does nothing on the frozen RTL,
since a running head never reads the marks.

``old_mark`` restarts head 0 three times at active line 3 while ring 0 holds
the marks of frames not yet shown (window 1 covers lines 6 and 7 only): a
switch to HD and back, a ``raster_enable`` toggle, and ``video_rst_n``. With
the scaler model of today every frame in the ring is complete, so the mark
that the head takes at its restart starts a whole frame and the first frame
after each restart is clean. The case fails only once the scaler array
abandons half-sent frames on an announcement, which these ports cannot
show.

.. list-table::
   :header-rows: 1

   * - run
     - result on the frozen RTL
     - first error
   * - commit_resize (R15)
     - FAIL
     - ``41804.672 ns: head 0: frame 3 line 1 column 184: expected 3a99dcec got 36671469 (window 1, ring 0)``
   * - drop_mark (R20)
     - PASS
     -
   * - drop_beat (R20)
     - FAIL
     - ``66612.728 ns: head 0: frame 0 line 2 column 16: expected 38b1ee53 got 2e59f8bd (window 1, ring 0)``
   * - short_frame (R20)
     - FAIL
     - ``66612.728 ns: head 0: frame 0 line 2 column 16: expected 38b1ee53 got 3e3000d2 (window 1, ring 0)``
   * - old_mark (R22)
     - PASS
     -

No run hung. A head that stops would end its run through the time limits of
the monitor waits, and the bench's own limit (``+limit_us=300`` on these
runs) ends any run that still has not finished. The five runs took 18.2 s,
and the nine runs from before passed unchanged with the extended scaler
model::

   BENCH_FOLDER=/var/cache/snowfall-mvc/tb-scratch tests/run_bench.sh commit_resize drop_mark drop_beat short_frame old_mark

What these runs do not check
----------------------------

The early and stale marks, the commit during the wait after a restart (R21)
and the announcements around each reset need the new ports and are left to
the runs on the new RTL.

The fourteen runs together took 54.4 s, of which the nine runs from before
took 36.0 s on the same machine.

Testbench on the announcement ports
-----------------------------------

The scaler model now waits for each ``ingress_frame_start`` pulse, abandons
the half-sent frames of that head's rings, and sends the announced layout
from its first line with ``tuser`` = ``{tag, 1}`` on each ring's first beat.
It takes the layout by its number from the reference model, which keeps
every committed layout under the count of commits that took effect. A run
can ask it to lose a mark, a beat or a frame's last line, to mark a frame
with the previous tag, or to send the next frame's mark before the
announcement.

A checker on the three new outputs fails a run when an announcement's tag
is not one more than the head's last (counted from 0 at each core reset),
when its layout number differs from the commits that the model has taken,
or when a field changes without its pulse. The video monitor checks every
pixel of a frame against the frame of the latest announcement before the
frame start, and fails a frame whose layout number is not the one that the
model expects or that follows other than one announcement since the frame
before. ``LAYOUT`` is read back at the end of every run and after the APB and
core resets, and STATUS bit 11 must be clear at the end unless the run
injected a bad mark.

Runs on the merged RTL
----------------------

Run A2 ran all seventeen runs with the command below. Sixteen passed and the
labels run failed. The announcement runs, before and after the change:

.. list-table::
   :header-rows: 1

   * - run
     - A1, frozen RTL
     - A2, merged RTL
     - simulated
     - wall time
   * - commit_resize (R15)
     - FAIL
     - PASS
     - 62 us
     - 2.3 s
   * - drop_mark (R20)
     - PASS
     - PASS, clean 1.3 frames after the fault
     - 75 us
     - 2.9 s
   * - drop_beat (R20)
     - FAIL
     - PASS, clean 1.2 frames after the fault
     - 75 us
     - 2.9 s
   * - short_frame (R20)
     - FAIL
     - PASS, clean 1.2 frames after the fault
     - 75 us
     - 3.2 s
   * - old_mark (R22)
     - PASS
     - PASS
     - 169 us
     - 6.2 s
   * - early_mark
     - not run
     - PASS
     - 51 us
     - 1.8 s
   * - stale_mark
     - not run
     - PASS, clean 1.3 frames after the fault
     - 76 us
     - 2.5 s
   * - restart_commit (R21)
     - not run
     - PASS
     - 84 us
     - 2.9 s

In the fault runs the monitor is rearmed at the head's first announcement
after the fault, and the first frame start after it must come within two
frame periods of the fault. Every fault restarted the head through its
watchdog, and the frame after the restart was clean. The early mark left
the picture correct throughout, since the head aligned to the mark that
followed the announcement. ``restart_commit`` saw the commit pending after
the announcement that ended the restart, the first frame in the old layout
and the next in the new one. The resets run sent a mark on ring 2 after the
core reset and before head 1's first announcement, and STATUS bit 11 stayed
clear.

The sustained runs stay under the bound:

.. code-block:: text

   workload     PASS    5.6 s  FIGURE line_cycles 3882
   throughput   PASS    2.2 s  FIGURE line_cycles 3879

The throughput figure was 3,862 on the frozen RTL. All seventeen runs took
64.5 s::

   BENCH_FOLDER=/var/cache/snowfall-mvc/tb-scratch tests/run_bench.sh

The labels run fails
~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   labels       FAIL    4.2 s  ERROR: 114645.000 ns: line figure with labels 5271 is over 4096 core cycles
   ERROR: 114645.000 ns: line figure with labels 5271 is over h_active + 40, so label columns held the pixel stream

The run takes its figure with ``fifo_bypass`` set, so the frames of all four
heads follow each other with no vertical blanking and all sixteen rings are
busy. A probe of the heads' figures (outside the testbench) showed one slow
line per head, line 0 of the frame announced at about 93.9 us, and no line
above 3,900 cycles otherwise:

.. code-block:: text

   93818.500 ns PROBE head 0 announce
   99229.500 ns PROBE head 0 figure 5242
   99317.500 ns PROBE head 1 figure 5271

The scaler array may send a frame only after its announcement, so each
ring is empty when line 0 begins, and with sixteen rings served in turn a
head's four rings fill at a quarter of the ingress rate. Line 0 then waits
for words on rings that are in step, which the line figure counts. Before
the change the scaler model had filled every ring ahead of the frame. The
labels themselves are not the cause: head 3, with shorter windows, reads
4,618. The run stays in the testbench as a listed miss. Either the figure
must leave out these waits in bypass, or the labels figure must be taken
without bypass, which needs a decision on the specification.

Line figures in bypass mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run A2 failed the labels run at 5,271 cycles on line 0, on the RTL of commit
088dc6f. *snowfall-mvc specification, Line figure* now settles the case.
With ``fifo_bypass`` set the frames follow each other with no blanking, so
line 0 measures the refill of the rings after the announcement, and the bound
of 4,096 applies to lines 1 and later. *Known limitations* lists the refill
with its figure.

In run A3 the labels and throughput runs take their figures in the same way.
About 1 us after each announcement of a head, the testbench reads
``LINE_CYCLES_MAX`` (lines 1 and later of the frame before) and clears it.
The first value that it then reads back is line 0's. It is compared with
``LINE_CYCLES``, printed, and cleared before line 1 can end. Two frames of
every head are measured. The largest figure of lines 1 and later is judged
as before and printed as ``FIGURE line_cycles`` or ``FIGURE
label_line_cycles``. Line 0's largest figure is printed as ``FIGURE
line0_cycles`` or ``FIGURE label_line0_cycles`` and is not judged. A run
also fails when its reads leave the window that keeps line 0 apart, that is
when a figure comes back sooner than ``h_active`` cycles after the
announcement, or the clear comes later than 0.8 of a line after line 0's
figure.

.. list-table::
   :header-rows: 1

   * - run
     - A2, every line
     - A3, lines 1 and later
     - A3, line 0
   * - throughput
     - PASS, 3,879
     - PASS, 3,887
     - 3,860
   * - labels
     - FAIL, 5,271
     - FAIL, 3,891
     - 5,338

From the labels run:

.. code-block:: text

    99625.000 ns: head 1 line 0 LINE_CYCLES 5271
   111665.000 ns: head 3 lines 1 and later LINE_CYCLES_MAX 3891
   116525.000 ns: head 0 line 0 LINE_CYCLES 5338
   127565.000 ns: head 3 lines 1 and later LINE_CYCLES_MAX 3865
   FIGURE label_line_cycles 3891
   FIGURE label_line0_cycles 5338
   ERROR: 129065.000 ns: line figure with labels 3891 is over h_active + 40, so label columns held the pixel stream

Lines 1 and later stay under 4,096, but head 3 reads 3,891 in the first
measured frame, over ``h_active + 40`` (3,880), the margin by which the run
tells that label columns held the pixel stream. The labels are not the
cause. Head 3 reads 3,865 in the next frame with the same labels, and the
throughput run, which has no labels, reads 3,887 on head 3. In bypass mode
the heads' frames drift apart, so lines 1 to 3 of one head can fall in
another head's refill through the one ingress. The labels run stays in the
testbench as a listed miss.

A run of five frames outside the repository shows that the drift can also
break the bound itself. Head 3 read 4,110 on lines 1 and later in its fifth
frame, while heads 0 to 2 stayed at or below 3,865. The bound of 4,096 for
lines 1 and later in bypass mode therefore holds only while the heads' frames
stay in phase, which needs a decision on the specification (for example,
taking the labels figure without bypass).

The new checks were run once against a copy of the RTL in which a write no
longer clears ``LINE_CYCLES_MAX``. Both runs failed at the first line 0:

.. code-block:: text

   throughput  ERROR: 42035.000 ns: head 0: LINE_CYCLES 3859 after line 0, LINE_CYCLES_MAX 3862
   labels      ERROR: 95245.000 ns: bench: head 0: a figure 1246 ns after the announcement is not line 0's

All seventeen runs took 60.7 s, and sixteen passed::

   BENCH_FOLDER=/var/cache/snowfall-mvc/t2-bench tests/run_bench.sh

The labels run in normal running
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The labels run failed in bypass mode in both runs. In run A2 line 0 read
5,271 cycles, and in run A3 line 0 read 5,338 while lines 1 and later read
3,891, over the label margin of ``h_active + 40`` (3,880). A run of five
frames read up to 4,110 on lines 1 and later. *snowfall-mvc specification,
Line figure* now settles the case: the labelled-mosaic figure is taken in
normal running, and the bypass refill is listed under *Known limitations*.

In run A4 the labels run keeps ``fifo_bypass`` clear, with the FIFO's flow
control and the blanking of the short raster. Every pixel is checked
throughout. ``LINE_CYCLES_MAX`` of every head is cleared after the first
frame and read after two more, so it covers every line of two frames, line 0
included. The figure stays under 4,096 but is still over the label margin:

.. code-block:: text

   170165.000 ns: head 0 LINE_CYCLES_MAX 3882
   170225.000 ns: head 1 LINE_CYCLES_MAX 3884
   170285.000 ns: head 2 LINE_CYCLES_MAX 3901
   170345.000 ns: head 3 LINE_CYCLES_MAX 3882
   FIGURE label_line_cycles 3901
   ERROR: 170345.000 ns: line figure with labels 3901 is over h_active + 40, so label columns held the pixel stream

The labels are not the cause. A copy of the run outside the repository with
``label_en`` clear in every window read 3,952 on head 2 and 3,882 to 3,896 on
the others. The sustained workload, with no labels and one ring per head,
reads 3,882 in normal running. In normal running the rings hold 512 of the
960 pixels that each mosaic column needs per line, so the four heads still
share the ingress within a line, and the margin of 40 cycles, set when the
scaler model filled every ring ahead of the frame, no longer covers that
contention. The run stays in the testbench as a listed miss, and the mutant
check cannot draw a mutant while it fails.

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - figure
     - result
   * - A2
     - bypass, every line
     - 5,271
     - FAIL, bound and margin
   * - A3
     - bypass, lines 1 and later (line 0 5,338)
     - 3,891
     - FAIL, margin
   * - A4
     - normal running, every line
     - 3,901
     - FAIL, margin
   * - A4 without labels (outside the repository)
     - normal running, every line
     - 3,952
     - FAIL, margin

Either the margin must be derived again for the contention of 16 rings in
normal running, or the labels figure must be compared with the same layout
without labels. Both change what the run judges and need a decision.

Announcement runs folded
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command allows twelve runs, and the bench had seventeen. The
eight announcement runs are now three, each of which brings head 0 up once
and runs its cases in turn. Each case prints ``case NAME`` as it begins, and
its failure messages start with its name.

.. list-table::
   :header-rows: 1

   * - run
     - cases, in order
     - review cases
   * - ``commit``
     - commit_resize (late scaler), restart_commit (``V_FRONT`` set to 3
       while the raster is stopped)
     - R15, R21
   * - ``faults``
     - drop_mark, drop_beat, short_frame, each waiting for the recovery and
       two clean frames before the next fault
     - R20
   * - ``marks``
     - old_mark (late scaler), early_mark, stale_mark
     - R22

The marks run keeps the layout of old_mark (window 1 on ring 0 at lines 6
and 7) for the early and stale marks, which before had window 1 at lines 2
to 5. Either way ring 0 has sent its whole frame when the bad mark is
asked for. The underflow flag, which only the stale mark may raise, is read
before the stale mark. A fault is awaited from the count that the scaler
model had applied when it was asked for. The head level's design file now
lists the same twelve runs, so the head's mutants meet the announcement
cases too.

.. code-block:: text

   commit       PASS    4.5 s
   faults       PASS    6.5 s
   marks        PASS   10.5 s
   all runs: 69.2 s, 1 failed

The eight runs took 25.9 s, and the three take 21.5 s. The bench is still
far over its 40 s. The nine runs from before take 47.7 s of the 69.2 s on
the same loaded machine, and registers (10.7 s), labels (7.5 s) and resets
(7.4 s) are the longest. No wait was cut, because every remaining wait
either checks frames or sets up the state that a case needs.

The folded runs were checked once against a copy of the RTL, outside the
repository, with three changes: no watchdog restart, ``STATUS`` bit 11 never
set, and commits open in the wait for the first frame start. Each case that
meets a change fails under its own name:

.. code-block:: text

   commit  ERROR: 67215.000 ns: restart_commit: commit of head 0 took effect at once after the announcement that ended its restart
   faults  ERROR: 60335.500 ns: head 0: no announcement within two frames of drop_mark
   marks   ERROR: 192925.000 ns: early_mark: STATUS 00000000 after the bad mark, expected bit 11
   marks   ERROR: 226981.500 ns: head 0: no announcement within two frames of stale_mark

A head that stops in one case leaves the later cases of its run without a
picture. With no watchdog restart, drop_beat and short_frame only failed
with ``scaler did not apply the fault within 50 us``, so such a failure
names the first case and no more.

The registers run changed
~~~~~~~~~~~~~~~~~~~~~~~~~

The registers run stalled ring 2 for 8 us from line 2, which pushed head 1's
frame end past the raster's next frame start. The merged RTL restarts the
head there, as the watchdog must, and the run failed with
``head 1: frame 5 begins after 0 announcements since the frame before, not
one``. Its stalls now start at active line 0 (and at the middle line of head
0's 20-line frame) and last 5.0 to 6.9 us, which still runs each ring and
FIFO empty (1,794, 869 and 1,794 zero words on heads 0 to 2). The run passes
and takes 10.3 s instead of 8.6 s.

The checks on spoiled RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

Each new check was run once against a copy of the merged RTL with one line
changed, outside the repository:

.. list-table::
   :header-rows: 1

   * - change to the RTL
     - run
     - first error
   * - tag steps by two
     - mosaic
     - ``announcement: head 0 announced tag 2 after tag 0``
   * - layout number one behind
     - mosaic
     - ``announcement: head 0 announced layout 0 after 1 commits took effect``
   * - second pulse of head 0 lost
     - mosaic
     - ``announcement: head 0: layout 01 tag 2 start 0 changed without an announcement``
   * - ``LAYOUT`` reads zero
     - registers, commit_resize
     - ``LAYOUT after a commit of the stopped head 3 at 0018 reads 00000000, expected 01000000``
   * - STATUS bit 11 never set
     - early_mark, stale_mark
     - ``STATUS 00000000 after an early mark, expected bit 11``
   * - marks judged before the first announcement
     - resets
     - ``STATUS after the core reset at 000c reads 00000800, expected 00000000``
   * - commits open in the wait for the first frame start
     - restart_commit
     - ``commit of head 0 took effect at once after the announcement that ended its restart``
   * - no watchdog restart
     - drop_mark, drop_beat, short_frame, stale_mark
     - ``head 0: no announcement within two frames of a lost mark``
   * - valid bits not cleared at an announcement
     - old_mark
     - ``head 0: frame 0 line 0 column 0: expected 2028529a got 00000000``
   * - every tag taken as the latest
     - stale_mark
     - ``STATUS 00000000 after the stale mark, expected bit 11``

With every tag taken as the latest, old_mark still passes, because the
valid bits that each announcement clears already keep the old marks out.

The labels run against its own layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run A4 failed the labels run with 3,901 cycles on head 2, over the margin
of ``h_active + 40`` (3,880), while heads 0, 1 and 3 read 3,882 to 3,884.
Since the scaler array sends a frame only after its announcement, the 16
rings of the mosaics share the one ingress within each line in normal
running. A line figure over ``h_active`` is then mostly ingress sharing,
which the same layout shows without labels (3,952 in run A4), so a fixed
margin over ``h_active`` can no longer tell a label hold from it.

In run A5 the labels run judges what the labels add. It takes the labelled
figure as before, over every line of two frames in normal running. It then
stops every head, clears ``label_en`` in every window's attribute word,
restarts the heads on the same windows, rings and raster, lets one frame
pass, and takes the unlabelled figure over two more frames. Every pixel is
checked in both halves. The run fails when either figure is over 4,096, or
when a head's labelled figure exceeds its own unlabelled figure by more than
``LABEL_MARGIN`` (40 cycles). Judging head by head also bounds the largest
figures, which the run prints. The figures below are from the bench of
commit 1d94d02, in which the labels run also hands every head the rings of
the head three places on (see *Mutants and coverage*). With the default
rings the unlabelled half read 3,896 and 3,945 on heads 1 and 2, and the
labelled half the same figures as here.

.. code-block:: text

   170345.000 ns: head 2 LINE_CYCLES_MAX 3901
   170405.000 ns: head 3 LINE_CYCLES_MAX 3882
   FIGURE label_line_cycles 3901
   ...
   319185.000 ns: head 2 LINE_CYCLES_MAX 3952
   319245.000 ns: head 3 LINE_CYCLES_MAX 3887
   FIGURE unlabelled_line_cycles 3952

.. list-table::
   :header-rows: 1

   * - head
     - with labels
     - without labels
     - difference
   * - 0
     - 3,882
     - 3,882
     - 0
   * - 1
     - 3,884
     - 3,893
     - -9
   * - 2
     - 3,901
     - 3,952
     - -51
   * - 3
     - 3,882
     - 3,887
     - -5

The margin stays at 40. No head is slower with its labels, and the spread
between the two halves comes from the ingress, not the labels. A copy of
the run that measured the unlabelled half from the first frame after the
restart read 3,957 on head 2, because line 0 of that frame meets the refill
after the restart, so the run waits one frame before it clears the figures.
The second half adds 150 us of simulated time (the run ends at 320 us
instead of 170 us) and about 5 s to the run.

The check was run against copies of the RTL, outside the repository, in
which the overlay requests fewer font rows ahead of the pixel stream. With
the row after the pixel stream's character not requested for one character
in four (characters 0, 4 and 8 of each label), or for one in eight
(characters 0 and 8), the labelled figure stays under 4,096 and the largest
figures differ by 40 cycles or less, but head 3 (the labelled columns)
fails on its own figure. These are the messages with the bench of commit
7fac588. With that of commit 1d94d02, one in eight fails in the same way
(3,949 against 3,887).

.. code-block:: text

   one in four   ERROR: 319185.000 ns: head 3: line figure with labels 3985 is over 3885 without labels + 40, so label columns held the pixel stream
   one in eight  ERROR: 319185.000 ns: head 3: line figure with labels 3949 is over 3885 without labels + 40, so label columns held the pixel stream

With no row requested ahead at all, head 3 read 4,391 and the run failed
on both the bound and the margin. With only the walk stream's request for
the first character of a run removed, head 3 read 3,912 and the run
passed, because the pixel stream's own request for the next character
still arrives in time.

What is still not checked
~~~~~~~~~~~~~~~~~~~~~~~~~

- A label hold that adds 40 cycles or less to a head's line passes the
  labels run. Without the walk stream's font request, head 3 read 27 cycles
  more than without labels.
- A commit that reaches the core side in the same cycle as a frame end. The
  runs write commits at active lines 1 and 2, and the testbench cannot aim
  at a single cycle from APB. A probe outside the testbench counted the
  commits of all seventeen runs of run A3. Of 56 commits that reached the
  core side, 48 met a restart's open window and none met the one-cycle
  window of a frame end. An assertion on that cycle has to look inside the
  design, which the sign-off command's rules for the bench forbid, so it is
  not in the testbench.
- The announcement delay and the delay from ``frame_announce`` to the port
  pulse are not measured, and nothing checks that the first beat of a ring
  arrives before the raster's frame start on tighter rasters than these
  (every raster here has one line of front porch or three).
- The video reset is one port for all four heads, so a head's own video
  reset with the others running is not run.
- The count of one announcement per frame is not judged with
  ``fifo_bypass`` set, since the core side then runs free of the raster.
- A beat that the scaler model had already presented when an announcement
  abandoned its frame is still sent, as AXI4-Stream requires, and is not
  steered at a mark.
- The netlist benches (mux switch and four-state) take the new ports but
  were not run, since they need the routed netlists of the new RTL. The
  four-state bench also judges ``ingress_frame_start`` for unknown values.
- The bench now takes 64.5 s for seventeen runs, against 36.0 s for the nine
  before, and each mutant of the sign-off runs pays that.
