# Pin positions along each edge, from the placed pins of the floorplan
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "thirsk_mcs"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$build/pinorder"}]

read_db $build/floorplan/$design.odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::unit}] }
set die [$block getDieArea]
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]

# Slots count west to east and south to north on each edge, as in the
# slot-only lists that the floorplan writes.
proc write_positions {file title patterns} {
    set rows {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match} { continue }
        set pins [$bterm getBPins]
        if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
            error "pin_orders: $name has [llength $pins] pins, one box expected"
        }
        set shape [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$shape getTechLayer] getName]
        set x0 [um [$shape xMin]]
        set x1 [um [$shape xMax]]
        set y0 [um [$shape yMin]]
        set y1 [um [$shape yMax]]
        if {$x0 <= 0.0} {
            set edge west
        } elseif {$x1 >= $::die_width} {
            set edge east
        } elseif {$y0 <= 0.0} {
            set edge south
        } elseif {$y1 >= $::die_height} {
            set edge north
        } else {
            error "pin_orders: $name is on no edge"
        }
        if {$edge in {north south}} {
            lappend rows [list $edge [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0}] $layer $name]
        } else {
            lappend rows [list $edge [expr {($y0 + $y1) / 2}] [expr {$y1 - $y0}] $layer $name]
        }
    }
    if {![llength $rows]} {
        error "pin_orders: no pin matches $patterns"
    }

    set out [open $file w]
    puts $out "# $title"
    puts $out "# Written by scripts/pin_orders.tcl (make pin-orders) from the placed pins of the floorplan"
    puts $out "# and copied to pinorder/ by make views-release; do not edit."
    puts $out "# Centre and width along the edge in um from the block's origin at its lower left corner:"
    puts $out "# x on the north and south edges, y on the west and east edges."
    puts $out [format "# die %.3f x %.3f um" $::die_width $::die_height]
    puts $out "# edge  slot  layer  centre_um  width_um  pin"
    set slot 0
    set previous ""
    foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
        lassign $row edge centre width layer name
        if {$edge ne $previous} { set slot 0 }
        puts $out [format "%-5s %5d  %-5s  %9.3f  %8.3f  %s" $edge [incr slot] $layer $centre $width $name]
        set previous $edge
    }
    close $out
    puts "pin_orders: [llength $rows] pins written to $file"
}

file mkdir $out_dir
write_positions $out_dir/phy_positions.txt "Thirsk-MCS pins facing the PHY (DFI, south edge)" {dfi_*}
write_positions $out_dir/mesh_positions.txt "Thirsk-MCS pins facing the mesh (host port, north edge)" {host_*}
write_positions $out_dir/ring_positions.txt "Thirsk-MCS ring pins (west and east edges)" {ring_*}
