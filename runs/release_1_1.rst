Release 1.1: ECO of the head
============================

Release 1.1 is release 1.0 with three fixes in ``mvc_head``, applied as an ECO
on release 1.0's routed head: the frame end judged on a stale lagging bit
(review case R25), release positions kept through a restart (R26) and a
HEAD_STATUS bit for watchdog restarts (R28). Release 1.0's RTL and flow
scripts are unchanged, and ``make signoff-1.0`` still rebuilds and judges it.
The RTL and bench changes stand as patches in ``eco/``, which
``scripts/eco_sources.sh`` applies to a copy in ``build/eco/src``. The head's
ports do not change, so the top keeps its own layout and takes the new head
into its GDS and its timing.

Faults of release 1.0, confirmed
--------------------------------

Each finding got a bench case, built from its failing case, before the fix
was written. ``make eco-confirm`` applies the bench patch alone to release
1.0's RTL and runs each new case by itself. Each failed with its own
message, which confirms its finding:

.. code-block:: text

   eco-confirm: clipped_frame_end failed as expected: ERROR: 33840.000 ns: clipped_frame_end: head 0 ring 9 frame 6 ended with 694 of its 1024 words written
   eco-confirm: clipped_drop_beat failed as expected: ERROR: 30535.000 ns: clipped_drop_beat: head 0 not clean within two frames, 1498 errors since the fault
   eco-confirm: clipped_video_reset failed as expected: ERROR: 34185.000 ns: clipped_video_reset: head 0 not clean within two frames, 1498 errors since the fault
   eco-confirm: PASS

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what it does
     - on release 1.0
   * - ``clipped_frame_end`` (R25)
     - commit
     - ``RING_ALLOC`` gives ring 8 to head 1, which hides a window on it
       under one on ring 10. Head 0 shows a window 2,048 pixels wide from
       column 0 on ring 9 of the same bank, on a 256-pixel screen, so seven
       eighths of each line are clipped. Ring 8's frame is held after its
       mark and sent as one burst on head 0's last line, at 16 offsets 2 ns
       apart (3,500 to 3,530 ns after the frame start), which covers the
       release scanner's 16-cycle phase. Every frame end of both heads is
       checked against the words that the scaler model sent on every ring of
       the head, and the frame after the last burst must be clean.
     - fails on the second frame of the sweep. A single burst fails at any
       offset from 3,503 to 3,527 ns.
   * - ``clipped_drop_beat`` (R26)
     - faults
     - a beat lost on ring 9 of the clipped window; the picture must be
       clean again within two frames
     - a stale mark and a second watchdog restart
   * - ``clipped_video_reset`` (R26)
     - faults
     - a video reset alone, 40 ns after the core side passes the last
       column, with clipped words unsent; clean within two frames
     - fails. With a window 1,024 pixels wide the scaler model finished the
       clipped words during the restart, and no reset delay from 10 to
       140 ns failed; with 2,048 pixels, delays from 20 to 200 ns fail.

R28 (no status bit for watchdog restarts) is a missing function, so its
checks run on the patched RTL only: every fault case of the faults run
(``drop_mark``, ``drop_beat``, ``short_frame``, ``clipped_drop_beat``) sets
HEAD_STATUS bit 3, a ``raster_enable`` toggle and a video reset leave it
clear, and writing 1 clears it. For a restart in the cycle of the clear, 20
trials start from a video reset on a grid of 500 ``vclk_uhd`` periods, so
that the APB access falls on every core cycle of a 10 ns window around the
watchdog's pulse. The last offset at which a read does not yet show the bit
is the clear's own cycle, and the bit survives there. This rests on a read
and a write started on the same APB edge reaching the head's registers in
the same core cycle, which the register hub's RTL does and the interface does
not state. A copy with the clear winning failed at exactly that offset.

The fix
-------

``eco/01-head.patch`` changes three files of the head:

- The fetch unit sets each ring's lagging bit from the release target
  instead of the release position that an outstanding read holds back. The
  frame end then waits for the clipped words behind a late read (R25).
- A restart releases every ring to its write position and takes it out of
  step, in the restart's first cycle and again while the release scanner's
  last sample leaves its pipeline. The release then holds, so a stopped
  head's rings still fill and hold back the scaler array (R26).
- HEAD_STATUS bit 3 is set by each watchdog restart and cleared by writing
  1; a restart in the cycle of a clear wins (R28).

