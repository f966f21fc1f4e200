# Hold buffers by cause, and their share of standard-cell area.
# Every cell that hold repair named hold* is counted once, by the worst hold
# path through it over all modes and corners.
source [file dirname [info script]]/../flow/scenes.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set limit_pct 10.0
read_stage $stage
read_modes
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_modes
load_parasitics $stage

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# STANDARD-CELL AREA
# Fill, decap and taps are left out, as are the macros.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [area $inst]}]
}

# FUNCTIONAL TREE OF A REGISTER
set_mode func
proc functional_clock {pin} {
    set inst [$pin instance]
    set clocks {}
    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
        foreach clock [get_property $clock_pin clocks] {
            lappend clocks [get_name $clock]
        }
    }
    lsort -unique $clocks
}

proc is_macro_pin {pin} {
    if {[get_property $pin is_port]} { return 0 }
    [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock
}

# CLASSIFY
set causes {crossing macro_pin scan_chain port in_domain unconstrained}
foreach cause $causes {
    set count($cause) 0
    set share($cause) 0.0
}
set total_area 0.0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set cell [get_cells [$inst getName]]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst ""
    foreach mode [dict keys $mode_sdc] {
        set_mode $mode
        foreach path [find_timing_paths -through $output -path_delay min -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_property $path startpoint] [get_property $path endpoint] \
                    [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
            }
        }
    }
    set_mode func
    if {$worst eq ""} {
        set cause unconstrained
    } else {
        lassign $worst slack start end start_clock end_clock
        set end_cell [expr {[get_property $end is_port] ? "" : [get_property [$end instance] ref_name]}]
        if {[is_macro_pin $start] || [is_macro_pin $end]} {
            set cause macro_pin
        } elseif {[get_property $start is_port] || [get_property $end is_port]} {
            set cause port
        } elseif {[get_property $end lib_pin_name] eq "SI" || [string match "DLL*" $end_cell]} {
            set cause scan_chain
        } elseif {$start_clock ne $end_clock || [functional_clock $start] ne [functional_clock $end]} {
            set cause crossing
        } else {
            set cause in_domain
        }
    }
    incr count($cause)
    set share($cause) [expr {$share($cause) + [area $inst]}]
    set total_area [expr {$total_area + [area $inst]}]
}

# REPORT
set total 0
foreach cause $causes {
    incr total $count($cause)
    puts [format "%-14s %6d buffers %9.2f um2" $cause $count($cause) $share($cause)]
    puts "FIGURE hold_buffers_$cause $count($cause)"
}
set pct [expr {$cell_area > 0 ? 100.0 * $total_area / $cell_area : 100.0}]
puts [format "total          %6d buffers %9.2f um2 of %.1f um2 standard-cell area" $total $total_area $cell_area]
puts "FIGURE hold_buffers $total"
puts [format "FIGURE hold_buffer_area_pct %.2f" $pct]
if {$cell_area <= 0 || $pct >= $limit_pct} {
    puts [format "FAIL hold buffers take %.2f%% of standard-cell area (limit %.1f%%)" $pct $limit_pct]
    exit 1
}
exit 0
