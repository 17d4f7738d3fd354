Mutants and coverage
====================

The sign-off command drew mutants and measured coverage on the RTL with the
bench, at both levels. The first draw left survivors at both levels, and the
bench was sharpened against each; the design was not changed to remove any.
The final runs used the bench of commit c00aa2e less its last resets case.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - first run
     - final run
   * - mvc_top
     - mutants, all modules
     - 22 of 30 (fail)
     - 27 of 30
   * - mvc_top
     - mutants, control logic
     - 12 of 20 (fail)
     - 16 of 20
   * - mvc_top
     - lines, branches
     - 99.46%, 98.26%
     - 99.67%, 98.91%
   * - mvc_head
     - mutants, all modules
     - 21 of 30 (fail)
     - 26 of 30
   * - mvc_head
     - mutants, control logic
     - 17 of 20
     - 18 of 20
   * - mvc_head
     - lines, branches
     - 99.35%, 98.69%
     - 99.61%, 99.18%

One survivor review found a fault in the RTL. After a core reset every
ring's start-of-frame position reads 0, which is also a real position, so a
head that restarted while the scaler array was in mid-frame on a ring longer
than 128 words locked the ring to position 0. With a 640-pixel window on
ring 0 the resets run showed 5,056 pixel errors. Commit 3bdc768 fixes it,
and the resets run keeps the case.

Survivors left, and why no test catches them:

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - reason
   * - top 19
     - label arbiter pointer bit
     - every requesting head is still served; only the order changes, and no
       port shows it
   * - top 22
     - test_mode into a head's HD test mux
     - in shift mode vclk_hd is held low, so the mux output is unchanged
   * - top 23
     - HD leg reset synchroniser's first stage not reset
     - the leg releases one vclk_hd edge early while it is off
   * - top 96
     - a frame-start pulse seen as a level
     - shows only when the toggle is 1 at a restart, which no run reaches on
       that head
   * - top 98
     - restart handshake step skipped
     - the drain still waits for reads, and the APB-paced causes outlast them
   * - top 100
     - walker hit flag frozen
     - its random start value 1 only adds font prefetches
   * - top 107, head 21
     - ring base reset
     - every ring's base is loaded by the resynchronisation before use
   * - head 6
     - border against level bar
     - a border row always wins over the bar
   * - head 17
     - test-mode only
     - the RTL has no scan chains
   * - head 23
     - an earlier release
     - it would have to pass a read still queued in the crossbar when the
       scaler rewrites the word
   * - head 92
     - release state during a stall
     - shifts a release by a few cycles only
   * - head 109
     - label character word select
     - word 2 is written last, so the stored character ends up right

Four branch arms are unreachable but are not excluded, because an exclusion
matches the whole line and would also drop the covered arm: a flush arm in
the fetch unit, a restart arm in the line sequencer, an APB arm that APB4's
phases never reach, and an arbiter arm that needs APB waiting without its
grant while no head is granted. One exclusion stands in the top's
configuration, with its reason.

Run on the announcement RTL
---------------------------

The mutant check was run again on the RTL of commit 088dc6f. With no mutant
on, every run of the bench must pass, and the labels run fails on its label
margin (see *Frame announcement runs, Line figures in bypass mode*), so the
check stopped with an error at both levels before it drew a mutant. The
figures below come from a run outside the repository with the labels run
left out of both run lists and the bench of commit dced543. The head level
is judged with the nine runs that its design file lists, which do not yet
include the eight announcement runs, so eight runs were used there and
sixteen at the top.

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all modules
     - mutants, control logic
   * - mvc_head
     - 22 of 30 (fail, 26 needed)
     - 15 of 20
   * - mvc_top
     - 24 of 30 (fail, 26 needed), one more proved equivalent
     - 16 of 20, one more proved equivalent

The labels run was then run alone against each head survivor, with the
bench that the check had built. It shows pixel errors on survivors 0, 4,
24 and 102 and a line figure of 4,590 on survivor 100, and 3,957 instead of
3,891 on survivor 105. These six are therefore left to a labels run that
passes, which needs the decision on the bypass figure.

