Floorplan notes
===============

The floorplan script (``flow/floorplan.tcl``) builds the floorplan of the specification from the
synthesized netlist and finds every object by query. These notes give the rules by which it
derives the sizes, and what placement made of them at 32 queue entries (runs/place_q32.rst). The
outline, macro rows, bands, pins and power grid themselves are in the specification's floorplan
section.

Sizing rules
------------

The pin channel of each macro pair is the count of signal nets on the four macros around a
corridor divided by half the vertical tracks per micron on M3, M5 and M7. The 32-entry netlist
has 584 such nets against 64.2 tracks per micron, which gives 18.2 um. The rest of the core width
is shared equally by the gaps between pairs and the two edge gaps.

Synthesis keeps register names only, so the two bands share the free height in proportion to the
register area of their units. The host port (``u_host``) goes north, and every other unit apart
from the ring goes south. The script then works out the cell area of each band from that share.

Global placement at first filled the pin channels with logic and left no room at the macro pins
(runs/place_chain_order.rst). Each channel therefore carries a soft placement blockage between
the keep-outs. Repair and legalization may still put cells there, which leaves the channels to
the hold buffers of the macro inputs.

The payload macro of the queue has its pins facing west. Rows are cut 20 sites (1.08 um) beside
every macro and 2 rows (0.54 um) above and below it. Each ring register is fenced into a column
at its exit edge (westbound registers west, eastbound registers east), wide enough for its 288
scan flops at half density.

The pin orders for the PHY, the mesh and the ring neighbours are written by the floorplan into
``build/floorplan/pinorder`` and kept in ``pinorder/``. The floorplan check fails when the two
differ.

Vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um, because the default array breaks the
via spacing rule.

Scan as built
-------------

After the floorplan every DFFHQN flop is replaced by its SDFH twin in place. The six reset
synchronizer flops (DFFASRHQNx1) stay out of the chains. After the timing-driven placement the
scan flops are cut south to north into 32 chains of equal length. In each chain the flops of one
clock domain follow each other in columns, and a DLLx1 lockup latch on the launching flop's clock
is placed wherever the chain changes domain. scan_en drives all SE pins through a buffer tree of
fanout 24.

======================== ==========================
Item                     runs/route_scan_leaves.rst
======================== ==========================
scan flops               21,958
chain length             686 to 687
lockup latches           25
scan_en tree buffers     1,004 in 3 levels
======================== ==========================

Within a chain the flops are ordered by column first and by height within a column. Ordering by
height alone made every hop cross the die, and the scan nets then doubled the horizontal wire of
the whole block (runs/place_chain_order.rst). Within that order each hop goes to the nearest of
the next 12 flops, where a change of clock net counts as 3 um more, so that hops stay behind one
clock gate where its flops stand together. Hops between clock-gate groups took nearly every scan
hold cell (runs/hold_causes.rst), and the order cut those cells from 2,363 to 913
(runs/route_scan_leaves.rst). The chains are stitched after the timing-driven placement, so the
scan wires take no part in it (runs/place_pick_loop.rst).

Placement
---------

Placement is timed at SS with ideal clocks, the 5% derates of the constraints and the setup
uncertainty. Global routing is run at the end of the stage for judgement only.

=========================== ===================================================================
Item                        runs/place_q32.rst
=========================== ===================================================================
ck_ctl worst setup slack    +50.1 ps (picker ready bit to the registered issue row)
ck_mesh worst setup slack   +76.3 ps
ck_cfg worst setup slack    +4,467 ps
pick loop                   21 cells, 1,021 ps arrival, 21 ps over the cell-and-wire budget
placed utilization          59.2%, 89,230 instances
global route usage          37.9%, 86 overflow tracks, 0.6% of the die above 100%, worst 109%
                            in the south band
global route wire length    1.14 m
=========================== ===================================================================

The pick loop is reported from the picker's ready registers back to themselves. No timing path
runs from them into the bank-state counters, which load from the issue register. Clock trees,
hold repair and routing have not been run on this placement.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF and checks the outline, utilization, macro
orientation and rows, keep-outs, pin edges and ring order, the pin-order files, the ring columns,
the cell density of each band (at most 80%), the scan chains and the supply layers. CI runs it on
every placement. Its band densities for the 32-entry placement are not recorded in runs/ yet.
