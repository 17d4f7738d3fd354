Release 1.2: frame end without the wait, by a new run
=====================================================

Release 1.2 is release 1.1's RTL with one more change in ``mvc_head``: the
frame end no longer waits for ring words that the head never reads. Release
1.1's patches became the sources, and both levels were laid out again by a
new run of the whole flow, so the top has a layout of its own again and no
``[frozen]`` table is needed. Release 1.1's ECO scripts and patches stay in
``eco/release-1.1/``, outside the build and CI, and run at commit 5dfe1b2.

Cause
-----

Release 1.1 took the frame end only once every in-step ring was written up
to its release target (review case R25). On the last line the release target
of a ring whose last window runs past ``h_active`` is the end of that window
line, past every clipped word and every trailing hidden word, which the head
never reads. The ingress takes one beat a cycle for all sixteen rings, so
with N such words the frame end came about N - 128 cycles after the walker's
last column. Once N exceeded the horizontal blanking the announcement was
late against *snowfall-mvc interface, Announcement timing*, and once it
exceeded the blanking and the front porch together, the frame end fell after
the raster's next frame start. That frame start found no announcement, the
watchdog restarted the head, and since the layout stayed the same this
repeated every frame.

Fix
---

The frame end needs only the last column past the issue stage and no
outstanding read. At the frame end the fetch unit sets the release position
of each lagging ring (in step, release target ahead of the write position)
to its write position, and from then to the end of the alignment pass the
scanner leaves the release positions of in-step rings as they are. The
scaler array abandons the rest of the frame at the announcement, so the next
frame's mark lands at or after the release position, which is R25's
property. Without the hold, the scanner's next visit would set the release
back to the target, ahead of the write position.

Bench
-----

Three new cases at the end of the ``faults`` run time each frame start at the video
port and check that every announcement after a frame end leads the next
frame start by at least ``V_FRONT x H_TOTAL`` pixel periods, and that no
restart comes. ``clipped_frame_end`` (R25) now checks that the words that
the head reads are written at each announcement, with no restart and clean
video, in place of every ring being fully written. ``clipped_drop_beat`` now
expects no restart, and a new lost-mark case, ``clipped_drop_mark``, gives
the watchdog restart that the sticky bit (R28) and the restart release (R26)
are checked on. ``make bench-confirm`` puts the old wait back in a copy of
the sources (``tests/confirm/frame-end-wait.patch``) and runs each case
alone:

.. code-block:: text

   bench-confirm: clipped_lead failed as expected: ERROR: 52980.000 ns: clipped_lead: head 1 announced 6772.2 ns before frame start 1, under V_FRONT x H_TOTAL pixel periods (7407.4 ns)
   bench-confirm: clipped_overrun failed as expected: ERROR: 163548.000 ns: clipped_overrun: head 2 restarted 3 times in 3.5 frame times, expected 0
   bench-confirm: clipped_overrun_small failed as expected: ERROR: 65521.000 ns: clipped_overrun_small: head 3 restarted 9 times in 11.9 frame times, expected 0
   bench-confirm: clipped_drop_beat failed as expected: ERROR: 30535.000 ns: clipped_drop_beat: head 0 restarted once in 2.2 frame times, expected 0
   bench-confirm: PASS

.. list-table::
   :header-rows: 1

   * - case
     - raster and windows
     - with the wait (release 1.1)
     - release 1.2
   * - ``clipped_lead``
     - head 1, 2160p60 line (``H_TOTAL`` 4,400), 3 active lines, 1,838
       words past ``h_active`` on the last line
     - leads 6,752.4 to 6,772.2 ns against 7,407.4 ns due
     - leads 8,483.0 to 8,483.6 ns, no restart in 4 frames
   * - ``clipped_overrun``
     - head 2, ``H_TOTAL`` 3,852, 8,192 words past ``h_active``
     - 3 restarts in 3.5 frame times
     - leads 6,638.6 to 6,638.8 ns against 6,484.8 ns due, no restart in
       4 frames
   * - ``clipped_overrun_small``
     - head 3, 628-pixel line (``h_active`` + 800 core cycles), a window
       at ``x0`` 248 and 8,191 wide on the last line
     - 9 restarts in 11.9 frame times
     - leads 1,816.4 to 1,817.2 ns against 1,057.2 ns due, no restart in
       12 frames
   * - ``clipped_drop_beat``
     - head 0, a beat lost on a ring whose lines end in clipped words
     - one restart
     - announcement on time (1,884 ns lead), no restart, the next frame
       clean

