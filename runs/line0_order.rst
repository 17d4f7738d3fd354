Line 0 and the scaler array's serving order
===========================================

Run P1 measures line 0's figure (specification, *Line figure*) when many
rings refill at once after the announcement. ``make probe-line0-order``
copies the sources into ``build/probe-line0-order`` and patches the copy:
the scaler model takes a plusarg ``+fixed_order``, with which it always
serves the lowest-numbered ready ring first in place of round-robin; the
bench gets the runs ``line0_order`` and ``bypass_order`` (run P2 below); and
the bench prints the figure of every completed line of each head from the
head's figure register. The probe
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
every run. In normal running the sustained workload stays within the bound of 4,096 with
either order.

Run P2: lines 1 and later in bypass
-----------------------------------

Run P2 is ``make probe-line0-order`` at commit 3eb1f75 (RTL and bench of
commit e50ed01), 2 min 11 s. Its first six runs printed P1's figures again.
Its run ``bypass_order`` takes the sustained workload's windows (3,840 pixels
over every line, head H on ring 2H) on the 2160p60 line with 4 active lines,
``V_FRONT``, ``V_SYNC`` and ``V_BACK`` 1 and ``fifo_bypass`` set, with the
heads started one after the other by APB writes. It runs until head 3 has made
24 announcements in the fixed order and 300 round-robin, and prints every line
figure and every announcement time. Both runs passed the bench's own checks,
which do not compare pixels in bypass.

.. code-block:: text

   bypass_fixed: line 0 3861 to 3921 (95 lines), lines 1 and later 3860 to 4195 (276 lines)
   bypass_fixed: head 0 lines 1 and later up to 3864 (frame 22 line 3), 0 of 69 lines over 4096
   bypass_fixed: head 1 lines 1 and later up to 3865 (frame 21 line 2), 0 of 69 lines over 4096
   bypass_fixed: head 2 lines 1 and later up to 3865 (frame 22 line 1), 0 of 69 lines over 4096
   bypass_fixed: head 3 lines 1 and later up to 4195 (frame 11 line 3), 22 of 69 lines over 4096
   bypass_fixed: head 3 announces after heads 0 to 2 by (announcement: us) 2: 0.12 3: 0.92 4: 1.18 [...] 9: 2.53 [...] 24: 6.56
   bypass_roundrobin: line 0 3859 to 3949 (1199 lines), lines 1 and later 3859 to 3941 (3595 lines)
   bypass_roundrobin: head 2 lines 1 and later up to 3937 (frame 295 line 2), 0 of 898 lines over 4096
   bypass_roundrobin: head 3 lines 1 and later up to 3941 (frame 116 line 1), 0 of 897 lines over 4096
   bypass_roundrobin: head 3 announces after heads 0 to 2 by (announcement: us) 2: 0.12 26: 1.48 50: 3.05 74: 4.66 98: 6.27 122: 7.90 146: 9.59 170: 11.28 194: 12.82 218: 14.35 242: 15.11 266: 14.60 290: 14.08 300: 13.86

In the fixed order ring 6 is served last after the announcements, and head 3
announced about 0.27 us later each frame than heads 0 to 2, which stayed
within 0.25 us of each other. From its second frame head 3's last line
overlapped the refill that follows the other heads' announcements and waited
for its ring: line 3 of frames 1 to 14 and line 2 of frames 15 to 22 read
4,165 to 4,195.

Served round-robin, the heads did not stay in lockstep either. Head 3 fell
behind heads 0 to 2 by about 0.07 us a frame until, near announcement 242, it
was one core frame (15.5 us) behind; head 2 then fell behind heads 0 and 1 at
the same rate, 4.6 us by the end. Over that drift lines 1 and later read at
most 3,941 (head 3) and 3,937 (head 2). The probe does not show why the last
head falls behind with this order, and no run went past 300 frames or tried
another order.
