signoff_audit: the port and clock audit run to its end
======================================================

The sign-off's clocks, sdc, constrained and exceptions checks share one audit of every port and
clock. On the routed design of `route_local_key`_ (RTL of 40b79c2, flow of 93d8828) it had not
finished within 60 minutes in `signoff_local_key`_. We ran the four checks alone on the same
database with ``patience = 10``:

::

   signoff run signoff/thirsk_mcs.toml --only clocks,sdc,constrained,exceptions --out ...

It took 8,511 s (2 h 22 min). Each mode timed its three corners first, and then the SS scene
of each mode audited its 4,092 ports twice: the first pass took about 64 minutes (about 1 s a
port), and the second, with the parasitics, about 70 minutes. The two modes ran side by side on
one core each.

Every item of the four checks passed. Each check failed on one item only, the pending row that
named it, since nothing failed under the row any more:

::

   FAIL  clocks       16 of 17 items passed, 8502 s
         fail pending/*: nothing fails under the pending row thirsk_mcs:clocks: remove the row
   FAIL  sdc          25 of 26 items passed, 8507 s
   FAIL  constrained  19 of 20 items passed, 8502 s
         note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_ctl_n, rst_mesh_n
   FAIL  exceptions   3 of 4 items passed, 8501 s
   figures: timed_endpoints=96082 exceptions=18 excepted_endpoints=916 max_delays_ns=12.085

The rows were taken out of ``signoff/pending``.

==============================================  ==================  ========
Item                                            Worst               Limit
==============================================  ==================  ========
Port register from the mean arrival, ck_ctl     21.2 ps (FF)        58.8 ps
Port register from the mean arrival, ck_mesh    5.5 ps (FF)         45.5 ps
Port register from the mean arrival, ck_cfg     1.8 ps (FF)         500 ps
Port register from the mean arrival, scan_clk   21.0 ps (FF)        500 ps
Clock pin slew at TT                            31.9 ps             60 ps
Exceptions without a reason, matching nothing   0 of 18             0
Unconstrained endpoints, both modes             0                   0
==============================================  ==================  ========

The worst port register of ck_ctl is ``u_scheduler.u_dfi.g_sub[0].line[11]`` at every corner, a
DFI output register clocked 21 ps after the mean of the 1,464 port registers. The same register
is the worst against scan_clk in shift.

What was not checked
--------------------

* The run judged the layout of `route_local_key`_, not the later one of `route_scan_leaves`_,
  whose whole run repeats these checks.
* The time per port was read from the audit's own output file as it grew, not from a report of
  the command.

.. _route_local_key: route_local_key.rst
.. _signoff_local_key: signoff_local_key.rst
.. _route_scan_leaves: route_scan_leaves.rst
