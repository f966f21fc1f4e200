bench_latency_mutants: read-ready to SEND, and the surviving mutants
====================================================================

The latency run measures 4 ck_ctl cycles from read-ready to SEND at the DFI pins, where the
specification's table gives 3, and the sign-off's mutants check of the RTL of 40b79c2 left 4 of 30
mutants alive in its draw over all modules and 4 of 20 in its draw over control logic. Both were
looked at on the frozen RTL. No RTL file was changed.

The traces and mutants ran on a copy of the RTL in which each mutant sits behind a plusarg of its
own, built in Verilator with the bench of the working tree. With no plusarg the copy is the RTL of
40b79c2. The finished bench then ran on the committed RTL in ``make test``, in the four-state
simulator and in the sign-off's mutants check.

Read-ready to SEND
------------------

We traced the persistent run (seed 1) at RTL, register by register, on subchannel A. Cycle 0 is
the cycle in which dfi_a_read_ready is high at the pin (ctl_cycle 985 for the first pulse).

===== =========================================================== ==============================
Cycle Register loaded at the end of the cycle                     RTL
===== =========================================================== ==============================
0     read-ready input register (``read_ready``)                  rtl/mcs_dfi.sv:96
1     tracker claim ``send_go`` (read-ready and the registered     rtl/mcs_pm_tracker.sv:302,
      send-ready flag, no register), loaded into the scheduler's   rtl/mcs_scheduler.sv:232
      issue register (``picked_send``)
2     issue register decoded as SEND, loaded into the DFI stage's  rtl/mcs_scheduler.sv:253,
      command register (``placed``)                                rtl/mcs_dfi.sv:145
3     SEND placed in phase 0, loaded into the output registers     rtl/mcs_dfi.sv:272, 292
      (``dfi_address``, ``dfi_cs``)
4     SEND at the pins (dfi_a_cs_p0 01, CA 0x17)
===== =========================================================== ==============================

All 12 uncontended pulses on subchannel A took exactly 4 cycles, and the run printed
``FIGURE ready_to_send_cycles 4``.

The fourth cycle is a register stage that the plan does not have, not a stage that the table
misses. The plan and the table take the claim of cycle 1 straight to the DFI stage, and the
protocol's pipeline model was checked with that timing (claim to pins in 2 cycles, pick to pins in
3). The RTL instead loads the claim into the issue register, as a pick is loaded, so claim and pick
both take 3 cycles to the pins. The rest of the RTL is built for that. The tracker books a SEND's
data cycles in its claim cycle with the same offset at which it books a pick's one cycle later
from the issue register, and the picker's skip in the claim cycle keeps the two off one command
slot. The DDR5 checker found no bus fault in the runs that put SENDs beside reads (mixed, aging).

The table was left as the plan, and the text below it now says where the RTL differs. The bound of
5 holds with one cycle of margin.

Removing the stage would mean loading the claim into the DFI command register directly. A pick of
cycle 0 is in the issue register in cycle 1 and reaches that register at the same edge, so the
claim would also need the subchannel's issue register to be empty, or wait a cycle, as the model's
claim does. That term would enter ``send_go``, which gates the picker's win in the pick loop. The
tracker's booking of the SEND and its conflict term for the picks of the cycle before would move
by one cycle, and the model, the bench and equivalence would have to run again. Read-ready to SEND
would then take 3 cycles, and 4 after a pick of the cycle before.

Surviving mutants
-----------------

The numbers and changes are those of the sign-off's mutants.csv.

====== ======= ============================== ================================================ =================
Mutant Draw    Place                          Change                                           Fate
====== ======= ============================== ================================================ =================
5      all     rtl/mcs_bank_state.sv:145      ``t_ccd_l_wr <= 5'd2`` compares with 3           equivalent (below)
                                              (``short_ccd_l_wr``)
17     all     rtl/mcs_reset_sync.sv:15       SETN of the first flop of the ck_cfg reset       not caught (below)
                                              synchronizer stuck at 1
20     all     rtl/mcs_picker.sv:367          ``entry_aged[i] && older[i][j]`` stuck at 1 for  caught, aging
                                              entry 27 against entry 0 (``hit_column``)
30     all     rtl/mcs_picker.sv:516          ``!clear_bank[i]`` stuck at 1 in rival copy 3    open (below)
                                              of entry 7 (``rival_miss``)
