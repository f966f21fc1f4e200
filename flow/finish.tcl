source [file dirname [info script]]/scenes.tcl

read_stage eco
file mkdir $build/final
read_modes
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_modes

# The V4 blockages over the macro pin columns were for the router alone.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "V4"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# FILL
# Plain fillers only: decap cells laid after routing can break spacing to
# the wires above them. A gap takes the flavor of its neighbours, so every
# flavor is offered.
filler_placement {FILLER*_ASAP7_75t_*}
global_connect

# CHECKS
check_placement
set antenna_violations [check_antennas -report_file $build/final/antenna.rpt]
drt::check_drc -output_file $build/final/drc.rpt
set markers 0
set report [open $build/final/drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $report
puts "CHECK antenna violations $antenna_violations"
puts "CHECK router DRC markers $markers"

# SAVE
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog $build/final/$design.v
write_verilog -include_pwr_gnd $build/final/$design.pg.v
foreach mode [dict keys $mode_sdc] {
    write_sdc -mode $mode $build/final/${design}_$mode.sdc
}

# PARASITICS
# One extraction serves every corner, since the kit has one set of rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $build/final/${design}_$corner.spef
}
read_spef $build/final/${design}_ss.spef

# REPORTS
report_scenes "final"
puts "SLACK per clock"
foreach mode [dict keys $mode_sdc] {
    set_mode $mode
    report_clock_slack ${mode}_ss
}
set_mode func
foreach scene [get_scenes] {
    set name [get_name $scene]
    report_checks -path_delay max -scenes $name -group_path_count 20 -format end > $build/final/setup_$name.rpt
    report_checks -path_delay min -scenes $name -group_path_count 20 -format end > $build/final/hold_$name.rpt
    report_clock_latency -scenes $name > $build/final/latency_$name.rpt
}
report_design_area

# GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set command [list $python [file dirname [info script]]/../scripts/merge_gds.py \
    --def $build/final/$design.def --top $design --out $build/final/$design.gds \
    --tech $platform/KLayout/asap7.lyt --lef $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor $flavors {
    set tag [dict get $flavor_tag $flavor]
    lappend command --lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef \
        --gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach macro $macros {
    lappend command --lef $platform/lef/$macro.lef --abstract $macro
}
puts [exec {*}$command 2>@1]
