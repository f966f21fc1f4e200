cts_pick_loop_slvt: pick loop cells to SLVT at the tree stage
==============================================================

The pick loop has its own budget of 1,000 ps at SS, from the launching register's clock pin to
the capturing register's data pin. The layout of `route_scan_leaves`_ measured 1,008.7 ps on the
routed design with the sign-off's extraction, although ck_ctl met setup there with +47.5 ps.
Three attempts at placement had not closed it (`place_pick_loop`_).

Cause
-----

The worst loop path of the first pass with the new grid (`ir_slow_corner`_) ran through 17
stages, most of them RVT and LVT cells of the smallest drive:

::

   u_scheduler.u_picker.rival_miss[0][24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   129.6
   _101351_/Y (OA331x1_ASAP7_75t_R)                                           72.7
   _108530_/Y (AND5x1_ASAP7_75t_R)                                            63.5
   ...
   _127826_/Y (AND5x1_ASAP7_75t_L)                                            72.9
   u_scheduler.u_picker.ready[11]$_DFF_P_/D                  loop 1,049.4 ps, slack +52.1 ps

Most loop paths end at registers whose clock comes late, so they keep setup slack while the loop
itself is long. The tree stage runs power recovery after setup repair, and recovery hands that
slack back to RVT and LVT cells. The loop's budget is not a timing constraint, so nothing took it
back.

Fix
---

After power recovery, the tree stage finds the 2,000 worst loop paths (queue and picker
registers to queue and picker registers, func mode at SS), and puts every cell of a path over
850 ps on SLVT, its two registers included. It repeats this up to four times, since each round
brings new paths up. The flavors share one footprint, so no cell moves. Hold repair follows.

=====  ==============================  ================
Round  Longest loop path before it     Cells to SLVT
=====  ==============================  ================
1      1,058.3 ps                      1,823
2      964.5 ps                        712
3      957.8 ps                        169
4      940.3 ps                        78
=====  ==============================  ================

With the same change, a trial on the saved tree database of the first grid pass took the loop
from 1,040.5 ps to 932.7 ps in four rounds (2,118 cells), at placement parasitics.

Results
-------

=====================================  ======================  =====================
Figure                                 route_scan_leaves       this flow (146335c)
=====================================  ======================  =====================
Pick loop, routed, flow's extraction   1,026.1 ps, 19 stages   966.4 ps, 21 stages
Pick loop, sign-off extraction         1,008.7 ps, 19 stages   944.1 ps, 21 stages
Pick loop slack                        not recorded            +127.6 ps
Setup ck_ctl, ck_mesh at SS (flow)     +47.5, +46.0 ps         +76.4, +43.2 ps
Hold, worst (flow)                     +5.1 ps                 +5.1 ps
SLVT share of cells                    3.95%                   8.60% (limit 28%)
Hold cells                             3,445 (1.45%)           3,132 (1.32%)
Macro clock pin offset                 19.9 ps                 16.1 ps
=====================================  ======================  =====================

Clock trees at SS from the same ``make checks`` (insertion, skew): ck_ctl 312.8 ps and 22.0 ps,
ck_mesh 255.2 ps and 18.1 ps, ck_cfg 155.5 ps and 2.2 ps, scan_clk 326.6 ps and 24.1 ps. The Gray
pointer bus skew is 101.6 ps and the utilization 61.49%.

The figures of this flow come from ``make pick-loop`` and ``make checks`` on the working build of
146335c, and the clean checkout of `signoff_release`_ gave the same. With the sign-off's own SS
extraction from that run (``make pick-loop SPEF=...``) the loop is 944.1 ps in 21 stages, with
+147.7 ps of slack, against 1,008.7 ps before.

Hold repair cells
-----------------

The first grid pass also failed the per-cause hold count:

::

   FAIL 1 delay cells are neither hold cells nor port buffers: rebuffer12660

rebuffer12660 was an HB1xp67 cell that hold repair added when it split a fanout, and named like
a setup repair's buffer. The delay cells are barred everywhere but in hold repair, so it was a
hold cell outside the count. The tree stage now gives every cell that hold repair adds the
``hold_`` prefix, so the count finds all of them. In the final flow no cell needed it (``HOLD
REPAIR cells renamed to hold_*: 0``), and the count's check was not run again on a bad input.

.. _route_scan_leaves: route_scan_leaves.rst
.. _place_pick_loop: place_pick_loop.rst
.. _ir_slow_corner: ir_slow_corner.rst
.. _signoff_release: signoff_release.rst
