Thirsk-MCS specification
========================

Thirsk-MCS is the channel scheduler and line buffers of one DDR5-6800 channel of a server memory
controller. The channel has two 40-bit subchannels (A and B), each carrying a single-rank RDIMM
and a persistent DIMM that uses NVDIMM-P transactions on the same bus. The block takes host
commands and write lines on ck_mesh, schedules DRAM and NVDIMM-P commands on ck_ctl and drives the
PHY over DFI 5.0 at 1:4. It is one flat level, ``thirsk_mcs``, on ASAP7 at 850 MHz, with 21 SRAM
macros. The ports, registers and ordering rules are given in the interface document, and this
document does not repeat them.

A line is 640 bits (64 data bytes and 16 check bytes). One BL16 burst on a 40-bit subchannel
moves one line in eight DRAM clocks, which is two ck_ctl cycles, so each subchannel carries half
a line per cycle and the two together carry the peak of one line per cycle.

We keep the block flat. At this size a flat run takes minutes, and any partition boundary would
cut either the one-cycle pick loop or the north-to-south line flow.

Units
-----

============================ ==================== ====================== ==================================================
Unit                         Module               Clock                  Contents
============================ ==================== ====================== ==================================================
Host port                    mcs_host             ck_mesh                port registers and skid buffers, command FIFO write
                                                                         side, completion FIFO read side, write-buffer write
                                                                         side, read-buffer read side, owed-line counter
Transaction queue            mcs_queue            ck_ctl                 32 entries (QUEUE_ENTRIES, allowed 32 to 64), input
                                                                         register, searched fields in flops (subchannel,
                                                                         bank group, bank, row, op, age, row hit), payload
                                                                         in one 64x64 macro
Bank state                   mcs_bank_state       ck_ctl                 64 banks (2 x 8 groups x 4), open row, timing
                                                                         counters, group and subchannel windows, refresh
Picker                       mcs_picker           ck_ctl                 one command per subchannel per cycle, row hits
                                                                         first, then oldest, age limit, ready bits, pair
                                                                         matrices (age order, same bank), order counts
Persistent-DIMM tracker      mcs_pm_tracker       ck_ctl                 32 read IDs, read-ready counters, SEND, write
                                                                         credits, completion reservations, data-bus slot map
Write buffer                 mcs_write_buffer     ck_mesh in, ck_ctl out 10 two-clock 128x64 macros, 128 lines, retire
                                                                         pointer
Read-return buffer           mcs_read_buffer      ck_ctl in, ck_mesh out 10 two-clock 128x64 macros, 128 lines and their
                                                                         tags
DFI stage                    mcs_dfi              ck_ctl                 command phases, write-data serialisation, read
                                                                         assembly, boundary registers
Ring                         mcs_ring             ck_mesh                one register stage each way, 288 bits each
Register port                mcs_regs             ck_cfg                 request/acknowledge port, staged registers,
                                                                         handshake to the ck_ctl working copy
Clocks and resets            mcs_clock_reset      all                    scan clock muxes, reset synchronizers, reset
                                                                         sequencers
============================ ==================== ====================== ==================================================

Every hand-instantiated cell is behind a wrapper: ``mcs_sram_64x64``, ``mcs_sram_128x64`` (two
clocks), ``mcs_clock_gate`` (ICGx1), ``mcs_clock_mux``, ``mcs_sync`` (two-flop synchronizer),
``mcs_reset_sync`` and ``mcs_async_fifo`` (flop storage, Gray pointers). The library has no
two-input clock mux cell, so ``mcs_clock_mux`` is an AO22x2 with an inverter on the select.
scan_mode is static in both modes, so the select never changes under a running clock.

Size
~~~~

The requirement plans 48 queue entries and estimates about 50,000 cells. We set QUEUE_ENTRIES to
32, the low end of the allowed range, from trial synthesis:

============== ================ ==================================
Queue entries  Block cells      Run
============== ================ ==================================
48             94,419           runs/synth_q48.rst
32             73,552           runs/place_q32.rst
============== ================ ==================================

The block stays above the estimate at 32 entries. The excess is registers that the plan counts in
full and that do not scale with the queue: the two 640-bit line registers and two holding
registers, the read tags beside the read-return lines, the 32-entry completion FIFO and the
data-bus slot maps. Nothing is cut to reach the estimate.

Pipeline
--------

A command crosses from ck_mesh to ck_ctl through an 8-entry asynchronous FIFO. The queue takes it
into an input register, at most one per ck_ctl cycle, and allocates an entry from there, so the
compares against every entry start at a flop. A command therefore reaches the picker one cycle
after it leaves the command FIFO. Its searched fields go to flops and its payload (column, tag,
write-buffer slot) to the payload macro.

Write lines are written whole into the next write-buffer slot, and the slot number travels with
the command. The host port passes a write command into the command FIFO only after its line has
been written, at least one ck_mesh cycle earlier. The command FIFO therefore carries the order
of the lines, and no write pointer crosses to ck_ctl.

Each cycle the picker chooses at most one command per subchannel. The cycles of one queue command
are:

===== ===========================================================================================
Cycle Action
===== ===========================================================================================
t     pick, ready bits cleared for the next cycle, data-bus slots claimed
t+1   issue register: bank counters reload, second ready-bit clear, entry index addresses the
      payload macro
t+2   payload out, CA words placed in their phases, DFI output registers loaded at the end
t+3   command at the DFI pins
===== ===========================================================================================

The DFI stage follows the conventions of the article "DRAM and PHY interface: why DDR3+ tuning is
needed at boot" (its passage on controller and PHY clocking and the DFI phases): one ck_ctl cycle
carries four command phases, the PHY states the phase of RD and WR through read_phase and
write_phase, and latencies are counted in ck_ctl cycles.

The payload macro and the write buffer each have one read port, so queue column commands (RD, WR,
XREAD, XWRITE) issue in even cycles on subchannel A and in odd cycles on subchannel B. A
subchannel needs a column slot only every second cycle (t_ccd_s is eight DRAM clocks), so the
peak is kept. ACT, PRE, REF and SEND are not restricted by the parity. The same rule rounds
same-group spacings up to an even count of cycles, which gives the one-group figures of the
interface document. In a cycle in which the tracker claims a SEND on a subchannel, the picker
skips that subchannel's column command (see the decisions from the protocol models).

