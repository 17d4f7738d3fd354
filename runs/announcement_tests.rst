Frame announcement runs
=======================

These runs cover the frame announcement to the scaler array (review cases
R15 and R20 to R22). Run A1 puts them on the frozen RTL of commit 7a57ac9,
with the scaler model as it was before the change, so that each run shows
what it catches there.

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
