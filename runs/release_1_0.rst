Release 1.0
===========

Release 1.0 is commit 0f890fd. This record covers the runs that signed it
off from a clean checkout, the hand-off views built from it and the exit
criteria of the specification. In that checkout, ``make signoff`` with the
release bars (SO8) came first, then ``signoff run --release`` on each level
(SO9), then ``make handoff`` and the view check. A later commit, 11c719b,
adds the top's shift models to the hand-off and the head's views to the
view check; both ran on the same layouts and sign-off runs.

Run SO8: make signoff at commit 0f890fd
---------------------------------------

A fresh clone of commit 0f890fd, whose ``build/`` was a link to an empty
folder, ran ``make signoff SIGNOFF_ARGS=--release`` from 16:07 to 19:13 (3 h 6 min), and exited with status 0. The
variable passes ``--release`` to both sign-off runs, so that each level's
full run applies the release bars and fails on any open item. The
separate ``signoff run --release`` on each level followed (SO9, below). The
clone's tracked files were unchanged at the end of the run (the bump feed
points that the run writes again came out equal to the committed file).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - build (``make finish-top``: both levels from synthesis to GDS), run R9
     - 16:07 to 16:24
     - PASS
   * - bump sources (``make bump-sources``)
     - under a minute
     - PASS, equal to the committed file
   * - scan-sim, fourstate-sim, mux-sim, check-targets, clock-targets-head,
       clock-targets-top (beside the sign-off runs)
     - 16:25 to 16:40
     - PASS, each
   * - sign-off of mvc_head, release bars
     - 16:25 to 17:25
     - SIGNOFF PASS, 28 checks passed
   * - sign-off of mvc_top, release bars
     - 17:26 to 18:39
     - SIGNOFF PASS, 30 checks passed
   * - flat-timing
     - 18:39 to 19:13
     - PASS: setup +20.3 ps (SS), hold +9.0 ps (FF) in uhd and hd,
       +10.8 ps (FF) in shift
   * - ir-split
     - under a minute
     - PASS: VDD 1.715%, VSS 1.476% at the top and in a head together

The head's run, excerpt:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 765 s
   PASS  slack        54 of 54 items passed, 1406 s
   PASS  drc          3 of 3 items passed, 1936 s
           note: the deck ran on 36 of the die's 168 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 2560 s
   PASS  mutants      2 of 2 items passed, 3187 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mvc_head: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's run, excerpt:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1062 s
   PASS  slack        63 of 63 items passed, 1278 s
   PASS  power        8 of 8 items passed, 1364 s
           note: each mvc_head counts with the 20.01 mW of its own run
   PASS  ir           2 of 2 items passed, 2038 s
   PASS  mutants      2 of 2 items passed, 4040 s
   PASS  drc          3 of 3 items passed, 4390 s
           note: the deck ran on 258 of the die's 1288 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks, excerpt:

.. code-block:: text

   PASS core_clk at the heads' pins: 4 sinks, 268.2 to 275.1 ps, mean 271.6, skew 6.9 (window 260 to 280, skew 20)
   PASS core_clk at the SRAM clock pins: 11 sinks, 551.9 to 576.4 ps, mean 564.3, skew 24.5 (window 510 to 590, skew 80)
   scan: 20 passed, 0 failed
   fourstate: 18 passed, 0 failed
   muxsim: PASS
   PASS whole design SLVT 2.3% of 250063 cells (5802 SLVT, heads counted 4 times)
   setup  uhd    slow        20.3        65.0        29.6      20.3      54.9      35.7
   hold   uhd    fast         9.0        10.8        10.8      46.0       9.0       9.0
   hold   shift  fast        10.8        10.8        10.8      27.9      14.1      14.1
   flat timing: PASS
   PASS VSS top and head together 1.476% (at most 3%)
   ir split: PASS, 0 failed

The flat timing and the drop split had also been run once beside SO8 on its
parasitics, into a folder of their own, to have their figures early. They
gave the same figures as SO8's own steps.

Run SO9: signoff run --release on each level
--------------------------------------------

In the same clone, with the build folder that SO8 left and nothing rebuilt,
``signoff run signoff/<level>.toml --release -j 8`` ran on each level into
the default folders ``build/signoff/mvc_head`` and ``build/signoff/mvc_top``,
the head first, since the top's ``levels`` and ``power`` checks read the
head's run there. SO8's runs were copied aside first. Signoff 1.6d, the same
version as SO8.

.. list-table::
   :header-rows: 1

   * - level
     - time
     - result
   * - mvc_head
     - 19:52 to 20:49 (56 min)
     - SIGNOFF PASS, 28 checks passed, exit 0
   * - mvc_top
     - 20:49 to 21:53 (64 min)
     - SIGNOFF PASS, 30 checks passed, exit 0