The bench's 12 runs pass (``make bench``). The sign-off command's bench
check counts 43 s for them in SO15. The cases first stood in a thirteenth
run, which the design check refused (see SO14).

Weaknesses of the new cases: ``clipped_overrun`` leads its due time by only
154 ns, a margin that comes from the core side running ahead of the raster
and that no document states. The frame start is taken at the sync output, up
to one video clock after the raster's own frame start, and the pixel periods
are the bench's clock constants. The new cases read the watchdog bit only at
their end, and count restarts from the frame period at the port. The frame
in which ``clipped_drop_beat`` loses its beat is not checked, since the
specification gives no picture for it.

Layout: runs R10 and R11
------------------------

On a machine whose build folder was empty, ``make finish-top`` built both
levels from synthesis to GDS in 7 min 48 s (R10). The head grew by 403
cells after synthesis over release 1.0 (43,790), and its outline by one row
of 1.08 um to 62.64 x 234.90 um, so the top's die is 1.08 um taller
(272.916 x 457.380 um). Both stay inside their outline goals.

``make clock-targets-top`` then failed on one SRAM:

.. code-block:: text

   FAIL u_lb_xbar.g_bank[7].u_lb_bank.u_macro/clk: 569.7 ps, 416 registers beside its clock buffer at 538.2 ps (limit 20 ps apart)

The clock tree stage hangs each SRAM clock pin on a buffer of its own, set
halfway between a leaf of the registers' tree and the pin, and retunes it on
placement parasitics to within 8 ps of those registers where it can. Bank
7's halfway point lay on the macro, and legalizing moved the buffer to the
macro's far side. Its net then ran 89 um on M5 across the macro to the pin at
the top edge, while the retune had judged the halfway point (13.7 ps).
Commit cd13d24 judges each SRAM clock pin again from its buffer's legal site
and, where it lies more than 8 ps from its registers, tries the buffer beside
its pin and keeps the better place. Banks 3, 6 and 7 moved (bank 7: 21.8 ps
estimated at the legal site, 14.5 ps beside the pin). The top rebuilt from
its clock tree (R11, 4 min 57 s, the same layout as a trial build in a
scratch folder) has every SRAM pin within 20 ps:

.. code-block:: text

   PASS core_clk at the SRAM clock pins: 11 sinks, 530.6 to 563.3 ps, mean 546.2, skew 32.7 (window 510 to 590, skew 80)
   PASS u_lb_xbar.g_bank[7].u_lb_bank.u_macro/clk: 554.9 ps, 416 registers beside its clock buffer at 543.9 ps (limit 20 ps apart)

Run SO14: sign-off in the development build
-------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on R10. The head's full run gave
SIGNOFF PASS with 27 checks and wrote its record rows. The own checks found
the SRAM clock pin above, so the script was stopped before the top's run,
and the top's run and the own checks were run again, one by one with the
script's variables, on R11. The top's first run on R11 failed the design
check, because the frame-end cases had been added as a thirteenth bench run
and the check allows twelve; commit 361b78a moved them into the faults run,
and the top's run was started again:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2509 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mvc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The head's run of SO14 used the head's design file before the frame-end
cases were added to its bench (commit 7921be0), so its coverage and mutants
do not count them; SO15's do. Every own check passed on R10's head and R11's
top: bump sources, scan, four-state and mux simulations, targets, both
levels' clock targets, flat timing and the IR split. ``make handoff`` wrote
26 views with a manifest that names both levels' SIGNOFF PASS, and ``make
handoff-check`` passed 95 items.

Survivors of release 1.2's draw
-------------------------------

The head's draw differs from release 1.0's, since its RTL changed. Head 6,
22 (a ring base not reset), 92 and 109 and top 19, 23 and 101 (``walk_hit``
cleared in a stall) are the survivors of release 1.0's draw under new
numbers, with the arguments of the record *Mutants and coverage*. One is
new:

- Head 20: bit 0 of the write position stuck at 0 where the frame end sets a
  lagging ring's release position, so an odd write position leaves the
  release one word behind it. The ring then holds one more word from the
  frame end to the alignment pass, which releases up to the next mark. In
  that time the ring takes at most the old frame's words up to the
  announcement and the new frame's first words, about 30 beats at one beat
  a cycle, far under its 128 words, so ``ingress_ring_ready`` never falls a
  beat early and no port shows the mutant. No test can kill it without a
  ring that fills within about 27 cycles, which the ingress rate does not
  allow.

Run SO15: make signoff at commit 284d4bc
----------------------------------------

