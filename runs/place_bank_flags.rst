place_bank_flags: placed with per-entry bank flags
==================================================

After `place_q32`_ the pick loop was 21 ps over its budget of 1,000 ps. Two RTL changes followed.
First, registered copies of the ready bits feed the rival terms of the age comparison, so no
flop drives a whole row. The loop then moved to a queue key bit, its buffer tree (fanout 34), the
bank-index decode and a 64-way select of the bank flags: 18 cells and 1,014.9 ps. Second, each
queue entry now keeps its own bank's column and miss flags in two flops, loaded from the bank
state's next values, so the decode and the select leave the loop. A trial placement of that RTL
measured the key-to-ready path at 19 cells and 962.5 ps and the ready-to-ready path at 15 cells
and 939.8 ps.

This record is the placement by ``make place`` of commit 7f79a33, whose RTL is that of 2a69bc8.
Synthesis gave 75,732 cells (17,702 um2 with the macros, about 11,850 um2 of standard cells),
1.8% of them SLVT. The die is
229.2 x 152.8 um for 52% starting utilization, with a south band of 77.8 um and a north band of
5.7 um. Detailed placement ended at 59.7% with 93,802 instances, 32 chains of 678 to 679 flops and
24 lockup latches, and the placement checks passed in both modes.

======== ============ ============================================================
Clock    Worst slack  Path
======== ============ ============================================================
ck_ctl   +127.5 ps    u_clock_reset.ctl_state[1] to u_scheduler.drain_done
ck_mesh  +86.4 ps     host_cpl_ready to the read-buffer macro 0
ck_cfg   +4,390.0 ps  u_regs.cfg_rdata[6] to its output port
======== ============ ============================================================

The worst path among the queue and picker registers is no longer the loop:

::

   Startpoint: u_scheduler.u_queue.issued_last[21]$_DFF_P_
   Endpoint: u_scheduler.u_queue.entry_aged[12]$_DFFE_PP_
                               962.0   data arrival time
   Pick loop: 138.1 ps slack, 17 stages

So every path into the queue and picker registers arrives within 962 ps, inside the 1,000 ps
budget, and the loop is 19 cells deep. Global routing for judgement: 40.2% usage, 108 overflow
tracks on 108 edges with free tracks left, tightest 111% at (52.4, 17.1) um, 1.8% of the die above
100%. The clock trees and routing of this netlist were not run in this record; `route_q32`_ routed
the netlist of commit a37d874.


.. _place_q32: place_q32.rst
.. _route_q32: route_q32.rst