Each run's ``report.json`` says ``release: true`` with nothing left unrun,
and every figure in it equals SO8's except the bench's simulation time
(head 56.6 s against 52.3 s, top 70.9 s against 83.4 s). Excerpts:

.. code-block:: text

   signoff 1.6d: mvc_head (block, asap7)
   PASS  slack        54 of 54 items passed, 1095 s
   PASS  drc          3 of 3 items passed, 1710 s
           note: the deck ran on 36 of the die's 168 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 2893 s
   PASS  mutants      2 of 2 items passed, 3282 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mvc_head: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff 1.6d: mvc_top (block, asap7)
   PASS  power        8 of 8 items passed, 1120 s
           note: each mvc_head counts with the 20.01 mW of its own run
   PASS  ir           2 of 2 items passed, 1624 s
   PASS  mutants      2 of 2 items passed, 3617 s
   PASS  drc          3 of 3 items passed, 3836 s
           note: the deck ran on 258 of the die's 1288 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

After SO8, ``make handoff`` wrote the views into ``build/handoff/`` of the
same clone, and ``make handoff-check`` loaded them in fresh timing sessions
(43 of 43 items). After SO9, both ran again at commit 0f890fd. The views
were taken as they stood, the manifest was written again and now names the
SO9 runs, and the check passed 43 of 43 items once more:

.. code-block:: text

   commit: 0f890fde768a324a23f418b92d9f968bb01637c1
   tree: clean
   sign-off:
     mvc_head: SIGNOFF PASS, build/signoff/mvc_head, 2026-12-21 20:48, on this final.gds and final.def
     mvc_top: SIGNOFF PASS, build/signoff/mvc_top, 2026-12-21 21:53, on this final.gds and final.def
   handoff: 23 views listed in build/handoff/MANIFEST.txt
   PASS sdc/uhd: 3694 port delays, 0 without a number, 0 helper calls
   PASS setup/uhd/SS: 41.6 ps against sign-off's 35.7 ps
   PASS hold/uhd/FF: 10.0 ps against sign-off's 9.0 ps
   PASS outline: LEF 272.916 x 456.3 um, GDS box (0.0, 0.0, 272.916, 456.3)
   PASS pins/gds: 1859 labels in the GDS for 1859 LEF pins; unlabelled [], not on their pin []
   views: 43 passed, 0 failed

``make handoff-check-bad`` spoiled a copy of the views and of the sign-off
figures after SO8, one fault for each of seven items, and each item failed
on its own fault:

.. code-block:: text

   FAIL objects/uhd/SS: 3 unmatched names in the SDC
   FAIL outline: LEF 1272.916 x 456.3 um, GDS box (0.0, 0.0, 272.916, 456.3)
   FAIL pins/netlist: 1857 signal pins, 1857 ports; missing ['apb_penable'], extra ['apb_penable_renamed'], other direction []
   PASS objects/uhd/SS failed on its spoiled input
   PASS pins/gds failed on its spoiled input

Then the clone was moved to commit 11c719b, which changes no flow stage,
and ``make handoff`` ran again on the same layouts. It wrote 26 views: the
23 of the release came out with the same SHA-256 as before, and the three
new ones are the top's shift models. The manifest names commit 11c719b, a
clean tree and the SO9 runs. ``make handoff-check`` of that commit reads
both levels' views (95 of 95 items), and ``make handoff-check-bad`` saw all
eleven of its spoiled items fail, three of them in the head's views and one
a shift model without scan arcs:

.. code-block:: text

   PASS setup/mvc_head/uhd/SS: 28.2 ps against sign-off's 29.6 ps
   PASS hold/mvc_head/uhd/FF: 11.2 ps against sign-off's 10.8 ps
   PASS hold/mvc_head/shift/FF: 11.2 ps against sign-off's 10.8 ps
   PASS setup/mvc_top/uhd/SS: 41.6 ps against sign-off's 35.7 ps
   PASS hold/mvc_top/uhd/FF: 10.0 ps against sign-off's 9.0 ps
   PASS outline/mvc_head: LEF 62.64 x 233.82 um, GDS box (0.0, 0.0, 62.64, 233.82)
   PASS pins/mvc_head/gds: 1336 labels in the GDS for 1336 LEF pins; unlabelled [], not on their pin []
   PASS model/mvc_top_shift_ss: 1857 pins, 1857 ports; missing [], extra [], other direction []; 3685 arcs clocked by scan_clk
   views: 95 passed, 0 failed
   FAIL objects/mvc_head/hd/SS: 2 unmatched names in the SDC
   FAIL model/mvc_top_shift_ss: 1857 pins, 1857 ports; missing [], extra [], other direction []; 0 arcs clocked by scan_clk
   PASS model/mvc_top_shift_ss failed on its spoiled input

