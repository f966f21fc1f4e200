drc_regfile_blackbox: the register files streamed as empty cells
=================================================================

Release 1.0 ended open on DRC rule M4.S.2 alone (86 markers, ``signoff_release``), and the
pending row blamed the kit's fakeregfile_128x64 view. That was wrong. The platform's GDS holds
standard cells only, and the kit delivers the register files as LEF and Liberty views with no
layout. Our GDS merge (``scripts/merge_gds.py``) copied every LEF pin shape of the register files,
the VDD and VSS rails included, onto drawn M4 at datatype 0. The GDS therefore carried metal
inside the register-file cells that we had drawn from an abstract, the sign-off treated those
cells as drawn macros, and the deck judged that metal. The 24 nm pin-to-rail gaps are distances
between LEF pin shapes, which were never meant to be a layout. `drc_regfile_pins`_ measured them
correctly, but the cause that it and the pending row gave (a fault of the tool inside the kit's
view) was not true: the markers were in our own drawing.

Fix
---

The merge now streams each register file as an empty cell under the kit's name, holding its
outline (235/0) and the pin labels, with no metal or via at any datatype. The sign-off then takes
both register files as black boxes by their LEF pins. Its DRC draws the pins itself and checks the
top's spacing and shorts to them, and its LVS compares the pins. Nothing else in the flow
changed, and the database, netlist and routing are those of release 1.0.

We ran ``signoff run signoff/thirsk_mcs.toml --only drc,lvs -j 8`` on the GDS of the working
build at 713bbcc with the merge of 9d60bb3:

::

   PASS  lvs          7 of 7 items passed, 424 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64,
           fakeregfile_64x64
   PASS  drc          3 of 3 items passed, 1479 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64,
           fakeregfile_64x64
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
           note: 51163 markers lie in 13 rules that stock blocks break too, and are not judged

=============================  ======================  ======================
Figure                         Release 1.0             Empty register files
=============================  ======================  ======================
M4.S.2 markers                 86                      0
Rules beyond stock             1                       0
LVS opens, shorts, ports       0, 0, 0                 0, 0, 0 of 4,119 ports
``thirsk_mcs:drc`` row         pending (``tool:``)     removed
=============================  ======================  ======================

No waiver and no ``decks.replaced`` entry is used.

Own check at the pins
---------------------

The sign-off does not count markers that lie among one abstract's own pins on their layer, so
``scripts/check_macro_spacing.py`` (``make checks``) keeps checking the top's M4 beside the
register-file pins. It now reads the pins and rails from the kit's LEF views, with the
platform's layer map, and places them by each instance's transformation in the GDS. It fails when
a register-file cell of the GDS holds M4, and when the LEF views hold no pin of a register file.
The rest is as before: a spacing marker of the top's M4 merged with the pins that the pins alone
do not make, or a gap between two pins that a top shape fills, is a failure.

Each bad copy of the new GDS differs in one top M4 shape beside the pin ren_in of the
fakeregfile_128x64 at (80.882, 114.096) um. The copies were made by a scratch script and are not
kept.

================================================  =========================================================  ====
Input                                             Result                                                     Exit
================================================  =========================================================  ====
Final GDS and the three LEFs                      ``FIGURE top_shape_spacings 0``, 1,040 pin-to-rail gaps    0
                                                  of 24 nm in the views
Box added in the pin-to-rail gap                  ``FAIL top M4 in the kit's 24 nm gap at 80.918,114.876``   1
Wire onto the pin stretched 8 nm east             ``FAIL top M4 16 nm from macro M4 at 80.922,114.876``      1
fakeregfile_128x64 LEF left out                   ``FAIL no M4 pin of fakeregfile_128x64 in the LEF views``  2
Missing GDS                                       ``FAIL cannot read ...``                                   2
================================================  =========================================================  ====

A second draw of windows (``--only drc --seed 2 -j 3``, same GDS) also passed: 3 of 3 items in
2,691 s, with 49,576 stock markers in 14 rules not judged. The two draws may share windows, so
together they saw at least 77 and at most 154 of the 384.

Not checked
-----------

* The windows that neither draw took.
* The register files' own layouts, which the kit does not have. The checks at chip level must run
  on the macro layouts that replace the empty cells.

.. _drc_regfile_pins: drc_regfile_pins.rst
