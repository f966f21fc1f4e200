hold_causes: where the hold cells of the routed design come from
================================================================

The routed design of `route_local_key`_ (second pass, RTL of 40b79c2, flow of 93d8828) holds
5,752 hold cells. Against `signoff_q32`_ (4,432) the rise was mostly on input ports (1,260 to
1,856) and scan hops (1,768 to 2,363). We traced every hold cell of the final database with its
SPEF, split the cells by the stage that inserted them, and reran the route and ECO stages from
the same tree database without the hold repair on global routes.

Figures below come from these runs:

* **final**: ``build/final`` of `route_local_key`_, read with the per-cause report after its
  fix (below);
* **trial**: the tree stage rerun at 4 threads from the same placement (its hold cells equal
  those of the 8-thread run, name for name), then the route stage without the hold repair on
  global routes, then the ECO stage unchanged. The finish stage and sign-off were not run on it.

Hold cells by stage
-------------------

The tree stage inserted 4,722 hold cells, the route stage 1,028 more against the global routes,
and the ECO 2.

=============  ==========  ===========  =====
Cause (final)  Tree stage  Route + ECO  Total
=============  ==========  ===========  =====
port           1,189       667          1,856
scan chain     2,092       271          2,363
macro pin      1,263       53           1,316
crossing       159         16           175
same domain    19          23           42
=============  ==========  ===========  =====

On global routes, hold at FF missed at 37 endpoints by up to 9.2 ps (TNS -142.6 ps), and the
repair with a -1 ps margin inserted 1,027 cells (978 BUFx2 and the rest BUFx4, since the delay
cells are barred from that stage on). Setup repair on the same routes added one more. Once
routed and extracted, these paths keep far more slack than the repair was asked for.

Port cells
----------

Every port cell sits behind an input: host_wdata_data 1,220, dfi_a_rddata and dfi_b_rddata 495,
host_cmd_data 76, cfg_wdata and cfg_addr 31, scan_in 17, the two read-ID inputs 10, and 7 on single
control inputs. No output port has one. For every one of them the worst path is in shift mode at
FF, against scan_clk, where the functional inputs keep the tester's minimum delay of 0 ns from the
mean clock arrival.

The reference register that stands for the mean was checked first, since it is picked when the
constraints are read, and the route and ECO stages read them before any parasitics. On the final
layout the register picked without parasitics lies within 1.5 ps of the mean at every corner
(ck_ctl -1.0 ps and scan_clk -1.2 ps at FF), so the reference is not the cause.

A typical host input at FF in shift mode (final layout, extracted):

::

   185.7 ^ u_scheduler.u_bank_state.g_bank[41].row[12]$_DFF_P_/CLK   reference, early
     0.0  185.7 v input external delay
    41.3  228.2 v input1326/Y (HB4xp67_ASAP7_75t_R)        port delay cell
    14.6  242.9 v hold13233/Y (HB1xp67_ASAP7_75t_R)        tree stage
    12.2  255.1 v hold1000/Y (BUFx2_ASAP7_75t_R)           route stage
   220.4 ^ u_host.line_data[616]$_DFF_P_/CLK                capture, late
     8.0  uncertainty, 6.6 hold time
    20.0   slack (MET)

In shift mode the ck_mesh branch of scan_clk passes two more tree buffers before its clock mux (46
ps later than the ck_ctl mux at FF, which balances the longer ck_ctl tree), so the host registers
capture 34.7 ps after the reference, against 25.4 ps in the functional mode (func_ff slack 29.4 ps
on the same path). The port delay cell and one hold cell cover that. The route stage's BUFx2 is not
needed, since the path keeps 7.8 ps without it. Of the 667 port cells from the route stage, 666 lie
on paths with 15 ps or more of hold slack at their worst scene.

Scan hops
---------

We followed each scan input back to the flop that drives it and compared the two clock pins by
their leaf buffer and by the clock gate above them (final layout).

==================================  ======  ===============  ==========
Hop                                 Hops    Hops with cells  Hold cells
==================================  ======  ===============  ==========
same leaf buffer                    8,885   0                0
same clock gate, other leaf         2,246   8                8
different clock gate or none        10,770  2,230            2,355
into a lockup latch (other domain)  25      0                0
from scan_in                        32      14               17
==================================  ======  ===============  ==========

Nearly every scan hold cell sits on a hop between two clock-gate groups, whose branches split
high in the tree. At FF the skew between such branches, with the 5% derates on the parts of the
tree that they do not have in common, exceeds the flop's clock-to-Q. The two scan samples below
would miss by about 2 ps without their one cell. Leaves under one gate cost nothing. The chain
order decides this figure.

Macro clock pins
----------------

Each register file clock pin has a leaf buffer of its own. The offset to the launching registers
was 19.2 ps at the tree stage (placement estimates, 4-thread run) and 13.2 ps on the final
layout, so it moves between the two stages. The ck_ctl pins sit late (read-return write ports
+2.6 to +13.2 ps at FF), while the ck_mesh pins stay within 5 ps.

We tried a step after the tree that moved the leaf buffer of each two-clock macro pin to a nearby
tree net and sized it to the mean arrival of its launching registers. On the saved tree database
it brought the worst offset from 13.2 to 6.1 ps. Inside the tree stage it gave 15.8 ps against
15.0 ps before, because a moved leaf loads a parent net that other macro leaves and launching
registers share, and the estimates at that stage are not close enough to the routed arrivals.
The step was not taken. The offset therefore still depends on the placement, as in
`route_local_key`_.

