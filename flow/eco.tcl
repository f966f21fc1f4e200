source [file dirname [info script]]/scenes.tcl

read_stage route
read_modes
bar_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_modes
read_spef $build/route/${design}_ss.spef
report_scenes "routed"

proc failing {} {
    set count 0
    foreach scene [get_scenes] {
        if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
            incr count
        }
    }
    return $count
}

proc masters {} {
    set result [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [[$inst getMaster] getName]
    }
    return $result
}

# The hold margin can be raised from make to exercise the stage.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]

if {[failing] == 0 && $hold_margin == 0 && $setup_margin == 0} {
    puts "ECO: timing is met on the routed database, which passes unchanged"
} else {
    # REPAIR ON EXTRACTED WIRES
    # Fill comes out so that buffers find room, and goes back after routing.
    remove_fillers
    set before [masters]
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_cell_moves
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    detailed_placement
    set after [masters]

    # NETS TO ROUTE AGAIN
    # Every net on a new or resized cell loses its wires; the rest keep them.
    set touched [dict create]
    dict for {name master} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $master} continue
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "ECO: [dict size $touched] nets to route again, [expr {[dict size $after] - [dict size $before]}] cells added"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # ROUTE
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.15
    global_route -guide_file $build/route/$design.eco.guide
    detailed_route -output_drc $build/route/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
    filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
    global_connect
    check_placement
}

# SAVE
write_db $build/route/$design.eco.odb
write_def $build/route/$design.eco.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/${design}.eco.spef
read_spef $build/route/${design}.eco.spef
report_scenes "after ECO"
