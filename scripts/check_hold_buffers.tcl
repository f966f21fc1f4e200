source [file dirname [info script]]/../flow/scenes.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set limit_pct 10.0
read_stage $stage
read_modes
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# The port budgets take their reference register when the constraints are
# read, so the parasitics go in first, and again after the constraints,
# whose loads would else be timed without them.
load_parasitics $stage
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
    set clocks {}
    foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock == 1"] {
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
# Each cell that hold repair named hold* is counted once, under the worst
# hold path through it over every mode and corner. A scene has to be named:
# a search that names none takes only the first scene of its mode (SS).
set causes {crossing macro_pin scan_chain port in_domain unconstrained}
set reasons [dict create \
    crossing      "specification: a path between registers of two functional clocks" \
    macro_pin     "specification: a path into or out of a register file" \
    scan_chain    "specification: a shift hop into a scan input or a lockup latch" \
    port          "a path from an input port or to an output port, against the mean clock arrival" \
    in_domain     "a functional path between registers of one clock" \
    unconstrained "no timed hold path passes the cell, so it cannot be attributed"]
foreach cause $causes {
    set count($cause) 0
    set share($cause) 0.0
}
set scenes {}
dict for {mode sdc} $mode_sdc {
    foreach corner $corners {
        lappend scenes [list $mode ${mode}_$corner]
    }
}
set total_area 0.0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set cell [get_cells [$inst getName]]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst ""
    foreach entry $scenes {
        lassign $entry mode scene
        set_mode $mode
        foreach path [find_timing_paths -through $output -path_delay min -scenes $scene -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $scene [get_property $path startpoint] [get_property $path endpoint] \
                    [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
            }
        }
    }
    set_mode func
    if {$worst eq ""} {
        set cause unconstrained
        puts [format "CELL %s %s" [$inst getName] $cause]
    } else {
        lassign $worst slack scene start end start_clock end_clock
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
        puts [format "CELL %s %s %s %.1f %s %s %s %s" [$inst getName] $cause $scene $slack \
            [get_full_name $start] [get_full_name $end] $start_clock $end_clock]
    }
    incr count($cause)
    set share($cause) [expr {$share($cause) + [area $inst]}]
    set total_area [expr {$total_area + [area $inst]}]
}

# REPORT
set failures 0
set total 0
foreach cause $causes {
    incr total $count($cause)
    puts [format "%-14s %6d buffers %9.2f um2   %s" $cause $count($cause) $share($cause) [dict get $reasons $cause]]
    puts "FIGURE hold_buffers_$cause $count($cause)"
}
set pct [expr {$cell_area > 0 ? 100.0 * $total_area / $cell_area : 100.0}]
puts [format "total          %6d buffers %9.2f um2 of %.1f um2 standard-cell area" $total $total_area $cell_area]
puts "FIGURE hold_buffers $total"
puts [format "FIGURE hold_buffer_area_pct %.2f" $pct]

# Delay cells serve hold repair alone, so one that is neither a hold cell
# nor a port buffer would be a hold cell outside the count.
set port_delay 0
set stray {}
foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} continue
    if {[string match input* [$inst getName]]} {
        incr port_delay
    } else {
        lappend stray [$inst getName]
    }
}
puts "FIGURE port_buffers_as_delay_cells $port_delay"
if {[llength $stray]} {
    puts "FAIL [llength $stray] delay cells are neither hold cells nor port buffers: [lrange $stray 0 9]"
    incr failures
}
if {$count(unconstrained)} {
    puts "FAIL $count(unconstrained) hold cells pass no timed hold path"
    incr failures
}
if {$cell_area <= 0 || $pct >= $limit_pct} {
    puts [format "FAIL hold buffers take %.2f%% of standard-cell area (limit %.1f%%)" $pct $limit_pct]
    incr failures
}
exit [expr {$failures > 0}]
