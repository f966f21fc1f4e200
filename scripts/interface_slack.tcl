# Run once per corner with CORNERS=ss or CORNERS=ff, and SPEF naming that
# corner's parasitics of the final layout.
source [file dirname [info script]]/../flow/scenes.tcl

if {[llength $corners] != 1} {
    error "interface_slack: load exactly one corner (CORNERS), not '$corners'"
}
set corner [lindex $corners 0]
if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
    error "interface_slack: SPEF names no file"
}

read_stage final
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# INTERFACES
# Clock and reset pins start no timed data path of their own here, and scan
# ports are timed in both modes.
set interfaces {
    DFI           dfi_*
    host          host_*
    ring          ring_*
    register      cfg_*
    scan          {scan_in* scan_out* scan_en}
}

proc worst {paths} {
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

set out [open $::env(OUT) w]
puts $out "# corner $corner, parasitics [file tail $::env(SPEF)]"
puts $out "# mode interface direction ports setup_ps hold_ps"
foreach mode [dict keys $mode_sdc] {
    set_mode $mode
    set scene ${mode}_$corner
    foreach {name patterns} $interfaces {
        foreach direction {input output} {
            set ports [get_ports -quiet -filter "direction == $direction" $patterns]
            if {![llength $ports]} continue
            set side [expr {$direction eq "input" ? "-from" : "-to"}]
            set values {}
            foreach delay {max min} {
                set paths [find_timing_paths $side $ports -path_delay $delay -scenes $scene \
                    -group_path_count 1 -endpoint_path_count 1]
                set slack [worst $paths]
                lappend values [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
            }
            puts $out "$mode $name $direction [llength $ports] [join $values]"
        }
    }
}
close $out