The first version of the R26 fix set the release position to the write
position in every cycle of a restart. The bench's registers run failed on it
(``ring 15: ingress_ring_ready is 1 after 121 beats with 128 - 121 words
free``), since a stopped head then took every beat and its rings never
filled. The fix was changed to the restart's first cycles, which keeps
release 1.0's flow control and still passes the R26 cases. It adds one
register, ``restart_q``, to the fetch unit.

The ECO stage
-------------

No tool computes a functional patch, so the stage is the project's own
(``make eco``):

#. The patched RTL is synthesized as release 1.0's head was
   (``build/eco/mvc_head/synth.v``, 43,779 cells).
#. ``scripts/eco_netlist.py`` simulates the new netlist and release 1.0's
   routed netlist on 32,768 random patterns of every register output and
   input, with ``scan_en`` and ``test_mode`` at 0. A register input whose
   values differ has new logic: 225 of them (the release positions and the
   in-step and lagging bits of the fetch unit, and bit 3 of the register
   read data), and two registers are new (``restart_q`` and
   ``watchdog_seen``). For each such input it writes database edits that
   build the new cone from cells of the new netlist, stopping at any net
   that the routed design already carries with the same values. Synthesis
   had restructured the unchanged logic too, so a first version of the
   script that compared cones by structure found 8,267 differing inputs;
   the comparison by values finds only those that the RTL changed. Equal values are no proof, so the result is proved
   afterwards.
#. ``flow/run_eco_head.tcl`` applies the 515 new cells to release 1.0's
   routed head, removes the 271 cells that no longer drive anything, places
   the new cells at the middle of their connections and legalizes them with
   every frozen cell locked, repairs slew, setup and hold within the global
   routes, and routes the touched nets again. Nets that a routing violation
   still names are routed again from new global routes; one short on M5
   between a frozen net and a new one needed three such rounds.
#. The leaf buffers of the clock branches whose wires the router moved are
   taken to the fastest threshold in place (see *A clock branch moved by the
   router*, below).
#. The finishing, view and GDS stages of release 1.0 run on the result, and
   the top's GDS is merged again with the new head.

``make eco-equiv-head`` then proved the ECO'd head's routed netlist equal to
the patched RTL (equivalence checker, exit 0, "EQUIVALENT").

What changed in the head, from ``make eco-changes`` against release 1.0's
``final.def``:

.. code-block:: text

   cells added 599
   cells removed 271
   cells resized 9
   cells moved 0
   nets with changed routing 2442
   nets with changed routing by layer M1 2440, M2 2441, M3 2431, M4 1995, M5 1465, M6 973

The added cells are 515 of the new cones (among them 223 inverters that
take the complement of a routed net, and 191 AO332 multiplexers of the
release positions), 14 repair buffers for slew, 70 hold buffers, and the two
registers. The removed cells are the old cones of the same register inputs
(172 AO32 and 41 AO33 among them). The nine resized cells are clock leaf
buffers, BUFx8 taken from LVT to SLVT in place. Every layer from M1 to M6 has
rerouted nets. The picture marks the added cells in green: most lie in the north
sixth of the head, where the fetch unit's release scanner is placed, with
small groups at mid-height, where the watchdog restart bit sits beside the
head's registers, and at the south edge.

.. image:: ../doc/images/mvc_head_eco.png
   :width: 150
   :alt: the ECO'd head with its 599 added cells highlighted

A clock branch moved by the router
----------------------------------

SO10 (``make signoff SIGNOFF_ARGS=--release`` at commit 9553a33, on the ECO
above without the clock step) judged the head: 28 checks passed, and only
``record`` failed, because ``runs/signoff.csv`` had no row for the new
configuration yet (the recording run beside it had not finished). The own
checks on the ECO'd layouts passed (scan, four-state and mux simulations,
target checks, the top's clock targets) except the head's clock targets:

.. code-block:: text

   FAIL core_clk at the head's registers: 13452 sinks, 286.1 to 310.4 ps, mean 299.4, skew 24.3 (window 250 to 310, skew 60)

Release 1.0's head had 285.3 to 303.6 ps. Eleven clock nets of the head had
new wires although no cell of theirs moved: the two leaves that the new
registers joined, and a branch beside the new cells (the trunk net
``clknet_2_2_0``, its child ``clknet_5_34__f`` and seven leaves), which the
router moved to make way for the changed nets. The latest sinks sat on two of
those leaves. Routing the clock nets first, so that they give way last,
changed nothing: the router gave the same layout. SO10 was stopped after the
head's run, and its top run was left out.

