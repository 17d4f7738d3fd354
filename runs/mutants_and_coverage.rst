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

Thirteen mutants survived the final runs: top 19, 22, 23, 96, 98, 100 and
107, and head 6, 17, 21, 23, 92 and 109. Top 96 and 98 and head 23 were
caught later (see *Former survivors*), and so was top 107 (ring base reset),
drawn later as top 110 (see *Run on the bench of commit 1d94d02*).
*Survivors of release 1.0's draw* gives the fate of the others.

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

At the head level, the labels run showed survivors 0, 4, 24, 100, 102 and
105 (head 0 with ``head 3: frame 0 line 1 column 3692``, head 24 with pixel
errors, and heads 100 and 105 by the figure), and the late scaler of commit
13fd921 killed head 23 (see *Former survivors*). Head 6, 17, 21 and 109
kept their earlier arguments, and head 92 got the one in *Former
survivors*. Head 20 (bit 2 of ring 4's write position
stuck at 1 in the fetch unit) was not explained: a copy of the RTL with the
same change passed the workload, mosaic, resets and registers runs,
although the registers run drains ring 4 six times.

At the top level, the labels run showed top 5 (head 1's label character
store write select) with pixel errors and top 15 (head 1's font row reuse)
with a figure of 4,323. Top 9 and 90 (head 1's label bank and head 2's label
test on the walk stream) moved only the labels run's figure (3,909 and 3,907
against 3,891). Top 19, 22, 23, 100 and 110 kept their earlier arguments,
and top 102 (the term that sets a ring's mark valid bit for a head, stuck at
0) was not explained.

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

Twelve mutants survived this run: head 6, 17, 21, 92, 105 and 109, and top
9, 19, 22, 23, 90 and 100. Release 1.0's sign-off run SO9 left the same
survivors. Top 9, top 90 and head 105 left the
picture unchanged and only raised the labelled line figures. Repeated alone,
the labels run read 3,899 on head 1 (top 9, 3,884 without the mutant), 3,911
on head 2 (top 90, 3,901) and 3,912 on head 3 (head 105, 3,882), against
3,893, 3,952 and 3,887 without labels, all within the label margin of 40
cycles. *Survivors of release 1.0's draw* answers each survivor.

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

Run with the follow-up cases
----------------------------

Five cases were folded into existing runs, so both levels still list the
same twelve runs, and every run passes on release 1.0's RTL (commit
0f890fd) at both levels. Both levels were then run side by side on that RTL
with this bench::

   signoff run signoff/mvc_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/so-top-mutants
   signoff run signoff/mvc_head.toml --only lock,design,bench,mutants,coverage -j 4 --out build/so-head-mutants

.. code-block:: text

   mvc_top
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        20 of 20 items passed, 259 s
           note: the runs took 74 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     4 of 4 items passed, 268 s
   PASS  mutants      2 of 2 items passed, 1917 s
   mvc_head
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        18 of 18 items passed, 302 s
           note: the runs took 72 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 1561 s

The RTL is unchanged, so the draw is the release's and the mutant numbers
below are those of SO9.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - SO9 (release 1.0)
     - this run
   * - mvc_top
     - mutants, all modules
     - 26 of 30, one more proved equivalent
     - 28 of 30, one more proved equivalent
   * - mvc_top
     - mutants, control logic
     - 18 of 20, one more proved equivalent
     - 19 of 20, one more proved equivalent
   * - mvc_top
     - lines, branches
     - 99.52%, 98.75%
     - 99.52%, 98.85%
   * - mvc_head
     - mutants, all modules
     - 27 of 30
     - 28 of 30
   * - mvc_head
     - mutants, control logic
     - 17 of 20
     - 18 of 20
   * - mvc_head
     - lines, branches
     - 99.50%, 99.06%
     - 99.50%, 99.06%

The top's new branch is the APB side's wait for the previous handshake to
close (``mvc_apb_hub_apb``, state ``S_ACK_LOW``), which the slow core root
of test mode reaches. Other jobs shared the machine during these runs (load
average above 20), so their bench times of 74 s and 72 s cannot be set
against SO9's 71 s and 57 s. The new cases add 71 us of simulated time to
the release's 1,698 us. With each run of the release's bench followed by the
same run of this bench, on a quieter machine, the twelve runs took 47.0 s and
49.2 s of CPU time, and 61.1 s and 62.7 s in a second pass.

