Thirsk-MCS interface
====================

Thirsk-MCS schedules one DDR5-6800 channel with two 40-bit subchannels (A and B). Each subchannel
carries a single-rank RDIMM on chip select 0 and a persistent DIMM (NVDIMM-P) on chip select 1.
The host side runs on ck_mesh, the scheduler and the DFI side on ck_ctl, and the register port on
ck_cfg. This document gives what is seen at the ports and registers. Sizes, pipeline and floorplan
are in the specification.

A line is 64 data bytes plus 16 check bytes, 640 bits. The block does not compute or check the
check bytes. It stores and moves them with the data.

Clocks and resets
-----------------

========== ===== ============ ===================================================
Port       Dir   Period       Use
========== ===== ============ ===================================================
ck_ctl     in    1.176 ns     scheduler, DFI stage, buffer sides facing the PHY
ck_mesh    in    0.909 ns     host port, buffer sides facing the host, ring stage
ck_cfg     in    10 ns        register port
scan_clk   in    10 ns        replaces all three clocks in scan shift
rst_ctl_n  in    async, low   channel reset
rst_mesh_n in    async, low   host reset
rst_cfg_n  in    async, low   register-port reset
========== ===== ============ ===================================================

The three functional clocks are asynchronous to each other. Each reset is asserted
asynchronously and released synchronously inside the block. Because assertion is captured
asynchronously, a pulse of 100 ps or more is seen even while its clock is stopped. The domain then
stays in reset until its clock has run at least four edges after the pin is released, and the
testbench holds each reset for at least four cycles of a running clock. host_cmd_ready,
host_wdata_ready, host_rdata_valid and host_cpl_valid fall at the assertion of rst_mesh_n, and
cfg_ack at that of rst_cfg_n, even while the clock is stopped. They stay low until the sequence in `Reset of one domain`_ has finished. A
channel reset closes the host ports through a ck_mesh synchronizer (see rst_ctl_n alone).

Host port (ck_mesh, north edge)
-------------------------------

All four channels use valid/ready. A transfer happens at the rising edge of ck_mesh where valid
and ready are both high. Once valid is high it stays high, with the data unchanged, until the
transfer or a host reset. The block drives its ready and valid outputs from registers, gated low
by a host reset without a clock. It uses host_rdata_ready and host_cpl_ready in the cycle they arrive.

===================== ===== ====== ===================================================
Port                  Dir   Bits   Meaning
===================== ===== ====== ===================================================
host_cmd_valid        in    1      command present
host_cmd_data         in    64     command, fields below
host_cmd_ready        out   1      command accepted at this edge if valid
host_wdata_valid      in    1      write line present
host_wdata_data       in    640    line, bit 64k+j is bit j of 64-bit word k
host_wdata_ready      out   1      line accepted at this edge if valid
host_rdata_valid      out   1      read line present
host_rdata_data       out   640    line
host_rdata_ready      in    1      line taken at this edge if valid
host_cpl_valid        out   1      completion present
host_cpl_data         out   32     completion, fields below
host_cpl_ready        in    1      completion taken at this edge if valid
===================== ===== ====== ===================================================

Command format
~~~~~~~~~~~~~~

=========== ====== =====================================================================
Bits        Field  Meaning
=========== ====== =====================================================================
1:0         op     0 RD (RDIMM read), 1 WR (RDIMM write), 2 XREAD, 3 XWRITE (persistent)
7:2         --     must be 0
14:8        column line within the row (DDR5 column C10 to C4)
16:15       bank   bank within the bank group
19:17       group  bank group
20          sub    subchannel, 0 for A and 1 for B
37:21       row    row, 17 bits
47:38       --     must be 0
63:48       tag    returned in the completion, never interpreted
=========== ====== =====================================================================

For XREAD and XWRITE the same fields form the persistent DIMM's line address. The persistent
DIMM has no bank state visible to the block.

Write lines
~~~~~~~~~~~

Each WR and XWRITE needs one line on host_wdata. Lines pair with write commands in order: the
n-th line accepted belongs to the n-th write command accepted. A line may be sent before or after
its command. The write buffer holds 128 lines, and host_wdata_ready is low while it is full. A
write command is held at the port until its line has arrived, so commands behind it wait. Slots
are freed in command order, so a write that waits (an XWRITE without a credit) keeps the slots of
every younger write, and host_wdata_ready stays low after 127 younger lines until it issues.

Completions
~~~~~~~~~~~

