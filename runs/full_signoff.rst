Full sign-off from a clean checkout
===================================

This record covers ``make signoff`` (``scripts/signoff_all.sh``) run end to
end. The target builds both levels to GDS, writes the top's bump feed points,
runs the sign-off command in full on the head and then on the top, and runs
the project's own checks. The netlist simulations and the checks that read
only the layouts (scan shift, four-state, mux simulation, check-targets and
both clock-target checks) run one after another beside the two sign-off runs;
flat timing and the drop split, which read the sign-off runs' parasitics and
reports, run after them. Sign-off runs at ``-j 8``; the flow stages at their
pinned thread counts (4 for placement, trees and finishing, 8 for routing).

Run SO4: make signoff at commit 3a0528a
---------------------------------------

A fresh clone of commit 3a0528a, with its ``build/`` an empty folder, ran
``make signoff`` from 03:49 to 06:31 (2 h 42 min):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - build (``make finish-top``: both levels from synthesis to GDS)
     - 03:49 to 04:08
     - PASS
   * - bump sources (``make bump-sources``)
     - under a minute
     - PASS; the generated ``signoff/mvc_top_bumps.toml`` came out equal to
       the committed file
   * - scan-sim, fourstate-sim, mux-sim, check-targets, clock-targets-head,
       clock-targets-top (beside the sign-off runs)
     - 04:08 to 04:46 (mux-sim 1,997 s of simulation)
     - PASS, each
   * - sign-off of mvc_head
     - 04:08 to 04:53
     - SIGNOFF PASS, 27 checks passed
   * - sign-off of mvc_top
     - 04:53 to 05:52
     - SIGNOFF FAIL: 29 checks passed, ``record`` failed (below)
   * - flat-timing
     - 05:52 to 06:31
     - PASS
   * - ir-split
     - under a minute
     - PASS

The rebuild reproduced the layouts of R4 exactly. These files of the clean
build had the same SHA-256 as those of R4 (commit 36dea8a, built on the
previous day): both synthesized netlists, both final DEFs, netlists and GDS,
and the head's slow timing view. No flow, constraint or RTL file changed
between 36dea8a and 3a0528a. Every figure below therefore equals the one of
SO3 on R4, except where this record says otherwise.

The head's run, excerpt:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 705 s
   PASS  drc          3 of 3 items passed, 1591 s
           note: the deck ran on 36 of the die's 168 windows; --seed draws others
           note: 15237 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_line_cycles=3882 bench_label_line_cycles=3865 synth_cells=43107 die_area_um2=14646
            core_area_um2=14011 cell_area_um2=9048.9 wire_length_um=3.2128e+05 power_mw=20.079 period_ns=1
            setup_slack_ns=0.028864 hold_slack_ns=0.004581 timed_endpoints=84277 exceptions=20
            excepted_endpoints=1426 max_delays_ns=7.734
   SIGNOFF PASS mvc_head: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top's run, excerpt:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 794 s
   PASS  power        8 of 8 items passed, 966 s
           note: each mvc_head counts with the 20.08 mW of its own run
   PASS  ir           2 of 2 items passed, 1381 s
   PASS  drc          3 of 3 items passed, 3524 s
           note: the deck ran on 258 of the die's 1288 windows; --seed draws others
           note: 176782 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 188.67, recorded as 108.35 (within 2.17)
   SIGNOFF FAIL mvc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

``levels`` passed: the head's run had judged the head's GDS before the top's
run began, which SO3 (the two runs side by side) had not.

Diagnosis of the one failure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's power counts each of its four heads with the power of the head's
own sign-off run. In SO3 the top's power check ran while the head's run was
still going, so the heads counted with nothing: 108.35 mW is the top alone,
and 108.35 + 4 x 20.08 = 188.67 mW is the figure of SO4. The recorded figure
was wrong, not the design. ``signoff run signoff/mvc_top.toml --only power
--record`` (its own output folder, 476 s) renewed it to 188.667 mW in
``runs/signoff.csv`` (commit 1c8716a). The drop analysis also read the heads'
currents this time: the top's VSS drop is 1.210% against 1.182% in SO3, its
VDD drop is 1.477% in both.

