route_q32: global and detailed routing at 32 queue entries
==========================================================

The tree database of `cts_q32`_ was routed globally, repaired on global routes, routed in detail
and extracted. Three runs decided the flow, and a fourth routed the tree database in which the
delay cells serve hold alone. Runs 2 to 4 routed with no violation, and runs 3 and 4 met setup
and hold at SS, TT and FF in both modes on extracted wires.

Macro pin access
----------------

The first detailed route stopped after six rounds with 2,853 violations, and the router said the
count no longer fell. The markers lay in four narrow columns (x = 61, 123, 166 and 191 um), one at
the pin edge of four register-file columns (a read and a write buffer macro each), mostly on M4,
and 1,618 of them against the supply nets.

::

   violation type: Corner Spacing
     srcs: net:VDD net:_022212_
     bbox = (61.1240, 77.8800) - (61.1410, 77.9040) on Layer M4

==========  =========  ==========================  ==========
Macros      Pin edge   M5 track inside pin column  Violations
==========  =========  ==========================  ==========
g_macro[1]  61.17 um   yes                         1,033
g_macro[4]  191.20 um  yes                         1,042
g_macro[8]  166.04 um  yes                         537
g_macro[7]  122.73 um  yes                         166
g_macro[0]  17.86 um   no                          0
g_macro[2]  104.53 um  no                          0
others                 no                          under 40
==========  =========  ==========================  ==========

Each signal pin is a 24 nm square on M4 at the macro edge, between the ends of the macro's own
M4 supply rails. The macros are placed on the site grid (54 nm), which is not a multiple of the
M5 pitch (48 nm), so some pin columns hold an M5 track and some don't. Where one does, the router
reached the pins by a V4 from M5, and that via's M4 cover breaks the corner and end-of-line
spacing to the rails. Where none does, the pins are reached along M4, and the macro routed clean.

Fix: before detailed routing, a V4 blockage covers each macro's pin column (40 nm either side),
so every pin is reached along M4. The blockage is taken out again when the final database is
written. The next detailed route ended with 0 violations after its rounds.

Hold margin on global routes
----------------------------

With a hold margin of 3 ps, repair on global routes found 26 endpoints under the margin and
inserted 1,622 buffers. At 0 ps it found 2 failing endpoints and still inserted 1,098, because a
margin of zero also pads ends that meet narrowly. At -1 ps it inserted none, and the worst hold
after extraction was +1.9 ps (shift_ff). The tree stage keeps its 5 ps margin, which is what
carries hold through routing.

Global-route overflow
---------------------

The tree, port and hold cells raised the global-route overflow from 86 tracks (placement, for
judgement) to 92 to 108 tracks, and repair left 76 to 99, on edges that all still had free tracks.
About half lies in the picker (x 80 to 100 um, y 20 to 40 um) on M2, M4 and M6, where the cell
density is no higher than elsewhere in the south band (66% to 74% in 10 um squares); the rest is
in the pin channels of the macro rows and at the west ring column. Lower layer adjustments hid the
overflow (8 tracks at 0.3, 0.2 and 0.1) but raised the share of the die above what detailed
routing can fill from 5.7% to 9.6%, so they were not taken. The route stage stops above 100 tracks
(``ROUTE_OVERFLOW_LIMIT``). Detailed routing closed with no violation in under a minute each time,
so the residue was left. The picker's share follows from the wiring of its ready bits, for which
an RTL change is proposed in `place_q32`_.

Results
-------

================================  ===========  ===========  ===========  ===========
Figure                            Run 1        Run 2        Run 3        Run 4
================================  ===========  ===========  ===========  ===========
V4 blockage over macro pins       no           yes          yes          yes
Hold margin on global routes      3 ps         0 ps         -1 ps        -1 ps
Buffers from hold repair          1,622        1,098        0            0
Overflow after repair (tracks)    83           99           96           76
Detailed-route violations         2,853        0            0            0
Setup WNS func_ss, extracted      --           +19.3 ps     +23.9 ps     +30.4 ps
Hold WNS, worst scene, extracted  --           +5.1 ps      +1.9 ps      +2.2 ps
================================  ===========  ===========  ===========  ===========

Runs 1 to 3 started from the same tree database, and run 4 from the tree run of `cts_q32`_ that
keeps the delay cells for hold. Extraction refused run 1 for its shorts. Run 4 is the one that
went on to the ECO, finish and sign-off stages.

Slack of run 4 on extracted wires, OCV and uncertainty (ps):

=========  ==========  ==========
Scene      Setup WNS   Hold WNS
=========  ==========  ==========
func_ss    +30.4       +26.8
func_tt    +129.8      +16.6
func_ff    +183.4      +2.7
shift_ss   +4,122.4    +26.8
shift_tt   +4,318.6    +15.5
shift_ff   +4,426.9    +2.2
=========  ==========  ==========

What went unchecked here: antennas (the kit has no rules), and timing by the sign-off's own
extraction, which is in `signoff_q32`_.

.. image:: routed_q32.png

.. _cts_q32: cts_q32.rst
.. _place_q32: place_q32.rst
.. _signoff_q32: signoff_q32.rst