=========== ======= ==================================================================
Bits        Field   Meaning
=========== ======= ==================================================================
15:0        tag     the command's tag
17:16       op      the command's op
19:18       status  0 done, 1 channel reset (see below)
31:20       --      0
=========== ======= ==================================================================

Every command gets exactly one completion, except after a channel reset (below). A read's
completion is presented on host_cpl in the same cycle as its line is presented on host_rdata.
The two transfers are independent, so either can be taken first, and the next read line is not
presented until both have been taken. A write completion is given after the write's last data
has left on DFI. Write completions can be presented on host_cpl while a read line waits on
host_rdata, once the read's completion has been taken. Completion order is free: it follows issue
order, not command order.

Ordering
~~~~~~~~

* Two commands to the same DIMM, subchannel, bank group, bank and row are issued in command order
  if either of them is a write (WR or XWRITE). A read that follows a write to the same line
  therefore returns the written line, and a read that precedes it returns the old one. RDIMM and
  persistent commands have no order against each other, since the two DIMMs are separate
  memories.
* Two reads may pass each other. Commands to different rows, banks or subchannels have no order.
* Persistent commands follow the same rule on the same fields. Once issued, the persistent DIMM
  returns for an XREAD the data of every XWRITE to that line that was issued before it.

Throughput
~~~~~~~~~~

The peak is one line per ck_ctl cycle across both subchannels, for a row-hit stream that rotates
over the bank groups. Expected figures, in lines per 1,000 ck_ctl cycles with no refresh due:

================================================ ==========
Stream                                           Lines
================================================ ==========
row-hit reads, all 8 bank groups of A and B      1000
row-hit writes, 5 or more bank groups of A and B 1000
row-hit reads, one bank group of A and of B      333
row-hit writes, one bank group of A and of B     200
================================================ ==========

The one-group figures follow from t_ccd_l (5 cycles) and t_ccd_l_wr (9 cycles) at their
defaults. Because subchannel A issues column commands only in even cycles and B only in odd
cycles, both are rounded up to an even spacing (6 and 10 cycles), so each subchannel moves one
line every 6 cycles for reads and every 10 for writes. Without that rule the figures would be
400 and 222. A 1,000-cycle window can catch one line less per subchannel than the mean, so the
testbench accepts 331 and 198.

Register port (ck_cfg, east edge)
---------------------------------

=============== ===== ====== ===================================================
Port            Dir   Bits   Meaning
=============== ===== ====== ===================================================
cfg_req         in    1      request, held until cfg_ack rises
cfg_write       in    1      1 write, 0 read
cfg_addr        in    12     register address (one 32-bit register per address)
cfg_wdata       in    32     write data
cfg_ack         out   1      request done, held until cfg_req falls
cfg_rdata       out   32     read data, valid while cfg_ack is high
=============== ===== ====== ===================================================

The port is a four-phase handshake on ck_cfg. The requester raises cfg_req with cfg_write,
cfg_addr and cfg_wdata stable, and holds them until cfg_ack rises. It then drops cfg_req, and the
block drops cfg_ack. A new request may start in the cycle after cfg_ack falls. A read of an
unused address, or of CREDITS, INJECT or LOAD, returns 0. A write to an unused address is
acknowledged and has no effect.

Register map
~~~~~~~~~~~~

======= ========== ====== ======================================================================
Address Name       Access Contents
======= ========== ====== ======================================================================
0x000   CTRL       RW     bit 0 channel enable, bit 1 DFI reset release (dfi_reset_n), bit 2 refresh enable
0x001   STATUS     RO     ck_ctl state, fields below
0x002   TIMING0    RW     t_rcd [5:0], t_rp [13:8], t_ras [22:16], t_rtp [29:24]
0x003   TIMING1    RW     t_wr [5:0], t_ccd_l [12:8], t_ccd_l_wr [20:16], t_rrd_s [27:24]
0x004   TIMING2    RW     t_rrd_l [4:0], t_faw [13:8], t_wtr_s [21:16], t_wtr_l [29:24]
0x005   TIMING3    RW     t_rtw [4:0], t_rfc [17:8]
0x006   REFRESH    RW     t_refi [15:0]
0x007   LATENCY    RW     read_latency [5:0], write_latency [13:8], send_latency [21:16],
                          read_phase [25:24], write_phase [29:28]
