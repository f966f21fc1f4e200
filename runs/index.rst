Runs
====

One row per run that decided something. Slack is the worst setup slack at SS with OCV and
uncertainty (ideal clocks before the clock tree). Area is the synthesized cell count and cell
area, then the placed instance count (taps, ties and scan buffers included). Figures resting on
the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage
     - WNS ck_ctl / ck_mesh (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `synth_q48`_
     - working tree before a37d874
     - synthesis
     - -115 (estimate)
     - not reported
     - not run
     - --
     - --
     - 126,229 cells, 22,761 um2 with macros
   * - `place_chain_order`_
     - working tree before 92bbbe5
     - global route for judgement
     - not read
     - not read
     - not run
     - 92% of the die over capacity
     - not run
     - 112,798 instances
   * - `place_q48`_
     - working tree before 92bbbe5
     - detailed placement
     - +39.6 / +60.5
     - 0
     - not run
     - 4.0% of the die over capacity, worst 114%
     - not run
     - 94,419 cells, 112,798 instances
   * - `place_q32`_
     - a37d874
     - detailed placement
     - +50.1 / +76.3
     - 0
     - not run
     - 86 tracks, 0.6% of the die over 100%
     - not run
     - 73,552 cells, 11,631 um2 of standard cells, 89,230 instances

.. _synth_q48: synth_q48.rst
.. _place_chain_order: place_chain_order.rst
.. _place_q48: place_q48.rst
.. _place_q32: place_q32.rst