Own checks, excerpts
~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   scan: 20 passed, 0 failed
   scan: mvc_top PASS
   fourstate: 17 passed, 0 failed
   muxsim: head 3 muxed clock: narrowest high 3367 ps, narrowest low 3367 ps, longest low 41437 ps, 4140 UHD and 2565 HD pulses
   muxsim: head 3 outputs: narrowest pulse data 6734 ps, de 53872 ps, hs 26936 ps, vs 956228 ps
   muxsim: PASS
   PASS 4 heads, channels between them 5.62 6.05 6.05 um (under 12 um)
   PASS whole design SLVT 3.3% of 255000 cells (8506 SLVT, heads counted 4 times)
   targets: PASS, 0 failed
   clock-targets mvc_head: PASS
   clock-targets mvc_top: PASS
   check  mode   corner      flat   head flat    head own    across  top flat   top own
   hold   shift  fast         9.0         9.0         4.6      39.5      13.8      13.8
   hold   uhd    fast         9.0         9.0         8.9      67.7      13.8      13.8
   setup  uhd    slow        25.1        59.2        28.9      25.1      62.4      33.8
   flat timing: PASS
   PASS VDD top and head together 1.692% (at most 3%)
   PASS VSS top and head together 1.434% (at most 3%)
   ir split: PASS, 0 failed

Run SO5: make signoff at commit 1c8716a
---------------------------------------

Commit 1c8716a renews the top's recorded power and changes nothing else that
a build or a sign-off run reads. The clone of SO4 was brought to it and ran
``make signoff`` again from 06:32, on its build folder: the content hashes
of every stage's inputs were unchanged, so the build step rebuilt nothing
and the sign-off runs and own checks judged the same layouts (R5).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - build, bump sources
     - 06:32 to 06:33
     - PASS, nothing rebuilt; the bump file equal to the committed one
   * - scan-sim, fourstate-sim, mux-sim, check-targets, clock-targets-head,
       clock-targets-top (beside the sign-off runs)
     - 06:33 to 07:22
     - PASS, each, with the figures of SO4
   * - sign-off of mvc_head
     - 06:33 to 07:32
     - SIGNOFF PASS, 27 checks passed
   * - sign-off of mvc_top
     - 07:32 to 08:40
     - SIGNOFF PASS, 30 checks passed
   * - flat-timing, ir-split
     - 08:40 to 09:24
     - PASS, each, with the figures of SO4 (flat setup +25.1 ps at SS, hold +9.0 ps at FF; VSS 1.434% top and head together)

``make signoff`` exited with status 0, every step PASS in its summary. The
runs were slower than in SO4 because the DRC runs of the next section
shared the machine with them.

.. code-block:: text

   SIGNOFF PASS mvc_head: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  mutants      2 of 2 items passed, 3313 s
   PASS  drc          3 of 3 items passed, 4091 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_line_cycles=3882 bench_label_line_cycles=3865 synth_cells=25530 die_area_um2=1.2453e+05
            core_area_um2=1.214e+05 cell_area_um2=5700.1 wire_length_um=9.1039e+05 power_mw=188.67 period_ns=1
            setup_slack_ns=0.033784 hold_slack_ns=0.013837 timed_endpoints=62370 exceptions=18
            excepted_endpoints=2472 max_delays_ns=3
   SIGNOFF PASS mvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

DRC on other windows
--------------------

On ASAP7 the sign-off command's deck checks a sample of the die's 10 um
windows (a fifth of them, at least 36), drawn by the run's seed, and counts
without judging the markers of the rules that stock blocks break too. A full
run checks the default draw. Beside SO5, ``signoff run --only drc --seed N``
(each in its own output folder, ``-j 3``) drew other windows of the same GDS
(the R4 layouts, equal to R5's):

.. code-block:: text

   mvc_head --seed 1   PASS  drc  3 of 3 items passed, 1260 s
                       note: the deck ran on 36 of the die's 168 windows; --seed draws others
   mvc_head --seed 2   PASS  drc  3 of 3 items passed, 1150 s
                       note: the deck ran on 36 of the die's 168 windows; --seed draws others
   mvc_top  --seed 1   PASS  drc  3 of 3 items passed, 6163 s
                       note: the deck ran on 258 of the die's 1288 windows; --seed draws others

No run has checked every window: with the draws overlapping, at most 108 of
the head's 168 and 516 of the top's 1,288 windows have been checked.
