signoff_release: release 1.0, make signoff from a clean checkout
================================================================

A clean checkout of 1f9d7e3, with an empty build folder and an empty HOME, ran

::

   make signoff SIGNOFF_FLAGS="--record -j 12"

which rebuilt every stage from the RTL to the GDS and the views, ran the own checks and then the
whole sign-off. It took 9,289 s: about 40 minutes of flow and own checks, then about 6,900 s of
sign-off, most of that in the port and clock audit. The run wrote ``runs/signoff.csv``.

::

   SIGNOFF OPEN thirsk_mcs (not signed off): 28 passed; open: drc; not applicable: frozen,
   antenna, levels, faults, record

   OPEN  drc          3 of 4 items passed, 2088 s
         fail rule/M4.S.2: 86 of 'Min. horizontal spacing between M4 : 40nm' at (80.91, 145.64)
         in thirsk_mcs, (80.93, 145.64) in thirsk_mcs, (80.93, 144.88) in thirsk_mcs and 83 more;
         stock blocks have none

The only check that did not pass is DRC, open under its ``tool:`` row. Every M4.S.2 marker lies
between a signal pin and a supply rail end of the kit's own fakeregfile_128x64 view
(`drc_regfile_pins`_), and the own check of the top's M4 beside those pins found 0 top shapes in
the same run. The record check wrote its 20 figures and compared none (N/A).

Own checks
----------

All passed, with the same figures as the working build of `cts_pick_loop_slvt`_:

==================  ==========================================================================
Target              Result
==================  ==========================================================================
checks              skew at most 24.1 ps, macro clock offset 16.1 ps, 3,132 hold cells (1.32%),
                    SLVT 8.60%, Gray skew 101.6 ps, 0 top M4 shapes at the register-file pins
pick-loop           966.4 ps in 21 stages, flow extraction
check-views         SS arcs within 1.29 ps, FF within 0.58 ps, 0 failures
scan-shift          32 chains, longest 687 flops, 2,125 cycles
fourstate           control outputs known after reset, RTL and routed netlist
latency             read-ready to SEND 4 cycles (limit 5), pick to pick 1 cycle
==================  ==========================================================================

Results
-------

==================================  ======================  ==================================
Figure                              Limit                   This run
==================================  ======================  ==================================
Setup, worst of both modes          met                     +43.8 ps (func, SS)
Hold, worst of both modes           met                     +3.0 ps (func and shift, FF)
Port registers from mean arrival    5% of the period        13.4 ps
Clock pin slew at TT                60 ps                   34.5 ps
Static IR drop at TT                3%                      2.08% VDD, 2.17% VSS (15.2 mV,
                                                            estimate)
Power, workload at TT               none                    193.9 mW (estimate), 165.1 mW of
                                                            it in the register files
Coverage, lines and branches        90%                     99.6%, 98.7%
Mutants, all and control            85%, 70%                28 of 30, 20 of 20
Gate-level runs                     all pass                24 of 24
Row-hit reads, both subchannels     1,000 lines per kcycle  1,000
Die area, aspect                    36,200 um2, 1.49-1.51   35,778 um2, 1.500
Cells, synthesized                  150,000                 78,146
Utilization, routed                 none                    61.5%, 990,641 um of wire
DRC                                 no rule beyond stock    86 M4.S.2 (kit view)
==================================  ======================  ==================================

Electrical, parasitics, corners, equivalence with the synthesized netlist and the RTL, crossings,
structure, LVS, placement, macros, grid, routing (0 router violations), rebuilt (the committed
LEF, Liberty and pin positions equal the built ones), the port and clock audit (clocks, sdc,
constrained, exceptions) and goals passed. The checks timed 94,171 endpoints under 19
exceptions. The surviving mutants are 5, shown equivalent, and 17 (`bench_latency_mutants`_).

Against `signoff_final`_, constrained now passes with the shift constraints of 8271e6b, and the
pick loop (944.1 ps with this run's SS extraction), the SS drop and the mutants improved with the
flow and bench changes recorded in `cts_pick_loop_slvt`_, `ir_slow_corner`_ and
`bench_latency_mutants`_.

What was not checked
--------------------

* A second draw of the DRC windows (``--seed``). This run drew 77 of the die's 384 windows.
* The whole sign-off with ``--release``, whose bars allow nothing open.

.. _drc_regfile_pins: drc_regfile_pins.rst
.. _cts_pick_loop_slvt: cts_pick_loop_slvt.rst
.. _signoff_final: signoff_final.rst
.. _ir_slow_corner: ir_slow_corner.rst
.. _bench_latency_mutants: bench_latency_mutants.rst