For a write, the line is read from the write buffer so that it sits in the subchannel's 640-bit
line register one cycle before its first data cycle, and leaves as two 320-bit halves. For a
read, the two halves are assembled into a line and written to the read-return buffer. Its write
port takes one line per cycle, the same as the peak, and each subchannel has a one-line holding
register for a collision between the two subchannels. The host reads the read-return buffer in
arrival order, and each line leaves with its completion from the tag stored beside it.

Every column command claims its resources when it is picked:

* a read (RD or XREAD) issues only with a read-return line reserved;
* a write (WR or XWRITE) issues only with an entry of the write completion FIFO reserved, so a
  finished write never waits for the host to take a completion;
* an XREAD takes a free read ID and an XWRITE a write credit of its subchannel;
* RD, WR, XWRITE and SEND claim their two data cycles in the subchannel's slot map.

The write completion FIFO has 32 entries. With 16, a row-hit write stream in simulation was held
to 640 lines per kcycle, because a reservation is returned only after the completion has crossed
to ck_mesh, been taken and its count has crossed back.

Each slot records the driving DIMM and the direction. One idle cycle is left wherever either
changes, so two drivers never share the bus.

On the host side our own ready outputs come from registers, which a host reset forces low
without a clock, with a skid buffer behind each input port. The host's ready inputs
(host_rdata_ready, host_cpl_ready) are used in the cycle they arrive, as load enables of the
output registers, because a registered ready would halve the read rate.

The one-cycle pick loop
~~~~~~~~~~~~~~~~~~~~~~~

Back-to-back commands to one bank must see the new state in the next cycle. We close that loop on
the ready bits and keep the bank counters out of it. The time left for cells and wire at SS is:

======================================== ==========
Item                                     ps
======================================== ==========
ck_ctl period                            1,176
setup uncertainty                        -35
clock-to-Q of the launching flop         about -55
setup of the capturing flop              about -25
OCV, 5% of the remaining path            about -55
left for cells and wire                  about 1,000
======================================== ==========

A gate level at SS costs about 42 ps in SLVT, 51 ps in LVT and 66 ps in RVT, so 1,000 ps holds
at most 23 SLVT levels, 19 LVT levels or 15 RVT levels with no wire at all. The target is at most
22 levels and 1,000 ps of cells and wire. The loop runs from the registered ready bits through
the pick and the same-bank clear back to the ready bits. By construction at 32 entries (an
estimate of levels before mapping):

=============================================================== ======
Step                                                            Levels
=============================================================== ======
ready bit buffered to the rival terms of 32 entries             2
rival term: rival ready and the pair's age bit, by own class    2
any older rival among 32 entries                                3
win: ready, no older rival, no column command ahead of a miss   1
win buffered to 32 rows                                         2
same-bank clear: any winner with a same-bank pair bit           3
ready D input                                                   1
=============================================================== ======

Trial synthesis of the scheduler mapped the loop to 18 cells and 999 ps (runs/synth_q48.rst).
The placed run at 32 entries reports 21 cells and 1,021 ps at SS with ideal clocks, within 22
levels but 21 ps over the budget for cells and wire (runs/place_q32.rst). About 200 ps of it is
the buffer tree behind one ready bit, which feeds every rival term of the age comparison. The
fix, a second copy of the ready bits for the rival terms, is not yet in the RTL. The placed path
is mostly LVT and RVT. The SLVT cap of 28% is about 20,000 of the 73,552 synthesized cells, so
timing repair may use SLVT in the loop cone where slack needs it.

The loop depends on these rules, each of which keeps work out of the cycle:

* each entry's ready bit is registered and computed from the entry's own copy of its bank's
  flags: two flops per entry (the column flag for its op, and the miss flag for ACT or PRE),
  loaded every cycle from the bank state's next values and at allocation from the new key's
  bank, so neither the bank-index decode nor a 64-way flag select is in the loop;
* the rival terms of the age comparison read registered copies of the ready bits, one copy for
  every eight entries, so that no flop drives a whole row of the comparison;
* the bank counters reload from the issue register one cycle after the pick, so the counter
  logic is not in the loop;
* the pick itself clears, in the same cycle, the ready bits of every entry to the picked bank
  (registered same-bank matrix), of every column command of its subchannel after a column pick
  (t_ccd_s), of every ACT or PRE of its subchannel after an ACT or PRE (t_rrd_s), and of the
  writes or XREADs when the last completion entry or read ID may have gone;
* a second clear from the issue register covers the following cycle: the picked bank, the column
  commands of its bank group after a column pick (t_ccd_l) or its ACTs after an ACT (t_rrd_l),
  the read-write turnaround of its subchannel (t_wtr_s, t_rtw), and the ACTs of its subchannel
  when t_rrd_s or t_faw is tight;
* an entry's row-hit bit is updated one cycle after an ACT to its bank, which is safe because
  t_rcd blocks every column command to that bank for more than ten cycles;
* the tracker's flags (free read ID, credit, return line, completion entry) are registered and
  computed from the tables' next state, like the bank flags.

Back-to-back commands to one bank therefore see the new state in the next cycle, as required,
although the counters themselves update a cycle later. A column candidate competes only with the
older column candidates of its subchannel, and an ACT or PRE candidate with the older ones of its
kind, and it loses to any column candidate. Row hits therefore go first, then the oldest.

Ordering and the age limit
~~~~~~~~~~~~~~~~~~~~~~~~~~

A column command is not ready while an older entry to the same DIMM, subchannel, bank group, bank
and row is queued and either of the two is a write. This gives the outcomes that the interface
document states where requests meet on one line, within each DIMM. RDIMM and persistent commands
are not ordered against each other. Each entry keeps a count of the older entries that it must
follow instead of a matrix. The count is loaded in the cycle after allocation and drops by one for
every matching column command issued on its subchannel, taken from the issue register. A younger conflicting entry can never issue first,
so the count cannot miss one.

