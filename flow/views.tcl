# Run once per corner with CORNERS=ss or CORNERS=ff. With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold misses
# at the top.
source [file dirname [info script]]/scenes.tcl

if {[llength $corners] != 1} {
    error "views: load exactly one corner (CORNERS), not '$corners'"
}
set corner [lindex $corners 0]
set views $build/final/views
set work $build/final/viewgen
file mkdir $views $work

# CONSTRAINTS WITHOUT DRIVING CELLS
# The driving cell of the clock ports would be counted into every arc of the
# model, so the views are written from a copy of the functional SDC without
# it.
set source [open [dict get $mode_sdc func]]
set text [read $source]
close $source
set copy [open $work/${design}_func_$corner.sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
dict set mode_sdc func $work/${design}_func_$corner.sdc
dict unset mode_sdc shift

read_stage final
read_modes
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_modes
read_spef $build/final/${design}_$corner.spef

# VIEWS
write_timing_model -scene func_$corner -library_name ${design}_$corner $work/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $work/$design.lef
}

# GENERATED FILE HEADERS
# The writer's first line names its version. It is replaced by one that
# names the make targets, since the committed copies under views/ must equal
# these files and hold no tool, version, date or path.
proc publish {from to open close text} {
    set source [open $from]
    set lines [split [read -nonewline $source] "\n"]
    close $source
    if {[string match "*generated-by:*" [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set out [open $to w]
    puts $out [string trimright "$open $text $close"]
    puts $out [join $lines "\n"]
    close $out
}
set note "written by flow/views.tcl (make views) and copied to views/ by make views-release; do not edit."
publish $work/${design}_$corner.lib $views/${design}_$corner.lib "/*" "*/" \
    "Timing model of $design at [string toupper $corner], functional mode, $note"
if {$corner eq "ss"} {
    publish $work/$design.lef $views/$design.lef "#" "" "Abstract of $design, $note"
}