0x008   AGE        RW     age_limit [9:0]
0x009   CREDITS    WO     write credits of subchannel A [6:0] and B [14:8]
0x00A   INJECT     WO     command injection, fields below
0x00B   LOAD       WO     any write loads TIMING0 to AGE into the ck_ctl working copy
======= ========== ====== ======================================================================

All times are in ck_ctl cycles, counted from command cycle to command cycle. The defaults are
derived from DDR5-6800 in `Defaults from DDR5-6800`_:

============== ======= ==============================================================
Field          Default Meaning
============== ======= ==============================================================
t_rcd          14      ACT to RD or WR, same bank
t_rp           14      PRE to ACT or REF, same bank
t_ras          28      ACT to PRE, same bank
t_rtp          7       RD to PRE, same bank
t_wr           41      WR to PRE, same bank (write latency and burst included)
t_ccd_l        5       RD to RD, same bank group
t_ccd_l_wr     9       WR to WR, same bank group
t_rrd_s        2       ACT to ACT, different bank group
t_rrd_l        5       ACT to ACT, same bank group
t_faw          8       window holding at most four ACTs of one subchannel
t_wtr_s        18      WR to RD, different bank group
t_wtr_l        24      WR to RD, same bank group
t_rtw          4       RD to WR, same subchannel
t_rfc          251     REFab to any command of that subchannel
t_refi         3314    REFab of each subchannel falls due every t_refi + 1 cycles
read_latency   14      RD to dfi_x_rddata_en
write_latency  13      WR or XWRITE to dfi_x_wrdata_en
send_latency   14      SEND to dfi_x_rddata_en
read_phase     0       phase of the first UI of RD
write_phase    0       phase of the first UI of WR
age_limit      256     cycles after which a waiting entry blocks younger ones
============== ======= ==============================================================

Column commands of one subchannel are at least two cycles apart (t_ccd_s, eight DRAM clocks), a
fixed spacing with no register field. t_rrd_s is a field and must not be set below 2.

CTRL resets to 0. Its fields act on ck_ctl: a write to CTRL is acknowledged once ck_ctl has taken
it. With channel enable at 0 the picker issues nothing, and only injected commands and refresh
(if enabled) reach the DFI.

STATUS (read through a handshake with ck_ctl):

====== ==========================================================================
Bits   Meaning
====== ==========================================================================
0      channel enable as seen by ck_ctl
1      quiet: picker stopped, no data phase and no SEND claimed. SENDs stop with the
       picker, so quiet is 0 while channel enable is 1 unless LOAD, CREDITS or a host
       reset holds the picker. A read-ready counted while the picker is stopped is
       answered once it restarts and does not hold quiet back.
2      dfi_reset_n
3      working copy loaded since the last channel reset or power-up, by LOAD or by the
       automatic reload
15:8   queue entries in use
21:16  read IDs outstanding
====== ==========================================================================

TIMING0 to AGE are staged on ck_cfg. A write to LOAD stops the picker, waits until the channel is
quiet, copies the staged values into the ck_ctl working copy, restarts the picker and only then
acknowledges. Changing a staged register alone changes nothing on DFI. A new t_refi applies from
the next REFab due point, so the interval running at the LOAD keeps its old length.

CREDITS loads the persistent DIMM's write credits. It stops the picker like LOAD, is taken once
the channel is quiet, and is acknowledged then.

INJECT drives one command, only while channel enable is 0 (otherwise it is acknowledged and
dropped). Fields: CA of the first UI [13:0], CA of the second UI [27:14], two-UI command [28],
subchannel [29], chip select [31:30] (bit 30 the RDIMM, bit 31 the persistent DIMM, 1 selects).
The command goes out in phases 0 and 1 of one cycle. Timing between injected commands is the
software's duty.

Writes of CTRL, CREDITS, INJECT and LOAD and reads of CTRL and STATUS wait while the channel is in
reset. Reads and writes of TIMING0 to AGE are answered on ck_cfg, also during a channel reset.

Defaults from DDR5-6800
~~~~~~~~~~~~~~~~~~~~~~~

We derive the defaults for an RDIMM of DDR5-6800B devices of 16 Gb with x4 data (1 KB page):
tCK 0.2941 ns, CL 56 nCK, CWL 54 nCK and BL16, which holds the data bus for 8 nCK. These device
figures are assumptions of this design and are not taken from a data sheet. A ck_ctl cycle is
4 nCK (1.1765 ns). Where the DRAM counts a time from the end of the write burst, the field adds
CWL and BL/2, because every field counts from command to command. A minimum spacing is rounded up
to whole cycles. tREFI is the longest allowed average interval between REFabs, so it is rounded
down, and t_refi is set one below it because REFab falls due every t_refi + 1 cycles.

