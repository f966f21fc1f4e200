fourstate_bench: the testbench in four-state simulation
=======================================================

The twelve runs passed in Verilator, which simulates in two states. We ran them in the four-state
simulator (tools/README.rst) on commit ddae7f8, seed 1, with the kit's cell models. Four runs
passed (onegroup, persistent, ordering, reset_sweep). Seven stopped at the 60 us watchdog and
channel_reset failed its checks:

::

   BENCH 5810028: traffic did not drain: 0 queued at the host, 8 commands outstanding
   DDR5 B cycle 981: illegal command phases: cs 11111101 address 0000XXXXxxX00d
   DDR5 A cycle 1599: dfi_wrdata_en is 1, expected 0 from the write commands
   BENCH 20126600: STATUS shows 24 read IDs outstanding, 32 expected

The waveform traced the X to the picker's age miss block of a newly allocated entry. That flop is
computed from the pair matrices (older, same bank), and the new entry's pair bits are written on
the same clock edge that the block samples them. For one cycle after allocation the block came
from the previous occupant's pair bits, or from bits never written. The X went on through the
ready bit, the pick and the issue register into the bank state's decodes and the DFI command.

This was a real read before write, not pessimism: in silicon a new entry could, for one cycle,
precharge a bank in spite of an older pending row hit or an aged entry, or be held back for no
reason. DDR5 timing was never at risk, because the bank flags gate every command. The column
block has the same stale input, but the allocation hold already masks the entry's column
commands in that cycle.

Fix (commit 27d6cc8): when an entry is allocated, its miss block loads from the allocation compare
of the new key against every valid entry, whose terms are reset and gated by the valid bits.

========================= ============================= ==========================
Simulator                 ddae7f8                        27d6cc8
========================= ============================= ==========================
Verilator, 12 runs        12 pass                        12 pass
four-state, 12 runs       4 pass, 7 watchdog, 1 fail     12 pass
========================= ============================= ==========================

The random run also passed in four states with seeds 3 and 4. The remaining X in the four-state
waveform of the workload run lies only where a valid bit masks it or in data (pair bits of
entries not yet allocated, read data and tags, the head of an empty read FIFO). The four-state
check of control outputs after reset is still to be written.