An entry older than age_limit blocks column commands, ACTs and PREs of younger entries to its
bank. Younger means later in arrival order, taken from the age matrix, whether or not the younger
entry has aged too: otherwise the row hits behind an aged entry age in turn and escape the block.
A pending row hit blocks PREs to its bank, except the PRE of an aged entry that is older than the
row hit. Once an aged entry has its credit, read ID and buffer slot, or while a SEND has waited as
long, it also blocks younger column commands of its subchannel until it issues, so a row-hit
stream to other banks cannot hold the data bus. The block bits are registered, so a block can act
up to two cycles late, which only delays younger entries. An aged entry therefore waits at most age_limit plus
t_rtp or t_wr, t_rp and t_rcd, and the column slots that its data burst needs.

Read-ready to SEND
~~~~~~~~~~~~~~~~~~

Without contention, SEND reaches the pins at most 5 cycles after the cycle in which read-ready is
at the pin. A stopped picker (channel enable 0, LOAD, CREDITS, host reset) also stops SENDs. The path is:

===== =============================================================================================
Cycle Action
===== =============================================================================================
0     dfi_x_read_ready at the pin, captured by the input register at the end of the cycle
1     tracker adds it to the subchannel's ready count and claims the command slot and the
      data-bus slot pair, from its send-ready flag registered in cycle 0; the claim is loaded into
      the scheduler's issue register, and the picker skips the subchannel's column command in this
      cycle
2     issue register decoded as SEND, loaded into the DFI stage's command register
3     DFI stage places SEND in phase 0, output register loaded at the end of the cycle
4     SEND at the pins
===== =============================================================================================

The send-ready flag is computed in the cycle before the claim from the slot map, the read-return
and FIFO space and the picks of that cycle, so a pick that would collide with the SEND clears it.
A claim passes the issue register as a pick does, so both reach the pins 3 cycles later and the
tracker books their data cycles at the same offset from the cycle of the claim or pick. We do not
load the claim straight into the DFI command register. That would save a cycle, but the claim
would then have to wait while the issue register holds a pick of the cycle before, and that term
would enter the tracker's claim (``send_go``), which gates the picker's win in the pick loop.

The testbench measures 4 cycles (``persistent``, 24 XREADs without contention, in RTL and on the
routed netlist), so the bound keeps one cycle of margin. The ready count never exceeds 32, one for
each read ID.

Memories
--------

======================= ======================= ===== ======================= ========== ==========
Use                     Macro                   Count Size (um)               Write      Read
======================= ======================= ===== ======================= ========== ==========
queue payload           fakeregfile_64x64       1     8.36 x 28.0             ck_ctl     ck_ctl
write buffer            fakeregfile_128x64      10    8.36 x 33.6             ck_mesh    ck_ctl
read-return buffer      fakeregfile_128x64      10    8.36 x 33.6             ck_ctl     ck_mesh
======================= ======================= ===== ======================= ========== ==========

Macro k of a buffer holds bits 64k+63 to 64k of every line. The write-mask pins are tied high
because every write is a whole line. The macros have a typical view only, so they are timed with
a 10% derate, and every figure below that depends on them (macro hold, macro access time, IR
drop) is an estimate. The project writes its own simulation model of both macros.

Clocks
------

========== ========== ========= ============== ============== =====================================
Clock      Port       Period    Setup unc.     Hold unc.      Source
========== ========== ========= ============== ============== =====================================
ck_ctl     ck_ctl     1.176 ns  35 ps          8 ps           PHY PLL, DFI clock at 1:4
ck_mesh    ck_mesh    0.909 ns  27 ps          8 ps           mesh, asynchronous
ck_cfg     ck_cfg     10 ns     300 ps         8 ps           asynchronous
scan_clk   scan_clk   10 ns     300 ps         8 ps           tester, shift only
========== ========== ========= ============== ============== =====================================

The three functional clocks are asynchronous to each other. Skew is held within 80 ps in each
domain and insertion delay to at most 350 ps on ck_ctl and ck_mesh. The macros' clock pins join
their domain's register tree, with their skew to the launching registers kept within 20 ps.

Crossings
~~~~~~~~~

============================ ========= ========= ==================================================
Crossing                     From      To        Scheme
============================ ========= ========= ==================================================
command FIFO                 ck_mesh   ck_ctl    Gray pointers, flop storage, 8 entries
write completion FIFO        ck_ctl    ck_mesh   Gray pointers, flop storage, 32 entries
write buffer                 ck_mesh   ck_ctl    no write pointer, ordered by the command FIFO;
                                                 Gray retire pointer back
read-return buffer and tags  ck_ctl    ck_mesh   Gray pointers both ways
CTRL, CREDITS, INJECT, LOAD  ck_cfg    ck_ctl    request/acknowledge, data held stable
CTRL and STATUS reads        ck_ctl    ck_cfg    request/acknowledge, data held stable
reset sequencing             each      each      request/acknowledge through mcs_sync
============================ ========= ========= ==================================================

Every asynchronous path has a datapath-only maximum delay of one destination period. The reason
is the same for every crossing: the data or pointer is sampled only after a two-flop synchronizer
has passed a change, so one destination period bounds the time it may take to settle. A write
line is in the macro at least one ck_mesh cycle before its command enters the command FIFO, and
the command then needs the FIFO's synchronizer before ck_ctl can read the line. Each Gray
pointer bus keeps its skew within 300 ps, so no more than one bit can be seen in transition, and
the project's own script measures it.

Resets
------

rst_ctl_n, rst_mesh_n and rst_cfg_n are asynchronous, active low. Each passes an
``mcs_reset_sync``: two DFFASRHQNx1 flops with asynchronous assertion, so a pulse is held while
the clock is stopped, followed by two ordinary flops, so the reset that the registers see is
synchronous on assertion as well as release. ASAP7 scan flops have no asynchronous reset, so no
other flop has one. The six asynchronous-assertion flops are the only flops outside the scan
chains, and in shift scan_mode holds the synchronizer outputs inactive. host_cmd_ready,
host_wdata_ready, host_rdata_valid, host_cpl_valid and cfg_ack are also gated low by their
synchronizer's output and the flop after it, so they fall at the pin even while the clock is
stopped, and the accept logic behind each port takes the gated values. The reset pulse rule is the interface
document's (100 ps or more, with the clock running or stopped).

