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
