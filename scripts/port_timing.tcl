# Run once per corner with CORNERS=ss or CORNERS=ff, on the constraints that
# the timing views are written from.
source [file dirname [info script]]/../flow/scenes.tcl

if {[llength $corners] != 1} {
    error "port_timing: load exactly one corner (CORNERS), not '$corners'"
}
set corner [lindex $corners 0]
dict unset mode_sdc shift

read_stage final
read_modes
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_modes
read_spef $build/final/${design}_$corner.spef

# PORT TIMES
# Worst slack and arrival at each port, by edge of the data. An unconstrained
# side is written as a dash.
set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
                arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
set out [open $::env(OUT) w]
puts $out "# corner $corner"
foreach clock [all_clocks] {
    puts $out "# clock [get_name $clock] [get_property $clock period]"
}

# Ports with a path to or from a register file pin. Those macros have a
# typical view only, so their figures at SS and FF are estimates.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set macros [get_cells -filter "ref_name =~ fakeregfile*"]
set typical {}
foreach object [concat \
        [get_fanin -to [get_pins -of_objects $macros -filter "direction == input"] -startpoints_only -trace_arcs enabled] \
        [get_fanout -from [get_pins -of_objects $macros -filter "direction == output"] -endpoints_only -trace_arcs enabled]] {
    set name [get_full_name $object]
    if {[string first / $name] < 0 && $name ni $clock_ports} {
        lappend typical $name
    }
}
puts $out "# typical_only [lsort -unique $typical]"
puts $out "# port direction [join $properties]"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set values {}
    foreach property $properties {
        if {[catch {get_property [get_ports $port] $property} value] || ![string is double -strict $value]
            || abs($value) > 1e9} {
            set value -
        }
        lappend values $value
    }
    puts $out "$port [get_property [get_ports $port] direction] $values"
}
close $out