Control state resets. Storage that is always written before it is read has no reset: queue entry
fields, the pair matrices, open rows, FIFO storage, read-ID tags, and the line and holding
registers. A valid bit, pointer or count always guards it.

Entry is ordered. A domain's synchronized reset first raises a request to the domains whose ports
lead into it. They close those ports and acknowledge, and only then is the logic behind them
reset, so no port accepts a transfer into logic in reset. For a channel reset the ck_ctl logic
resets about five ck_ctl cycles after the pin, once the ck_mesh acknowledge is back, so ck_mesh
must run during a channel reset. The DFI stage alone is reset straight from the synchronized pin
and goes idle at the fourth ck_ctl edge after the pin, because it takes no transfer from the
host. Both halves of a crossing clear together, driven by the side that stays running.

rst_ctl_n alone (channel reset)
  The host port closes host_cmd_ready and host_wdata_ready and acknowledges. The ck_ctl logic
  resets, including bank state, queue, tracker (read IDs free, ready counts 0, credits 0) and the
  working copy. The command FIFO, write completion FIFO and read-return buffer clear on both
  sides. The ck_mesh side keeps the lines that arrived ahead of their commands for the next
  write commands, and it takes and discards every line still owed to a write command that it had
  accepted. The ck_ctl retire pointer of the write buffer reloads from the ck_mesh side's base,
  the slot that the next write command will take. The host port then presents one completion
  with status 1, op 0 and tag 0xFFFF, which voids the tags outstanding when it is presented. The
  command port reopens once that completion has been presented, taken or not, and every owed line
  has been taken (the interface document gives the delay). dfi_reset_n stays low and channel
  enable stays 0 until software sets them. The working copy reloads from the staged registers, as
  they stand when it is taken, before the first issue and without a write to LOAD. Writes of
  CTRL, CREDITS, INJECT and LOAD and reads of CTRL and STATUS go through ck_ctl, so they wait
  until the channel reset has ended. Reads and writes of TIMING0 to AGE are answered on ck_cfg
  throughout.

rst_mesh_n alone (host reset)
  The host ports close at once. While the pin is held low, the ck_ctl side goes on issuing queued
  commands with their own lines, and they give no completion. Once the pin is released, it drops
  queue entries not yet issued, finishes data phases already issued, marks outstanding read IDs
  orphaned and discards returned lines until the DFI pipeline is empty. It then clears its half
  of the buffers and FIFOs and acknowledges, the ck_mesh logic resets and the host ports reopen.
  Bank state, refresh, write credits, read-ready counts and the orphaned IDs are kept. An
  orphaned ID is freed when its data returns, and the line is discarded. No completion is given
  for dropped commands.

rst_cfg_n alone (register-port reset)
  The register port and the staged registers return to their defaults and a request in progress
  is abandoned. The ck_ctl working copy and CTRL's ck_ctl state are kept, so traffic goes on. A
  write of CTRL, CREDITS, INJECT or LOAD that the reset cuts on its way to ck_ctl takes effect
  whole or not at all, and software repeats it.

The ring is reset by none of them. In the first cycle after any reset sequence ends, the
reopened port accepts a transfer.

Modes
-----

===== ============================= ========================================================
Mode  Case analysis                 Clocks
===== ============================= ========================================================
func  scan_mode 0, scan_en 0        ck_ctl, ck_mesh, ck_cfg
shift scan_mode 1, scan flops' SE 1 scan_clk through an mcs_clock_mux at each functional root
===== ============================= ========================================================

The ck_ctl working copy of the timing parameters and DFI latencies is loaded only while the
channel is quiet (picker stopped, no data phase, no SEND claimed), so a change never
meets a burst in flight. CREDITS is taken only while quiet, and INJECT only while channel enable
is 0.

Scan
----

The design has full scan, with 32 chains of equal length, mixed across domains and stitched by
location after the timing-driven placement. In shift every domain runs on scan_clk through its
own tree, so a DLLx1 lockup latch is placed wherever a chain passes from one tree to another.
Within a chain the flops of one domain follow each other to keep the latches few, and each hop
keeps to the flops of one clock net where they stand together. No chain ends on a
synchronizer's first stage. Clock gates (``mcs_clock_gate``, ICGx1 with SE on scan_en) sit on the
queue entry fields, the pair matrices, the buffer control clusters and the tracker, so every
gated flop shifts. The chains as built are described in the floorplan notes.

Floorplan
---------

The line flow runs north to south through two rows of buffer macros, the ring crosses east to
west over them, and the scheduler fills the band south of the rows. The floorplan script sizes
everything from the synthesized netlist, so the sizes below are those of the 32-entry netlist
(runs/place_q32.rst) and move with it. The floorplan notes describe how the script derives them.

Outline
~~~~~~~

The outline is a 3:2 rectangle with its long edges north and south. The core is sized so that
the standard cells and the 21 macros fill 52% of it, and four rows of margin between core and
die keep the edge pins clear of the supply straps.

============================================ ==================
Item                                         32-entry netlist
============================================ ==================
standard cells, before scan                  11,631 um2
20 x 128x64 macros (8.36 x 33.6)             5,619 um2
1 x 64x64 macro (8.36 x 28.0)                234 um2
core at 52%                                  225.1 x 149.3 um
die                                          227.2 x 151.5 um
============================================ ==================

The plan expected about 7,500 um2 of cells and a die of about 196 x 131 um. The netlist has about
1.55 times that cell area, so each edge is about 1.16 times longer.

Macro rows
~~~~~~~~~~

The write-buffer row sits directly above the read-return row, and each row is five pairs. Pair p
holds macros p (mirrored, pins east) and p+5 (unmirrored, pins west) of its buffer, with a shared
pin channel between them. Macros p and p+5 carry the same bit positions of both DFI halves (line
bits j and 320+j), so one corridor serves them at the host edge and at the DFI edge. The channels
of both rows line up into five north-south corridors, through which the line flow runs, and over
the macros on M5 and M7. Each channel is 18.2 um wide and carries a soft placement blockage, so
placement keeps it free for the macro nets and their hold buffers. The queue payload macro sits
below the read-return row, under pairs 2 and 3.