A fresh clone of commit 284d4bc, whose ``build/`` was a link to an empty
folder, ran ``make signoff SIGNOFF_ARGS=--release`` from 06:53 to 08:25 (91 min 20 s),
and exited with status 0. Both levels were built from an
empty build folder, and every one of the ten finished layouts and views
equals the development build's by SHA-256 (``make layout-sums-check`` on
the clone's build folder). The bump feed points that the run writes again
came out equal to the committed file, and the clone's tracked files were
unchanged.

.. code-block:: text

   build PASS
   bump-sources PASS
   scan-sim PASS
   fourstate-sim PASS
   mux-sim PASS
   check-targets PASS
   clock-targets-head PASS
   clock-targets-top PASS
   signoff:mvc_head PASS
   signoff:mvc_top PASS
   flat-timing PASS
   ir-split PASS

The head's run, excerpt:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 533 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  rtl          6 of 6 items passed, 1332 s
           note: not a full proof: 16 of 41917 compare points rest on 20000 random cycles
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mvc_head: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's run, excerpt:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1980 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both runs equals SO14's, the bench's run times aside. The
head's mutants and coverage now count the frame-end cases and came out the
same as in SO14 (27 of 30 and 18 of 20, with the same survivors).

Other DRC draws: on R10's head, ``signoff run signoff/mvc_head.toml --only
drc --seed N`` passed for seeds 2, 3, 4 and 5 (each 36 of the 168 windows,
possibly overlapping). On R11's top, seeds 2 and 3 passed (each 258 of the
1,288 windows, 1,835 s and 1,818 s).

Run SO16: make signoff at commit 55d206f
----------------------------------------

Commit 55d206f adds a case to the bench's layout run (record *Mutants and
coverage*, *Front selects of the APB side*) and changes no RTL, constraints
or flow. A fresh clone of it, whose ``build/`` was a link to an empty
folder, ran ``make signoff SIGNOFF_ARGS=--release`` from 07:57 to 09:30
(93 min 48 s) and exited with status 0. CI's run on the same commit shared
the machine for the first 14 minutes. ``make layout-sums-check`` on the
clone's build folder found every finished layout and view equal to the
list, and the clone's tracked files were unchanged. Every step of the
summary passed, as in SO15.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 743 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1780 s
   SIGNOFF PASS mvc_head: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  bench        20 of 20 items passed, 105 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Coverage and mutants came out as in SO15: lines and branches 99.51% and
99.09% at the head and 99.53% and 98.87% at the top, mutants 27 of 30 and
18 of 20 of control at the head and 28 of 30 and 19 of 20 at the top, with
the same survivors. The ``record`` check of each level found its 19
recorded figures again. No other figure of the two reports was compared with
SO15's. The head's bench took 49 s against 43 s in SO15, measured while
CI's mutants ran beside it. The bench alone took 40.8 s on the same
machine (``tests/run_bench.sh``).

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (SO12)
     - release 1.2 (SO14, SO15)
   * - sign-off with the release bars
     - head PASS; top not signed off (``[frozen]`` a tool row)
     - head PASS, top PASS
   * - head setup, hold
     - +6.0 ps (SS), +8.4 ps (FF)
     - +27.8 ps (SS), +7.5 ps (FF)
   * - top setup, hold
     - +37.1 ps (SS), +9.0 ps (FF)
     - +68.2 ps (SS), +12.0 ps (FF)
   * - flat setup, FF hold
     - +20.5 ps, +8.4 ps
     - +31.3 ps, +9.8 ps
   * - head cells, synthesized and routed
     - 43,779 and 52,548
     - 43,790 and 54,148
   * - whole design, routed
     - 251,375
     - 259,724
   * - head tree (window 250 to 310 ps)
     - 286.1 to 309.8 ps
     - 279.5 to 308.1 ps
   * - IR split, VDD and VSS in all
     - 1.715%, 1.476%
     - 1.749%, 1.682%
   * - power, head and top
     - 20.07 mW, 188.40 mW
     - 20.14 mW, 189.51 mW
   * - mutants, head and top
     - 28 and 18, 28 and 19
     - 27 and 18, 28 and 19
   * - scan flops on a chain
     - all but the ECO's 8 new registers
     - 62,783, every one

What was not run or not checked
-------------------------------

- No review of the plan's kind was made of the frame-end change.
- DRC was sampled: the default draw at both levels, four more of the head
  and two more of the top.
- The gate-level check ran inside the sign-off runs only. No own
  gate-level run of the frame-end cases was made.
- ``.ci/run`` with an empty home folder was not run here. ``make ci`` passed
  on commit 361b78a in a fresh clone.
