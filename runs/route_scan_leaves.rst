route_scan_leaves: flow to GDS with the new chain order and hold left to the ECO
================================================================================

The RTL of 40b79c2 went through the whole flow again (commit d51738a, ``make finish views`` at
three threads up to placement and eight after it, 21 minutes) with four changes against
`route_local_key`_:

* the shift constraints give the tester the specification's 5 ns on each side (4 ns before),
  and no longer check hold from the functional inputs, which no chain takes while it shifts
  (`hold_causes`_);
* the chains are stitched after the timing-driven placement, and each hop keeps to one clock net
  where it can (`place_pick_loop`_);
* the route stage no longer repairs hold against global routes (`hold_causes`_);
* the committed views and pin positions are written by ``make views-release``.

Flow figures
------------

==============================  ==================  ==================
Stage, worst setup and hold     route_local_key     This run
==============================  ==================  ==================
Placed, ck_ctl / ck_mesh        +45.4 / +76.2 ps    +92.2 / +86.2 ps
Pick loop at placement          1,053.0 ps, 19      960.1 ps, 18
Tree built, setup SS            -25.2 ps            +17.8 ps
Tree repaired, setup SS         +5.3 ps             +6.4 ps
Tree repaired, hold FF          +7.1 ps             +5.2 ps
Global route, setup SS          -36.2 ps            -13.2 ps
Global route, overflow          123 tracks          128 tracks
Repaired, setup SS              +13.2 ps            +1.1 ps
Repaired, overflow              97 tracks           90 tracks
Detailed route                  0 violations        0 violations
Routed, setup SS                +29.5 ps            +43.2 ps
Routed, hold FF                 +4.0 ps             -1.7 ps
After ECO, setup SS             +30.8 ps            +44.3 ps
After ECO, hold FF              +5.9 ps             +5.0 ps
Final, ck_ctl / ck_mesh SS      +67.0 / +30.4 ps    +47.5 / +46.0 ps
Final, hold FF (func / shift)   +5.9 / +5.9 ps      +5.1 / +5.1 ps
==============================  ==================  ==================

The ECO found the hold ends that the route stage no longer pads (worst -2.5 ps at FF on its own
extraction, 104 ends under its 5 ps margin) and 88 pins at or over the limits. Its first round
inserted 105 hold cells and cleared the limits, and its second inserted 14 more for 8 ends. The design ends at
21,627 um2 of cells, 62% utilization before fill.

Own checks
----------

All passed on the final database (``make checks``, ``make check-views``, ``make scan-shift``,
``make fourstate-netlist``, ``make latency``):

==============================  =========================  =========================  ======
Figure                          route_local_key            This run                   Limit
==============================  =========================  =========================  ======
Skew ck_ctl, SS / TT / FF       31.3 / 30.4 / 31.2 ps      27.6 / 24.4 / 24.2 ps      80 ps
Insertion ck_ctl, SS            329.4 ps                   322.0 ps                   350 ps
Skew ck_mesh, SS / TT / FF      14.0 / 14.1 / 14.3 ps      25.5 / 27.4 / 28.9 ps      80 ps
Insertion ck_mesh, SS           259.5 ps                   266.8 ps                   350 ps
Macro clock pin offset          13.2 ps                    19.9 ps                    20 ps
Macro pin hold FF, ck_ctl/mesh  +8.4 / +18.0 ps            +7.7 / +14.2 ps            0 ps
Gray bus skew                   126.7 ps                   166.8 ps                   300 ps
Hold cells                      5,752, 2.37%               3,445, 1.45%               10%
SLVT share                      5.36%                      3.95%                      28%
Utilization                     62.26%                     61.88%                     70%
Register-file M4 spacing        not checked                0 top shapes               0
Scan shift, 32 chains           686 and 687 flops          686 and 687 flops          pass
Read-ready to SEND              4 cycles                   4 cycles                   5
Pick to pick                    1 cycle                    1 cycle                    1
==============================  =========================  =========================  ======

Hold cells by cause:

=============  ===============  ========
Cause          route_local_key  This run
=============  ===============  ========
macro pin      1,316            1,363
port           1,856            951
scan chain     2,363            913
crossing       175              177
same domain    42               41
=============  ===============  ========

The view check found every arc of the SS and FF models within 1.33 ps and 0.57 ps of a timing
run of the routed design, and the LEF's pins equal to the pin positions (ring bit i at one height
on both edges).

Pick loop
---------

``make pick-loop`` reads the longest queue and picker register-to-register path from the
launching clock pin. On this run it gives 962.1 ps (18 stages) at placement, 1,026.1 ps with the
flow's extraction and 1,008.7 ps with the sign-off's extraction of the routed design (19 stages,
slack +68.6 and +83.2 ps). The routed loop runs from ``u_scheduler.u_queue.held_data[16]`` to
``entry_row_hit[20]``, and the routed wires add about 50 to 65 ps to the placement's estimate.
The loop stays over its 1,000 ps budget on the routed design, though ck_ctl meets setup.

What was not checked
--------------------

* The macro clock pin offset met 20 ps with 0.1 ps to spare. The tree stage does not hold it by
  construction, and the step tried in `hold_causes`_ did not hold it either.
* The ck_mesh skew rose from about 14 to 29 ps, within its 80 ps limit; the cause was not looked
  into.
* One draw of the placement only (three threads, default seed).

.. image:: routed.png

.. _route_local_key: route_local_key.rst
.. _hold_causes: hold_causes.rst
.. _place_pick_loop: place_pick_loop.rst