New cases
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case (run)
     - what it checks
   * - labels_ahead (labels)
     - line 1 of a 1024-pixel raster with five labelled windows, whose rings
       hold the whole line before it starts, against the same line without
       labels, within 4 cycles
   * - test_mode_roots (modes)
     - with every functional clock held high at the pins, register accesses,
       a settled video mux in HD and in UHD on every head, and raster lines
       of exactly 8 scan_clk cycles in UHD and 16 in HD
   * - commit_race (commit)
     - a COMMIT that reaches the core side in the cycle of the frame end's
       ``commit_open``, and the commit one core cycle earlier
   * - turned rings (layout)
     - head 3 running on rings 2, 3, 10 and 11
   * - fourth window (modes)
     - every head on its ring 2h + 9, so head 1 on ring 11

In the labels run each head's rings are in step and each carries 64 words
of a line, while a ring holds 120, so line 1 of the first frame never waits
on the scaler array and its figure depends on the head alone. Line 0 is
left out, because the core side starts it at the announcement while the
scaler array is still filling every ring. On release 1.0's RTL line 1 takes
1,034 cycles on every head with and without labels. Top 9, top 90 and head
105 raise it to 1,051 or 1,052 (``head 1: labels_ahead: line figure with
labels 1052 is over 1034 without labels + 4``).

The modes run starts in test mode, then leaves it under reset and goes on
as before. Head 17 stops every raster (``head 0: 0 hsync pulses within 2 us
of raster_enable in test mode, HD``). Top 22 passes the held vclk_hd through
head 3's HD test mux, so the HD leg never clocks and its mux never settles
(``head 3: HEAD_STATUS.switching still set 3000 ns after a switch to HD in
test mode``). With the functional clocks held low, as in shift mode, the
mux would hide top 22.

The commit run ends with head 0 on a 128-pixel raster whose frame of
2,909.1 ns moves 0.91 ns a frame earlier against the APB clock. Each frame
one COMMIT starts on the APB edge 12 to 22 ns ahead of the predicted
announcement, so its lead falls by at most one core cycle a frame, and the
case stops at the first commit that waits for the next frame end right
after one that took effect, one core cycle apart. One of these two reached
the core side in the cycle of ``commit_open``. The interface states no
latency from the APB write to the core side, so the case cannot tell which
one, and it would not see the boundary move by a cycle. It checks that
neither commit is lost or split: the announcement after the frame end that
applies it carries its layout number, the pending bit stays set until then,
and the video shows it from the frame that the announcement begins. On
release 1.0's RTL a COMMIT started 16.5 ns before the announcement took
effect at that frame end, and one started 15.5 ns before waited.

With these cases the scaler model sends frames on all 64 pairs of ring and
owning head, counted from the announcements of every run.

The changed runs (labels, layout, modes and commit) also passed on release
1.0's final netlists of both levels, taken from SO9's gate-level folders and
built with this bench, from one random start each. The gate-level check
itself was not run.

Survivors of release 1.0's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - fate
   * - top 9
     - head 1's ``walk_label_bank`` inverted
     - killed by the labels run (labels_ahead)
   * - top 90
     - head 2's ``!walk_character[9]`` stuck at 0, so no label column hints
       a font row
     - killed by the labels run (labels_ahead)
   * - head 105
     - ``hint_valid`` never set
     - killed by the labels run (labels_ahead)
   * - head 17
     - ``scan_clk`` stuck at 0 at the video test mux
     - killed by the modes run (test_mode_roots)
   * - top 22
     - ``test_mode`` stuck at 0 into head 3's HD test mux
     - killed by the modes run (test_mode_roots)
   * - top 19
     - bit 1 of the label arbiter's next pointer stuck at 0
     - survives, against a stated rule (see below)
   * - top 23
     - stage 1 of head 0's HD leg reset synchroniser never reset
     - survives, no input shows it
   * - top 100
     - head 0's ``walk_hit`` cleared instead of held while the walker stalls
     - survives, never read
   * - head 6
     - ``!derived_border_row`` stuck at 1 in ``bar_lit``
     - survives, the border wins
   * - head 21
     - ring 13's base not reset
     - survives, written before it is read
   * - head 92
     - ``stay5`` loaded during a stall
     - survives under the ingress rule
   * - head 109
     - character 10 of entry 9 in bank 1 written by every label word
     - survives, the last write is right

Top 19 leaves the label arbiter's pointer at head 0 or 1, so after a grant
to head 1 or 3 the search starts again at head 0. Every head that asks is
still granted within a few cycles, since a head asks again no sooner than 6
cycles after its grant (*snowfall-mvc interface, Font and label requests*)
and APB keeps its turn after 8 head grants. The order of service is not
free, though. *snowfall-mvc interface, Requests that meet* (font and label
store) and *snowfall-mvc specification, Font and label server* both state
round-robin from the head after the one granted last, and the mutant breaks
that. No port of mvc_top shows the order. The label reads are inside the
top, and they fill the overlay's back bank for the next line, which the
line figure does not count, since it starts at the line's first walk
column. A test would need a head whose label fill decides whether its next
line starts in time, and the bench has none.

