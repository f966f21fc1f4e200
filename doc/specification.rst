Thirsk-MCS specification
========================

Thirsk-MCS is the channel scheduler and line buffers of one DDR5-6800 channel of a server memory
controller. The channel has two 40-bit subchannels (A and B), each carrying a single-rank RDIMM
and a persistent DIMM that uses NVDIMM-P transactions on the same bus. The block takes host
commands and write lines on ck_mesh, schedules DRAM and NVDIMM-P commands on ck_ctl and drives the
PHY over DFI 5.0 at 1:4. It is one flat level, ``thirsk_mcs``, on ASAP7 at 850 MHz, with about
50,000 cells and 21 SRAM macros. The ports, registers and ordering rules are given in the
interface document, and this document does not repeat them.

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
Transaction queue            mcs_queue            ck_ctl                 48 entries (range 32 to 64), searched fields in
                                                                         flops (subchannel, bank group, bank, row, op, age,
                                                                         ready, row hit), payload in one 64x64 macro
Bank state                   mcs_bank_state       ck_ctl                 64 banks (2 x 8 groups x 4), open row, timing
                                                                         counters, group and subchannel windows, refresh
Picker                       mcs_picker           ck_ctl                 one command per subchannel per cycle, row hits
                                                                         first, then oldest, age limit
Persistent-DIMM tracker      mcs_pm_tracker       ck_ctl                 32 read IDs, read-ready counters, SEND, write
                                                                         credits, data-bus slot map
Write buffer                 mcs_write_buffer     ck_mesh in, ck_ctl out 10 two-clock 128x64 macros, 128 lines
Read-return buffer           mcs_read_buffer      ck_ctl in, ck_mesh out 10 two-clock 128x64 macros, 128 lines, tag FIFO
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
``mcs_reset_sync`` and ``mcs_async_fifo`` (flop storage, Gray pointers).

Pipeline
--------

A command crosses from ck_mesh to ck_ctl through an 8-entry asynchronous FIFO and enters the
queue, at most one per ck_ctl cycle. Its searched fields go to flops and its payload (column, tag,
write-buffer slot) to the payload macro. Write lines are written whole into the next write-buffer
slot, and the slot number travels with the command.

Each cycle the picker chooses at most one command per subchannel and updates that bank's state in
the same cycle. The cycles of one queue command are:

===== ===========================================================================================
Cycle Action
===== ===========================================================================================
t     pick, bank-state reload, same-bank and same-class ready bits cleared, data-bus slots claimed
t+1   granted entry index addresses the payload macro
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
peak is kept. ACT, PRE, REF and SEND are not restricted by the parity. In a cycle in which the
tracker claims a SEND on a subchannel, the picker skips that subchannel's column command (see the
decisions from the protocol models).

For a write, the line is read from the write buffer so that it sits in the subchannel's 640-bit
line register one cycle before its first data cycle, and leaves as two 320-bit halves. For a
read, the two halves are assembled into a line and written to the read-return buffer. Its write
port takes one line per cycle, the same as the peak, and each subchannel has a one-line holding
register for a collision between the two subchannels. The host reads the read-return buffer in
arrival order, and each line leaves with its completion from a tag FIFO kept in step with it.

Every column command claims its resources when it is picked:

* a read (RD or XREAD) issues only with a read-return line reserved;
* a write (WR or XWRITE) issues only with a completion FIFO entry reserved, so a finished write
  never waits for the host to take a completion;
* an XREAD takes a free read ID and an XWRITE a write credit of its subchannel;
* RD, WR, XWRITE and SEND claim their two data cycles in the subchannel's slot map.

Each slot records the driving DIMM and the direction. One idle cycle is left wherever either
changes, so two drivers never share the bus.

On the host side our own ready outputs come from registers, with a skid buffer behind each input
port. The host's ready inputs (host_rdata_ready, host_cpl_ready) are used in the cycle they
arrive, as load enables of the output registers, because a registered ready would halve the read
rate.