========== ==================================================== ======= ======= =======
Field      DDR5-6800 figure                                     nCK     Cycles  Default
========== ==================================================== ======= ======= =======
t_rcd      tRCD 16.47 ns                                        56      14      14
t_rp       tRP 16.47 ns                                         56      14      14
t_ras      tRAS 32 ns                                           108.8   27.2    28
t_rtp      tRTP max(12 nCK, 7.5 ns)                             25.5    6.4     7
t_wr       CWL + BL/2 + tWR (30 ns, 102 nCK)                    164     41      41
t_ccd_l    tCCD_L max(8 nCK, 5 ns)                              17      4.25    5
t_ccd_l_wr tCCD_L_WR2 max(16 nCK, 10 ns)                        34      8.5     9
t_rrd_s    tRRD_S                                               8       2       2
t_rrd_l    tRRD_L max(8 nCK, 5 ns)                              17      4.25    5
t_faw      tFAW (1 KB page)                                     32      8       8
t_wtr_s    CWL + BL/2 + tWTR_S max(4 nCK, 2.5 ns)               71      17.75   18
t_wtr_l    CWL + BL/2 + tWTR_L max(16 nCK, 10 ns)               96      24      24
t_rtw      CL - CWL + BL/2 + 2 nCK + (tRPST - 0.5 nCK) + tWPRE  15      3.75    4
t_rfc      tRFC1 295 ns                                         1003    250.75  251
t_refi     tREFI 3.9 us, a maximum                              13260   3315    3314
========== ==================================================== ======= ======= =======

* t_ccd_l_wr takes tCCD_L_WR2, the spacing of writes that need no internal read-modify-write,
  because the block writes whole lines without a mask.
* t_rtw assumes a read postamble (tRPST) of 1.5 nCK and a write preamble (tWPRE) of 2 nCK. A
  4 nCK preamble gives 17 nCK, and t_rtw must then be 5.
* The figures hold for read_phase and write_phase 0. A later write phase moves the WR by as many
  DRAM clocks and shortens the spacings after it, and t_wr and t_wtr_l have no spare clock.
* read_latency, write_latency, send_latency and the two phases are PHY and persistent-DIMM
  settings, and age_limit is a scheduler setting. None of them comes from a DRAM figure.

DFI port (ck_ctl, south edge)
-----------------------------

Every DFI name carries its subchannel (a or b). The DFI conventions follow the reference article
on the DRAM and PHY interface (its passage on controller clocking and DFI phases): one ck_ctl
cycle carries four DFI phases, one per DRAM clock, the PHY states in which phase read and write
commands start, and latencies are counted in controller cycles. All outputs come from registers
and all inputs go to registers.

========================= ===== ====== ==========================================================
Port (x is a or b)        Dir   Bits   Meaning
========================= ===== ====== ==========================================================
dfi_x_address_p0 .. p3    out   14     CA bus of phase 0 to 3
dfi_x_cs_p0 .. p3         out   2      chip selects of phase 0 to 3, active low, bit 0 RDIMM, bit 1 persistent DIMM
dfi_x_wrdata_en           out   1      this cycle carries write data
dfi_x_wrdata              out   320    eight beats of 40 bits, beat k in bits 40k+39 to 40k
dfi_x_rddata_en           out   1      read data expected this cycle (latency as set)
dfi_x_rddata              in    320    eight beats of 40 bits
dfi_x_rddata_valid        in    1      read data present
dfi_x_rddata_rid          in    5      read ID of persistent data, with rddata_valid
dfi_x_read_ready          in    1      the persistent DIMM has one more read ready to send
dfi_x_write_credit        in    1      the persistent DIMM returns one write credit
dfi_reset_n               out   1      DIMM reset, shared by both subchannels
========================= ===== ====== ==========================================================

A line takes two cycles on a subchannel. Its first half, bits 319 to 0, goes in the first cycle
and its second half, bits 639 to 320, in the second. Read data of a burst arrives as two
consecutive cycles of dfi_x_rddata_valid, in the order that the bursts were issued on that
subchannel. The PHY's delay from rddata_en to rddata_valid is not needed by the block.

Commands
~~~~~~~~

