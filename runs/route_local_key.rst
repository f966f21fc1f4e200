route_local_key: clock trees, routing and ECO of the current RTL
================================================================

The placement of `place_rc_target`_ (RTL of 40b79c2, placer aim 0.8, flow of ebaffb3) went
through the tree, route, ECO and finish stages. Two flow changes came in with it: limit repair now
runs with scan_en free in the functional mode, and the ECO aims 5 ps past hold.

Limit repair behind scan_en
---------------------------

`signoff_q32`_ left six scan_en pins over the slew limit that the flow never saw. On the placed
database, with the limit set to 9 ps so that nearly every pin breaks it, the timer listed
345,603 violations with scan_en held constant and 370,539 with it free, so about 25,000 pins
behind scan_en drop out of its limit checks under case analysis. With scan_en free in the
functional mode, the ECO found 157 slew and capacitance violations on the routed database, which
the flow had not reported before, and its first round repaired all of them (0 pins at or over the
limits).

Figures
-------

The first pass routed the placement of `place_rc_target`_. Its whole sign-off
(`signoff_local_key`_) found a scan chain that ended on a synchronizer's first stage, so the scan
script was fixed (93d8828) and every stage from placement on ran again. The new chain order moved
the placement: ck_ctl +45.4 ps and ck_mesh +76.2 ps, the pick loop 1,053.0 ps in 19 stages (it
was 946.0 ps), and 116 tracks of overflow at the judgement route. The second pass is the one
signed off.

One trial aimed placement at the loop budget directly: a maximum delay of 1,060 ps onto the
picker's ready and rival registers, held during timing-driven placement and repair only. It gave
a loop of 1,050.6 ps in 22 stages and 488 tracks of overflow at the judgement route, so it was not
taken.

==============================  ==================  ==================
Stage, worst setup and hold     First pass          Second pass
==============================  ==================  ==================
Tree built, setup SS            -16.4 ps            -25.2 ps
Tree repaired, setup SS         +5.9 ps             +5.3 ps
Tree repaired, hold FF          +7.3 ps             +7.1 ps
Global route, setup SS          -37.3 ps            -36.2 ps
Global route, overflow          139 tracks          123 tracks
Repaired, setup SS              +16.8 ps            +13.2 ps
Repaired, overflow              131 tracks          97 tracks
Detailed route                  0 violations        0 violations
Routed, setup SS                +25.4 ps            +29.5 ps
Routed, hold FF                 +4.5 ps             +4.0 ps
ECO limit violations found      157                 128
After ECO, setup SS             +24.2 ps            +30.8 ps
After ECO, hold FF              +5.4 ps             +5.9 ps
Final, setup SS                 +21.5 ps            +30.4 ps
Final, hold FF                  +5.1 ps             +5.9 ps
==============================  ==================  ==================

The second pass ends with ck_ctl at +67.0 ps and ck_mesh at +30.4 ps at SS, hold met in every
scene (worst +5.9 ps at FF), 21,758 um2 of cells at 62% utilization before fill. In both passes
the ECO's first round repaired every limit violation it found (0 pins at or over the limits).

Own checks on the final database (``make checks``):

==============================  =========================  =========================  ======
Figure                          First pass                 Second pass                Limit
==============================  =========================  =========================  ======
Skew ck_ctl, SS / TT / FF       35.0 / 26.9 / 29.1 ps      31.3 / 30.4 / 31.2 ps      80 ps
Insertion ck_ctl, SS            324.1 ps                   329.4 ps                   350 ps
Skew ck_mesh, SS / TT / FF      18.4 / 16.7 / 20.5 ps      14.0 / 14.1 / 14.3 ps      80 ps
Insertion ck_mesh, SS           259.6 ps                   259.5 ps                   350 ps
Macro clock pin offset          22.2 ps                    13.2 ps                    20 ps
Gray bus skew                   112.2 ps                   126.7 ps                   300 ps
Hold cells, share of cell area  6,252, 2.60%               5,752, 2.37%               10%
SLVT share                      5.52%                      5.36%                      28%
Utilization                     62.59%                     62.26%                     70%
==============================  =========================  =========================  ======

Hold cells of the second pass by cause: scan chain 2,363, port 1,856, macro pin 1,316, crossing
175, same domain 42, unconstrained 0. Against `signoff_q32`_ the hold cells rose from 4,432 to
5,752, mostly on scan hops (1,768 to 2,363) and ports (1,260 to 1,856); the cause of the rise was
not examined. The first pass missed the plan's 20 ps macro clock offset by 2.2 ps; the second
meets it, with no change to the tree stage, so that figure moves with the placement.

.. image:: routed.png

.. _place_rc_target: place_rc_target.rst
.. _signoff_q32: signoff_q32.rst
.. _signoff_local_key: signoff_local_key.rst
