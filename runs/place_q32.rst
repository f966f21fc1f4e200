place_q32: placed at 32 queue entries
=====================================

Synthesis of commit a37d874 gave 73,552 cells (17,364 um2 with the macros, 11,631 um2 of
standard cells). The floorplan sized the die at
227.2 x 151.5 um for 52% starting utilization, with a south band of 76.4 um and a north band of
5.7 um. Detailed placement ended at 59.2% utilization with 89,230 instances, 32 scan chains of
670 to 671 flops and 28 lockup latches. The placement checks passed in both modes (21 macros,
no unconstrained endpoint, no unmatched constraint, every supply connected).

Setup at SS with ideal clocks, OCV and uncertainty:

======== ============ ======================================================
Clock    Worst slack  Path
======== ============ ======================================================
ck_ctl   +50.1 ps     u_picker.ready_column[25] to u_scheduler.issue_row[16]
ck_mesh  +76.3 ps     u_host.read_pointer[5] to u_host.host_cpl_data[1]
ck_cfg   +4,467 ps    u_regs.wdata_in[1] to a lockup latch
======== ============ ======================================================

Pick loop (u_picker.ready_column[25] to u_picker.ready[4]), 21 cells after the launching flop:

::

   58.2   58.2 ^ u_scheduler.u_picker.ready_column[25]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
   13.5   71.7 v _073165_/Y (INVx1_ASAP7_75t_L)
   50.6  122.3 v rebuffer2146/Y (BUFx2_ASAP7_75t_L)
   58.6  181.0 ^ rebuffer2147/Y (INVx2_ASAP7_75t_L)
   93.0  273.9 ^ rebuffer2148/Y (BUFx3_ASAP7_75t_R)
   ...
   27.1 1021.4 v _124433_/Y (OR2x2_ASAP7_75t_L)
                 89.7   slack (MET)

The loop is within 22 levels but 21 ps over the 1,000 ps budget for cells and wire. About 200 ps
of it is the buffer tree behind one ready bit, which feeds every rival term of the age
comparison. The fix is in the RTL: a copy of the ready bits for the rival terms, so that no
single register drives the whole row.

Global routing for judgement: 37.9% usage, 86 overflow tracks on 85 edges, 0.6% of the die above
100%, tightest 109% at (91.2, 27.4) um in the south band. Clock trees, hold and routing were not
run in this record.

.. image:: placed_q32.png