Bands
~~~~~

The macro rows sit north of centre. The south band holds the queue, bank state, picker, tracker,
DFI stage and the queue macro, with the DFI registers along the south edge, and it has far more
flops than the north band, which holds the host port. The bands share the free height in
proportion to the register area of their units:

========== ============================== ============== ============
Band       Contents                       Cell area      Height
========== ============================== ============== ============
south      scheduler, DFI, queue macro    10,537 um2     76.4 um
north      host port                      787 um2        5.7 um
========== ============================== ============== ============

The register port sits at the south end of the east edge. Each ring register sits in a narrow
column at its exit edge, so the long leg (about 190 um on M6 over the macros) is on the input
side, where it also gives the 0 ns minimum input delay its hold margin. It crosses the line flow
on orthogonal layers.

Pins
~~~~

Each edge keeps about 8 um free at each corner.

====== ================= ====== ================================ ==========================================
Edge   Group             Pins   Layers, slots                    Order
====== ================= ====== ================================ ==========================================
north  host              1,384  M5 every 4th track, M7 every     line bits over the corridor of their pair,
                                4th track less straps            other host ports between corridors
south  DFI               1,429  as north                         data bits over the corridor of their
                                                                 pair, other ports between corridors,
                                                                 A west of B
west   ring              576    M4 every 3rd track, M6 every     beside the macro rows, bit i at the same
                                3rd track less straps            height on both edges
east   ring              576    as west                          as west
east   cfg               79     M4, M6                           south end
west,  clocks, resets,   73     M4, M6                           clear of the ring
east   scan
====== ================= ====== ================================ ==========================================

One vertical layer at one pin every third M5 track (0.144 um) would need about 200 um for the
host pins, more than the edge, so the north and south pins are shared between M5 and M7.

Power grid
~~~~~~~~~~

===== ============= ======== ======== ===================================
Layer Direction     Width    Pitch    Use
===== ============= ======== ======== ===================================
M1    horizontal    0.018    rows     rails
M2    horizontal    0.018    rows     rails
M5    vertical      0.12     5.4      straps
M6    horizontal    0.416    5.4      straps
M7    vertical      0.544    5.0      straps and block supply pins
M5    vertical      0.12     2.16     over each macro, onto its M4 rails
===== ============= ======== ======== ===================================

Signals route on M2 to M7. Sign-off feeds the grid where the chip's M8 straps cross the M7 straps,
taken every 20 um, which gives 12 x 8 feed points on VDD and 12 x 7 on VSS on this die. The limit
is 3% per rail. Sign-off judges it at the typical corner (0.7 V, so 21 mV), with the cells' power
from the workload run's activity. At the slow corner's 0.63 V the same 3% is 18.9 mV. The grid was
widened to hold it there as well (2.55% on VDD and 2.66% on VSS at SS, runs/ir_slow_corner.rst). In a
hierarchy that limit is shared out between the levels, because their drops add. This project has
one level, measured from the feed points, so the block takes the whole 3%, and the chip's drop
above M8 is the chip's own. We budget about a third of it for the M7 to M5 straps and vias and
two thirds for the M2 and M1 rails. The 21 macros draw 2.5 mW each at full rate, 52.5 mW and about
83 mA in all (an estimate from the typical-only view), added to the cells' power.

Budgets
-------

Port paths
~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so insertion delay is not taken
out of them. Port registers are kept near the mean arrival.

============== =========== ======================= =========================================
Ports          Clock       Outside                 Inside, pin to register or register to pin
============== =========== ======================= =========================================
host, ring     ck_mesh     455 ps in and out       909 - 455 - 27 - setup, about 400 ps
DFI inputs     ck_ctl      530 ps                  1,176 - 530 - 35 - setup, about 585 ps
DFI outputs    ck_ctl      470 ps                  1,176 - 470 - 35 - clock-to-Q, about 615 ps
cfg            ck_cfg      5 ns                    about 4.7 ns
scan_in, out   scan_clk    5 ns, shift mode only   about 4.7 ns
============== =========== ======================= =========================================

scan_en has the same 5 ns budget in shift. The functional outputs are timed in shift as well,
on scan_clk with the tester's 5 ns. Paths from the functional inputs are cut in shift, setup and
hold together, because scan_en holds every scan flop on its scan input and no chain takes what
those inputs reach. A hold cut alone is refused by the sign-off for a port whose setup is timed,
and so is an input window that opens only after the clock edge. scan_mode is static and set by
case analysis in both modes. The reset pins set the synchronizers asynchronously, and a
synchronizer's output also acts without a clock edge beyond its own domain (rst_ctl_n reaches
the ck_mesh synchronizer u_to_mesh) and at the port outputs that it closes directly. Every path
from a reset pin is bounded to one period of the clock that captures it (1,176 ps to ck_ctl,
909 ps to ck_mesh, 10 ns to ck_cfg), wire and cell delay only, and hold is cut. In shift the
pins are bounded to one scan_clk period. In shift the SE pin of every scan flop is held at 1
rather than scan_en, because a clock gate whose SE is held at 1 passes no clock edge in
OpenSTA, and the gates' SE pins are timed from scan_en on its 5 ns budget.

host_rdata_ready and host_cpl_ready have about 400 ps to reach about 700 load enables, which is a
buffer tree of four to five levels across the north band.

Hold buffers
~~~~~~~~~~~~

The macros need 50 ps of hold in the view. With the 10% derate and 8 ps of uncertainty that is
50 x 1.1 + 8 = 63 ps, against about 42 ps of clock-to-Q at FF, so each macro input is about
21 ps short with matched clocks and up to 41 ps short with the 20 ps of skew allowed. One hold
buffer per macro input covers it. The inputs that need one are:

======================= ===== ============================================ ===========
Macro                   Count Inputs (address, enable, data; masks tied)   Total
======================= ===== ============================================ ===========
fakeregfile_128x64      20    7 + 1 + 7 + 1 + 64                           1,600
fakeregfile_64x64       1     6 + 1 + 6 + 1 + 64                           78
all                                                                        about 1,680
======================= ===== ============================================ ===========

