signoff_release_1_1: release 1.1, make signoff and the release run from a clean checkout
=========================================================================================

A clean checkout of 9b7484a, with an empty build folder and an empty HOME, ran

::

   make signoff SIGNOFF_FLAGS="--record -j 12"

which rebuilt every stage from the RTL to the GDS and the views, ran the own checks and then the
whole sign-off. It took 11,487 s: about 55 minutes of flow and own checks, then 8,172 s of
sign-off, most of that in the port and clock audit. The record run left ``runs/signoff.csv``
unchanged, since its 20 figures equal those of release 1.0.

::

   SIGNOFF PASS thirsk_mcs: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  drc          3 of 3 items passed, 3129 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64,
           fakeregfile_64x64
           note: 51163 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 1498 s
   PASS  mutants      2 of 2 items passed, 3194 s

Against release 1.0 (`signoff_release`_), DRC passes with the register files streamed as empty
cells (`drc_regfile_blackbox`_), the pending list is empty, and the mutants check caught 29 of 30
and 20 of 20: mutant 17 failed the config run's release-edge step (`bench_release_edges`_). The
one survivor is mutant 5, shown equivalent in `bench_latency_mutants`_. The layout is that of
release 1.0, and every flow figure repeated exactly.

Own checks
----------

All passed:

==================  ==========================================================================
Target              Result
==================  ==========================================================================
checks              skew at most 24.1 ps, macro clock offset 16.1 ps, 3,132 hold cells (1.32%),
                    SLVT 8.60%, Gray skew 101.6 ps, 0 top M4 shapes at the register-file pins
                    (read from the LEF views)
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
Mutants, all and control            85%, 70%                29 of 30, 20 of 20
Gate-level runs                     all pass                24 of 24
Row-hit reads, both subchannels     1,000 lines per kcycle  1,000
Die area, aspect                    36,200 um2, 1.49-1.51   35,778 um2, 1.500
Cells, synthesized                  150,000                 78,146
Utilization, routed                 none                    61.5%, 990,641 um of wire
DRC                                 no rule beyond stock    0 (register files as black boxes)
LVS                                 opens, shorts, ports    0 of 99,335 nets open, 0 shorts,
                                                            0 of 4,119 ports unlabelled
==================================  ======================  ==================================

The checks timed 94,171 endpoints under 19 exceptions. The worst port slack of each interface,
taken with this run's SS and FF parasitics by ``make interface-slack``, is tabled in the
integration notes.

Release run
-----------

``signoff run signoff/thirsk_mcs.toml --release -j 12`` on the same build followed, with the
release bars, under which an open item fails. It took 8,097 s:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS thirsk_mcs: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed again, and the record check found each of the 20 figures of
``runs/signoff.csv`` within 2% of this run's. Frozen, antenna, levels and faults had nothing to
judge: the configuration freezes nothing, the kit has no antenna rules, no macro is a hardened
block of ours, and no fault is listed.

What was not checked
--------------------

* Other draws of the DRC windows. This run drew 77 of the die's 384, and one more draw passed on
  the same GDS (`drc_regfile_blackbox`_).
* DRC and LVS inside the register files, which have no layout (integration notes, Register
  files).

.. _signoff_release: signoff_release.rst
.. _drc_regfile_blackbox: drc_regfile_blackbox.rst
.. _bench_release_edges: bench_release_edges.rst
.. _bench_latency_mutants: bench_latency_mutants.rst