102    control rtl/mcs_host.sv:182            host reset does not clear host_wdata_ready       open (below)
105    control rtl/mcs_bank_state.sv:414      ``state == REFRESH_DRAIN`` inverted for the      caught, random
                                              ``due`` flag of subchannel B
106    control rtl/mcs_regs.sv:210            bit 1 of ``forward_kind`` inverted on every       caught, config
                                              ck_cfg edge while a request is forwarded
111    control rtl/mcs_host.sv:306            reset completion marked loaded without being     caught,
                                              loaded                                           channel_reset
====== ======= ============================== ================================================ =================

New tests
~~~~~~~~~

Mutant 20 (aging)
  A PRE may close a row with a pending row hit only if its own entry is aged and older than the
  hit. The new step sends a row hit, 26 row hits to other banks and a miss to the hit's bank into an
  empty queue, so they take entries 0, 1 to 26 and 27, while a write just ahead holds every read
  of the subchannel for t_wtr_s (63 cycles). The first command to that bank must be the hit's RD.
  The mutant sent the PRE first (``PREpb to BG0 B0 of A ahead of the pending row hit``).

Mutant 105 (random)
  A refresh that falls due during another one is owed, so with t_refi at 100, below the length of a
  refresh sequence, REFabs follow each other at t_rfc + t_rp and the steps of the sequence. The
  step takes eight gaps on each subchannel against t_rfc + t_rp + 8 = 142. The design gives 137 on
  both, and the mutant 202 on B, because it drops the refresh that falls due during the wait.

Mutant 106 (config)
  The mutant changes the kind of a LOAD into CREDITS (or back) when the ck_ctl side decides it
  after an odd number of ck_cfg edges, which happens only when quiet comes late. Five LOADs under a
  read stream now run with the read latency in force at 14, 17, 20, 23 and 26, so the wait for
  quiet moves over more than one ck_cfg period and at least one decision falls after an odd
  count. The mutant failed at the first of them (``dfi_rddata_en is 1, expected 0``), because its
  working copy was not loaded.

Mutant 111 (channel_reset)
  The host holds host_cpl_ready low with a write completion presented across a channel reset, and
  releases it 100 ck_mesh cycles later. The design presents the status-1 completion after the held
  one, and the mutant loses it (``no channel-reset completion``).

Equivalent: mutant 5
~~~~~~~~~~~~~~~~~~~~

The mutant differs from the design only when t_ccd_l_wr is 3, and then only in
``write_group_free`` in the cycle in which an RDIMM WR of that group is in the issue register
(cycle P+1 for a pick in cycle P). That flag reaches only ``may_write``, which each entry
registers as ``bank_column_ok`` (or takes at allocation through ``alloc_column_ok``) and reads in
cycle P+2 for its ready bit of cycle P+3. In the next cycle the flag comes from the counter again.
Cycle P+3 is three cycles after a column pick of the subchannel, so it has the other parity, and
``class_ok`` clears every column candidate of that subchannel for it. The ready, column and rival
bits that the flag feeds are therefore 0 for that cycle either way, and no output can change. A
reset in between clears both flag and picker. In the sign-off's run the mutant passed all twelve
runs, config among them with t_ccd_l_wr at 3 under same-group write streams.

Not caught: mutant 17
~~~~~~~~~~~~~~~~~~~~~

Caught since then by the release-edge steps, once ``make test`` had its own model of the flop
(`bench_release_edges`_).

Without the set, the first flop of the ck_cfg reset synchronizer holds 1, and the register port
leaves reset one ck_cfg edge earlier (three edges after the pin instead of four). A request held
across the release would show it. In ``make test``, however, the kit's own model of DFFASRHQNx1,
built from primitives, passes a value through both flops of the synchronizer on one edge in
Verilator. A bench of ``mcs_reset_sync`` alone with that model released its output at the first
edge in Verilator and at the second in the four-state simulator, and the top-level bench measured
the same answer in Verilator (cfg_ack at the fifth ck_cfg edge after the release) with and without
the mutant. The sign-off's own cell models use nonblocking assignments and keep both stages, so
there the design answers one edge later than the mutant. A check at six edges would catch the
mutant in the sign-off but fail ``make test``, so it was not kept. The same shortcut shortens the
ck_ctl and ck_mesh reset synchronizers by one edge in ``make test``.

