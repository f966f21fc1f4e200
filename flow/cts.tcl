source [file dirname [info script]]/scenes.tcl

read_stage place
file mkdir $build/cts
read_modes
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_scenes "placed"

# CLOCK TREES
# One tree per functional clock from its scan mux down, and scan_clk up to
# the three muxes. The macro clock pins are ordinary sinks of their
# domain's tree. ck_ctl has about 21,000 sinks, and with LVT buffers its
# insertion came to 432 ps at SS, so the tree is built of SLVT buffers
# (about 1,000 cells, well inside the SLVT share).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -max_skew 45 \
    -sink_clustering_size 32 \
    -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# CONSTRAINTS AGAINST THE BUILT TREE
# Port delays count from the mean clock arrival, which exists only now.
read_modes
estimate_parasitics -placement
report_scenes "tree built"

# Repair is pointless on a placement whose wires cannot be routed: the
# estimates then follow the detours, and setup misses by more than a period.
# CTS_SETUP_FLOOR (ps) sets the bar.
set floor [expr {[info exists ::env(CTS_SETUP_FLOOR)] ? $::env(CTS_SETUP_FLOOR) : -300}]
set worst [worst_slack -max -scene func_ss]
if {$worst < $floor} {
    write_def $build/cts/${design}_tree.def
    error [format "setup WNS %.1f ps at SS after the tree is below %.1f ps: not repaired" $worst $floor]
}
foreach scene [get_scenes] {
    set name [get_name $scene]
    report_clock_latency -scenes $name > $build/cts/latency_$name.rpt
}

# REPAIR
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap

# Setup repair reaches for SLVT first. Slack left over is given back to
# higher-threshold cells, which keeps the SLVT share under its 28% limit.
repair_timing -recover_power 100 -setup_margin 10
report_flavors
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes "repaired"

# SAVE
write_db $build/cts/$design.odb
write_def $build/cts/$design.def
