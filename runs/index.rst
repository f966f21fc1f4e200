Runs
====

One row per run that decided something. Slack is the worst setup slack at SS with OCV and
uncertainty (ideal clocks before the clock tree). Area is the synthesized cell count and cell
area, then the placed instance count (taps, ties and scan buffers included). Figures resting on
the typical-only SRAM views are estimates.

Testbench runs that decided something are recorded apart: `fourstate_bench`_,
`bench_latency_mutants`_, `bench_release_edges`_ and `release_edges_period`_.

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
   * - `cts_q32`_
     - working tree after ec148d0
     - clock trees, setup and hold repair
     - +2.6 (worst of both, placement parasitics)
     - 0
     - met at SS, TT and FF in both modes, worst +7.3 ps, 4,428 hold cells
     - not routed
     - not run
     - 99,406 instances
   * - `route_q32`_
     - working tree after ec148d0
     - detailed route, extracted
     - +56.4 / +30.4
     - 0
     - met at SS, TT and FF in both modes, worst +2.2 ps
     - 76 tracks on 75 edges, all with free tracks
     - 0
     - 99,424 instances
   * - `place_bank_flags`_
     - 7f79a33
     - detailed placement
     - +127.5 / +86.4
     - 0
     - not run
     - 108 tracks, 1.8% of the die over 100%
     - not run
     - 75,732 cells, about 11,850 um2 of standard cells, 93,802 instances
   * - `signoff_q32`_
     - working tree after ec148d0
     - ECO, finish, sign-off slack and electrical
     - +29.6 (worst of both, sign-off extraction)
     - 0
     - one scan hop misses at FF by 0.27 ps; 4,432 hold cells, 1.99% of cell area
     - as route_q32
     - 0 router markers; 6 slew pins over at SS
     - 99,438 instances, 62.0% utilization
   * - `place_alloc_fix`_
     - 27d6cc8
     - detailed placement
     - +33.1 / +64.6
     - 0
     - not run
     - 238 tracks, 2.1% of the die over 100%
     - not run
     - 75,712 cells, 93,816 instances
   * - `place_rc_target`_
     - 40b79c2, flow of 43fbaf9
     - detailed placement, five placer aims
     - +88.6 / +117.3 (aim 0.8)
     - 0
     - not run
     - 119 tracks, 0.3% of the die over 100% (aim 0.8; 428 at 1.0)
     - not run
     - 78,167 cells, 97,219 instances
   * - `route_local_key`_
     - 40b79c2, flow of 93d8828
     - clock trees, detailed route, ECO, finish
     - +67.0 / +30.4 (extracted)
     - 0
     - met at SS, TT and FF in both modes, worst +5.9 ps; 5,752 hold cells, 2.37% of cell area
     - 97 tracks after repair, all with free tracks
     - 0 router markers
     - 21,758 um2 of cells, 62.3% utilization
   * - `signoff_local_key`_
     - 40b79c2, flow of 93d8828
     - whole sign-off, both modes
     - +33.1 (worst of both, sign-off extraction)
     - 0
     - +4.3 ps at FF (sign-off extraction)
     - as route_local_key
     - 116 M4.S.2 markers at register-file pins; LVS met
     - as route_local_key
   * - `hold_causes`_
     - 40b79c2, flow of 93d8828
     - trees, route and ECO without the route stage's hold repair
     - +38.7 after ECO (flow)
     - 0
     - met, +5.3 ps at FF; 4,796 hold cells, 1.92%
     - 123 tracks at global route
     - 0 router markers
     - as route_local_key
   * - `drc_regfile_pins`_
     - 40b79c2, flow of 93d8828
     - DRC of the finished GDS, M4.S.2 over the whole die
     - --
     - --
     - --
     - --
     - 1,040 M4.S.2 pairs, all inside the register-file view; 0 with a top shape
     - --
   * - `place_pick_loop`_
     - 40b79c2, working tree before ce0b914
     - placement, three attempts and five seeds
     - +92.2 / +86.2 (chosen order, seed 1)
     - 0
     - not run at placement
     - 86 tracks (chosen order, seed 1)
     - not run
     - loop 960.1 ps, 18 stages
   * - `signoff_audit`_
     - 40b79c2, flow of 93d8828
     - clocks, sdc, constrained and exceptions alone, 8,511 s
     - --
     - --
     - --
     - --
     - --
     - as route_local_key
   * - `route_scan_leaves`_
     - 40b79c2, flow of d51738a
     - flow to GDS and views, own checks
     - +47.5 / +46.0 (extracted)
     - 0
     - met at SS, TT and FF in both modes, worst +5.1 ps; 3,445 hold cells, 1.45%
     - 128 tracks, 90 after repair
     - 0 router markers
     - 21,627 um2 of cells, 61.9% utilization
   * - `signoff_final`_
     - 40b79c2, flow of d51738a
     - whole sign-off, both modes, with --record
     - +46.0 (worst of both, sign-off extraction)
     - 0
     - +2.9 ps at FF (sign-off extraction)
     - as route_scan_leaves
     - 116 M4.S.2 markers in the register-file view; LVS met
     - 15,548 um2 of standard cells and 5,852 um2 of macros (sign-off), 61.9% utilization
   * - `ir_slow_corner`_
     - 40b79c2, flow of 1f9d7e3
     - static drop at SS, power and ir alone
     - --
     - --
     - --
     - 43 tracks, 29 after repair
     - 0 router markers
     - drop at SS 2.55% VDD, 2.66% VSS (estimate), from 3.13% and 3.33%
   * - `cts_pick_loop_slvt`_
     - 40b79c2, flow of 1f9d7e3
     - flow to GDS and views, own checks
     - +76.4 / +43.2 (flow extraction)
     - 0
     - met at SS, TT and FF in both modes, worst +5.1 ps; 3,132 hold cells, 1.32%
     - 43 tracks, 29 after repair
     - 0 router markers
     - loop 966.4 ps, 21 stages; 8.60% SLVT; 61.5% utilization
   * - `signoff_release`_
     - 1f9d7e3, clean checkout, make signoff
     - whole sign-off, both modes, with --record
     - +43.8 (worst of both, sign-off extraction)
     - 0
     - +3.0 ps at FF (sign-off extraction)
     - as cts_pick_loop_slvt
     - 86 M4.S.2 markers in the register-file view; LVS met
     - 15,411 um2 of standard cells and 5,852 um2 of macros (sign-off), 61.5% utilization
   * - `model_pipeline`_
     - working tree after 681f687
     - protocol models, claim to pins 3, both without error (249,502 states in the pipeline model)
     - --
     - --
     - --
     - --
     - --
     - --
   * - `drc_regfile_blackbox`_
     - 9d60bb3 (GDS of the working build), register files streamed as empty cells
     - drc and lvs of the sign-off
     - --
     - --
     - --
     - --
     - 0 beyond stock, register files black boxes; LVS met
     - --
   * - `signoff_release_1_1`_
     - 9b7484a, clean checkout, make signoff
     - whole sign-off, both modes, with --record and then --release: SIGNOFF PASS in both
     - +43.8 (worst of both, sign-off extraction)
     - 0
     - +3.0 ps at FF (sign-off extraction)
     - as cts_pick_loop_slvt
     - 0 beyond stock, register files black boxes; LVS met
     - 15,411 um2 of standard cells and 5,852 um2 of macros (sign-off), 61.5% utilization
   * - `spares_base`_
     - 93f4961, make signoff
     - release 1.2 base with 1,134 spare cells, whole sign-off with --record: SIGNOFF PASS
     - +60.5 (worst of both, sign-off extraction)
     - 0
     - +1.4 ps at FF (sign-off extraction)
     - 38 tracks after repair (flow)
     - 0 beyond stock, register files black boxes; LVS met
     - 15,589 um2 of standard cells (sign-off), 97,561 placed cells, 62.0% utilization
   * - `eco_timing_defaults`_
     - a7d9ebe, make eco-apply on the base of 93f4961
     - metal-only ECO on 14 spares, 43 nets rerouted; whole sign-off: SIGNOFF FAIL on the record check alone (29 passed)
     - +60.5 (sign-off extraction)
     - 0
     - +1.4 ps at FF (sign-off extraction)
     - --
     - 0 beyond stock; LVS met
     - as spares_base, no cell added, moved or resized
   * - `repairs_1_3`_
     - c72c570 (views 2420c23), make finish views; signoff run --record -j 12
     - release 1.3: eight repairs in one new layout; whole sign-off: SIGNOFF PASS (29 passed); view check fails (FF host input hold model -3.4 ps)
     - +77.0 / +13.8 (flow); +24.3 (sign-off extraction)
     - 0
     - +1.1 ps at FF (sign-off extraction)
     - 98 tracks at global route, 0 router DRC
     - 0 beyond stock (53,754 stock); LVS met
     - 78,604 cells, 15,758 um2 of standard cells (sign-off), 99,542 placed cells, 62.5% utilization
   * - `chains_port_hold`_
     - 7d0cf2d (views a33c27e), make finish views; signoff run --record -j 10 on 311eeff; --release -j 12 on 20cf64c
     - release 1.3 layout: chains evened out (686 to 687 flops), port hold repaired with FF alone; whole sign-off: SIGNOFF PASS (29 passed), release run SIGNOFF PASS (30 passed); view check passes (+5.0 ps)
     - +69.5 / +51.8 (flow); +56.4 (sign-off extraction)
     - 0
     - +3.1 ps at FF (sign-off extraction)
     - 70 tracks at global route (all with free tracks), 0 router DRC
     - 0 beyond stock (55,082 stock); LVS met
     - 78,604 cells, 15,649 um2 of standard cells (sign-off), 98,721 placed cells, 62.2% utilization