A phase whose chip selects are both high is a deselect. One command starts per subchannel per
cycle at most. Two-UI commands take phases p and p+1, so their first phase is 0, 1 or 2. As in
DDR5, the chip select is low in the first UI of a command only, and high in the UIs that follow
(the second UI of a two-UI command, phases 1 to 3 of XREAD and XWRITE).
Field names and the defined bits are DDR5's (JESD79-5, command truth table). Rows stay open
until the block precharges them, so RD and WR never engage auto precharge, WR always writes a
whole line, and bursts are BL16. Other CA bits are 0.

========== ==== =============================== =======================================
Command    CS   First UI                        Second UI
========== ==== =============================== =======================================
ACT        0    CA[1:0]=00, CA[5:2]=row[3:0],   CA[12:0]=row[16:4]
                CA[7:6]=bank, CA[10:8]=group
RD         0    CA[4:0]=11101, CA5=1 (BL16),    CA[8:0]=column C10..C2 (C3, C2 = 0),
                CA[7:6]=bank, CA[10:8]=group    CA10=1 (no auto precharge), CA11=1
WR         0    CA[4:0]=01101, CA5=1, bank,     as RD, CA11=1 (not a partial write)
                group
PREpb      0    CA[4:0]=11011, bank, group      one UI
PREab      0    CA[4:0]=01011                   one UI
REFab      0    CA[4:0]=10011, CA9=1 (REF, not  one UI
                RFMab)
XREAD      1    CA[4:0]=11101, CA[9:5]=read ID  four UIs, see below
XWRITE     1    CA[4:0]=01101                   four UIs, read ID field 0
SEND       1    CA[4:0]=10111                   one UI
========== ==== =============================== =======================================

XREAD and XWRITE take all four phases of one cycle: phase 0 the first UI, phase 1
{group[2:0], bank[1:0], column[6:0], row[1:0]} in CA[13:0], phase 2 row[15:2] in CA[13:0], phase 3
row[16] in CA[0]. RD and WR start in read_phase and write_phase. ACT, PRE, REF and SEND start in
phase 0. read_latency and send_latency must be at least 1, write_latency at least 3, and
read_phase and write_phase at most 2.

Data-bus slots
~~~~~~~~~~~~~~

Each command that moves data occupies two cycles of its subchannel's data bus:

======= =========================== ========= =====================
Command Data cycles after command   Direction Driver
======= =========================== ========= =====================
RD      read_latency, +1            read      RDIMM
WR      write_latency, +1           write     controller to RDIMM
XWRITE  write_latency, +1           write     controller to persistent DIMM
SEND    send_latency, +1            read      persistent DIMM
======= =========================== ========= =====================

Two bursts on one subchannel with the same direction and DIMM may be back to back. Wherever the
direction or the DIMM changes, at least one idle cycle lies between them, so two drivers never
share the bus.

Persistent DIMM protocol
~~~~~~~~~~~~~~~~~~~~~~~~

* XREAD takes a free read ID (32 in all, shared by both subchannels) and sends it with the
  command. The ID stays outstanding until its data has returned.
* The persistent DIMM raises dfi_x_read_ready for one cycle for each read that it has ready on
  that subchannel, in any order. The block counts them, and for each issues one SEND on that
  subchannel. SENDs wait while the picker is stopped (channel enable 0, LOAD, CREDITS or a host
  reset). Without contention, SEND reaches the pins at most 5 cycles after the cycle in which
  read_ready is at the pin (counting the pin cycle as 0, the cycle in which the command phases
  carry SEND is at most 5).
* The DIMM answers a SEND with the data of one ready read and its ID on dfi_x_rddata_rid. The
  block returns that line with the XREAD's completion and frees the ID.
* XWRITE takes one write credit of its subchannel and waits while it has none.
  dfi_x_write_credit returns one credit for each cycle that it is high. Credits are 0 after a
  channel reset until CREDITS is written.

Ring port (ck_mesh, west and east edges)
----------------------------------------

=================== ===== ====== ======== ==========================================
Port                Dir   Bits   Edge     Meaning
=================== ===== ====== ======== ==========================================
ring_eastbound_in   in    288    west     from the western neighbour
ring_eastbound_out  out   288    east     to the eastern neighbour
ring_westbound_in   in    288    east     from the eastern neighbour
ring_westbound_out  out   288    west     to the western neighbour
=================== ===== ====== ======== ==========================================