Top 23 releases head 0's HD leg from a core reset one leg clock early. That
leg only brings the mux select across, and the core side clears the select
at its first clock edge in the reset (the mux returns to vclk_uhd, see
*snowfall-mvc interface, Resets*), so the leg samples UHD either way. In
test mode the core root and the leg both run on scan_clk and the select is
cleared during the reset, so test_mode_roots does not show it either.

Top 100 clears ``walk_hit`` in a stall where it should hold it. The overlay
reads the flag only with ``walk_valid``, which is 0 in the cycle after every
stall, so the cleared value is never read. The proof did not finish within
its minute, so the check counts it as a survivor. The earlier argument (a
random start value) described another mutant of an earlier draw.

Head 6 lights the level bar on border rows too. Every pixel of a border row
is a border pixel, which takes the border colour at the window's alpha
whether the bar is lit or not, so no pixel changes.

Head 21 keeps ring 13's base through a core reset. The base is read only
for a ring in step, a core reset takes every ring out of step, and the
alignment pass that follows every restart and every frame end writes the
base of every ring it visits, with the mark or the write position, before
the walker reads a word.

Head 92 keeps the argument of *Former survivors*, which needs the scaler
array to send past the ingress rule of *snowfall-mvc interface, Ingress*.

Head 109 writes character 10 of entry 9 in bank 1 with lane 2 of each of the
three label words, not of word 3 alone. The fill writes the words in order,
and the font unit reads a bank only after the fill has finished it, so the
character is right whenever it is read.

What this run leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~

- Top 19 survives against the round-robin rule that both documents state.
  No port of mvc_top shows the order of service.
- The commit_race case covers a COMMIT in the frame end's cycle, but the
  interface states no latency from the APB write to the core side, so a
  boundary one core cycle off would pass.
- The runs take about 2 s more CPU time than the release's, and both levels
  remain over the 40 s that the sign-off command asks for.
- The gate-level check was not run with this bench.
- The test-mode case holds ``scan_en`` at 0 and checks no scan chain.

Front selects of the APB side
-----------------------------

The APB side keeps its own copy of every window's front select, so that it
writes a descriptor to the spare copy. At each commit that takes effect it
flips the selects of the head's written windows. A fault that takes the
written bits of head ``h`` from ``written[15*h +: 16]`` in place of
``written[16*h +: 16]`` flips the wrong selects on heads 1 to 3 and leaves
head 0 as it is. The next descriptor write to such a window then goes to
the live copy, which tears the frame being shown, and the commit after it
brings back the window's older descriptor. The twelve runs of commit
5503ec7 passed with the fault, because no run wrote a window of heads 1 to
3 again after a commit of that window. Every earlier commit of those heads
either wrote all sixteen windows, whose selects the fault flips to the
right value, or was the last write to its windows.

The layout run now ends with a case that moves one window of each of heads
1 to 3 (slots 0, 15 and 3) in two commits running, each written in active
line 1 or 2 and checked by the video monitor from the frame that it names.
``make bench-confirm-front`` applies the fault to a copy of the sources
(``tests/confirm/front-select.patch``) and expects the layout run to fail
with a picture error on heads 1 to 3. CI's ``bench-confirm`` step runs it.
With no fault put in, the same script failed, as it must:

.. code-block:: text

   bench-confirm-front: layout failed as expected: ERROR: 56464.590 ns: head 2: frame 3 line 6 column 176: expected 3fffffff got 183bd3c1 (window 14, ring -1)
   bench-confirm-front: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - bench of commit 5503ec7
     - bench of commit 55d206f
   * - layout run with the fault
     - passes
     - fails at 56.5 us, head 2's frame 3 torn by the second write
   * - layout run on the RTL (``tests/run_bench.sh``)
     - 0.8 s
     - 1.2 to 1.4 s
   * - all 12 runs on the RTL (``tests/run_bench.sh``)
     - 40.5 s
     - 40.8 s

The run stops at its first errors, so the failing run shows the fault on
head 2 only. Two copies of the case edited by hand to move the window of
one head alone also failed with the fault: head 1 alone at 61.6 us (``head
1: frame 4 line 0 column 0: expected 00000000 got 05306877``, the window
back at its first position) and head 3 alone at 44.1 us (``head 3: frame 4
line 3 column 80: expected 21d39b87 got 388d7ac8``). These copies are not
committed.

What this case leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The case moves one window a head. A fault that flips the right select of
  that slot and a wrong one elsewhere is seen only where a later write
  reaches the wrong slot.