Open: mutants 30 and 102
~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 30 keeps entry 7 as an older ready miss in the rival terms of entries 24 to 31 for one
cycle after a same-bank column pick cleared it, which can delay a younger ACT or PRE by a cycle.
Entry 7 must be a ready PRE candidate in the cycle in which a row hit to its bank wins, which the
registered hit block allows only within about two cycles of that hit becoming a row hit (t_rcd at
3, as in the config run's small values) or while entry 7 is aged and older than the hit. It is not
equivalent. A test needs those entries and an exact-cycle check of the younger miss, and none was
written.

Mutant 102 leaves host_wdata_ready high for one ck_mesh cycle into a host reset that starts while
a channel reset is in its last step with a write line owed. The scoreboard already fails a ready
seen at the fourth edge of a host reset, but no run resets the host in that step, and the interface
document does not say whether the status-1 completion is still owed after such a host reset.

Tests for mutants 30 and 102
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two steps were added after the runs above (575ea67). Each was run on a copy of the RTL with the
one mutant applied, and then on the committed RTL with ``make test`` and the sign-off's bench
check alone.

Mutant 30 (config run, step ``act_after_clear``)
  The stuck term sits on rival copy 3 of entry 7, which entries 24 to 31 read. When a
  same-bank RD clears entry 7's PRE, the mutant still lets entry 7 beat entry 24's ACT in the next
  cycle, and as no entry then wins, the scheduler issues a PRE or ACT with an all-zero key (BG0 B0).
  The step sets up entries 0, 7, 24 and 25 on subchannel A behind t_faw and steps the age limit
  from 38 to 45 over eight rounds. It fails on any command to a bank that no request names, and
  requires entry 24's ACT in the cycle after the RD once the ACT is legal. The mutant copy failed
  with ``round 2: PREpb to BG0 B0 of A, a bank that no request names``. On the committed RTL the
  exact-cycle check applied in 3 of 8 rounds. Only 2 of the 8 rounds reach the mutant's state, so a
  timing change through the host port of more than a few cycles can leave the step without that
  state. The step then still passes, because its guard fails only when no round is checked.

Mutant 102 (host_reset run)
  A write is accepted with its line held back, a channel reset runs, and once the block raises
  host_wdata_ready for the owed line, rst_mesh_n falls. The scoreboard's existing check (no ready
  from the fourth edge of a host reset) caught the mutant: ``host port ready during host reset (cmd
  0 wdata 1)``. The interface document does not say whether a line owed to a channel reset is
  still owed after a host reset in that step, so nothing is checked there.

``make test`` passed 12 of 12 runs and the bench check passed 18 of 18 items with both steps
(233 s). The config run grew from 22 to 28 us of simulated time. The sign-off's mutants check was
not run on these steps before the release run (`signoff_release`_).

Figures
-------

The RTL copy is the plusarg build described above, and ``make test`` ran the committed RTL with the
bench of the working tree, in a build folder of its own.

============================================ ======================================== ===========
Item                                         Run                                      Result
============================================ ======================================== ===========
read-ready to SEND, subchannel A, 12 pulses  RTL copy, persistent, seed 1, traced     4 cycles
mutants 20, 105, 106, 111                    RTL copy, aging, random, config,         caught
                                             channel_reset
mutants 5, 30, 102                           RTL copy, all runs but config            pass
twelve runs                                  ``make test``                            12 pass
``ready_to_send_cycles``                     ``make test``, persistent                4
owed refresh, largest REFab gap              ``make test``, random (bound 142)        137
bench time, twelve runs                      ``make test``                            18 s
twelve runs                                  four-state simulator, RTL, seed 1        12 pass
mutants, draw over all modules               sign-off, ``--only mutants``             27 of 30
mutants, draw over control logic             sign-off, ``--only mutants``             19 of 20
============================================ ======================================== ===========

The sign-off's run drew the same mutants as before and caught exactly the four above in addition
(514 s). Mutants 5, 17, 30 and 102 survived it.

Not checked
-----------

The pipeline model was not run again with the RTL's claim-to-pins time of 3, because its model
checker is not installed on this machine. ``make latency`` was not run again on the routed
netlist, since the persistent and streams runs did not change. Mutant 17 has no test that passes
``make test`` with the kit's cell models. Mutants 30 and 102 got theirs later (above).

.. _signoff_release: signoff_release.rst
.. _bench_release_edges: bench_release_edges.rst