Each output is its input delayed by exactly one ck_mesh cycle. The ring is not reset by any of
the block's resets, so a host reset does not disturb the neighbour's traffic.

Scan port
---------

=========== ===== ====== ==================================================
Port        Dir   Bits   Meaning
=========== ===== ====== ==================================================
scan_mode   in    1      1 in test: scan_clk drives every register
scan_en     in    1      1 in shift
scan_in     in    32     chain inputs
scan_out    out   32     chain outputs
=========== ===== ====== ==================================================

In functional mode scan_mode and scan_en are 0. The chains are stitched after placement, so the
RTL drives scan_out low, while in the netlist scan_out carries the last flop of each chain. Its
value in functional mode has no meaning, and the testbench does not check it.

Where requests meet
-------------------

================================================ ==============================================
Case                                             Outcome
================================================ ==============================================
read after write to one line, same queue window  the read returns the written line
write after read to one line                     the read returns the old line
two writes to one line                           the later command's line remains
two reads to one line                            both return the same line, order free
both subchannels pick a column command together  A issues column commands in even cycles, B in
                                                 odd cycles; both are issued
SEND claim and a column pick, one subchannel,    the SEND goes first, and the column command
same cycle                                       waits for its next even or odd cycle
SEND against a DRAM burst on one subchannel      whichever claims the data-bus slot first keeps
                                                 it; the other waits for the next free slot
                                                 with the idle cycle
read_ready in the cycle SEND's slot is taken     counted; it waits for the next slot
register write during traffic                    staged; the working copy changes only on LOAD,
                                                 while quiet
CREDITS or INJECT while not quiet or enabled     CREDITS waits for quiet, INJECT is dropped
completion and read line both waiting            both presented; taken in either order
aged entry against a row-hit stream              it blocks younger column commands of its
                                                 subchannel and younger ACT and PRE of its bank
                                                 until it issues
================================================ ==============================================

Reset of one domain
-------------------

rst_ctl_n alone (channel reset)
  host_cmd_ready and host_wdata_ready fall at the third ck_mesh edge after the pin, once the
  assertion has passed the ck_mesh synchronizer; while lines owed to an earlier channel reset are
  being taken, host_wdata_ready falls at the fourth, and a line taken at that edge is discarded as
  owed. The ck_ctl logic then resets, and both halves
  of every crossing clear together. The DIMMs' state is lost, so dfi_reset_n stays low and
  channel enable stays 0 until software sets them, and the write credits are 0. Every command
  accepted before the reset and not yet finished is dropped, including those taken up to the
  third edge. The lines of write commands that were accepted but whose lines had not arrived are
  still taken from host_wdata and discarded, so the pairing of lines and commands stays right.
  Lines that arrived ahead of their commands are kept for the next write commands.

  One completion with status 1 (channel reset), op 0 and tag 0xFFFF is then presented. Every tag
  still outstanding when it is presented is void. A command that finished before the pin can
  still have its completion (and read line) presented after the pin, ahead of the status-1
  completion, and its tag is not void. The command port reopens once the status-1 completion has
  been presented, taken or not, and every owed line has been taken. host_cmd_ready rises at most
  seven ck_mesh edges after the later of the two. The host must therefore send the line of every
  write command that it sent, or the port stays closed. The working copy is reloaded from the
  staged registers, as they stand when it is taken, before the first issue.

rst_mesh_n alone (host reset)
  The host ports close. While the pin is held low, queued commands keep issuing with their own
  lines and give no completion. Once it is released, the ck_ctl side drops queue entries not yet
  issued, finishes data phases already issued, marks outstanding read IDs orphaned so that their
  data is discarded when it returns, and discards returned lines until the DFI pipeline is empty.
  Then both sides of the buffers and crossings clear and the host ports reopen. Bank state,
  refresh and write credits are kept. No completion is given for dropped commands.

rst_cfg_n alone (register-port reset)
  The request/acknowledge port and the staged registers return to their defaults. A request in
  progress is abandoned, and a write of CTRL, CREDITS, INJECT or LOAD that the reset cuts on its
  way to ck_ctl takes effect whole or not at all, and software repeats it. The ck_ctl working copy
  and CTRL's ck_ctl state are kept, so traffic goes on. Software must rewrite the staged
  registers before its next LOAD.

A second rst_ctl_n pulse before the command port has reopened gives one or two status-1
completions in all. A host reset that overlaps a channel reset can leave none. In the first cycle
after any reset sequence ends, the reopened port accepts a transfer.
