drc_regfile_pins: M4 end spacing at the register-file pins
==========================================================

Superseded by `drc_regfile_blackbox`_: the shapes measured here were drawn by our own GDS merge
from the LEF pins, not by the kit, so the cause given below is wrong.

The second whole sign-off of `signoff_local_key`_ failed DRC rule M4.S.2 (horizontal spacing
between M4 shapes, at least 40 nm) with 116 marker edges, all at register-file pins. The
sign-off checks 77 windows of the die, so we measured every register-file pin of the same GDS
(the finish stage of the second pass of `route_local_key`_) with KLayout, and asked whether any
of the top's shapes takes part in a marker.

The shapes
----------

The kit's LEF of fakeregfile_128x64 places its 210 signal pins on the west edge as 24 x 24 nm
M4 squares, and its 90 VDD and VSS rails as 96 nm M4 stripes that start 24 nm further east. The
GDS abstract of the macro is drawn from those pin shapes. 52 of the signal pins lie within the
height of a rail, so each of them faces the rail's west end across 24 nm. Two of them, in the
macro's own coordinates:

==============  ==========================  =====  ==========================  =======
Pin             Pin on M4 (um)              Rail   Rail on M4 (um)             Spacing
==============  ==========================  =====  ==========================  =======
rdata_out[0]    0.000 0.048 0.024 0.072     VSS    0.048 0.000 8.312 0.096     24 nm
rdata_out[8]    0.000 1.200 0.024 1.224     VDD    0.048 1.152 8.312 1.248     24 nm
==============  ==========================  =====  ==========================  =======

In fakeregfile_64x64 the rails start at x = 0.096 um, so its 26 pins beside a rail end keep
72 nm.

At the marker at (80.93, 145.64) um, the macro at (80.882, 114.096) um holds the pin ren_in from
x = 80.882 to 80.906 um and a VSS rail from x = 80.930 um. The top's wire onto the pin runs from
80.640 to 80.906 um, so it ends flush with the pin's inner edge. One edge of the marker is the
pin's own east edge, and it stays when the wire is taken away. Here the wires on the neighbouring
tracks and their V4 covers end 111 nm or more short of the rail end.

Whole die
---------

=============================================  =========================  ====================
Figure                                         Value                      Made by
=============================================  =========================  ====================
Sign-off marker edges in 77 windows            116 (58 pairs, 5 macros)   `signoff_local_key`_
on a pin-to-rail edge of the macros' own M4    116                        one-off script
Edges of the rule alone, whole die             2,080 (1,040 pairs)        one-off KLayout DRC
not on a pin-to-rail edge of the macros' M4    0                          one-off script
Pin-to-rail spacings in the macros' own M4     1,040, all 24 nm           own check
Top shapes that add or fill a spacing          0                          own check
=============================================  =========================  ====================

The one-off scripts read the sign-off's list of places, the GDS and the rule run's report, and
were not kept. The own check is described below. It finds 52 spacings at each of the 20
fakeregfile_128x64 instances and none at fakeregfile_64x64.

Every marker lies between a pin and a rail of the kit's own macro view, which no placement or
routing moves, so the route stage was left as it is. The sign-off judges the rule as a whole, and
it stays open there.

Own check
---------

``scripts/check_macro_spacing.py`` stands in for the rule at the register files. For each
register-file instance it runs the horizontal M4 space check at 40 nm (projection) in a window
1 um around the macro twice: on the macro's M4 alone, and with the top's M4 (wires and via
covers) merged in. A marker that only the merged layer has, or a kit gap that a top shape fills,
is a failure. A plain distance from top shapes to macro metal would fail at all 1,040 pins,
because the router ends the wire onto a pin flush with the pin's inner edge, 24 nm from the rail.
The check also fails when the GDS cannot be read or holds no top cell, no M4 or no register file.
It takes about 20 s.

Each bad copy of the final GDS differs in one M4 shape of the top: a wire on a rail's track beside
a fakeregfile_128x64 moved east to end 20 nm from the rail end, a wire onto a fakeregfile_64x64
pin stretched past the pin to 20 nm from the rail end, or a box added between a pin and its rail.

============================  ========================================================  ====
Input                         Result                                                    Exit
============================  ========================================================  ====
Final GDS                     ``FIGURE top_shape_spacings 0``                           0
Wire on a rail's track moved  ``FAIL top M4 20 nm from macro M4 at 80.92,145.596``      1
Wire onto a pin stretched     ``FAIL top M4 20 nm from macro M4 at 133.79,52.572``      1
Pin and rail bridged          ``FAIL top M4 in the kit's 24 nm gap at 80.918,114.876``  1
Missing file                  ``FAIL cannot read ...``                                  2
First megabyte of the GDS     ``FAIL cannot read ... Unexpected end-of-file ...``       2
Absent macro name             ``FAIL no instance of fakeram7_64x21 in thirsk_mcs``      2
============================  ========================================================  ====

Not checked
-----------

* The sign-off's DRC was not run again. Its figures are those of the second run of
  `signoff_local_key`_, and the bad copies were read by the own check only.
* The check covers horizontal M4 spacing at the register files. The sign-off's list of places also
  holds M4.S.3 (218 edges at the same rail ends), M4.S.4 and M4.S.5 markers, which it did not
  fail, and they were not examined here.
* The kit's M4 obstruction over the macro (x 0.1 to 8.26 um) is not drawn in the GDS, so neither
  the rule nor the check sees it. A one-off script found only the grid's V4 covers inside it
  (7,188), each within a macro rail.

.. _signoff_local_key: signoff_local_key.rst
.. _route_local_key: route_local_key.rst

.. _drc_regfile_blackbox: drc_regfile_blackbox.rst
