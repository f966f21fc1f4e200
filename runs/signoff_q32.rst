signoff_q32: slack and electrical sign-off of the routed design
===============================================================

The routed, filled database of `route_q32`_ was written out by the finish stage (DEF, GDS,
netlist, SPEF, SDC per mode) and judged by the sign-off's slack and electrical checks, which
extract the layout again and time each mode and corner in a session of its own. The hand-off
views (SS and FF Liberty, each from its own session, and the abstract LEF) were written from the
same database.

First pass
----------

All 42 slack items passed: setup +22.3 ps and hold +2.0 ps at their worst. Electrical failed on
slew at SS in both modes, on three pins of one net:

::

   fail slew/func/SS: 3 pins over; worst u_clock_reset.u_cfg_mux.u_mux/A2 0.4796 ns (at most 0.32),
        rebuffer1285/A 0.4796 ns (at most 0.32)

The net is the scan_mode select into the ck_cfg clock mux at the east edge, driven by
``rebuffer6907``, an HB1xp67 delay cell. The tree stage freed the delay cells for hold repair, but
design and setup repair ran in the same window and took 241 of them as plain buffers. A delay
cell driving a long net is both slow and soft-edged, and this one crossed most of the die.
Timing did not see it, since scan_mode is constant in both modes.

Fix: the tree stage bars the delay cells during design and setup repair and frees them for hold
repair alone. The ECO stage now also repairs slew and capacitance limits, not only timing. The
stages were run again from the tree onwards.

Second pass
-----------

The second pass met setup at +29.6 ps, but one scan-chain hold path missed at FF in both modes,
and six pins of another net broke the slew limit at SS:

::

   fail hold/func/FF: -0.000274 ns (at least 0), u_host.host_rdata_data[365]$_DFFE_PP_/QN to
        u_host.host_rdata_data[362]$_DFFE_PP_/SI; 1 of 44786 endpoints miss
   fail slew/func/SS: 6 pins over; worst rebuffer5943/A 0.4033 ns (at most 0.32)

The flow's own timing had read hold at +2.2 ps or better in every scene and found no slew over
the limit. The slow net is a branch of the scan_en tree, driven by an INVx1 with five loads. We
took both for a difference of extraction, so the ECO stage was made to aim 3 ps past hold and to
hold every net to 250 ps of slew. On the routed database it resized 12 cells and added 12
buffers for slew and 2 hold buffers, routed the changed nets again (0 violations) and kept the
round, with hold at +3.2 ps in the flow.

Third pass
----------

The third pass gave exactly the second pass's figures: the same hold path at -0.27 ps and the
same six pins at 0.403 ns. The ECO had not touched either. So the cause is not extraction:

- scan_en is held constant by case analysis in both modes. The flow's timer then reports no slew
  on the scan_en tree, so neither design repair nor the ECO saw ``net13483``, while the
  sign-off's report of limits still reads its slew (0.403 ns at SS).
- The failing hold path is a shift hop (QN to SI) inside the host port's chain, which the flow
  reads at over +3 ps in shift_ff.

Next fix, not yet run: repair slew once with the case analysis on scan_en and scan_mode lifted
(tree stage and ECO), and compare the hold of that shift hop between the flow and the sign-off
path report before choosing a margin.

=====================================  ==============  ==============  ==============
Figure (sign-off)                      First pass      Second pass     Third pass
=====================================  ==============  ==============  ==============
Setup WNS, worst mode and corner       +22.3 ps        +29.6 ps        +29.6 ps
Hold WNS, worst mode and corner        +2.0 ps         -0.27 ps        -0.27 ps
Hold endpoints missing                 0               1 (FF, both)    1 (FF, both)
Slew pins over the limit at SS         3               6               6
Slack items passed                     42 of 42        40 of 42        40 of 42
Electrical items passed                11 of 13        11 of 13        11 of 13
=====================================  ==============  ==============  ==============

Own checks on the third-pass database (``make checks``):

==============================  =====================  ======
Figure                          Value                  Limit
==============================  =====================  ======
Skew ck_ctl, SS / TT / FF       21.7 / 20.4 / 21.3 ps  80 ps
Insertion ck_ctl, SS            307.9 ps               350 ps
Skew ck_mesh, SS / TT / FF      18.3 / 21.5 / 23.6 ps  80 ps
Insertion ck_mesh, SS           254.7 ps               350 ps
Macro clock pin offset          15.6 ps                20 ps
Gray bus skew                   136.3 ps               300 ps
Hold cells, share of cell area  4,432, 1.99%           10%
SLVT share                      3.99%                  28%
Utilization                     62.04%                 70%
==============================  =====================  ======

Hold cells by cause: port 1,260, scan chain 1,768, macro pin 1,263, crossing 54, same domain 87,
unconstrained 0. At 48 entries the port row was 2,809.

What went unchecked: every other sign-off check (routing, DRC, LVS, power, IR, clocks, sdc and
the rest) was left out of these runs. The SLVT and utilization checks count cells from the DEF.

.. _route_q32: route_q32.rst