The one-cycle pick loop
~~~~~~~~~~~~~~~~~~~~~~~

Back-to-back commands to one bank must see the new state, so the pick and the update of that
bank close in one ck_ctl cycle. The time left for cells and wire at SS is:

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
22 levels and 1,000 ps of cells and wire, and the loop is built to about 18:

============================================================ ======
Step                                                         Levels
============================================================ ======
qualify (ready bit, parity, age block, tracker flags, SEND)  1
any row hit among qualified entries (48 inputs)              3
class select (row hits, else all)                            1
oldest by the 48 x 48 age matrix                             5
grant buffering to 48 rows and 64 banks                      2
bank reload: one-hot bank decode (48 inputs)                 4
counter load select at the bank-state flops                  2
============================================================ ======

The ready-bit clear (same-bank matrix, then the ready D input) takes 5 levels after the grant
buffering and the subchannel's column and ACT class clear takes 4, so both are shorter than the
bank reload. Eighteen SLVT levels take about 760 ps, which leaves about 240 ps for wire across
the queue region. The same path in LVT would take about 920 ps and leave too little, so the loop
cone is the place for SLVT. It holds roughly 10,000 cells (both subchannels' age and same-bank
logic), and the 28% cap allows about 14,000 SLVT cells in all, so timing repair must place SLVT
only where slack needs it. The loop path is reported from trial synthesis and the placed run.

The loop depends on these rules, each of which keeps work out of the cycle:

* each entry's ready bit is registered and computed from registered bank flags (may activate,
  may read, may write, may precharge), which come from the counters' next state;
* the winner clears, in the same cycle, the ready bits of every entry to its bank (registered
  same-bank matrix), a column pick those of all column commands of its subchannel, and an ACT
  those of all ACTs of its subchannel, which covers t_ccd_s and t_rrd_s;
* an entry's row-hit bit is updated one cycle after an ACT to its bank, which is safe because
  t_rcd blocks every column command to that bank for more than ten cycles;
* the tracker's flags (free read ID, credit, return line, completion entry) are registered and
  computed from the tables' next state, like the bank flags.

Ordering and the age limit
~~~~~~~~~~~~~~~~~~~~~~~~~~

A column command is not ready while an older entry to the same subchannel, bank group, bank and
row is queued and either of the two is a write. This gives the outcomes that the interface
document states where requests meet on one line, for RDIMM and persistent commands alike.

An entry older than age_limit blocks column commands and ACTs of younger entries to its bank.
Once it is issuable, or while a SEND has waited as long, it also blocks younger column commands
of its subchannel and younger precharges of its bank until it issues, so a row-hit stream to
other banks cannot hold the data bus. An aged entry therefore waits at most age_limit plus
t_rtp or t_wr, t_rp and t_rcd, and the column slots that its data burst needs.

Read-ready to SEND
~~~~~~~~~~~~~~~~~~

Without contention, SEND reaches the pins at most 5 cycles after the cycle in which read-ready is
at the pin. The path is:

===== =============================================================================================
Cycle Action
===== =============================================================================================
0     dfi_x_read_ready at the pin, captured by the input register at the end of the cycle
1     tracker adds it to the subchannel's ready count and claims the command slot and the
      data-bus slot pair, from its send-ready flag registered in cycle 0; the picker skips the
      subchannel's column command in this cycle
2     DFI stage places SEND in phase 0, output register loaded at the end of the cycle
3     SEND at the pins
===== =============================================================================================

The send-ready flag is computed in the cycle before the claim from the slot map, the read-return
and FIFO space and the picks of that cycle, so a pick that would collide with the SEND clears it.
The bound therefore has two cycles of margin. The ready count never exceeds 32, one for each read
ID.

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