Survivors at the head level:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - fate
   * - head 0
     - ``owner[j] && !on_ring[i]`` stuck at 0 in the release scanner
     - shown by the labels run (``head 3: frame 0 line 1 column 3692``)
   * - head 4, 102, 109
     - label character store's write select (``char_write`` term inverted,
       ``char_slot`` term stuck at 0, ``char_word`` term stuck at 1)
     - 4 and 102 shown by the labels run. 109 as before: word 2 is written
       last, so the stored character ends up right.
   * - head 6
     - border against level bar
     - as before, a border row always wins over the bar
   * - head 17
     - test-mode only
     - as before, the RTL has no scan chains
   * - head 20
     - bit 2 of ring 4's write position stuck at 1 in the fetch unit
     - not explained. A copy of the RTL with the same change passes the
       workload, mosaic, resets and registers runs, although the registers
       run drains ring 4 six times, and needs a closer look.
   * - head 21
     - ring base reset
     - as before, every ring's base is loaded by the alignment before use
   * - head 23
     - bit 2 of the oldest unreturned read's position stuck at 1, so the
       release can pass that read by up to four words
     - killed by the late scaler of commit 13fd921 (cases commit_resize and
       old_mark of the commit and marks runs, and the resets run)
   * - head 24, 100, 105
     - overlay's label walk and font hint
     - shown by the labels run (24 with pixel errors, 100 and 105 by the
       figure)
   * - head 92
     - ``stay5`` loaded during a stall
     - no legal input shows it, see below

Survivors at the top level:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - fate
   * - top 5, 15
     - head 1's label character store write select, and its font row
       reuse
     - shown by the labels run (5 with pixel errors, 15 with a figure of
       4,323)
   * - top 9, 90
     - head 1's label bank on the walk stream, head 2's label test on the
       walk stream
     - only the labels run's figure moves (3,909 and 3,907 against 3,891),
       so no run is known to kill them
   * - top 19
     - label arbiter pointer bit
     - as before, every requesting head is still served and only the order
       changes
   * - top 22
     - test_mode into a head's HD test mux
     - as before, vclk_hd is held low in shift mode
   * - top 23
     - HD leg reset synchroniser's first stage not reset
     - as before, the leg releases one vclk_hd edge early while it is off
   * - top 100
     - walker hit flag frozen
     - as before, its random start value 1 only adds font prefetches
   * - top 102
     - the term that sets a ring's mark valid bit for a head, stuck at 0
     - not explained yet. Only the owning head's bit is read, so the term
       matters only for the ring and head that the mutant hits, which was
       not traced.
   * - top 110
     - ring base reset (107 before)
     - as before, every ring's base is loaded by the alignment before use

Former survivors
~~~~~~~~~~~~~~~~

Top 96 (a frame-start pulse seen as a level) is caught by the mosaic run
(``head 3: frame 0 line 0 clock 4: de hs vs 000, expected 001``). The head's
watchdog now looks at the frame start in every cycle of its run, so a level
restarts the head in the cycle after it begins a frame.

Top 98 (``restart_state[1]`` stuck at 1) skips the hold and the release
steps of the restart. A cause that APB holds still restarts the raster, but
the watchdog's cause lasts one cycle, so a watchdog restart neither drains
the core side nor holds the video side. The drop_mark case (faults run) catches it in the
sign-off run (``head 0: frame 0 line 0 column 0: expected 105805fe got
00000000``). Commit 4ea7444 adds a direct check to the fault runs: the
frame start must follow the restart exit within ``v_front + 1`` lines. With
the change made by hand, the cases drop_mark, drop_beat, short_frame and stale_mark (faults and marks runs)
failed (``head 0: frame start 11985 ns after the restart exit, over v_front
+ 1 lines, so the raster did not restart``), and the unchanged RTL passes.

Head 23 releases up to four words past the oldest read that has not
returned. The scaler model kept to ``ingress_ring_ready`` with a single
cycle of delay, so it never filled a ring past 121 words and the early
release never let a word be rewritten. The ingress rule lets a scaler send
until the fifth cycle after the bit falls, and commit 13fd921 adds a scaler
that does so in three runs. A full ring then holds words right up to the
release, the head's own writes keep its reads waiting in the bank, and the
early release lets the ingress rewrite the word before its read is served.
With the change made by hand, the cases commit_resize and old_mark and the resets run failed
(``head 0: frame 1 line 0 column 0: expected 00ea934d got 3f146bf4``), and
without the late scaler they passed. Commit 062f3bf fails a run whose
scaler sends later than the rule allows, which a scaler eight cycles late
showed (``scaler: beat for ring 1 taken 6 cycles after its ready fell``).