.. _synth_q48: synth_q48.rst
.. _place_chain_order: place_chain_order.rst
.. _place_q48: place_q48.rst
.. _place_q32: place_q32.rst
.. _cts_q32: cts_q32.rst
.. _route_q32: route_q32.rst
.. _signoff_q32: signoff_q32.rst
.. _place_bank_flags: place_bank_flags.rst
.. _fourstate_bench: fourstate_bench.rst
.. _place_alloc_fix: place_alloc_fix.rst
.. _place_rc_target: place_rc_target.rst
.. _route_local_key: route_local_key.rst
.. _signoff_local_key: signoff_local_key.rst
.. _bench_latency_mutants: bench_latency_mutants.rst
.. _hold_causes: hold_causes.rst
.. _drc_regfile_pins: drc_regfile_pins.rst
.. _place_pick_loop: place_pick_loop.rst
.. _route_scan_leaves: route_scan_leaves.rst
.. _signoff_audit: signoff_audit.rst
.. _signoff_final: signoff_final.rst
.. _ir_slow_corner: ir_slow_corner.rst
.. _cts_pick_loop_slvt: cts_pick_loop_slvt.rst
.. _signoff_release: signoff_release.rst
.. _model_pipeline: model_pipeline.rst
.. _drc_regfile_blackbox: drc_regfile_blackbox.rst
.. _bench_release_edges: bench_release_edges.rst
.. _signoff_release_1_1: signoff_release_1_1.rst
.. _spares_base: spares_base.rst
.. _eco_timing_defaults: eco_timing_defaults.rst
.. _repairs_1_3: repairs_1_3.rst
.. _chains_port_hold: chains_port_hold.rst
.. _release_edges_period: release_edges_period.rst
