Line 0 and the scaler array's serving order
===========================================

Run P1 measures line 0's figure (specification, *Line figure*) when many
rings refill at once after the announcement. ``make probe-line0-order``
copies the sources into ``build/probe-line0-order`` and patches the copy:
the scaler model takes a plusarg ``+fixed_order``, with which it always
serves the lowest-numbered ready ring first in place of round-robin; the
bench gets a run ``line0_order``; and the bench prints the figure of every
completed line of each head from the head's figure register. The probe
judges no figure. Each of its runs must pass the bench's own checks.

``line0_order`` runs the four heads in UHD with the 2160p60 line (7,407
core cycles), 3 active lines and ``V_FRONT``, ``V_SYNC`` and ``V_BACK`` 1.
Each head has four windows of 960 pixels at columns 0, 960, 1,920 and 2,880
on its four default rings (2H, 2H + 1, 2H + 8 and 2H + 9), on layers 0 to
3, with labels or without. The heads start one after the other by APB
writes. Each run takes four frames of every head; line 0 of the first frame
follows the start, when every ring is empty. The workload runs are the
bench's sustained workload, one full-screen window a head, two frames.

Run P1, on the RTL and bench of commit 361b78a, 45 s, repeated with the same
figures:

.. code-block:: text

   four_fixed: line 0 3881 to 4099 (16 lines), lines 1 and later 3850 to 3882 (32 lines)
   four_roundrobin: line 0 3881 to 3972 (16 lines), lines 1 and later 3850 to 3882 (32 lines)
   four_labels_fixed: line 0 3881 to 4096 (16 lines), lines 1 and later 3850 to 3882 (32 lines)
   four_labels_roundrobin: line 0 3881 to 3907 (16 lines), lines 1 and later 3850 to 3882 (32 lines)
   workload_fixed: line 0 3881 to 3968 (8 lines), lines 1 and later 3850 to 3882 (24 lines)
   workload_roundrobin: line 0 3881 to 3882 (8 lines), lines 1 and later 3850 to 3882 (24 lines)

Line 0 of each head in ``four_fixed``, frames 0 to 3:

.. code-block:: text

   head 0: 3882 3999 4000 4000
   head 1: 3882 3882 3881 3882
   head 2: 3882 4099 4090 4096
   head 3: 3882 3882 3885 3882

All sixteen rings refill at once after the announcements, through the
ingress's one beat a cycle. In the fixed order line 0 of heads 0 and 2
waited longer, and that of heads 1 and 3 did not; the run does not record
which ring each line waited for. Head 2's line 0 read up to
``h_active + 259``. Every run passed the bench's checks of the picture, so
no word was lost, and every line finished well inside its line period. Lines 1 and later read the same in
every run. The sustained workload stays within the bound of 4,096 with
either order.
