Floorplan notes
===============

Thirsk-MCS is placed as one flat block. The line flow runs north to south through two rows of
buffer macros, the ring crosses east to west over them, and the scheduler fills the band south of
the rows. Every size below is worked out by ``flow/floorplan.tcl`` from the synthesized netlist,
so the figures here are those of the current netlist and move with it.

Outline
-------

The die is a 3:2 rectangle with its long edges north and south. We size the core so that the
synthesized cells and the 21 macros fill 52% of it, and keep a margin of four rows between core
and die so that edge pins never meet the supply straps.

================================ ==================
Item                             Current netlist
================================ ==================
cell area (before scan)          14,002 um2
macro area                       5,852 um2
core                             240.03 x 159.30 um
die                              242.19 x 161.46 um
rows                             590
================================ ==================

The plan assumed about 7,500 um2 of cells and a die of about 196 x 131 um. The netlist has
nearly twice that cell area, so the die is about 1.24 times larger on each side.

Macro rows
----------

The write buffer row sits directly above the read-return buffer row. Each row holds five pairs,
and pair p holds macros p (mirrored, pins east) and p+5 (unmirrored, pins west) of its buffer.
Macros p and p+5 carry the same bit positions of both DFI halves (line bits j and 320+j), so
one corridor serves them at the host edge and at the DFI edge. The pin channels of the two rows
line up into five north-south corridors.

The channel width is the count of signal nets on the four macros around a corridor divided by
half the vertical tracks per micron on M3, M5 and M7. The current netlist has 584 such nets
against 64.2 tracks per micron, which gives 18.2 um. The remaining width is shared equally by
the gaps between pairs and the two edge gaps.

Global placement filled the channels with logic and left no room at the macro pins, so each
channel carries a soft placement blockage between the keep-outs. Repair and legalization may
still put cells there, which leaves the channels to the hold buffers of the macro inputs.

The payload macro of the queue hangs below the read row, under the backs of pairs 2 and 3, with
its pins facing west. Rows are cut 20 sites (1.08 um) beside every macro and 2 rows (0.54 um)
above and below it.

Bands
-----

Synthesis keeps register names only, so the north and south bands share the free height in
proportion to the register area of their units. The host port (``u_host``) goes north, and every
other unit apart from the ring goes south. This gives 6.0 um to the north band and 86.1 um to
the south band. After placement the bands hold 62% and 65% cells.

Each ring register is fenced into a column at its exit edge (westbound registers west,
eastbound registers east). The column is wide enough for its 288 scan flops at half density, so
the long leg of each ring bit is on the input side.

Pins
----

========================== ======= ======== ======================================================
Ports                      Edge    Layers   Order
========================== ======= ======== ======================================================
host_wdata, host_rdata     north   M5, M7   over the corridor of their pair, bits interleaved
other host ports           north   M5, M7   in the spans between corridors
dfi wrdata and rddata      south   M5, M7   over the corridor of their pair, both subchannels
other dfi ports            south   M5, M7   in the spans between corridors, A west of B
ring                       west    M4, M6   beside the macro rows, bit i at the same height
                           east             on both edges
cfg, ck_cfg, rst_cfg_n     east    M4, M6   south end
clocks, resets, scan       west    M4, M6   south of the rows, except the chains that start
                           east             north of them
========================== ======= ======== ======================================================

The pin orders for the PHY, the mesh and the ring neighbours are written by the floorplan into
``build/floorplan/pinorder`` and kept in ``pinorder/``. The floorplan check fails when the two
differ.

Power grid
----------

===== ============= ======== ======== ===================================
Layer Direction     Width    Pitch    Use
===== ============= ======== ======== ===================================
M1    horizontal    0.018    rows     rails
M2    horizontal    0.018    rows     rails
M5    vertical      0.12     5.4      straps
M6    horizontal    0.288    5.4      straps
M7    vertical      0.544    10.0     straps and block supply pins
M5    vertical      0.12     2.16     over each macro, onto its M4 rails
===== ============= ======== ======== ===================================

Vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um, because the default array breaks the
via spacing rule.

Scan
----

After the floorplan every DFFHQN flop is replaced by its SDFH twin in place. The six reset
synchronizer flops (DFFASRHQNx1) stay out of the chains. After a first global placement the scan
flops are cut south to north into 32 chains of equal length. In each chain the flops of one
clock domain follow each other in columns, and a DLLx1 lockup latch on the launching flop's
clock is placed wherever the chain changes domain. No chain ends on the first stage of a
synchronizer. scan_en drives all SE pins through a buffer tree of fanout 24.

======================== ==========
Item                     Placed run
======================== ==========
scan flops               22,729
chain length             710 to 711
lockup latches           24
scan_en tree buffers     1,035 in 3 levels
======================== ==========

Within a chain the flops are ordered by column first and by height within a column. Ordering
by height alone made every hop cross the die, and the scan nets then doubled the horizontal
wire of the whole block.

Placement
---------

Placement is timed at SS with ideal clocks, the 5% derates of the constraints and the setup
uncertainty. Global routing is run at the end of the stage for judgement only.

=========================== ===================================================
Item                        Placed run
=========================== ===================================================
ck_ctl worst setup slack    +39.6 ps (queue entry key to the registered issue)
ck_mesh worst setup slack   +60.5 ps
ck_cfg worst setup slack    +4,482 ps
pick loop                   24 levels, 1,070 ps arrival, +39.9 ps slack
placed utilization          59.1%
global route usage          42.4%, 4.0% of the die above capacity, worst 114%
global route wire length    1.47 m
=========================== ===================================================

The pick loop is reported from the queue's and the picker's registers back to themselves. No
timing path runs from them into the bank state registers, which load from the registered issue.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF and checks the outline, utilization,
macro orientation and rows, keep-outs, pin edges and ring order, the pin-order files, the ring
columns, the cell density of each band, the scan chains and the supply layers.