============================ ========= ========= ============================================
Crossing                     From      To        Scheme
============================ ========= ========= ============================================
command FIFO                 ck_mesh   ck_ctl    Gray pointers, flop storage, 8 entries
completion and tag FIFOs     ck_ctl    ck_mesh   Gray pointers, flop storage
write buffer                 ck_mesh   ck_ctl    Gray write pointer, in-order retire pointer back
read-return buffer           ck_ctl    ck_mesh   Gray pointers both ways
register writes, LOAD        ck_cfg    ck_ctl    request/acknowledge, data held stable
status reads                 ck_ctl    ck_cfg    request/acknowledge, data held stable
reset sequencing             each      each      request/acknowledge through mcs_sync
============================ ========= ========= ============================================

Every asynchronous path has a datapath-only maximum delay of one destination period. The reason
is the same for every crossing: the data or pointer is sampled only after a two-flop synchronizer
has passed a change, so one destination period bounds the time it may take to settle. Each Gray
pointer bus keeps its skew within 300 ps, so no more than one bit can be seen in transition, and
the project's own script measures it.

Resets
------

rst_ctl_n, rst_mesh_n and rst_cfg_n are asynchronous, active low. Each passes an
``mcs_reset_sync``: two DFFASRHQNx1 flops with asynchronous assertion, so a pulse is held while
the clock is stopped, followed by two ordinary flops, so the reset that the logic sees is
synchronous on assertion as well as release. ASAP7 scan flops have no asynchronous reset, so no
other flop has one. The six asynchronous-assertion flops are the only flops outside the scan
chains, and in shift scan_mode holds the synchronizer outputs inactive. The reset pulse rule is
the interface document's (four running cycles of the domain's own clock).

Entry is ordered. A domain's synchronized reset first raises a request to the domains whose ports
lead into it. They close those ports and acknowledge, and only then is the logic behind them
reset, so no port accepts a transfer into logic in reset. Both halves of a crossing clear
together, driven by the side that stays running.

rst_ctl_n alone (channel reset)
  The host port closes host_cmd_ready and host_wdata_ready and acknowledges. The ck_ctl logic
  resets, including bank state, queue, tracker (read IDs free, ready counts 0, credits 0) and the
  working copy. The command FIFO, completion and tag FIFOs and read-return buffer clear on both
  sides. The ck_mesh side then takes and discards every write line still owed to a write command
  that it had accepted, keeps lines accepted ahead of their commands for the next write commands,
  and presents one completion with status 1 and tag 0xFFFF. The command port reopens after that
  completion is taken. dfi_reset_n stays low and channel enable stays 0 until software sets them.
  The working copy is reloaded from the staged registers before the first issue.

rst_mesh_n alone (host reset)
  The host ports close at once. The ck_ctl side drops queue entries not yet issued, finishes
  data phases already issued, marks outstanding read IDs orphaned and discards returned lines
  until the DFI pipeline is empty. It then clears its half of the buffers and FIFOs and
  acknowledges, the ck_mesh logic resets and the host ports reopen. Bank state, refresh, write
  credits, read-ready counts and the orphaned IDs are kept. An orphaned ID is freed when its data
  returns, and the line is discarded. No completion is given for dropped commands.

rst_cfg_n alone (register-port reset)
  The register port and the staged registers return to their defaults and a request in progress
  is abandoned. The ck_ctl working copy and CTRL's ck_ctl state are kept, so traffic goes on. A
  handshake to ck_ctl that was in progress is finished on the ck_ctl side and its acknowledge is
  ignored.

The ring is reset by none of them. In the first cycle after any reset sequence ends, the
reopened port accepts a transfer.

Modes
-----

===== ========================= ========================================================
Mode  Case analysis             Clocks
===== ========================= ========================================================
func  scan_mode 0, scan_en 0    ck_ctl, ck_mesh, ck_cfg
shift scan_mode 1, scan_en 1    scan_clk through an mcs_clock_mux at each functional root
===== ========================= ========================================================

