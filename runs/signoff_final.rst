signoff_final: whole sign-off of the current layout
===================================================

One whole run of ``signoff run signoff/thirsk_mcs.toml -j 12 --record`` judged the layout of
`route_scan_leaves`_ (RTL of 40b79c2, flow of d51738a). It started at the commit that added the
views and took 8,114 s, most of it in the port and clock audit. It wrote ``runs/signoff.csv``.

::

   SIGNOFF FAIL thirsk_mcs (not signed off): 24 passed; failed: clocks, sdc, exceptions, record;
   open: drc, constrained; not applicable: frozen, antenna, levels, faults

The sign-off reads ``signoff/pending`` when it starts. When this run started, the file still held
the rows for clocks, sdc, constrained, exceptions and record from `signoff_local_key`_. clocks,
sdc, exceptions and record failed on that alone ("nothing fails under the pending row ...:
remove the row"), and every other item of theirs passed. The rows were taken out during the run,
after `signoff_audit`_ had shown the same four checks passing on the previous layout. Two real
misses remain:

::

   OPEN  constrained  18 of 19 items passed, 8084 s
         fail port_hold: 1970 ports are timed against a clock for setup, with hold cut (give an
         asynchronous one a set_max_delay): cfg_addr[0], cfg_addr[10], ...
   OPEN  drc          3 of 4 items passed, 1983 s
         fail rule/M4.S.2: 116 of 'Min. horizontal spacing between M4 : 40nm' ...

The DRC markers are the register-file view's own (`drc_regfile_pins`_). The port_hold miss is
new in this layout. The shift constraints of `route_scan_leaves`_ cut hold from the functional
inputs, which no chain takes while it shifts, but still timed their setup against scan_clk, and
the check refuses a synchronous port whose hold alone is cut. It stood open here only under the
old constrained row.

Results
-------

==================================  ======================  =========================
Figure                              Limit                   This run
==================================  ======================  =========================
Setup, worst of both modes          met                     +46.0 ps (func, SS)
Hold, worst of both modes           met                     +2.9 ps (func and shift, FF)
Port registers from mean arrival    5% of the period        15.3 ps
Clock pin slew at TT                60 ps                   35.4 ps
Static IR drop                      3%                      2.71% (19.0 mV, estimate)
Power, workload at TT               none                    193.7 mW (estimate)
Coverage, lines and branches        90%                     99.6%, 98.7%
Mutants, all and control            sign-off's bar          27 of 30, 19 of 20
Gate-level runs                     all pass                24 of 24
Die area, aspect                    36,200 um2, 1.49-1.51   35,778 um2, 1.500
Cells, synthesized                  locked limit            78,146
DRC                                 no rule beyond stock    116 M4.S.2 (kit view)
==================================  ======================  =========================

Electrical, parasitics, corners, equivalence with the synthesized netlist and the RTL, crossings,
structure, LVS, placement, macros, grid, routing, goals and rebuilt (the committed LEF, Liberty
and pin positions equal the built ones) passed. The checks timed 96,082 endpoints under 19
exceptions.

Clean checkout
--------------

A clean checkout of 9158130 with an empty build folder and an empty HOME rebuilt every stage
with ``make finish views`` in 1,274 s. Its synthesized, placed and final netlists, DEF, SPEF, LEF
and both Liberty views equal those that this run judged byte for byte, and its GDS differs only
in the dates of its 258 library and structure records. Every own check gave the same result
there: ``make checks``, ``check-views``, ``scan-shift``, ``fourstate``, ``fourstate-netlist`` and
``latency`` passed, and ``make pick-loop`` failed at 1,026.1 ps as on this build. The whole
sign-off was not repeated on that checkout.

The shift constraint fix
------------------------

Cutting setup as well from the functional inputs in shift (``set_false_path -from`` in place of
``-hold``) was tried on a copy of the project. Its placement equals this one, and the later
stages differ: ck_ctl +45.8 ps and ck_mesh +44.9 ps at SS, hold +5.1 ps at FF in both modes,
3,429 hold cells and 0 router markers (the flow's own figures). The sign-off's early check on
its placement passed sdc, constrained (19 of 19 items, port_hold included) and exceptions, with
94,171 timed endpoints. It has not been signed off, and the committed constraints are the ones
this run judged.

IR drop at the slow corner
--------------------------

The sign-off judges IR drop at the typical corner. A copy of the configuration with
``corner = "SS"`` in its ``[power]`` table ran the power and ir checks alone on the same layout
(1,719 s):

::

   PASS  power        5 of 5 items passed, 1191 s
   FAIL  ir           0 of 2 items passed, 1714 s
         fail drop/VDD: 3.134 % (at most 3), 19.7 mV at u_scheduler.u_queue.u_payload.u_macro
         fail drop/VSS: 3.3335 % (at most 3), 21 mV at u_read_buffer.g_macro[8].u_sram.u_macro

At SS the workload draws 188.9 mW against 193.7 mW at TT, so the drop in millivolts is about
the same (19.7 and 21.0 mV against 17.9 and 19.0 mV), but against 0.63 V it is over 3%. The worst
points are register-file macros, whose 2.5 mW each is the estimate that the limits add. More feed
points (the chip's M8 straps at 10 um rather than 20 um) or wider straps over the macro rows
would take it back under 3%; neither was tried.

What was not checked
--------------------

* The verdict of a whole run with the current pending list. Its rows now match what failed here.
* The fix above beyond the flow's own figures and the early check of its placement.

.. _route_scan_leaves: route_scan_leaves.rst
.. _signoff_local_key: signoff_local_key.rst
.. _signoff_audit: signoff_audit.rst
.. _drc_regfile_pins: drc_regfile_pins.rst