At 0.058 to 0.102 um2 a buffer that is 100 to 170 um2. The budget is 10% of the standard-cell
area, about 1,160 um2 for the 11,631 um2 of the 32-entry netlist, which leaves about 1,000 um2
for crossings, scan chains and port paths. These figures are estimates from the typical-only
view. The per-cause report counts every hold buffer under exactly one cause: crossing, macro pin,
scan chain or port path.

Verification
------------

The specification and a reference model come before the RTL. The persistent-DIMM protocol was
model-checked first (below). The top-level testbench is written from this document and the
interface document by someone other than the RTL's author. It contains:

* a DDR5 timing checker at the DFI pins, which also checks the column-slot parity and the
  data-bus rules (one driver, idle cycle on a change of DIMM or direction);
* an RDIMM model with memory, and a PHY model that returns X where two drivers overlap;
* a persistent-DIMM model with read IDs, read-ready in any order, SEND, credits and credit
  return, and a bound on read-ready to SEND;
* a host source with random idle cycles, a host sink with random ready drops, and a scoreboard
  of every line and completion against a reference model of the ordering rules;
* a register-port driver.

Runs
~~~~

Every run is the one testbench top with a plusarg (``+test=NAME``). Each run ends with the DIMMs
and the queue empty, every read ID free and every completion taken.

================ =========================================================================================
Run              What it covers
================ =========================================================================================
workload         row-hit read stream on both subchannels over all eight bank groups, with host ready
                 dropped in 5% of cycles at random; prints ``FIGURE rowhit_lines_per_kcycle N``
                 (goal 1000) over 1,000 steady cycles with no refresh due
streams          row-hit write stream over all eight bank groups of both subchannels, prints
                 ``FIGURE rowhit_write_lines_per_kcycle N`` (goal 1000); row hits alternating two bank
                 groups; ACTs to alternating groups; back-to-back hits and misses to one bank of each
                 subchannel, over which it prints ``FIGURE pick_to_pick_cycles N`` (goal 1); row misses on
                 every bank, each command checked against its earliest legal cycle, with even and odd
                 values of t_rcd, t_rp, t_ras, t_rtp and t_wr
onegroup         read and write streams held to one bank group of A and of B, against the interface
                 document's one-group figures (``onegroup_read_lines_per_kcycle``,
                 ``onegroup_write_lines_per_kcycle``)
persistent       read-ready with no contention on both subchannels, prints ``FIGURE ready_to_send_cycles N``
                 (goal at most 5), the worst pin-to-pin latency; XWRITEs against three credits with
                 XREADs to the same lines; more XREADs than read IDs; INJECT with the channel disabled,
                 and dropped with it enabled; the CA bits of a WR and an RD to one line; LOAD of new
                 latencies and CREDITS with read-readies timed to meet the copy switch
mixed            RD, XREAD and XWRITE with their SENDs on one subchannel, with refresh and read_latency
                 equal to send_latency; host_cpl_ready held low across 200 writes; random traffic with
                 host idles and ready drops
ordering         reads and writes, RDIMM and persistent, to one line in every bank group, including an
                 XWRITE ahead of a younger XREAD to its line; then random traffic over few rows
aging            age limit 64; a write beside a row-hit read stream to other bank groups, a SEND beside the
                 same stream, and a hot row against an aged read to another row of its bank; the wait
                 bounds asserted; a row hit in entry 0 and a miss to its bank in entry 27 held behind a
                 write, where the first command to that bank must be the RD
channel_reset    rst_ctl_n with a write line owed, with the queue full and 32 read IDs outstanding, and
                 with ck_ctl stopped while the reset is pulsed; the status-1 completion, also with a
                 completion held by the host across the reset; a command accepted in the first cycle
                 after the reset; the release edge, idle and under a read stream; staged registers read
                 and written while rst_ctl_n is low; owed lines sent just after a second rst_ctl_n
reset_sweep      rst_ctl_n swept in 50 ps steps across one ck_ctl period, each time with commands in flight
host_reset       rst_mesh_n with the queue full and 32 read IDs outstanding, tags reused at once, a
                 command accepted in the first cycle after the reset; the release edge, idle and under
                 a read stream; short pulses with ck_mesh stopped and a write presented across them;
                 the pin under a write stream; two pulses 20 to 40 cycles apart after completed XREADs
config           register defaults and an unused address; LOAD of new latencies and timing under a read
                 stream; rst_cfg_n in mid-request and mid-traffic, staged registers back to defaults and
                 channel enable kept; the release edge, idle and in mid-traffic; every timing field at 3
                 (t_rrd_s at 2) under same-group streams
                 and row misses; five LOADs under a read stream with read latency 14 to 26; rst_cfg_n
                 pulses with ck_cfg stopped and a request raised across them, and the pin during a
                 request
random           first on the reset defaults with no LOAD: WR to PRE of one bank at least 41 cycles
                 (``FIGURE default_wr_to_pre_cycles``) and three REFab intervals of at most 3,315 cycles
                 (``FIGURE default_refresh_interval_cycles``); then every op over eight bank groups with
                 refresh, host idles and ready drops (``+seed=2``); t_refi of 100 with refresh owed,
                 each REFab gap within t_rfc + t_rp + 8
================ =========================================================================================

Release edges
~~~~~~~~~~~~~

