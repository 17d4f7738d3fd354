RTL freeze
==========

The RTL is frozen at the content of commit 3bdc768, the last commit that
changed a file under ``rtl/``. The freeze is declared in the commit that adds
this record and the README's section on it.

What was read before the freeze, on the layouts of run R4 (commit 36dea8a,
RTL of 3bdc768) unless named otherwise:

- the sign-off command's full runs SO3 of both levels (run record *Second full pass: rebuilt layouts and sign-off of both levels*),
  and SO2 of both levels on R3c;
- flat timing of the top with its four heads, in every mode, and the clocks'
  insertion and skew through the hierarchy at every corner;
- the scan shift, four-state and mux simulations on the routed netlists;
- the clock-target, target and IR-split scripts.

None of these called for an RTL change: each miss that they showed lay in the
constraints, the flow, the grid or the sign-off configuration, and was
answered there. The bench's figures did not move (line figure 3,882, 3,865
with labelled mosaics). Coverage and mutants passed at both levels in SO3.

From here on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit. Continuous integration measures line and
branch coverage in both of its function steps (``ci-function-top`` with the
mutants, ``ci-function-head``) since commit e9e42a3.

Known weaknesses that stay in the frozen RTL, each listed in the
specification's known limitations or the review table: review case R15 (no
port tells the scaler array in which frame a committed layout starts); the
output FIFO's read side stops after a lead of 1,024 words; the ingress
decides on a release position two cycles old; a ring re-aligns to
start-of-frame marks only on a head restart.

Change after the freeze: frame announcement
-------------------------------------------

One change was made to the frozen RTL, for review case R15 with cases R20 to
R22 of its own review (specification, *Frame announcement*). Every commit
that touches ``rtl/`` names its case:

.. list-table::
   :header-rows: 1

   * - commit
     - review cases
     - change
   * - 05a6c17
     - R15, R20, R21, R22
     - the head announces each frame, opens its commit window at the frame
       end and restarts itself at a raster frame start when stuck
   * - 46924ac
     - R15, R20, R21, R22
     - the top sends the announcements, judges marks by tag, keeps the layout
       numbers and applies commits in the heads' commit windows
   * - 8f73b5b
     - R20, R22
     - mark valid bits kept apart for each head
   * - e6ccad8
     - R20, R22
     - the frame end waits until every in-step ring is written up to its
       release position
   * - cbc8a29, withdrawn in bc26ed4 and 088dc6f
     - R15
     - the line figure left out the walker's waits for a ring out of step;
       it changed no figure in any bench run, so it was withdrawn and the
       head's core front is as before it

The RTL of the change is that of commit 088dc6f. The head's ports changed
(``frame_announce`` added, ``commit_open`` in place of ``list_idle``,
``ring_sof_valid`` in place of ``ring_sof_count``), so both levels are
hardened again. The runs of the change are recorded in *Frame announcement
runs*.

The weakness of a ring that re-aligns only on a restart is gone: a head now
aligns every ring at each wrap to line 0. The others listed above stand,
except R15, which the change closes.

Changes after release 1.0
-------------------------

Two more changes touch ``rtl/``, each in the head alone and behind the same
ports:

.. list-table::
   :header-rows: 1

   * - commit
     - review cases
     - change
   * - 7fa8f8e
     - R25, R26, R28
     - release 1.1's ECO patch becomes the sources: the lagging bit compares
       with the release target, a restart releases every ring to its write
       position, and ``HEAD_STATUS`` bit 3 keeps each watchdog restart
   * - ba9b41f
     - R25
     - the frame end no longer waits for ring words that the head never
       reads; lagging rings are released to their write positions at the
       frame end and the release positions hold until the alignment pass
       (record *Release 1.2*)
