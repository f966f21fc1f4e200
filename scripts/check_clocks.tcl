# Clock skew and insertion per clock and corner, and the offset of each
# macro clock pin from the registers that launch into it.
# A pin's arrival is taken midway between its early and late arrival, as
# signoff does for the mean, so the 5% derates of timing stay out of both
# skew and insertion.
source [file dirname [info script]]/../flow/scenes.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set skew_limit 80.0
set insertion_limit [dict create ck_ctl 350.0 ck_mesh 350.0]
set macro_limit 20.0

read_stage $stage
read_modes
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_modes
load_parasitics $stage

# {early late} of the rising clock at a pin, or empty
proc arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return {} }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return {} }
    list $early $late
}

proc middle {pair} { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }

set failures 0
proc figure {name value limit} {
    puts [format "FIGURE %s %.1f" $name $value]
    if {$limit ne "" && $value > $limit} {
        puts [format "FAIL %s %.1f over %.1f" $name $value $limit]
        incr ::failures
    }
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}

# SKEW AND INSERTION
set mode_clocks [dict create func {ck_ctl ck_mesh ck_cfg} shift {scan_clk}]
set worst_macro 0.0
dict for {mode clocks} $mode_clocks {
    if {![dict exists $mode_sdc $mode]} continue
    set_mode $mode
    foreach clock $clocks {
        set sinks [all_registers -rise_clock $clock -clock_pins]
        foreach macro $macros {
            foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
                if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
                    lappend sinks $pin
                }
            }
        }
        set sinks [lsort -unique $sinks]
        foreach corner $corners {
            set scene ${mode}_$corner
            set middles {}
            set latest 0.0
            set pin_middle [dict create]
            foreach pin $sinks {
                set pair [arrival $pin $clock $scene]
                if {$pair eq ""} continue
                lappend middles [middle $pair]
                dict set pin_middle [get_full_name $pin] [middle $pair]
                set latest [expr {max($latest, [middle $pair])}]
            }
            if {![llength $middles]} {
                puts "FAIL no register of $clock has an arrival in $scene"
                incr failures
                continue
            }
            set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
            figure clock_skew_${clock}_${corner}_ps $skew $skew_limit
            figure clock_insertion_${clock}_${corner}_ps $latest \
                [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : ""}]

            # MACRO CLOCK PINS
            # The launching registers are those of this clock in the fan-in
            # of the macro's inputs. Only the functional mode tells the two
            # clock pins' registers apart, since scan_clk drives both.
            if {$mode ne "func"} continue
            foreach pin $sinks {
                set macro [$pin instance]
                if {[lsearch -exact $macros $macro] < 0} continue
                set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
                set launch {}
                foreach start [get_fanin -to $inputs -startpoints_only -flat] {
                    set name [get_full_name $start]
                    if {[dict exists $pin_middle $name]} {
                        lappend launch [dict get $pin_middle $name]
                    }
                }
                if {![llength $launch]} continue
                set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
                set offset [expr {[dict get $pin_middle [get_full_name $pin]] - $mean}]
                puts [format "macro %s at %s: %+.1f ps from %d launching registers" \
                    [get_full_name $pin] $scene $offset [llength $launch]]
                set worst_macro [expr {max($worst_macro, abs($offset))}]
            }
        }
    }
}
figure macro_clock_offset_ps $worst_macro $macro_limit

# HOLD AT THE MACRO PINS
# Worst hold slack at FF into the register files, by the clock of the pin
# that captures, so that a two-clock macro shows both of its trees.
if {[dict exists $mode_sdc func]} {
    set_mode func
    set macro_hold [dict create]
    foreach macro $macros {
        set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
        foreach path [find_timing_paths -to $inputs -path_delay min -scenes func_ff \
                -group_path_count 100000 -endpoint_path_count 1] {
            set clock [get_name [get_property $path endpoint_clock]]
            set slack [get_property $path slack]
            if {![dict exists $macro_hold $clock] || $slack < [dict get $macro_hold $clock]} {
                dict set macro_hold $clock $slack
            }
        }
    }
    foreach clock {ck_ctl ck_mesh} {
        if {![dict exists $macro_hold $clock]} {
            puts "FAIL no hold path into a macro pin of $clock at func_ff"
            incr failures
            continue
        }
        set slack [dict get $macro_hold $clock]
        puts [format "FIGURE macro_hold_%s_ff_ps %.1f" $clock $slack]
        if {$slack < 0} {
            puts [format "FAIL macro pins of %s miss hold at FF by %.1f ps" $clock [expr {-$slack}]]
            incr failures
        }
    }
}

if {$failures} {
    puts "FAIL $failures clock figures over their limits"
    exit 1
}
exit 0
