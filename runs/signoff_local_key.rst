signoff_local_key: whole sign-off of the current RTL
====================================================

Two whole runs of ``signoff run signoff/thirsk_mcs.toml`` were made on the routed design of
`route_local_key`_ (RTL of 40b79c2), the first on its first pass and the second on its second
pass, after the fixes that the first run called for.

First run
---------

The first run was stopped after about 65 minutes, with every check but clocks, the SDC checks and
the record done. Setup and hold passed in every mode and corner (slack), as did electrical,
parasitics, corners, LVS, equivalence with the synthesized netlist and with the RTL, macros,
grid, placement, routing, size, coverage (99.6% of lines, 98.7% of branches) and mutants. Many
items failed only because the pending list still held rows for checks that now pass. The real
misses were:

::

   fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input":
        host_cmd_data[2], host_cmd_data[38], host_cmd_data[39], host_cmd_data[3], ...
   fail unlisted/func: 3332 crossings with no [[crossing]] entry: u_clock_reset.close_ack (ck_mesh)
        to u_clock_reset.u_to_ctl.stage[2] (ck_ctl), ...
   fail synchroniser/u_command_fifo.write_gray: u_read_buffer.write_gray[1] to
        u_read_buffer.u_write_gray_sync.stage[1]: stage 1 of 2 must feed one flip-flop of its own
        clock and nothing else, and feeds scan_out[23], ...
   fail final/test=workload: fails from seed1, seed2, seed3, ones: Assertion failed in
        thirsk_mcs_tb: SCAN cycle 71: scan_out is 60c8369a in functional mode
   fail rule/M4.S.2: 116 of 'Min. horizontal spacing between M4 : 40nm' at (80.91, 144.88) ...

Diagnosis and fixes:

* The unread inputs are the reserved command bits 7:2 and 47:38, which the interface requires to
  be 0. They are listed under ``[[allow]]`` with that reason.
* Of the unlisted crossings, two were the reset sequence's close_ack and reset_owed levels, which
  pass through the same two-flop synchronizers as the other request and acknowledge levels of
  the sequence; the FIFO and tag words had been listed under register names older than the RTL;
  and the rest were chain ends reaching scan_out, which the functional mode times against ck_ctl.
  The configuration now lists the two levels as synchronized, names the words as the netlist has
  them, and takes the chain ends into scan_out in the functional mode as a test path.
* Chain 23 ended on the first stage of the read buffer's Gray synchronizer. The scan script looked
  for a foreign flop straight at D and missed the inverter that synthesis puts behind a QN output.
  It now follows inverters and buffers back to the source flop, and ends each chain on its last
  flop that is no first stage. This changed the placement (`route_local_key`_).
* Every gate-level run, and with it power and IR drop, failed on the bench's check that scan_out
  is low. In the netlist scan_out carries the chain ends, so that check went.
* The M4.S.2 markers lie at register-file pins only, in four macro pin columns. The shapes under
  one marker (62.636, 136.368 um) in the GDS are the macro's M4 supply rail, ending at
  x = 62.636 um, the signal pin from 62.660 to 62.684 um, and the top's M4 wire from the pin
  outwards. The kit's macro view itself puts the pin 24 nm from the end of the rail, against the
  rule's 40 nm. The check samples 77 windows of the die, so other macro pins were not looked at.
  No design change moves the pin or the rail, so the rule stays open.

Second run
----------

The second run judged the second pass of `route_local_key`_ (flow of 93d8828) with the fixed
configuration. Every check that finished passed except DRC:

::

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  drc          3 of 4 items passed
         fail rule/M4.S.2: 116 of 'Min. horizontal spacing between M4 : 40nm' at (80.93, 145.64) ...
   PASS  mutants      2 of 2 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  sdc          25 of 25 items passed

lock, size, design, placement, bench, grid, macros, parasitics, corners, routing and rtl passed
too; antenna (no rules in the kit), rebuilt and frozen had nothing to judge.

=====================================  ==================  ===================
Figure                                 Value               Limit
=====================================  ==================  ===================
Static IR drop, VDD                    17.9 mV, 2.56%      3%
Static IR drop, VSS                    18.9 mV, 2.70%      3%
Setup slack, worst mode and corner     +33.1 ps (func SS)  0
Hold slack, worst mode and corner      +4.3 ps (FF)        0
Power, workload run at TT              194.1 mW            --
of which the 21 register files         165.1 mW            --
DRC markers beyond a stock block       116 (M4.S.2)        0
=====================================  ==================  ===================

The drop and power were computed at the typical corner (0.7 V), the sign-off's default, from the
workload run's activity on the routed netlist, with the feed points of the chip's M8 straps every
20 um. The register files' power is their Liberty's internal power (112.6 mW) plus the 2.5 mW per
macro that the limits add; it rests on their typical-only view and is an estimate.

The port and clock audit behind the clocks, sdc, constrained and exceptions checks did not finish:

::

   ERROR clocks       0 of 1 items passed, 4830 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

It timed each of the 4,092 ports once in about 15 minutes and then started a second pass that
took about two seconds a port, so it needed over two hours. The configuration now sets
``patience = 3``, and a run of those four checks alone was started on the same database. On the
placed design of the same flow, the early check ran the sdc, constrained and exceptions checks in
about 10.5 minutes, and all three passed (25, 19 and 3 items; 96,082 timed endpoints, 18
exceptions). The
record check failed because runs/signoff.csv has no row yet; that row is written by a whole run
with ``--record``.

Own simulations
---------------

The own simulations ran on the routed netlist of the second pass or on the RTL, and each failed
once on a bad copy of a netlist or an RTL file:

=====================  ===================================================  ====================================
Check                  Result                                               Bad input
=====================  ===================================================  ====================================
``make scan-shift``    32 chains of 686 and 687 flops, 21,958 scan flops,    one scan enable tied low: chain 12
                       all shift their pattern back (SCAN SHIFT PASS)        fails; two hops swapped: 5 and 6 fail
``make fourstate``     RTL, 26 control bits known in every cycle after       host rdata valid without reset:
                       reset, seeds 1 and 2                                  unknown at ck_mesh cycle 1
``fourstate-netlist``  routed netlist from X, 26 control bits known          host_wdata_ready register with X at
                                                                             D: 1 control bit unknown
``make latency``       ready_to_send_cycles 4 (at most 5),                   read-ready three flops later:
                       pick_to_pick_cycles 1 (at most 1)                     ready_to_send_cycles 7
=====================  ===================================================  ====================================

.. _route_local_key: route_local_key.rst