The ck_ctl working copy of the timing parameters and DFI latencies is loaded only while the
channel is quiet (picker stopped, no data phase or SEND slot pending), so a change never meets a
burst in flight. CREDITS is taken only while quiet, and INJECT only while channel enable is 0.

Scan
----

The design has full scan, with 32 chains of about equal length (about 330 flops each), mixed
across domains and stitched by location after the first global placement. In shift every domain
runs on scan_clk through its own tree, so a DLLx1 lockup latch is placed wherever a chain passes
from one tree to another. A chain visits the domains in a fixed order to keep the latches few.
No chain ends on a synchronizer's first stage. Clock gates (``mcs_clock_gate``, ICGx1 with SE on
scan_en) sit on the queue entry fields, the buffer control clusters and the tracker, so every
gated flop shifts.

Floorplan
---------

The outline is a 3:2 rectangle with its long edges north and south, at 52% utilization:

============================================ ==================
Item                                         Value
============================================ ==================
standard cells (trial estimate)              about 7,500 um2
20 x 128x64 macros (8.36 x 33.6)             5,619 um2
1 x 64x64 macro (8.36 x 28.0)                234 um2
total placed area                            about 13,350 um2
outline at 52%                               about 25,700 um2
outline, 3:2                                 about 196 x 131 um
============================================ ==================

The macros form two rows across the die, the write buffer above the read-return buffer, each
five pin-facing pairs (MY and R0) with a shared pin channel of about 15 um. A pair is
2 x 8.36 + 15 = 31.7 um wide, so the five pairs take 159 um and leave about 18 um at each side
edge for the ring registers and the side pins. The channels of both rows line up into five
north-south corridors, through which the line flow runs, and over the macros on M5 and M7.

The two rows take 2 x 33.6 = 67.2 um of the 131 um height, leaving 64 um for the two bands. The
south band holds the queue, bank state, picker, tracker, DFI stage and the queue macro, with the
DFI registers along the south edge. Its flops are about four times those of the north band:

========== ============================== ============== ============ =============
Band       Contents                       Cell area      Height       Utilization
========== ============================== ============== ============ =============
south      scheduler, DFI, queue macro    about 5,600    48 um        about 60%
north      host port                      about 1,500    16 um        about 48%
========== ============================== ============== ============ =============

The south band is 196 x 48 = 9,408 um2 and the north band 196 x 16 = 3,136 um2. The north band
is left emptier because the 1,280 host line bits fan into the corridors there. The band heights
are estimates and are reset from the trial netlist's cell area per band. The register port sits
at the south end of the east edge.

Pins
~~~~

Each edge keeps about 8 um free at each corner, so the north and south edges have 180 um for
pins.

====== ================= ====== =========== ============= ================================
Edge   Group             Pins   Span        Mean pitch    Layers, slots
====== ================= ====== =========== ============= ================================
north  host              1,384  180 um      0.130 um      M5 every 4th track (937), M7
                                                          every 4th track less straps (630)
south  DFI               1,429  180 um      0.126 um      as north
west   ring              576    67 um       0.117 um      M4 every 3rd track (466), M6
                                                          every 3rd track less straps (315)
east   ring              576    67 um       0.117 um      as west
east   cfg               79     south band  0.61 um       M4
west   clocks, resets,   73     north and   0.88 um       M4
       scan                     south band
====== ================= ====== =========== ============= ================================

One vertical layer at one pin every third M5 track (0.144 um) would need 200 um for the host
pins, more than the edge, so the north and south pins are shared between M5 and M7. The ring pins
sit at the height of the macro rows, in the same order on both edges. Each ring register sits in
a narrow column at its exit edge, so the long leg (about 190 um on M6 over the macros, about
40 ps of wire) is on the input side, where it also gives the 0 ns minimum input delay its hold
margin. It crosses the line flow on orthogonal layers.

Power grid
~~~~~~~~~~