Before the sign-off runs had finished, the same ``make handoff`` had built
every view and then failed at the manifest, as it must: ``handoff: FAIL, no
SIGNOFF PASS on the finished layout of mvc_head, mvc_top``.

Worst paths and cells
---------------------

``make path-records`` timed both routed levels of R9 with SO8's parasitics
and wrote the ten worst setup paths at SS in ``uhd`` and the ten worst hold
paths at FF in every mode, and the cells of each level by the stage that
placed them. The generated record *Worst paths and cells of the routed
levels* holds the tables.

In the head, every one of the ten worst setup paths starts at the input
``list_done_valid`` and ends at an enable of ``u_seq.list_ring_skip_q``
(+26.3 to +28.6 ps). The input's budget leaves the rest of the cycle to a
fanout of about 190 flops. To grow the margin, the first change would be to
register ``list_done_valid`` in the head before it fans out, which costs one
cycle of the list hand-over. The head's hold paths at FF are scan
connections between neighbouring flops (QN to SI, +10.8 to +11.6 ps), which
hold repair brought up to its margin. A larger hold margin in the tree stage
raises them for more buffers.

At the top, the worst setup paths in ``uhd`` run from the scan ports
through the top to the heads' scan inputs and back (+37.0 to +60.2 ps), and
from the frame-store pass-through flops to ``xbus_out`` (+40.4 ps). They are
set by the port budgets and the length of the wires between the north pins
and the heads on the south edge. Moving the heads' scan pins to the south
edge beside the heads would shorten them first. The top's hold paths at FF
in ``uhd`` and ``hd`` run from ``xbus_in`` to the west pass-through stage
(+9.4 to +10.8 ps), set by the input's minimum delay, and in ``shift`` they
are scan connections (+14.1 ps). A delay cell after each ``xbus_in`` buffer
would raise the first group.

.. list-table::
   :header-rows: 1

   * - cells on R9
     - mvc_head
     - mvc_top
   * - after synthesis
     - 43,387
     - 26,099 and 15 macros
   * - logic, scan lockup latches included
     - 43,288
     - 26,096
   * - hold buffers
     - 4,079
     - 4,447
   * - repeaters and timing buffers
     - 3,145
     - 8,561
   * - clock tree cells
     - 552
     - 532
   * - port buffers
     - 1,147
     - 1,480
   * - tie cells
     - 9
     - 67
   * - standard cells routed, without taps and fill
     - 52,220
     - 41,183
   * - taps
     - 2,576
     - 3,421
   * - fill and decap
     - 180,398
     - 789,262

The whole design places 250,063 standard cells without taps and fill (four
heads of 52,220 and the top's 41,183, the count that ``make check-targets``
prints as "whole design SLVT 2.3% of 250063 cells" in SO8 and SO9). An
earlier version of this record gave 249,063, a slip of the sum. That is
against the specification's planned 112,000 or so. The head was corrected
to about 46,000 cells at its first synthesis, and routing adds hold
buffers, repeaters, clock trees and port buffers to both levels (20% more
cells in the head and 58% at the top).

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - criterion of the specification
     - figure
     - run
   * - every target met in every mode on one routed layout
     - every row of the README's targets table met on R9: slack of both levels
       in ``uhd``, ``hd`` and ``shift`` at SS, TT and FF (worst setup +29.6
       ps in the head and +35.7 ps at the top, worst hold +10.8 and +9.0
       ps), flat timing, the clock windows, IR drop, both outline goals,
       utilization, channels, SLVT share, scan shift and the four-state run
     - SO8 on R9
   * - the mux simulation passing on every head
     - narrowest pulse 3,367 ps on the muxed clocks and 6,734 ps at the
       outputs, every head clean after each switch both ways
     - SO8 (``make mux-sim``)
   * - the sustained run showing the line figure
     - 3,882 core cycles a line (at most 4,096), 3,887 with nothing
       subtracted
     - SO8 (bench, workload and throughput runs)

Undecided points of the head's rtl check
---------------------------------------

The head's ``rtl`` check passed in SO8 and SO9, but it is not a full proof.
Its report notes ``not a full proof: 16 of 41911 compare points rest on
20000 random cycles``: 13,833 of 13,849 registers' next states are proved
equal to the RTL, and 16 rest on 64 random runs of 20,000 cycles, which
found no difference. Its ``points.txt`` lists them:

- bits 4 to 9 of ``u_pixel_back.u_overlay.u_font.font_req_addr``;
- ``u_core_front.u_walker.back_run[0]`` and ``front_run[0]``, four bits
  each;
- bits 7 and 6 of ``u_pixel_back.u_overlay.u_fill.label_req_addr``.

Synthesis merged, retimed or re-encoded none of them: ``synth.v`` keeps all
sixteen under their RTL names as plain flops with an enable, and ``final.v``
has them as scan flops on the same data nets.