Each reset is also released once on an idle block and once after an assertion under traffic.
When nothing is in flight at the release, the first transfer must come at exactly the edge below,
counted in rising edges from the pin's release. Otherwise completions and the drain of what is in
flight come first, and the transfer comes later. The register port's edge follows from the four
synchronizer flops alone, and rst_cfg_n rises at a falling ck_cfg edge, one ck_cfg cycle after
cfg_req rises. For the host port the count also holds the request/acknowledge crossings of the
sequence, which take two or three edges each depending on the phase of ck_ctl against ck_mesh.
The testbench runs ck_ctl at 1,176 ps and ck_mesh at 910 ps (the half period of 0.4545 ns taken
at the simulator's 1 ps resolution), so the phases of a ck_mesh edge against a ck_ctl edge are
14 ps apart. It waits for a ck_mesh edge that follows a ck_ctl edge by 400 to 413 ps, a window that
holds exactly one of those phases (409 ps in the runs with seed 1). It then releases rst_ctl_n at
the next falling ck_ctl edge and rst_mesh_n at the next falling ck_mesh edge, and the counts below
hold for those instants and periods. With ck_mesh at 909 ps the phases are 3 ps apart, the window
holds five of them, and rst_mesh_n gives edge 38; the other two counts are the same. A
synchronizer one edge short moves each count by at least one edge.

========== ======== ============== ==================================================================
Reset      Clock    Edge           Transfer
========== ======== ============== ==================================================================
rst_cfg_n  ck_cfg   5 (cfg_ack 6)  a read of TIMING0 whose cfg_req is held across the release
rst_ctl_n  ck_mesh  27             a read waiting at host_cmd_valid, after the status-1 completion
rst_mesh_n ck_mesh  37             a read sent as the pin rises
========== ======== ============== ==================================================================

Latency figures
~~~~~~~~~~~~~~~

Both fixed latencies are measured at the DFI pins, so the same two runs serve the RTL and the
netlist:

============================ ========== ===== ==========================================================
Figure                       Run        Limit Measured as
============================ ========== ===== ==========================================================
``ready_to_send_cycles``     persistent 5     worst count of ck_ctl cycles from the edge that captures
                                              dfi_x_read_ready to the edge at which SEND is at the pins,
                                              over read-ready pulses without contention
``pick_to_pick_cycles``      streams    1     fewest ck_ctl cycles between two queue commands (ACT, PRE,
                                              RD, WR, XREAD, XWRITE) at the pins of one subchannel, while
                                              row hits to two bank groups, row misses to other banks and
                                              back-to-back commands to one bank are queued
============================ ========== ===== ==========================================================

We take the pick loop from the pins because every queue command reaches them exactly three cycles
after its pick, so the spacing at the pins is the spacing of the picks. A spacing of 1 shows a
pick in the cycle right after another pick of its subchannel, and the DDR5 checker shows that such
a pick never takes a command that the first pick's bank update has made illegal (a second column
command inside t_ccd_s, or a command to the same bank inside t_rcd, t_rp or t_ras). A loop that
needed two cycles would have to space its picks two apart or break one of those rules.

``make latency`` runs the testbench in the four-state simulator on a netlist (``LATENCY_NETLIST``,
by default the routed one in build/final) with the kit's cell models and the macro models, from
random register values, and runs ``persistent`` and ``streams`` side by side. It passes only if
both runs end with BENCH PASS and print both figures within their limits. On the routed netlist
of the present RTL both runs pass with the same figures as the RTL (4 and 1), in about 4 and 12
minutes. The same check built with Verilator took 24 minutes to compile.

Sign-off
--------

Sign-off is the installed ``signoff`` command, configured in signoff/ for the one level, with the
locked limits file. The misses that stand open are listed in signoff/pending. CI runs the
testbench, the bench checks of the command, the flow through placement, equivalence of the
placed netlist, the early check of the command and the floorplan check
(``scripts/check_floorplan.tcl``: utilization, keep-outs, pin sides and order, macro
orientation, ring columns, band density, chains, routing layers). ``make checks`` runs the
project's own scripts on the final layout:

* clock-tree skew and insertion per domain (``scripts/check_clocks.tcl``);
* Gray pointer skew (``scripts/check_gray_skew.tcl``);
* hold buffers by cause (``scripts/check_hold_buffers.tcl``);
* SLVT share of cells and utilization (``scripts/check_slvt.py``, ``scripts/check_utilization.py``).

The placement stage reports the pick-loop path. Three more own checks are simulations:

* ``make scan-shift`` traces every chain of a netlist from its scan_out back to its scan_in
  (length and inversion parity), then shifts a walking one and its complement through all 32
  chains at once in the four-state simulator, and compares each output at its chain's length;
* ``make fourstate`` runs the RTL from reset in four states with a little traffic and checks that
  none of the 26 control output bits (ready and valid, acknowledge, chip selects, data enables,
  dfi_reset_n) is unknown in any cycle after reset. At RTL it catches a missing reset only on a
  register that holds its own value, because the reset synchronizers' outputs are unknown for
  the first two edges and a register that reloads every cycle becomes known before reset arrives.
  ``make fourstate-netlist`` runs the same testbench on the routed netlist from X in every
  register, which is stricter; scan_out is not checked, since it carries the chain ends;
* ``make latency`` measures both fixed latencies on the routed netlist (above).

Flat timing across a hierarchy does not apply, because the block is one level.

RTL freeze
----------

The RTL is frozen at commit 40b79c2, after its routed design went through a whole sign-off run
in both modes (runs/signoff_local_key.rst) with coverage at 99.6% of lines and 98.7% of branches.
From then on an RTL change needs a reason from a report, a review or a failing test, and coverage
is part of CI.

Protocol models
---------------

The NVDIMM-P read-ID, read-ready, SEND and write-credit protocol is checked with two Murphi models
before the tracker's RTL, at the smallest size at which requests collide. ``make model`` builds
and runs both into build/murphi/ with Rumur, compiling its C with -O2 -mcx16 on two threads. The
target fails when a verifier reports an error or runs past five minutes, and CI runs it. The
figures below are those of runs/model_pipeline.rst, with the claim time of the RTL.

``model/murphi/pm_message.m`` (message model)
  The controller, the persistent DIMM and the RDIMM are processes joined by a command channel,
  the read-ready and credit wires and a data channel. The controller holds a queue, the read-ID
  table, the ready count, the credit counter, one read-return line and one completion entry. The
  host sends commands, takes lines and completions in any order and may reset once. A message
  that a state does not expect (SEND with nothing ready, XREAD with a held ID, XWRITE without a
  credit, data for a free ID, persistent data over an RDIMM burst) is an error.

``model/murphi/pm_pipeline.m`` (tracker pipeline model)
  One rule firing is one ck_ctl cycle. It holds the tracker's tables (read-ID table, read-ready
  input register and count, credit register and counters, slot map with DIMM and direction), the
  command pipeline from pick or claim to the pins, and the bus as the DIMMs see it. The picker is
  a source of column commands on its subchannel's cycle, limited by its registered flags. The
  DIMM raises read-ready and credits at will and answers a SEND with any ready read. Its
  constant SEND_POLICY selects how a SEND claim meets a pick (below); 2 is the design, 0 the plan
  as first written, and 1 the alternative that was considered.