* M1 and M2 rails on the standard-cell rows.
* M5 and M6 straps across the core, with M5 straps across each macro's M4 supply pins.
* M7 straps as the block's supply pins.
* Signals route on M2 to M7.

Sign-off feeds the grid where the chip's M8 straps cross the M7 straps, taken every 20 um, which
gives about 9 x 6 feed points per net. The limit is 3% per rail at 0.63 V (SS), which is 18.9 mV
on VDD and 18.9 mV on VSS. In a hierarchy that limit is shared out between the levels, because
their drops add. This project has one level, measured from the feed points, so the block takes
the whole 18.9 mV, and the chip's drop above M8 is the chip's own. We budget about 6 mV for the
M7 to M5 straps and vias and about 13 mV for the M2 and M1 rails. The 21 macros draw 2.5 mW each
at full rate, 52.5 mW and about 83 mA in all (an estimate from the typical-only view), added to
the cells' power from the workload run's activity.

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

scan_en has the same 5 ns budget in shift. scan_mode is static and set by case analysis in both
modes. The reset pins reach only the synchronizers' asynchronous pins, so they are timed from the
pin to nothing else. Their only exception is a false path to those pins, with the reason that the
synchronizer exists to take an assertion at any time.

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

At 0.058 to 0.102 um2 a buffer that is 100 to 170 um2, against a budget of 10% of about
7,500 um2 of standard cells, 750 um2. The rest, about 580 um2, is for crossings, scan chains and
port paths. These figures are estimates from the typical-only view. The per-cause report counts
every hold buffer under exactly one cause: crossing, macro pin, scan chain or port path.

Verification
------------

The specification and a reference model come before the RTL. The persistent-DIMM protocol was
model-checked first (below). The top-level testbench is written from this document and the
interface document by someone other than the RTL's author. It contains:

* a DDR5 timing checker at the DFI pins, which also checks the data-bus rules (one driver, idle
  cycle on a change of DIMM or direction);
* an RDIMM model with memory;
* a persistent-DIMM model with read IDs, read-ready in any order, SEND, credits and credit
  return, which drives X on a bus overlap;
* host traffic generators, a host sink with random ready, and a scoreboard of every line and
  completion against a reference model of the ordering rules;
* a register-port driver.

Runs
~~~~

================ =========================================================================================
Run              What it covers
================ =========================================================================================
workload         row-hit read stream on both subchannels over all eight bank groups, both started in one
                 cycle; prints ``FIGURE rowhit_lines_per_kcycle N`` (goal 1000) over 1,000 steady cycles
                 with no refresh due; one read per macro per cycle asserted
write_stream     row-hit write stream over five bank groups of each subchannel, expected 1,000 lines per
                 kcycle; write scoreboard
one_group        streams held to one bank group, expected 400 lines per kcycle for reads and 222 for writes
ready_to_send    read-ready with no contention on both subchannels in both cycle parities; prints
                 ``FIGURE ready_to_send_cycles N`` (goal at most 5), the worst pin-to-pin latency
pick_loop        back-to-back commands to one bank, row hits alternating two bank groups, ACTs to
                 alternating groups, under the DDR5 checker; no column command uses a stale row-hit bit
ordering         reads and writes, RDIMM and persistent, to one line; an XWRITE held for a credit ahead
                 of a younger XREAD to its line, which must return the new line
resets           each reset alone in mid-traffic with the queue full and 32 read IDs outstanding, write
                 lines owed at a channel reset, a host reset with read-readies counted but not yet sent
                 (all 32 IDs usable again afterwards), ck_ctl stopped while its reset is pulsed, an access
                 in the first cycle after each reset ends
reset_sweep      rst_ctl_n swept in 50 ps steps across one ck_ctl period against a continuous stream
config_change    latency and timing changes, LOAD and rst_cfg_n during a mixed stream
hot_row          one row held hot against an aged read and an aged write to another row of its bank;
                 wait bound asserted
