synth_q48: first synthesis of the full RTL
==========================================

The first synthesis of the whole block at 48 queue entries gave 126,229 cells (22,761 um2 with the 5,852 um2 of macros) and
24,370 registers, two and a half times the 50,000-cell estimate. The worst ck_ctl path at ideal
clocks ran from the read-buffer pointer synchronizer into the bank-state precharge counters:

::

   Endpoint u_scheduler.u_bank_state.pre_count[56]$_DFF_P_/D, slack -201.3738
   Startpoint u_read_buffer.u_read_gray_sync.data_out[7]$_DFF_P_/CLK, rising edge of ck_ctl

About 43 cells deep, it took the read-buffer reservation through the pick into the counters in
one cycle. The scheduler was reworked so that counters reload from the issue register and the
pick works on registered flags only (see the specification, the one-cycle pick loop). A slightly
later RTL at 48 entries gave 94,419 cells.

The queue size was then set from the scheduler's own trial synthesis:

============== ================= ==============
Queue entries  Scheduler cells   Pick loop
============== ================= ==============
48             72,972            19 cells, 1,096 ps
32             54,453            18 cells, 999 ps
============== ================= ==============

We took 32, the low end of the allowed range, because it comes nearest 50,000. The whole block
is still about 74,000 cells at 32 entries (`place_q32`_). The excess is registers that the plan
counts in full (line registers, holding registers, the read tag FIFO, the data-bus slot maps),
so nothing is cut to reach the estimate.

.. _place_q32: place_q32.rst