================== ================================================ ================================================
Size               Message model                                    Pipeline model
================== ================================================ ================================================
read IDs           2                                                2, shared by both subchannels
credits            1                                                1 per subchannel
subchannels        1 (one line address)                             2
commands           4 from the host, queue of 3                      4 column commands per run
latencies          none (order of messages only)                    1 cycle; pick and claim to pins 3
host reset         once, at any point                               once, in any cycle
states             45,834                                           249,502
time               about 1 s                                        about 90 s
================== ================================================ ================================================

Both models leave out WR, ACT, PRE and REF, bank state and DRAM timing, and the channel reset.
The message model keeps one burst on the data bus at a time and leaves the idle cycle to the
pipeline model. The pipeline model leaves out the queue and its ordering rule (checked in the
message model) and the host-side buffers, and stops issuing after four column commands. Longer
latencies shift every claim by the same number of cycles, so the collisions are the same.

========================================================= ======================= ====================================================
Property                                                  Model                   Broken copy that failed it, and the message
========================================================= ======================= ====================================================
a read ID is never held twice                             both                    XREAD takes an ID without a free check ("XREAD
                                                                                  with a read ID that the DIMM holds"); tracker
                                                                                  flag from the current state ("XREAD picked with no
                                                                                  free read ID")
credits never negative or above the loaded count          both                    XWRITE without a credit ("credits are conserved",
                                                                                  "write credit below zero"); credits reloaded at
                                                                                  host reset ("credits are conserved")
each returned line goes to its ID's tag                   both                    DIMM returns another ID ("data for a read ID that
                                                                                  is not outstanding", "returned line on the wrong
                                                                                  subchannel")
XREAD after XWRITE to one line gets the new line          message                 no ordering rule ("XREAD returned the wrong line")
SEND count matches read-ready count                       both                    SEND without a counted read-ready ("SENDs match
                                                                                  read-readies")
one driver on the data bus, idle cycle on a change        both                    SEND over an RDIMM burst ("two drivers on the
                                                                                  data bus"); SEND booked a cycle ahead of its
                                                                                  data ("no idle cycle between two drivers"); slot
                                                                                  map without the idle cycle ("no idle cycle
                                                                                  between two drivers")
SEND and a column command never share a command slot      pipeline                SEND claimed beside a pick in one cycle ("SEND
                                                                                  and a column command claim one command slot")
no completion without space                               message                 write issued without a completion entry ("write
                                                                                  completion with no space")
deadlock freedom, every read ID can be freed              both                    ready counts cleared at host reset ("deadlock",
                                                                                  liveness "every read ID can be freed" violated)
orphaned IDs are held until their data returns            both                    orphaned IDs freed at host reset ("a read ID is
                                                                                  held by the controller whenever the DIMM holds it")
read-ready to SEND at most 5 cycles without contention    pipeline                SEND only in column-free cycles and without the
                                                                                  bypass ("read-ready to SEND over 5 cycles
                                                                                  without contention"); the design checked against
                                                                                  3 cycles fails and against 4 passes
========================================================= ======================= ====================================================

The broken copies were made and run by hand in the build folder and are not kept. Where an
earlier check fired first on a copy, that copy had the earlier check taken out so that the one
under test was seen to fail.

Decisions from the protocol models
----------------------------------

Younger reads passing older writes
  On the plan as first written, the message model issued an XREAD ahead of an older XWRITE to
  the same line and returned the old line. We added the ordering rule of the pick (a column
  command waits for an older entry to the same DIMM, subchannel, bank group, bank and row where
  either is a write). The rule takes the DIMM from the op, so an RD and an XWRITE with the same
  fields have no order. The two DIMMs are separate memories, so nothing depends on it.

Write completions
  Without a reserved completion entry, a second write issued while the host held
  host_cpl_ready low had nowhere to put its completion. WR and XWRITE now reserve an entry when
  they are picked.

SEND and the picker on one subchannel
  The plan let the tracker claim a SEND slot in any cycle from the registered slot map. The
  pipeline model found a row-hit RD picked on subchannel B in the same cycle as a SEND claim on B,
  one cycle after read-ready: the pick wants data cycles t+3+read_latency and the next, the
  claim t+2+send_latency and the next, so with equal latencies both take t+3+read_latency. Each
  side saw only the other's registered claims. We looked at three fixes. Claiming the SEND after
  the picker's grant puts the tracker behind the grant in the pick loop. Claiming SENDs only in
  the cycles in which the subchannel's column commands are not picked passed the model, at the
  cost of a cycle of read-ready-to-SEND latency in half the cases. We chose the third: the SEND
  goes first, and the picker skips that subchannel's column command in the cycle of the claim.
  The claim comes from the registered read-ready and a send-ready flag registered a cycle ahead,
  so the picker sees two gates of it in its qualify level. The model passes with it. With the
  claim time as built, claim and pick of one cycle would meet in the issue register itself, and
  the plan's version now stops there ("SEND and a column command claim one command slot").

Read-ready bypass
  The claim in cycle 1 uses the registered read-ready pin directly, together with the count. The
  model also met the bound without this bypass, with SEND a cycle later. We keep the bypass for
  the margin. Checked against a bound of 4 cycles the design passes, and against 3 it fails, so
  4 is the model's worst case without contention, as in the testbench.

Tracker flags
  With the free-ID flag registered from the ID table's current state, subchannel A took the last
  free ID in one cycle and subchannel B's XREAD was picked in the next on the stale flag. The
  tracker's flags (free ID, credit, return line, completion entry) are computed from the tables'
  next state, as the bank flags are.

Host reset and the tracker
  The plan listed bank state, refresh and credits as kept through a host reset but said nothing of
  the read-ready counts. Clearing them left reads ready in the DIMM that were never sent, so their
  IDs were never freed and the models deadlocked once the IDs ran out. The counts are kept.
  Freeing orphaned IDs at the reset instead of at their data's return let an ID be reissued while
  the DIMM held it. Orphaned IDs therefore stay held until their data returns, and the line is
  discarded.