bus_share        RD mixed with XREAD, XWRITE and SEND on one subchannel; SEND beside a row-hit stream;
                 read-ready one cycle before a column cycle with a row-hit RD ready and read_latency
                 equal to send_latency; XREADs on both subchannels in consecutive cycles with one read ID
                 free
host_stall       host ready dropped for random single cycles; host_cpl_ready held low across two or more
                 writes, so the later ones wait for completion space
================ =========================================================================================

Both fixed latencies (the pick loop and read-ready to SEND) are measured by pick_loop and
ready_to_send on the routed netlist as well as on the RTL. Every run is a single testbench top
with a plusarg, and all twelve together are kept under 40 seconds.

Sign-off
--------

Sign-off is the installed ``signoff`` command, configured in signoff/ for the one level, with the
locked limits file. ``make signoff`` rebuilds the level from a clean checkout to GDS and runs it
together with the project's own scripts:

* scan shift simulation through every chain;
* a short four-state simulation in which no control output is unknown after reset;
* hold buffers by cause;
* clock-tree skew and insertion per domain;
* SLVT share of cells;
* Gray pointer skew;
* the floorplan and scan check (utilization, keep-outs, pin sides, macro orientation, chains,
  routing layers), which CI also runs on the placed design;
* the pick-loop depth on the placed run.

Flat timing across a hierarchy does not apply, because the block is one level.

Protocol models
---------------

The NVDIMM-P read-ID, read-ready, SEND and write-credit protocol is checked with two Murphi models
before the tracker's RTL, at the smallest size at which requests collide. ``make model`` builds
and runs both into build/murphi/ with Rumur, compiling its C with -O2 -mcx16 on two threads. The
target fails when a verifier reports an error or runs past five minutes. It is not part of CI.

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
latencies          none (order of messages only)                    1 cycle; pick to pins 3, claim to pins 2
host reset         once, at any point                               once, in any cycle
states             45,834                                           222,060
time               about 1 s                                        about 80 s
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
                                                                                  data bus"); SEND claimed beside a pick in one
                                                                                  cycle ("slot map double-booked"); slot map
                                                                                  without the idle cycle ("no idle cycle between
                                                                                  two drivers")
no completion without space                               message                 write issued without a completion entry ("write
                                                                                  completion with no space")
deadlock freedom, every read ID can be freed              both                    ready counts cleared at host reset ("deadlock",
                                                                                  liveness "every read ID can be freed" violated)
orphaned IDs are held until their data returns            both                    orphaned IDs freed at host reset ("a read ID is
                                                                                  held by the controller whenever the DIMM holds it")
read-ready to SEND at most 5 cycles without contention    pipeline                SEND only in column-free cycles, without the
                                                                                  bypass and with one more stage ("read-ready to
                                                                                  SEND over 5 cycles without contention"); the
                                                                                  design checked against 2 cycles fails and against
                                                                                  3 passes
========================================================= ======================= ====================================================

The broken copies were made and run by hand in the build folder and are not kept. Where an
earlier check fired first on a copy, that copy had the earlier check taken out so that the one
under test was seen to fail.

Decisions from the protocol models
----------------------------------

Younger reads passing older writes
  On the plan as first written, the message model issued an XREAD ahead of an older XWRITE to
  the same line and returned the old line. We added the ordering rule of the pick (a column
  command waits for an older entry to the same subchannel, bank group, bank and row where either
  is a write). The rule compares fields only, so it also orders an RD against an XWRITE with the
  same fields. That costs little and keeps the comparator free of the op's DIMM.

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
  so the picker sees two gates of it in its qualify level. The model passes with it, and SEND
  reaches the pins in cycle 3 without contention.

Read-ready bypass
  The claim in cycle 1 uses the registered read-ready pin directly, together with the count. The
  model also met the bound without this bypass, with SEND a cycle later. We keep the bypass for
  the margin. Checked against a bound of 3 cycles the design passes, and against 2 it fails, so
  3 is both the model's worst case and its best without contention.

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
