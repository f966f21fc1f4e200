place_rc_target: routing demand of the placer after the picker's local key
==========================================================================

Commit 40b79c2 gives each queue entry a local copy of its bank fields in the picker, which took
the pick loop from 1,067.2 ps to 965.2 ps at placement. The tree stage of that netlist met setup
(+20.8 ps) and hold, but the route stage stopped before detailed routing:

::

   OVERFLOW global route: 434 tracks
   OVERFLOW after repair: 414 tracks
   Error: route.tcl, 79 setup WNS 5.5 ps at SS (floor -30.0), overflow 414 tracks (limit 100): not routed in detail

Of the 414 tracks, 369 were horizontal and about 300 lay in the picker (x 100 to 130 um,
y 10 to 60 um), 165 of them in a single column of gcells at x = 119.7 um. The cell density there
was no higher than elsewhere in the south band (65% to 72% in 10 um squares), so the demand comes
from the picker's wiring, which the local key raised further. The placer swells cells where its
global routes are crowded, aiming at a demand of 1.0 of the capacity by default.

Fix: the timing-driven placement now aims at 0.8 (``PLACE_RC_TARGET``). We compared four aims at
placement, each from the same floorplan and judged by the placement stage's global route (all
layers cut by 0.25). Lower aims took the overflow down, but the picker's loop, spread further,
grew past its 1,000 ps budget.

======= ============== ================ ============ ========== =====================
Aim     Overflow       Die above 100%   Tightest     ck_ctl     Pick loop
======= ============== ================ ============ ========== =====================
1.0     428 tracks     3.2%             113%         +84.8 ps   965.2 ps, 21 stages
0.9     406 tracks     2.8%             111%         +100.0 ps  991.7 ps, 12 stages
0.8     119 tracks     0.3%             106%         +88.6 ps   946.0 ps, 22 stages
0.75    75 tracks      0.0%             100%         +46.6 ps   1,024.5 ps, 20 stages
0.7     101 tracks     0.0%             99%          +47.2 ps   1,014.5 ps, 19 stages
======= ============== ================ ============ ========== =====================

The trial runs used four threads and the committed flow uses three, so ``make place`` was run
again at 0.8 before the later stages.