The six font address bits are the glyph number that the label store selects
for a font read (``head_overlay_store.sv``, the glyph and row select). The
RTL writes it as an OR of 240 terms inside two loops of ``if`` statements,
which reads as one long chain, while synthesis built a balanced tree. The
check's proof command (its ``abc.log.cmd``) stops each point at 3,000 solver
conflicts, and these six are left open by it. The other ten registers have
no reset, and every assignment loads zero: ``back_run[0]`` is loaded only for
run number 0, ``front_run[0]`` copies it, and the label address's top two
bits are a constant ``2'b00`` in every branch. The check's report does not
say why it leaves such registers undecided. Bits 7 and 6 of the label
address are also ignored by the top's font server.

These checks ran in full and cover the sixteen registers:

- the ``equiv`` check of SO8 and SO9 proves 13,833 of 13,833 registers'
  next states of the final netlist equal to the synthesized netlist, these
  sixteen included;
- ``gatesim`` passed 24 of 24 items in SO8 and SO9: every bench run on both
  netlists from three random starts and from all ones;
- the twelve bench runs on the RTL;
- the equivalence checker proves the head's placed netlist equal to the
  RTL, outputs from reset with registers not paired, in every CI run
  (``make equiv-head``), and the routed netlist of release 1.1's head in
  ``make eco-equiv-head`` (record *Release 1.1*).

Not done: a change to make the sixteen points provable by the ``rtl`` check
itself. The glyph select could be written as masks, slot first, and the ten
registers could be given a reset, each without a change of function, but
both are changes to the RTL beyond the review cases of release 1.1, and they
were left out of its ECO. Release 1.1's head keeps these registers as they
are. Its ``rtl`` check in SO10 left 15 of the same points undecided, all but
bit 5 of the font address (record *Release 1.1*).

DRC on other draws
------------------

On ASAP7 the sign-off command's deck checks a sample of the die's 10 um
windows, drawn by the run's seed. After SO9, ``signoff run
signoff/<level>.toml --only drc --seed N`` drew other windows of release
1.0's GDS, each run into a folder of its own under ``build/signoff-drc/``, in
the same clone at commit 11c719b (whose GDS, constraints and sign-off
configuration are those of 0f890fd). The head's seeds 3 to 6 ran one after
another at ``-j 4`` and seeds 7 to 10 at ``-j 3``; the top's seeds 3 and 4
ran side by side at ``-j 4``, then seeds 5 to 7.

.. code-block:: text

   mvc_head --seed 3    PASS  drc  3 of 3 items passed, 833 s
   mvc_head --seed 4    PASS  drc  3 of 3 items passed, 741 s
   mvc_head --seed 5    PASS  drc  3 of 3 items passed, 741 s
   mvc_head --seed 6    PASS  drc  3 of 3 items passed, 706 s
   mvc_head --seed 7    PASS  drc  3 of 3 items passed, 917 s
   mvc_head --seed 8    PASS  drc  3 of 3 items passed, 993 s
   mvc_head --seed 9    PASS  drc  3 of 3 items passed, 950 s
   mvc_head --seed 10   PASS  drc  3 of 3 items passed, 992 s
                        note: the deck ran on 36 of the die's 168 windows; --seed draws others
   mvc_top  --seed 3    PASS  drc  3 of 3 items passed, 4190 s
   mvc_top  --seed 4    PASS  drc  3 of 3 items passed, 4197 s
   mvc_top  --seed 5    PASS  drc  3 of 3 items passed, 4323 s
   mvc_top  --seed 6    PASS  drc  3 of 3 items passed, 4227 s
   mvc_top  --seed 7    PASS  drc  3 of 3 items passed, 4171 s
                        note: the deck ran on 258 of the die's 1288 windows; --seed draws others

With the default draw of SO8 and SO9, the head's GDS has had nine draws of 36
windows (324 window checks on 168 windows) and the top's six draws of 258
(1,548 on 1,288), all passing. The draws overlap, and the runs list their
windows only in their working files, so no count of distinct windows is on
record, and no run has checked every window.

What was not checked
--------------------

- The sign-off deck checks a sample of the die's 10 um windows on ASAP7
  (36 of 168 in the head and 258 of 1,288 at the top in each run; nine draws
  of the head and six of the top passed, see *DRC on other draws*), and the
  markers of the rules that stock blocks break too are counted, not judged.
  No run has checked every window.
- The view check times each level from its own views and compares the
  timing models' pins with the netlists, but it times no chip through the
  top's models.
- The extraction rules of the PDK hold one RC corner, so the three SPEF files
  of a level hold the same values under their corners' names. The sign-off
  run's own extraction is one file read at every corner as well.
- The manifest names the commit that was checked out when it was written;
  the layouts themselves were built at commit 0f890fd.
