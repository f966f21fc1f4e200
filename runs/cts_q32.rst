cts_q32: clock trees and hold repair at 32 queue entries
========================================================

The placed design of `place_q32`_ went through port buffering, the clock trees, setup repair and
hold repair at SS, TT and FF in both modes. Two causes of hold cells were found and fixed before
this run. The placed database came in with 89,230 instances and left with 99,406 (4,081 port
cells, 4,428 hold cells, the trees and repair buffers).

Port budgets and the reference pin
----------------------------------

With 48 entries, 2,809 hold cells were counted on port paths, although port budgets count from
the mean clock arrival at the registers. We checked whether the constraints read after the tree
pick up that reference. They do: every input delay read with ``clock_tree_built`` set carries a
reference register near the mean, and the launch of a port path follows that register's tree.

::

   157.7 ^ u_read_buffer.g_tag[93].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   172.0 ^ u_read_buffer.g_tag[93].tag_data[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  172.0 v input external delay
    23.7  197.1 v input46/Y (BUFx4_ASAP7_75t_R)
   208.5   data arrival time
   208.2 ^ u_scheduler.u_dfi.rddata_in[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -9.4   slack (VIOLATED)            dfi_a_rddata[0] at FF, before repair

The hold need that remains is real. The reference register's clock path is taken early (0.95)
and the capturing register's late (1.05), with no common-path credit between the two, so an
input whose register stands next to its pin misses hold at FF by the derate spread, the 8 ps
uncertainty and the hold time, about 20 to 40 ps. At 48 entries the ports met their registers
with no cell between, so repair filled all of that with delay cells, about two for each bit of
``host_wdata_data`` and ``dfi_*_rddata``. A plain buffer at each port (the first run below) still
left 2,160 hold cells behind the inputs.

Fix: every switching port now gets a buffer at its pin, which the sign-off also asks for. Where an
input still misses hold at FF by over 10 ps and has more than 150 ps of setup slack at SS, its
port buffer is made a delay cell (HB4xp67), which carries most of the margin alone. That applied
to 1,103 inputs. No ring input took a hold cell: the ring's port buffer drives the long leg to the
register at the far edge, and the leg's delay gives the hold margin that the plan counts on.

Results
-------

A third run barred the delay cells from design and setup repair (see `signoff_q32`_), so that
they serve hold repair alone. Its figures are the ones that went on to routing.

Setup and hold after repair in that run, placement parasitics, OCV and uncertainty (ps):

=========  ==========  ==========
Scene      Setup WNS   Hold WNS
=========  ==========  ==========
func_ss    +2.6        +25.2
func_tt    +115.7      +16.7
func_ff    +159.1      +7.3
shift_ss   +4,233.7    +25.2
shift_tt   +4,390.7    +16.7
shift_ff   +4,479.9    +7.3
=========  ==========  ==========

Clock latency at SS from the tree report, early and late with derates (ps): ck_ctl 259.9 to
329.4, ck_mesh 218.4 to 268.8, ck_cfg 135.3 to 170.3. The own clock check on the final layout
gives skew and insertion at the mean of early and late.

===============================  ==============  ================  ===================
Figure                           Plain port      Port delay        Delay cells for
                                 buffers         cells             hold alone
===============================  ==============  ================  ===================
Hold cells                       5,437           4,430             4,428
Hold cells behind input ports    2,160           1,180             1,180
Ring inputs with a hold cell     0               0                 0
Delay cells used as buffers      not counted     241               0
Setup WNS func_ss after repair   +7.4 ps         +3.6 ps           +2.6 ps
SLVT share                       2.7%            2.5%              2.2%
===============================  ==============  ================  ===================

The 1,046 port buffers that stayed delay cells are not counted as hold cells. Each has the area of
the BUFx4 that it replaced, and every port needs a buffer.

What went unchecked: the cells behind input ports were traced from the DEF by net, not by
timing path. The own check of hold cells by cause runs on the final layout only.

.. _place_q32: place_q32.rst
.. _signoff_q32: signoff_q32.rst
