# Delay of the pick loop on a placed or routed stage, in functional mode at
# SS: the worst path from a queue or picker register back to one of them,
# from the launching register's clock pin to the data pin, so that the clock
# tree counts on neither side. SPEF names a parasitics file to use instead of
# the stage's own (the sign-off's extraction, for one).
source [file dirname [info script]]/../flow/scenes.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set budget 1000.0
set level_budget 22

read_stage $stage
read_modes
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_modes
}
if {[info exists ::env(SPEF)]} {
    if {![file readable $::env(SPEF)]} {
        puts "FAIL cannot read $::env(SPEF)"
        exit 1
    }
    read_spef $::env(SPEF)
} else {
    load_parasitics $stage
}
set_mode func

# LOOP REGISTERS
set loop_registers [get_cells -quiet {*u_scheduler?u_queue?*DFF* *u_scheduler?u_picker?*DFF*}]
if {[llength $loop_registers] == 0} {
    puts "FAIL no queue or picker register in stage $stage"
    exit 1
}
# The worst slack need not be the longest loop, since the capture clock
# differs from path to path, so the longest of the 2,000 worst paths counts.
set paths [find_timing_paths -path_delay max -from $loop_registers -to $loop_registers \
    -path_group ck_ctl -scenes func_ss -group_path_count 2000 -endpoint_path_count 4]
if {[llength $paths] == 0} {
    puts "FAIL no pick loop path found"
    exit 1
}

# LOOP DELAY
# From the launching register's clock pin, so clock-to-output counts as at
# placement and the tree does not.
set_scene func_ss
set loop_ps -1.0
foreach candidate $paths {
    set points [get_property $candidate points]
    set register [[get_property $candidate startpoint] instance]
    set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
    set launch 0.0
    if {$stage ne "place"} { set launch [expr {[sta::Pin_arrival $clock_pin rise max] * 1e12}] }
    set delay [expr {[get_property [lindex $points end] arrival] - $launch}]
    if {$delay > $loop_ps} {
        set loop_ps $delay
        set path $candidate
        set launch_register $register
        set stages [expr {([llength $points] - 1) / 2}]
    }
}
set startpoint [get_full_name [get_property $path startpoint]]
set endpoint [get_full_name [get_property $path endpoint]]

# The clock pin's arrival of the chosen path, read from its own report, since
# the pin's arrival over all paths can differ by a few ps.
set report [file join $::build checks pick_loop.rpt]
file mkdir [file dirname $report]
report_checks -path_delay max -through [get_pins $startpoint] -to [get_pins $endpoint] \
    -path_group ck_ctl -scenes func_ss -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $report
set clock_time ""
set data_time ""
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {$clock_time eq "" && [string first " [get_full_name $launch_register]/CLK (" $line] >= 0} {
        regexp {([-0-9.]+) [\^v] } $line -> clock_time
    }
    if {$data_time eq "" && [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> data_time]} {}
}
close $channel
if {$clock_time eq "" || $data_time eq ""} {
    puts "FAIL cannot read the launch clock or the data arrival from $report"
    exit 1
}
set loop_ps [expr {$data_time - $clock_time}]
puts "FIGURE pick_loop_paths [llength $paths]"
puts [format "FIGURE pick_loop_ps %.1f" $loop_ps]
puts [format "FIGURE pick_loop_stages %d" $stages]
puts [format "FIGURE pick_loop_slack_ps %.1f" [get_property $path slack]]
set failed 0
if {$loop_ps > $budget} {
    puts [format "FAIL pick loop %.1f ps over its %.0f ps budget" $loop_ps $budget]
    set failed 1
}
if {$stages > $level_budget} {
    puts "FAIL pick loop $stages stages over its $level_budget levels"
    set failed 1
}
exit $failed
