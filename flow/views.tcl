# Run once per corner with CORNERS=ss or CORNERS=ff. With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold misses
# at the top.
source [file dirname [info script]]/scenes.tcl

if {[llength $corners] != 1} {
    error "views: load exactly one corner (CORNERS), not '$corners'"
}
set corner [lindex $corners 0]
file mkdir $build/final/views

# CONSTRAINTS WITHOUT DRIVING CELLS
# The driving cell of the clock ports would be counted into every arc of the
# model, so the views are written from a copy of the functional SDC without
# it.
set source [open [dict get $mode_sdc func]]
set text [read $source]
close $source
set copy [open $build/final/views/${design}_func_$corner.sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
dict set mode_sdc func $build/final/views/${design}_func_$corner.sdc
dict unset mode_sdc shift

read_stage final
read_modes
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_modes
read_spef $build/final/${design}_$corner.spef

# VIEWS
write_timing_model -scene func_$corner -library_name ${design}_$corner $build/final/views/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/final/views/$design.lef
}
