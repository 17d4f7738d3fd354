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
