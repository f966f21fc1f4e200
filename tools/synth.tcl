# Words: output folder, top, constraints, then the RTL files in order.
lassign $argv out top sdc
set sources [lrange $argv 3 end]
file mkdir $out

# LIBRARIES
# Slow corner only. RVT comes first, so it sets the units (ps, fF) and names the flops.
set platform $::env(FLOW_HOME)/platforms/asap7
set cells {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend cells {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
read_liberty $cells
read_liberty [list $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib]

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_64x64.lef \
    $platform/lef/fakeregfile_128x64.lef]

# CELL CHOICE
# DFFHQx4 has no scan twin, so flops must map to DFFHQN and swap to SDFH later. Scan flops,
# latches and falling-edge flops are placed by hand only, and the smallest drives (x1p, xp)
# follow the platform's own list, because their pins are hard to reach.
set_dont_use {*DFFHQx4* *DFFLQ* *DHL* *DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Every register of the RTL stays under its own name, so that equivalence and the sign-off
# comparison with the RTL can pair them one to one.
set_thread_count 3
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$sources
link_design $top

# Clock gates, reset synchronizers and clock muxes are placed by hand in their wrappers. Before
# synthesis the only library cells are those, and they must survive as written.
set hand_placed [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]
if {[llength $hand_placed]} {
    set_dont_touch $hand_placed
}

read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 20 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
# Ideal clocks and wires by fanout, before layout buffers the large fanouts, so these slacks are
# below the estimate that the log gives.
file delete $out/paths.txt
foreach clock {ck_ctl ck_mesh ck_cfg} {
    report_checks -path_delay max -to [get_clocks $clock] -group_path_count 3 -format full -fields {fanout cap slew} >> $out/paths.txt
}
report_checks -path_delay min -group_path_count 1 -format end > $out/hold.txt

# Cells by threshold voltage, from the written netlist
set counts [dict create R 0 L 0 SL 0 macro 0]
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*\S+_ASAP7_75t_(R|L|SL)\s} $line -> vt]} {
        dict incr counts $vt
    } elseif {[regexp {^\s*fakeregfile_\S+\s} $line]} {
        dict incr counts macro
    }
}
close $netlist
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $out/vt.txt w]
puts $report [format "%-6s %8s %7s" vt cells share]
foreach {vt name} {R RVT L LVT SL SLVT} {
    puts $report [format "%-6s %8d %6.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}
puts $report [format "%-6s %8d" cells $total]
puts $report [format "%-6s %8d" macros [dict get $counts macro]]
close $report
