# Skew of every Gray pointer bus at its synchronizer, in functional mode.
# A bus is the set of registers whose names match GRAY_PATTERN and differ
# only in the bit index. Its skew is the spread of the data arrivals at the
# first synchronizer stage, latest late against earliest early, from the
# launching clock edge and with the launch clock tree included.
source [file dirname [info script]]/../flow/scenes.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set pattern [expr {[info exists ::env(GRAY_PATTERN)] ? $::env(GRAY_PATTERN) : "*gray*"}]
set limit 300.0

read_stage $stage
read_modes
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_modes
load_parasitics $stage
set_mode func

# BUSES
set buses [dict create]
foreach register [all_registers -edge_triggered] {
    set name [get_full_name $register]
    if {![string match $pattern $name]} continue
    regsub {\$.*$} $name {} base
    regsub -all {\[[0-9]+\]} $base {} bus
    dict lappend buses $bus $register
}
if {![dict size $buses]} {
    puts "FAIL no register matches $pattern"
    exit 1
}

proc clock_of {cell} {
    set clocks {}
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
    }
    lsort -unique $clocks
}

# ARRIVALS AT THE FIRST STAGE
set worst 0.0
set measured 0
dict for {bus registers} $buses {
    set launch [clock_of [lindex $registers 0]]
    set ends {}
    foreach register $registers {
        set outputs [get_pins -of_objects $register -filter "direction == output"]
        foreach end [get_fanout -from $outputs -endpoints_only -flat] {
            if {[get_property $end is_port] || [get_property $end is_clock]} continue
            # A macro has a clock pin of each side and is no synchronizer.
            set capture [clock_of [$end instance]]
            if {[llength $capture] != 1 || $capture eq $launch} continue
            lappend ends $end
        }
    }
    if {![llength $ends]} continue
    foreach corner $corners {
        set early {}
        set late {}
        foreach end $ends {
            with_output_to_variable text [list report_arrival -scene func_$corner -digits 3 $end]
            foreach line [split $text "\n"] {
                if {![string match "($launch *" [string trim $line]]} continue
                foreach {edge times} [lrange [string trim $line] 2 end] {
                    if {[scan $times %f:%f first last] == 2} {
                        lappend early $first
                        lappend late $last
                    }
                }
            }
        }
        if {![llength $late]} continue
        set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
        puts [format "%-40s %s to %d ends at %s: %.1f ps" $bus $launch [llength $ends] $corner $skew]
        set worst [expr {max($worst, $skew)}]
        incr measured
    }
}

if {!$measured} {
    puts "FAIL no Gray bus reaches another clock"
    exit 1
}
puts [format "FIGURE gray_bus_skew_ps %.1f" $worst]
if {$worst > $limit} {
    puts [format "FAIL Gray bus skew %.1f ps over %.1f ps" $worst $limit]
    exit 1
}
exit 0