Head 92 loads ``stay5`` while the issue stage stalls, so the column in
stage 5 carries the next column's ``stay`` bits. These differ only when the
next column is the last column of a window, and then the release moves to
the end of the window line one column early. The word that is released
early is the one that holds that last column. If its read has been issued,
the release still holds at it until it returns. If it has not, the release
lies one word past it. The ready bit falls while at least 7 words are
free, and at most 6 beats follow it under the ingress rule, so the ring
holds at most 127 words past the release, and the last word written lies
one address short of the released word. The word is therefore read as it was
written, and no port shows the change while the scaler array keeps to the
ingress rule. The late scaler, which sends the most that the rule allows,
did not show it either in any of eight runs.

What this run leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~

- The figures above were taken with the bench of commit dced543. The checks
  of commits 4ea7444, 13fd921 and 062f3bf were shown against mutants made
  by hand, and the check has not been run again with them.
- Coverage was not measured, because the coverage check also needs every
  run to pass.
- The top's bench has sixteen runs (seventeen with labels), and the sign-off
  design check allows twelve.
- Survivors top 102 and head 20 are not explained.

Run on the twelve-run bench
---------------------------

Both levels were run with the bench of commit d4d9b77, which lists the same
twelve runs at both levels, on the RTL of commit 088dc6f::

   signoff run signoff/mvc_top.toml --only lock,design,bench,mutants,coverage -j 4 --out /var/cache/snowfall-mvc/t3-top
   signoff run signoff/mvc_head.toml --only lock,design,bench,mutants,coverage -j 4 --out /var/cache/snowfall-mvc/t3-head

The design check now passes at both levels. The labels run still fails on
its label margin in normal running (see *Frame announcement runs, The labels
run in normal running*), so the coverage and mutant checks stopped before
they measured anything:

.. code-block:: text

   mvc_head
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 72 s
   ERROR coverage     1 of 2 items passed, 170 s
   FAIL  bench        17 of 18 items passed, 239 s
   ERROR mutants      0 of 1 items passed, 308 s
           error run: with no mutant on, run test=labels of mvc_tb does not pass on the RTL as Yosys reads it
   mvc_top
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 107 s
   ERROR coverage     1 of 2 items passed, 132 s
   FAIL  bench        19 of 20 items passed, 198 s
   ERROR mutants      0 of 1 items passed, 512 s
           error run: with no mutant on, run test=labels of mvc_tb does not pass on the RTL as Yosys reads it

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all and control
     - lines, branches
     - bench time
   * - mvc_head
     - not drawn
     - not measured
     - 63 s
   * - mvc_top
     - not drawn
     - not measured
     - 68 s

No survivor was drawn, so none was answered. Head 20 and top 102 are still
unexplained, and the six survivors that only the labels run showed (head 0,
4, 24, 100, 102 and 105) and top 5 and 15 wait for a labels run that passes.
The bench takes 63 to 68 s against the 40 s that the sign-off command asks
for, and each mutant repeats it.

Run on the bench of commit 1d94d02
----------------------------------

The labels run now compares each head's labelled figure with its own figure
for the same layout without labels (see *Frame announcement runs, The
labels run against its own layout*), and every run passes with no mutant
on. Both levels were run side by side on the bench of commit 1d94d02 and
the RTL of commit 088dc6f::

   signoff run signoff/mvc_top.toml --only lock,design,bench,mutants,coverage -j 4 --out /var/cache/snowfall-mvc/t4-top
   signoff run signoff/mvc_head.toml --only lock,design,bench,mutants,coverage -j 4 --out /var/cache/snowfall-mvc/t4-head