The ECO stage now compares every clock net's wire before and after routing,
and takes the leaf buffers of the nets that moved to the fastest threshold
(SLVT), which keeps their footprint and pins, so no wire changes. The
``[frozen]`` table lists these buffers with the new registers.

Run SO11: sign-off of the ECO'd layouts
---------------------------------------

SO11 judged E2 at commit 5d6590f in the development build, whose release 1.0
stages and ECO came from the clean clone above, by the steps of ``make
signoff`` run by hand so that the levels could overlap: the head's full run
with ``--record``, the top's checks that do not read the head's run beside
it, then the top's ``power``, ``levels`` and ``ir`` once the head's run had
ended, the own checks beside them, and flat timing on the sign-off runs'
parasitics. ``--release`` was not given. The top's first run stopped without a
verdict after its bench, and was started again at 06:56.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - build (``make eco``: nothing to do)
     - PASS
   * - scan-sim, fourstate-sim, mux-sim, check-targets
     - PASS, each
   * - eco-clock-targets-head
     - PASS: core_clk 286.1 to 309.8 ps at the head's registers (window 250
       to 310)
   * - eco-clock-targets-top, eco-top-unchanged
     - PASS, each
   * - sign-off of mvc_head_eco, full, ``--record``
     - SIGNOFF PASS, 28 checks passed (06:31 to 07:37)
   * - sign-off of mvc_top_eco, all checks but power, levels and ir
     - started 06:56; every check passed as far as ``constrained``, with
       ``frozen`` open (the tool row); the machine was shut down with
       ``drc``, ``mutants``, ``goals`` and ``faults`` still running, so the
       run has no verdict, and its folder was lost with the machine
   * - sign-off of mvc_top_eco, power, levels and ir
     - started 07:37; SIGNOFF PARTIAL with ``power``, ``levels`` and ``ir``
       passed, power 188.4 mW
   * - flat-timing
     - started 07:06; the ``uhd`` and ``hd`` sessions ended with status 0,
       and the machine was shut down during ``shift``, so no verdict

The head's run, excerpt:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 374 s
   PASS  slack        54 of 54 items passed, 759 s
   PASS  equiv        5 of 5 items passed, 1102 s
   PASS  drc          3 of 3 items passed, 3115 s
   PASS  rtl          6 of 6 items passed, 3324 s
   PASS  gatesim      24 of 24 items passed, 3596 s
   PASS  mutants      2 of 2 items passed, 3918 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvc_head_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Its ``rtl`` check leaves 15 of 41,917 compare points to random runs, the
same registers as release 1.0's but bit 5 of the font address (record
*Release 1.0*, *Undecided points of the head's rtl check*). Its mutants are
28 of 30 and 18 of 20 of control, with survivors 6, 21, 92 and 109, whose
arguments stand in the record *Mutants and coverage*.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure, mvc_head
     - release 1.0 (SO8)
     - release 1.1 (SO11)
   * - placed standard cells
     - 52,220
     - 52,548
   * - cell area
     - 8,886.6 um2
     - 8,912.3 um2
   * - setup slack, SS, uhd and hd
     - +29.6 ps
     - +6.0 ps
   * - hold slack, FF, every mode
     - +10.8 ps
     - +8.4 ps
   * - core_clk at the head's registers, SS
     - 285.3 to 303.6 ps
     - 286.1 to 309.8 ps
   * - power on the workload, TT
     - 20.01 mW
     - 20.07 mW
   * - static IR drop in the head
     - 0.280%
     - 0.280%
   * - lines and branches
     - 99.50%, 99.06%
     - 99.50%, 99.07%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - bench run time, twelve runs
     - 56.6 s (SO9)
     - 80.0 s
   * - wire length
     - 318,028 um
     - 341,524 um

The head's worst setup path in SO11 runs from the input ``list_done_valid``
to ``u_core_front.u_seq.list_ring_skip_q[70]``, a port path that the ECO did
not change in logic; its slack fell with the repairs and routing around the
new cells. The head's die, core and pins are release 1.0's.

Rebuild on a replaced machine (E3)
----------------------------------

