bench_release_edges: reset release edges in RTL and gate-level runs
===================================================================

Mutant 17 (SETN of the first flop of the ck_cfg reset synchronizer stuck at 1) survived every
earlier draw, because ``make test`` simulated the kit's own model of DFFASRHQNx1, which passes a
value through both flops of a synchronizer on one edge in Verilator (`bench_latency_mutants`_).
Every reset synchronizer was one edge short in RTL runs, so no exact check could pass both there
and in the sign-off, whose cell models keep both stages.

Fix
---

``make test`` now compiles ``tb/cells/DFFASRHQNx1_ASAP7_75t_R.v``, a model of that flop with a
nonblocking update, and takes the cell out of the kit's model files for its build. The other kit
cells of the RTL (ICGx1, INVx1, AO22x2) keep the kit's models. design.json is unchanged, because
the sign-off brings its own cell models. RTL and gate-level runs now see the same release edge.

Six steps check the first accepting edge after each reset, counted from the pin's release, once on
an idle block and once under traffic. The counts were worked out from the RTL's stages and then
matched by the simulation. For the two host-port counts the testbench releases the pin only when a
ck_mesh edge follows a ck_ctl edge by 400 to 413 ps, so every crossing of the reset sequence
samples at the same edge (specification, section "Release edges").

==========  ========  =====================  ================  =========================
Reset       Clock     Expected edge          Run               With the kit's flop model
==========  ========  =====================  ================  =========================
rst_cfg_n   ck_cfg    cfg_ack at 6           config            4
rst_ctl_n   ck_mesh   first command at 27    channel_reset     26
rst_mesh_n  ck_mesh   first command at 37    host_reset        34
==========  ========  =====================  ================  =========================

Results
-------

=============================================  =============================================
Run                                            Result
=============================================  =============================================
``make test``, committed RTL                   12 of 12 runs pass, all six steps at their edge
sign-off ``--only bench``                      pass, 18 of 18 items, 232 s
sign-off ``--only bench,gatesim``              gatesim 24 of 24, the same six edges on the
                                               synthesized and the final netlist from all
                                               four starts
mutant 17 on a copy of the RTL, make test      config fails both steps: ``cfg_ack rises at
                                               edge 5 after the release, expected 6``
bench built with the kit's flop model          fails in all three domains (4, 26, 34)
=============================================  =============================================

The gate-level runs used the netlists of the working build of 9d60bb3. The mutant was applied to a
scratch copy, which is not kept.

Weaknesses
----------

* The host-port counts hold for the one phase that the window selects. A bench whose clocks
  reach another phase, after a change of period or of the start of the clocks, would count an
  edge more or less and fail. A check would then fail loudly rather than pass by chance.
* ``make test`` takes about 92 s for its twelve runs, against 40 s, because it builds with
  ``OPT_FAST=-O0``. It took about 95 s before these steps. The sign-off's own build runs them in
  17 s.
* The sign-off's mutants check was not run in this record. The whole sign-off of release 1.1
  reruns it.

.. _bench_latency_mutants: bench_latency_mutants.rst