.. code-block:: text

   mvc_top
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  coverage     4 of 4 items passed, 180 s
   PASS  bench        20 of 20 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 1744 s
   mvc_head
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  bench        18 of 18 items passed, 203 s
   PASS  mutants      2 of 2 items passed, 1264 s

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all modules
     - mutants, control logic
     - lines, branches
     - bench time
   * - mvc_top
     - 26 of 30, one more proved equivalent
     - 18 of 20, one more proved equivalent
     - 99.52%, 98.75%
     - 66 s
   * - mvc_head
     - 27 of 30
     - 17 of 20
     - 99.50%, 99.06%
     - 69 s

Two bench changes came from the survivors of the first run on this bench,
which stopped after about half of each draw and was started again on commit
1d94d02.

Head 20 (bit 2 of ring 4's write position stuck at 1) showed that every
stall of the registers run left the ring empty at one write position. The
head frees ring words in bursts, so the scaler array stops at the same
point of the frame when each stall starts at a line start. Head 2 ran ring
4 empty at positions 149, 661, 1173 and so on, 149 modulo 512 every time,
and bit 2 of 149 is already 1. Each stall now starts 40 ns later than the
one before, and the ring runs empty at 149, 661, 1181, 1697, 2216 and 2734.
A copy of the RTL with the change by hand then failed the registers run
(``head 2: frame 11 line 2 column 132: expected 1041504a got 053b28c1``),
and so did the check.

Top 102 (a ring's mark valid bit never set by a recorded mark) matters only
for the head that owns the ring. The ingress keeps a valid bit for each
pair of ring and head, and with the default ``RING_ALLOC`` the runs used 17
of the 64 pairs. The mosaic, layout and labels runs now give each head the
default rings of the head one, two and three places on, which brings the
bench to 60 of the 64 pairs (head 1 with ring 11, and head 3 with rings 2,
3, 10 and 11, are still unused). The labels run caught it (``head 1: frame 0
line 0 column 2880: expected 3c5ed334 got 00000000 (window 3, ring 9)``).
The layout run with turned rings also caught top 110 (ring base reset),
which the earlier record argued could not be seen.

Survivors of this run:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - fate
   * - head 6
     - ``!derived_border_row`` stuck at 1 in the level bar
     - as before, a border row always wins over the bar
   * - head 17, top 22
     - test-mode muxes
     - as before, the RTL has no scan chains, and ``vclk_hd`` is held low in
       shift mode
   * - head 21
     - ring base reset
     - as before, every ring's base is loaded by the alignment before use
   * - head 92
     - ``stay5`` loaded during a stall
     - as before, no input that keeps to the ingress rule shows it
   * - head 109
     - label character word select
     - as before, word 2 is written last, so the stored character ends up
       right
   * - top 19
     - label arbiter pointer bit
     - as before, only the order of service changes
   * - top 23
     - HD leg reset synchroniser's first stage not reset
     - as before, the leg releases one ``vclk_hd`` edge early while it is off
   * - top 100
     - walker hit flag frozen
     - as before, it only adds font prefetches
   * - top 9, top 90, head 105
     - head 1's label bank on the walk stream inverted, head 2's label test
       on the walk stream stuck, the walk stream's font hint never raised
     - the picture is unchanged and only the labelled line figures rise.
       Repeated alone, the labels run reads 3,899 on head 1 (top 9, 3,884
       without the mutant), 3,911 on head 2 (top 90, 3,901) and 3,912 on
       head 3 (head 105, 3,882), against 3,893, 3,952 and 3,887 without
       labels. Each stays within the label margin of 40 cycles, so no run
       kills them.

Top 20 (a queue tag read index in the crossbar) and top 93 (a scan-run
condition in head 3) were proved equivalent and replaced. Top 6 and 104
(APB decode changes) hung the layout run, which counts as caught.

What this run leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~

- Three survivors (top 9, top 90 and head 105) cost 10 to 30 cycles of a
  labelled line and are below the label margin. A labels run that shows
  them needs a tighter margin than the ingress spread between its two
  halves (up to 51 cycles on head 2) allows.
- Four pairs of ring and owning head are still unused (head 1 with ring 11,
  head 3 with rings 2, 3, 10 and 11).
- The runs take 66 s at the top and 69 s at the head, against the 40 s
  that the sign-off command asks for. The labels run's second half adds
  about 150 us of simulated time.