The clock check (``scripts/check_clocks.tcl``) now also gives the worst hold slack at FF into the
macro pins on each tree, and fails below 0 ps. On the final layout it reads +8.4 ps on ck_ctl and
+18.0 ps on ck_mesh. On the tree database before hold repair it failed, as it should:

::

   FAIL macro pins of ck_ctl miss hold at FF by 27.5 ps
   FAIL macro pins of ck_mesh miss hold at FF by 5.8 ps

Results
-------

======================================  ===============  ===============
Figure                                  Final            Trial
======================================  ===============  ===============
Hold repair on global routes            -1 ps margin     none
Hold cells inserted by the route stage  1,028            1
Hold cells inserted by the ECO          2                73
Hold cells, all                         5,752            4,796
Port / scan / macro / crossing / same   1,856 / 2,363 /  1,202 / 2,146 /
                                        1,316 / 175 /    1,265 / 162 /
                                        42               21
Share of standard-cell area             2.37%            1.92%
Macro clock pin offset                  13.2 ps          13.3 ps
Macro pin hold FF, ck_ctl / ck_mesh     +8.4 / +18.0 ps  +6.8 / +16.9 ps
Routed, hold FF (before ECO)            +4.0 ps          -3.1 ps
After ECO, setup SS                     +30.8 ps         +38.7 ps
After ECO, hold FF func / shift         +5.9 / +5.9 ps   +5.3 / +5.2 ps
Detailed-route violations               0                0
======================================  ===============  ===============

The final layout was routed at 8 threads and the trial at 4. Both had the same global route
(123 tracks of overflow, hold -9.2 ps at FF). In the trial the ECO found 73 hold ends under its
5 ps margin and 196 pins over the limits, and its two rounds repaired all of them. Without the
route-stage cells, setup at SS kept 39 ps more slack on global routes (+52.5 against +13.2 ps).

Per-cause report
----------------

``scripts/check_hold_buffers.tcl`` looked for the worst hold path through each hold cell without
naming a scene. The timer then takes the first scene of each mode, so only SS was searched. It now
searches all six scenes, prints one line per cell with its cause, scene, slack, start and end
point, reads the parasitics before the constraints so that the reference register is picked as
the sign-off picks it, and fails when a hold cell lies on no timed path or a delay cell is
neither a hold cell nor a port buffer. On the final layout the counts by cause are the same as
before the fix.

Each hold cell is counted once, under its worst path, in the first matching cause: macro pin,
port, scan chain, crossing, same domain. The port delay cells (1,153) stand in for the port
buffer that every switching input needs and are not counted.

A copy of the final DEF with one hold cell renamed delay13233 and one scan_en tree buffer renamed
hold_scan_en_buffer_0_1 made the report fail, as it should:

::

   FAIL 1 delay cells are neither hold cells nor port buffers: delay13233
   FAIL 1 hold cells pass no timed hold path

Sample traces on the final layout, each through the named hold cell (slack, ps):

=========  ===========  ==============================  =====================================  =====  ====  ====
Cell       Cause        Start                           End                                    SS     TT    FF
=========  ===========  ==============================  =====================================  =====  ====  ====
hold11991  crossing     u_regs.forward_timing[53]/QN    u_regs.timing[53]/D                    85.5   47.1  22.5
hold11058  macro pin    u_dfi.hold_line[297]/QN         u_read_buffer.g_macro[4]/wdata_in[41]  137.2  69.4  30.4
hold11107  scan chain   u_dfi.g_sub[1].low_half[55]/QN  u_dfi.hold_line[54]/SI                 57.2   29.5  13.2
hold14006  scan chain   u_dfi.hold_line[478]/QN         u_dfi.g_sub[0].low_half[158]/SI        58.6   30.6  13.7
hold1004   port         host_wdata_data[90]             u_host.line_data[90]/D                 87.2   47.4  22.2
hold11089  port         dfi_a_rddata[9]                 u_dfi.rddata_in[9]/D                   59.5   35.1  19.3
hold1087   same domain  u_dfi.g_sub[1].line[67]/QN      u_dfi.g_sub[1].data[67]/D              72.1   40.2  21.4
hold1000   port         host_wdata_data[616]            u_host.line_data[616]/D                82.3   44.3  20.0
=========  ===========  ==============================  =====================================  =====  ====  ====

The crossing and port rows are shift mode and the others the functional mode (hold14006 has the
same slack in both). The start and end point are the same at SS, TT and FF for every sample,
except hold11991, whose worst path in the functional mode is the register's own enable loop
(+73.2 ps at FF). The register names are shortened by their ``$_DFF_P_`` suffix, the macro by
``.u_sram.u_macro`` and the DFI stage to ``u_dfi``.

What was not checked
--------------------

* The trial was not finished or signed off, and its Gray skew was not checked. Its slack is the
  flow's own, on the ECO's extraction. Its clock check passed on the ECO database.
* The first pass of `route_local_key`_ (6,252 hold cells) was not traced.
* Whether each route-stage cell can go was judged from the slack of its worst path and the delay
  of the cell on that path, one cell at a time, not by removing them.
* The rise from `signoff_q32`_ spans an RTL change, a new chain order and new placement aims as
  well; only the route-stage repair was isolated.

.. _route_local_key: route_local_key.rst
.. _signoff_q32: signoff_q32.rst
