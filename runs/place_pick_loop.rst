place_pick_loop: pick loop at placement, scan chains stitched after placement
==============================================================================

The pick loop measured 946.0 ps in 22 stages at the placement of `place_rc_target`_ and
1,053.0 ps in 19 stages at the placement behind the signed-off layout (`route_local_key`_). The
only flow change between them was the chain end rule of 93d8828, which moves one flop in each
chain that would otherwise end on a synchronizer's first stage. We rebuilt the earlier placement
from the same floorplan with the chain rule of ebaffb3 and compared the two.

Every trial below ran the place stage at three threads from the floorplan of the current netlist.
The loop is the place stage's own figure (``pick_loop.rpt``, from the loop's start register to its
end register). Overflow and slack come from the same run's judgement route and reports. Draws 2
and up add ``-random_seed`` to both global placements, and draw 1 is the default seed.

What moved
-----------

The loop's registers stayed where they were. The centroid of the picker's 2,576 registers is at
(105.7, 45.6) um in both placements, and that of the queue's 1,322 registers moved by 0.2 um. The
scan hops into the picker's and the queue's registers average 2.7 um in the 946.0 ps placement
and 2.6 um in the other, so the chains do not pull the loop apart.

The logic between them moved. In the 1,053.0 ps placement the worst loop path runs from
``u_picker.local_key[223]`` at x = 92 um east to three gates at x = 178 um and back to
``u_picker.rival_column[1][21]`` at x = 129 um. These gates merge the picker's candidate with the
tracker's read-ID check (``read_id_ok`` from ``id_free`` and the issued read IDs), and they stand
beside the tracker's registers at x 177 to 183 um. Cell to cell the path is 328 um long, against
131 um for the worst loop path of the 946.0 ps placement. There the same gate (``_132083_``) stood
at (113.2, 29.2) um inside the picker, and the worst loop path through it was 887.0 ps, against
1,063.9 ps in the 1,053.0 ps placement (both from the saved databases, which time the loop a few
picoseconds slower than the place stage's own session does).

By the congestion reports, overflow in the picker (south band, x 100 to 140 um) was about 10
tracks in the 946.0 ps placement and 17 in the 1,053.0 ps one, out of 119 and 116 in all. The rest lies in the macro rows. Congestion
did not cause the step.

Cause
-----

The chains were stitched after the first, wirelength-only placement and before the
timing-driven one, so all 21,958 hops took part in the timing-driven placement. The chain end
rule changed a few of them, and the placement settled elsewhere. In that draw the tracker's side
won the read-ID gates. The step is one case of a wider sensitivity. The shift SDC of 40e9dd3
changes port delays of the shift mode only, which no functional path sees, and the same flow then
placed the loop at 1,001.7 ps. Four other draws of that flow gave 970.6 ps to 1,057.1 ps.

Fix
---

The chains are now stitched after the timing-driven placement and before repair, so that the
chain order takes no part in placing the logic. The scan enable tree is still built before it.
The first attempt (A1) made only this change. The second (A2) also orders each domain's flops
within a chain by clock net. Each hop goes to the nearest of the next 12 flops in column order,
counting a change of clock net as 3 um of extra length (``follow_leaves`` in ``flow/scan.tcl``).
A1 and A2 share their global placement in each draw and differ from repair on.

=========================== ===== ======= =========== ========== ========== =====================
Flow                        Draw  Shift   Overflow    ck_ctl     ck_mesh    Pick loop
=========================== ===== ======= =========== ========== ========== =====================
chain rule of ebaffb3       1     4 ns    119 tracks  +88.6 ps   +117.3 ps  946.0 ps, 22 stages
chain rule of 93d8828 (*)   1     4 ns    116 tracks  +45.4 ps   +76.2 ps   1,053.0 ps, 19 stages
A1                          1     4 ns    76 tracks   +55.2 ps   +119.8 ps  1,004.7 ps, 20 stages
chain rule of 93d8828       1     5 ns    77 tracks   +75.0 ps   +77.6 ps   1,001.7 ps, 17 stages
A2                          1     5 ns    86 tracks   +92.2 ps   +86.2 ps   960.1 ps, 18 stages
chain rule of 93d8828       2     5 ns    95 tracks   +42.7 ps   +85.5 ps   1,057.1 ps, 17 stages
A1                          2     5 ns    84 tracks   +41.2 ps   +112.3 ps  935.9 ps, 17 stages
A2                          2     5 ns    58 tracks   +93.0 ps   +101.3 ps  939.7 ps, 14 stages
chain rule of 93d8828       3     5 ns    118 tracks  +89.5 ps   +106.8 ps  970.6 ps, 18 stages
A1                          3     5 ns    100 tracks  +18.2 ps   +76.0 ps   1,083.9 ps, 17 stages
A2                          3     5 ns    137 tracks  +61.7 ps   +109.5 ps  1,029.1 ps, 20 stages
chain rule of 93d8828       4     5 ns    262 tracks  +63.8 ps   +84.0 ps   1,040.3 ps, 17 stages
A2                          4     5 ns    244 tracks  +64.4 ps   +122.0 ps  1,010.5 ps, 15 stages
chain rule of 93d8828       5     5 ns    146 tracks  +39.2 ps   +81.2 ps   1,051.6 ps, 19 stages
A2                          5     5 ns    204 tracks  +30.1 ps   +39.1 ps   1,004.0 ps, 20 stages
=========================== ===== ======= =========== ========== ========== =====================

The row marked (*) is the placement behind the signed-off layout, and every other row ran for
this record. The shift column gives the port delays of the shift SDC in force (4 ns before
40e9dd3).

A2 is taken. In the default draw, which the flow runs, it places the loop at 960.1 ps against
1,001.7 ps, with ck_ctl (+92.2 against +75.0 ps) and ck_mesh (+86.2 against +77.6 ps) better and
9 tracks more overflow. Over draws 1 to 5 with the current SDC, the loop averages 988.7 ps
against 1,024.3 ps and is shorter in four draws of five. Overflow (146 against 140 tracks) and
both slacks (ck_ctl +68.3 against +62.0 ps, ck_mesh +91.6 against +87.0 ps) come out about
equal. The loop varies by 37 ps (one standard deviation) between draws of either flow, which is
as large as the gain, so the loop stays a figure to check at every placement. Neither flow keeps
it under 1,000 ps in every draw (A2 in two of five, the former flow in one). The change does
stop the chain order from moving the placement, so a later chain rule can change without placing
the logic anew.

``make place`` with the new flow repeated the A2 draw 1 figures exactly. Both placement
checks and ``scripts/check_floorplan.tcl`` passed on it (32 complete chains of 686 to 687 flops,
25 lockup latches, no chain ending on a first stage).

Scan hops and clock leaves
--------------------------

At placement a flop's clock net is the net of its clock gate or of its root clock. The leaf
order halves the hops that join two clock nets and keeps them as short as the column order alone
(A1) does:

============================== ======================== ===========
Placement                      Hops across clock nets   Mean hop
============================== ======================== ===========
signed-off (*)                 10,531 of 21,378         1.64 um
A1 draw 2                      10,932 of 21,808         1.83 um
A2 draw 2                      5,058 of 21,809          1.81 um
A2 draw 1                      4,986 of 21,864          1.80 um
============================== ======================== ===========

Hops here are those from one flop straight to the next, read from the saved databases. The chain
counts, lengths, lockup latches and the end rule are unchanged.

As a quick check, the tree stage (``flow/cts.tcl``, two threads, current SDCs) ran on four
placements, and ``scripts/check_hold_buffers.tcl`` sorted the hold buffers that it inserted by
cause. A1 and A2 of draw 2 share their global placement, so that pair isolates the leaf order:

============== ============= ============= ============= =============
Cause          Signed-off    A2 draw 1     A1 draw 2     A2 draw 2
============== ============= ============= ============= =============
scan_chain     2,409         948           2,361         768
port           1,265         1,194         785           1,084
macro_pin      1,242         1,351         1,283         1,283
crossing       81            170           125           125
in_domain      80            49            179           121
total          5,077         3,712         4,733         3,381
share of area  2.02%         1.57%         1.92%         1.37%
============== ============= ============= ============= =============

The leaf order takes about two thirds of the scan hops' hold buffers away (2,361 to 768), while
stitching after placement alone leaves them as they were. Setup after repair at SS was +17.1,
+16.7, +21.4 and +16.9 ps, and hold at FF +6.7, +7.0, +5.2 and +5.1 ps.

South band
----------

The south band's cell area is even across its width. In the 1,053.0 ps placement every 20 um
column holds 63% to 67% of its area in cells, except the column of the queue's payload macro
(56%). What crowds the east half
in the routed picture is wiring. Along the band the data flow runs west to east: the bank state
(x 0 to 40 um) feeds the queue (x 20 to 100 um) and the picker (x 60 to 140 um), the issue feeds
the tracker (x 140 to 200 um), and the DFI stage's read and write FIFOs, its ID tags and the read
buffer's tags (x 140 to 230 um) follow. East of x = 140 um the band holds about 8,100 registers
of the tracker, the DFI stage and the read buffer, most of them in small gated groups read through
wide multiplexers (32 issued reads per subchannel), whose nets are short and dense. The judgement
routes put little overflow there (at most 8 tracks east of x = 140 um in the south band, in the
six congestion reports we read). Most of it lies in the macro rows and in the picker.

Spreading subchannel A's share west and B's east would not help. The read and write entries of
both subchannels (992 registers each) sit in the east now, next to the read-ID pool and the tags
that both use. Taking A's entries west would put them into the bank state, queue and picker
area, where the overflow is, and would stretch the common tracker across the die, with its
read-ID gates in the loop. It was not tried.

Not checked
-----------

* Clock trees, routing and the later stages of A2 beyond the tree stage trial above.
* The scan shift simulation of the new chain order, which runs on the routed netlist.
* The tree stage trials ran at two threads, not the back end's eight, so their figures will
  not repeat in the flow. The final hold buffer count of A2 is not known.
* The loop at the tree and route stages, and whether the routed design still meets setup.
* Only five draws of each flow, which is too few to tell a 36 ps gain from the spread.

.. _place_rc_target: place_rc_target.rst
.. _route_local_key: route_local_key.rst