The machine that held SO11's build folder was replaced, and the folder was
lost with it. On the new machine, at commit 9870897, ``make eco`` rebuilt
from an empty build folder release 1.0's layouts of both levels, the patched
sources, the head's ECO and the top's GDS merge (E3), from 07:58 to 09:29.
Its log gives the same ECO as E2: 225 register pins with new logic, 2 new
registers, 515 new cells from the netlist comparison, then 599 cells added,
271 removed, 9 resized, none moved, and no routing violation left. E3's
files were not compared with E2's by checksum, since E2's were lost. ``make
eco-top-unchanged`` passed on E3 (the top's final DEF, netlist and
parasitics equal release 1.0's rebuilt ones). ``signoff run
signoff/mvc_top_eco.toml --only frozen`` with signoff 1.6d stopped again with
"frozen.start is the final layout itself", so the tool row stays. No other
sign-off run or own check was made on E3.

Rebuild E4 and run SO12: the head's release run and the top's record
--------------------------------------------------------------------

The build folder was lost again with the machine. On the next machine, at
commit ab65aa1, ``make eco`` rebuilt from an empty build folder release
1.0's layouts of both levels, the patched sources, the head's ECO and the
top's GDS merge (E4), from 15:12 to 15:27 on 2026-12-22. Its log gives the
same ECO as E2 and E3 (225 register pins with new logic, 2 new registers,
515 new cells; 599 cells added, 271 removed, 9 resized, none moved, no
routing violation left), and ``make eco-picture`` on E4 wrote the committed
picture of E2 byte for byte.

SO12 judged E4 in the development build, each step by hand so that the own
checks could run beside the sign-off runs:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off of mvc_head_eco, full, ``--release`` (commit ab65aa1)
     - SIGNOFF PASS, 29 checks passed, ``record`` 19 of 19 against the
       head's rows of SO11 (15:27 to 15:58)
   * - sign-off of mvc_top_eco, full, ``--record`` (commit ab65aa1; the
       rows are commit 9393f88)
     - SIGNOFF OPEN, 29 checks passed, ``frozen`` open (the tool row), 17
       figures written (15:58 to 16:37)
   * - scan-sim, fourstate-sim, mux-sim, check-targets
     - PASS, each (whole design 251,375 cells, four heads of 52,548 and a
       top of 41,183)
   * - eco-clock-targets-head
     - PASS: core_clk 286.1 to 309.8 ps at the head's registers (window 250
       to 310)
   * - eco-clock-targets-top, eco-top-unchanged
     - PASS, each
   * - flat-timing (on SO12's parasitics)
     - PASS: worst setup +20.5 ps (``uhd`` and ``hd``, slow, from
       ``scan_in[7]`` into head 0), worst hold +8.4 ps (fast, inside a
       head), shift setup +371.6 ps
   * - ir-split (on SO12's reports)
     - PASS: VDD top and head together 1.715% (at most 3%), VSS at the top
       1.197%, in each head 0.280%
   * - eco-handoff (commit 9393f88)
     - FAIL as the script must: 26 views written and listed in the
       manifest, which names the head's SO12 run (SIGNOFF PASS) and finds
       no SIGNOFF PASS of the top (OPEN, ``frozen``)
   * - eco-handoff-check, eco-handoff-check-bad
     - PASS (95 items); the spoiled copy fails as it must

The head's release run, excerpt:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 123 s
   PASS  slack        54 of 54 items passed, 288 s
   PASS  drc          3 of 3 items passed, 910 s
   PASS  rtl          6 of 6 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 1856 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mvc_head_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's record run, excerpt:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 24 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  slack        63 of 63 items passed, 536 s
   PASS  macros       23 of 23 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 2091 s
   PASS  mutants      2 of 2 items passed, 2302 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mvc_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The head's figures equal SO11's (setup +6.0 ps, hold +8.4 ps, 20.07 mW,
52,548 cells, mutants 28 of 30 and 18 of 20, lines and branches 99.50% and
99.07%, 15 undecided ``rtl`` points). The top's: setup +37.1 ps, hold +9.0
ps, 188.4 mW, 26,099 synthesized cells, wire 919,158 um, mutants 28 of 30
and 19 of 20 of control, lines and branches 99.52% and 98.86%, DRC on 258
of the die's 1,288 windows.

The top's ``[frozen]`` check was tried once more in a scratch copy of the
configuration with release 1.0's routed database (``final.odb``) as the
start: the command's OpenROAD cannot read the router's database ("incompatible
database schema revision 0.139 > 0.129"), so the DEF stays the start and the
tool row stays.

Before and after at the top and across the hierarchy:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (SO8)
     - release 1.1 (SO12)
   * - top setup slack, SS, uhd and hd
     - +35.7 ps
     - +37.1 ps
   * - top hold slack, FF
     - +9.0 ps
     - +9.0 ps
   * - top power on the workload with its four heads, TT
     - 188.17 mW
     - 188.40 mW
   * - top mutants, all and control
     - 26 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - top lines and branches
     - 99.52%, 98.75%
     - 99.52%, 98.86%
   * - flat setup, SS, uhd and hd
     - +20.3 ps
     - +20.5 ps
   * - flat hold, SS and FF, uhd and hd
     - +12.3 ps, +9.0 ps
     - +12.3 ps, +8.4 ps (inside a head)
   * - core_clk through the hierarchy, SS
     - 60,028 sinks, 542.2 to 582.7 ps
     - 60,036 sinks (two new registers in each head), 543.4 to 582.7 ps
   * - static IR drop, VDD and VSS, top and heads together
     - 1.715%, 1.476%
     - 1.715%, 1.476%
   * - placed cells of the whole design
     - 250,063
     - 251,375

Run SO13: ``make signoff`` with the release bars from a clean checkout
----------------------------------------------------------------------

A clean checkout of commit 9393f88 (the top's record rows of SO12), with an
empty build folder of its own, ran ``make signoff SIGNOFF_ARGS=--release``
from 16:38 to 18:17 (99 minutes, exit 2). It built release 1.0's layouts of
both levels and release 1.1's ECO; each of the 15 files of ``make
layout-sums`` equals E4's by SHA-256 (``make layout-sums-check`` with the
clean build folder passed). Its summary:

.. code-block:: text

   build PASS
   bump-sources PASS
   scan-sim PASS
   fourstate-sim PASS
   mux-sim PASS
   check-targets PASS
   eco-clock-targets-head PASS
   eco-clock-targets-top PASS
   eco-top-unchanged PASS
   signoff:mvc_head_eco PASS
   signoff:mvc_top_eco FAIL
   flat-timing PASS
   ir-split PASS

The head's run with the release bars, as in SO12: ``SIGNOFF PASS
mvc_head_eco: 29 passed``, every figure equal to SO12's. The top's:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 22 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL mvc_top_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

Every other check of the top passed, and its ``record`` check found each of
its 19 figures within the bar of SO12's rows. The release bars fail an open
item, so the top's ``[frozen]`` tool row fails the run: release 1.1's top
cannot reach SIGNOFF PASS with the command as it stands, and the target stays
open. Flat timing and the IR split gave SO12's figures line for line.

Other DRC draws of release 1.1
------------------------------

The deck checks a sample of the die's windows, drawn by the run's seed. On
E4, at commit d63a025, ``signoff run signoff/<level>_eco.toml --only drc
--seed N`` drew other windows of release 1.1's GDS: the head's seeds 3 to 8
two at a time at ``-j 3``, the top's seeds 3 and 4 side by side at ``-j 3``,
then 5 to 7 side by side at ``-j 5``. Each passed:

.. code-block:: text

   mvc_head_eco --seed 3    PASS  drc  3 of 3 items passed, 466 s
   mvc_head_eco --seed 4    PASS  drc  3 of 3 items passed, 470 s
   mvc_head_eco --seed 5    PASS  drc  3 of 3 items passed, 477 s
   mvc_head_eco --seed 6    PASS  drc  3 of 3 items passed, 481 s
   mvc_head_eco --seed 7    PASS  drc  3 of 3 items passed, 479 s
   mvc_head_eco --seed 8    PASS  drc  3 of 3 items passed, 478 s
                            note: the deck ran on 36 of the die's 168 windows; --seed draws others
   mvc_top_eco  --seed 3    PASS  drc  3 of 3 items passed, 2412 s
   mvc_top_eco  --seed 4    PASS  drc  3 of 3 items passed, 2389 s
   mvc_top_eco  --seed 5    PASS  drc  3 of 3 items passed, 1571 s
   mvc_top_eco  --seed 6    PASS  drc  3 of 3 items passed, 1529 s
   mvc_top_eco  --seed 7    PASS  drc  3 of 3 items passed, 1493 s
                            note: the deck ran on 258 of the die's 1288 windows; --seed draws others

With the default draw of SO12 and SO13, seven draws of the head and six of
the top passed on release 1.1's GDS. The draws may overlap, and no run has
checked every window.
