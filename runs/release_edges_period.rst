release_edges_period: release-edge counts at the two ck_mesh periods
===================================================================

Source: the testbench and RTL of 0cb6c64, built by ``make test``'s recipe in a scratch copy. The
copies are not kept.

The bench asks for ck_mesh at 0.909 ns, but its clock process waits half a period, 0.4545 ns,
which the simulator takes at its 1 ps resolution as 455 ps. A probe in ``align_clocks`` printed
the rising ck_mesh edges 910 ps apart and the offset it selects: 409 ps with seed 1 and 406 ps
with seed 2. With periods of 1,176 and 910 ps the phases are 14 ps apart, so the 400 to 413 ps
window holds one of them.

To run ck_mesh at 909 ps the bench's time precision was set to 100 fs in the copy
(``+mesh_period_ns=0.909``, ``+period_ns=1.176``); the phases are then 3 ps apart and the window
holds five.

==============  ==========  =======  =====================================================
Run             ck_mesh     Seeds    First transfer after the release
==============  ==========  =======  =====================================================
host_reset      910 ps      1 to 4   rst_mesh_n: edge 37; BENCH PASS, all three steps
host_reset      909 ps      1 to 4   rst_mesh_n: edge 38; the idle step fails (37) and stops
channel_reset   909, 910    1        rst_ctl_n: edge 27, idle and in mid-traffic
config          909, 910    1        rst_cfg_n: cfg_ack at edge 6, idle and in mid-traffic
==============  ==========  =======  =====================================================

The specification's section "Release edges" gives the counts for both periods.

Second channel reset while owed lines are taken
-----------------------------------------------

Read from the RTL, not simulated here: in MESH_FINISH of a channel reset the sequencer raises
``discard_lines``, and ``line_ready`` registers high from it. A second rst_ctl_n, once through the
ck_mesh synchronizer, moves the sequencer to MESH_CLOSE at that edge (the restart term), so
``discard_lines`` ends there and ``line_ready`` falls at the next edge, the fourth after the pin.
``host_cmd_ready`` is already low in MESH_FINISH (``ports_open`` is 0) and stays so. A line taken at
that fourth edge is taken with ``line_discard`` set, so it is counted as owed and dropped. The
interface's section "Reset of one domain" gives this case.
