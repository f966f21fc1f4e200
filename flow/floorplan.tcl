# Placement is timed at SS alone.
if {![info exists ::env(CORNERS)]} { set ::env(CORNERS) ss }
source [file dirname [info script]]/scenes.tcl

# NETLIST AND CONSTRAINTS
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth/$design.v"}]
read_verilog $netlist
link_design $design
read_modes

# Constant inputs (the write masks, the scan outputs) get a tie cell each.
insert_tiecells TIEHIx1_ASAP7_75t_$primary/H -prefix tie_high_
insert_tiecells TIELOx1_ASAP7_75t_$primary/L -prefix tie_low_

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# UNITS AND MACROS BY NAME
proc in_unit {inst unit} { return [regexp "^${unit}\[./\]" [$inst getName]] }
set host_unit u_host
set ring_unit {u_ring_(east|west)bound}
set write_unit u_write_buffer
set read_unit u_read_buffer
set queue_unit u_scheduler.u_queue

# Synthesis keeps the names of registers only, so the bands share the cell
# area in proportion to the register area of their units.
set cell_area 0.0
set register_area 0.0
set north_registers 0.0
set ring_registers 0.0
set macro_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach unit [list $write_unit $read_unit $queue_unit] {
      if {[in_unit $inst $unit]} {
        regexp {(\d+)} [string range [$inst getName] [string length $unit] end] -> index
        if {$unit eq $queue_unit} { set index 0 }
        dict set macros $unit $index $inst
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![$master isSequential]} { continue }
  set register_area [expr {$register_area + $area}]
  if {[in_unit $inst $host_unit]} {
    set north_registers [expr {$north_registers + $area}]
  } elseif {[in_unit $inst $ring_unit]} {
    set ring_registers [expr {$ring_registers + $area}]
  }
}
set north_area [expr {$cell_area * $north_registers / $register_area}]
set south_area [expr {$cell_area * ($register_area - $north_registers - $ring_registers) / $register_area}]
foreach unit [list $write_unit $read_unit] {
  if {![dict exists $macros $unit] || [dict size [dict get $macros $unit]] != 10} {
    error "expected 10 macros under $unit"
  }
}
if {![dict exists $macros $queue_unit]} { error "no queue payload macro under $queue_unit" }
puts [format "Cell area %.0f um2 (north %.0f, south %.0f), macro area %.0f um2" \
  $cell_area $north_area $south_area $macro_area]

# OUTLINE
# The die is 3:2 with its long edge east-west. The core keeps a margin of four
# rows so that edge pins and the supply straps never meet.
set utilization 0.52
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} { set site $found }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set margin [expr {4 * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(5 * $margin + sqrt(25 * $margin ** 2 - 6 * (4 * $margin ** 2 - $core_target))) / 3}]
set core_rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set die_height [expr {$core_rows * $row_height + 2 * $margin}]
set core_sites [expr {round((1.5 * $die_height - 2 * $margin) / $site_width)}]
set die_width [expr {$core_sites * $site_width + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site [$site getName]
source $platform/openRoad/make_tracks.tcl
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, %d rows" $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_rows]

# CHANNEL WIDTH
# Every signal net of the four macros around a pin channel runs north-south
# through it, on the vertical layers up to M7 at half their tracks.
set macro_master [[dict get $macros $write_unit 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set vertical_tracks 0.0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" \
      && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    set vertical_tracks [expr {$vertical_tracks + 1.0 / [um [$layer getPitch]]}]
  }
}
set channel_nets 0
foreach unit [list $write_unit $read_unit] {
  foreach index {0 5} {
    set nets {}
    foreach iterm [[dict get $macros $unit $index] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      set tied 0
      foreach other [$net getITerms] {
        if {[string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
      if {!$tied && [llength [$net getITerms]] > 1} { lappend nets [$net getName] }
    }
    incr channel_nets [llength [lsort -unique $nets]]
  }
}
set channel [expr {ceil($channel_nets / (0.5 * $vertical_tracks) / $site_width) * $site_width}]
puts [format "Pin channel %.2f um for %d nets at %.1f vertical tracks per um" \
  $channel $channel_nets $vertical_tracks]

# BANDS
# The macro rows sit where the cell area of the host port (north) and of the
# scheduler and DFI stage (south) fill their bands at the same density.
set halo_x [expr {20 * $site_width}]
set halo_y [expr {2 * $row_height}]
set free_height [expr {$core_y1 - $core_y0 - 2 * $macro_height}]
set south_height [expr {$free_height * $south_area / ($south_area + $north_area)}]
set rows_y0 [expr {$core_y0 + round($south_height / $row_height) * $row_height}]
set rows_y1 [expr {$rows_y0 + 2 * $macro_height}]
puts [format "South band %.2f um, north band %.2f um" [expr {$rows_y0 - $core_y0}] [expr {$core_y1 - $rows_y1}]]

# MACRO ROWS
# Pair p holds macros p and p+5 of each buffer, which carry the same bits of
# both DFI halves, so that one corridor serves them at the host and DFI edges.
set pair_width [expr {2 * $macro_width + $channel}]
set gap [expr {($core_x1 - $core_x0 - 5 * $pair_width) / 6}]
set corridors {}
for {set p 0} {$p < 5} {incr p} {
  set x [expr {$core_x0 + $gap + $p * ($pair_width + $gap)}]
  set x [expr {round($x / $site_width) * $site_width}]
  lappend corridors [expr {$x + $macro_width + $channel / 2}]
  foreach {unit y} [list $read_unit $rows_y0 $write_unit [expr {$rows_y0 + $macro_height}]] {
    place_macro -macro_name [[dict get $macros $unit $p] getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [[dict get $macros $unit [expr {$p + 5}]] getName] \
      -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
  }
}

# The payload macro hangs below the read row, under the backs of pairs 2 and 3.
set queue_macro [dict get $macros $queue_unit 0]
set queue_width [um [[$queue_macro getMaster] getWidth]]
set queue_height [um [[$queue_macro getMaster] getHeight]]
set x [expr {round(([lindex $corridors 2] + [lindex $corridors 3]) / 2 / $site_width - $queue_width / 2 / $site_width) * $site_width}]
set y [expr {$rows_y0 - $halo_y - $row_height - $queue_height}]
place_macro -macro_name [$queue_macro getName] -location [list $x $y] -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# TAPS AND KEEP-OUTS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary -endcap_master TAPCELL_ASAP7_75t_$primary \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PIN CHANNELS
# Global placement leaves the channels to the macro pins and to the hold
# buffers that the macro inputs need later; repair and legalization may still
# use them.
foreach centre $corridors {
  set blockage [odb::dbBlockage_create $block [dbu [expr {$centre - $channel / 2 + $halo_x}]] [dbu $rows_y0] \
    [dbu [expr {$centre + $channel / 2 - $halo_x}]] [dbu $rows_y1]]
  $blockage setSoft
}

# RING COLUMNS
# Each ring register sits at its exit edge, so the long leg is on the input side.
proc fence {name x0 x1 pattern} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $::rows_y0] [dbu $x1] [dbu $::rows_y1]
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $region addInst $inst
      incr count
    }
  }
  puts "Fence $name: $count registers"
}
# The columns hold their scan flops at half density.
set ring_flop [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_$primary] getWidth]
set column [expr {ceil(288 * [um $ring_flop] * $row_height / ($rows_y1 - $rows_y0) / 0.5 / $site_width) * $site_width}]
fence ring_westbound $core_x0 [expr {$core_x0 + $column}] "u_ring_westbound?*"
fence ring_eastbound [expr {$core_x1 - $column}] $core_x1 "u_ring_eastbound?*"

# PINS
# Pins alternate between two layers along each edge. North and south pins
# stand over the corridor of their macro pair, and the ring uses the same
# order on both edges so that each bit crosses the die on one track.
proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
proc place_along {edge pins positions} {
  set layers [expr {$edge in {north south} ? {M5 M7} : {M4 M6}}]
  foreach pin $pins position $positions {
    set layer [lindex $layers [expr {[incr ::pin_count] % 2}]]
    set l [$::tech findLayer $layer]
    set pitch [um [$l getPitch]]
    set offset [expr {$pitch / 4}]
    set position [snap $position $offset $pitch]
    switch $edge {
      north { set location [list $position $::die_height] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
  }
}
proc spread {count from to} {
  set step [expr {($to - $from) / double(max($count, 1))}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$from + ($i + 0.5) * $step}]
  }
  return $positions
}
proc ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return [lsort -dictionary $names]
}
proc place_edge {edge groups others} {
  # groups: list of {centre pins}; others fill the spans between groups
  set pitch $::edge_pitch
  set free {}
  set start [expr {$edge in {north south} ? $::core_x0 : $::core_y0}]
  set end [expr {$edge in {north south} ? $::core_x1 : $::core_y1}]
  set cursor $start
  foreach group $groups {
    lassign $group centre pins
    set half [expr {[llength $pins] * $pitch / 2}]
    place_along $edge $pins [spread [llength $pins] [expr {$centre - $half}] [expr {$centre + $half}]]
    lappend free [list $cursor [expr {$centre - $half}]]
    set cursor [expr {$centre + $half}]
  }
  lappend free [list $cursor $end]
  set total 0.0
  foreach span $free { set total [expr {$total + [lindex $span 1] - [lindex $span 0]}] }
  set placed 0
  foreach span $free {
    lassign $span a b
    set count [expr {round(($b - $a) / $total * [llength $others])}]
    set count [expr {$span eq [lindex $free end] ? [llength $others] - $placed : min($count, [llength $others] - $placed)}]
    place_along $edge [lrange $others $placed [expr {$placed + $count - 1}]] [spread $count $a $b]
    incr placed $count
  }
}
set pin_count 0
set edge_pitch [expr {0.9 * ($core_x1 - $core_x0) / max([llength [ports host_*]], [llength [ports dfi_*]])}]

set north {}
set south {}
for {set p 0} {$p < 5} {incr p} {
  set host {}
  set dfi {}
  foreach half {0 320} {
    for {set j 0} {$j < 64} {incr j} {
      set bit [expr {$half + 64 * $p + $j}]
      lappend host "host_wdata_data\[$bit\]" "host_rdata_data\[$bit\]"
    }
  }
  for {set j 0} {$j < 64} {incr j} {
    set bit [expr {64 * $p + $j}]
    foreach sub {a b} {
      lappend dfi "dfi_${sub}_wrdata\[$bit\]" "dfi_${sub}_rddata\[$bit\]"
    }
  }
  lappend north [list [lindex $corridors $p] $host]
  lappend south [list [lindex $corridors $p] $dfi]
}
set host_others {}
foreach name [ports host_*] {
  if {![regexp {^host_(wdata|rdata)_data\[} $name]} { lappend host_others $name }
}
set dfi_others {}
foreach name [ports dfi_*] {
  if {![regexp {^dfi_[ab]_(wrdata|rddata)\[} $name]} { lappend dfi_others $name }
}
place_edge north $north $host_others
place_edge south $south $dfi_others

# Ring bit i takes slots 2i (eastbound) and 2i+1 (westbound) on both edges.
set ring_bits [llength [ports ring_eastbound_in*]]
set ring_slots [spread [expr {2 * $ring_bits}] [expr {$rows_y0 + $halo_y}] [expr {$rows_y1 - $halo_y}]]
for {set i 0} {$i < $ring_bits} {incr i} {
  set east_y [lindex $ring_slots [expr {2 * $i}]]
  set west_y [lindex $ring_slots [expr {2 * $i + 1}]]
  place_along west [list "ring_eastbound_in\[$i\]" "ring_westbound_out\[$i\]"] [list $east_y $west_y]
  place_along east [list "ring_eastbound_out\[$i\]" "ring_westbound_in\[$i\]"] [list $east_y $west_y]
}

# Scan ports follow the chains, which are cut south to north in equal
# lengths: the share of the chains that starts north of the macro rows gets
# its ports there.
set scan_count [llength [ports scan_in*]]
set north_chains [expr {round($scan_count * $north_area / ($north_area + $south_area))}]
set south_chains [expr {$scan_count - $north_chains}]
set clear [expr {2 * $halo_y}]
set low_end [expr {$rows_y0 - $clear}]
set high_start [expr {$rows_y1 + $clear}]
set west_low [concat ck_ctl rst_ctl_n scan_clk scan_mode scan_en]
set west_high [list ck_mesh rst_mesh_n]
set east_low [concat [ports cfg_*] ck_cfg rst_cfg_n]
set east_high {}
for {set i 0} {$i < $scan_count} {incr i} {
  if {$i < $south_chains} {
    lappend west_low "scan_in\[$i\]"
    lappend east_low "scan_out\[$i\]"
  } else {
    lappend west_high "scan_in\[$i\]"
    lappend east_high "scan_out\[$i\]"
  }
}
place_along west $west_low [spread [llength $west_low] $core_y0 $low_end]
place_along west $west_high [spread [llength $west_high] $high_start $core_y1]
place_along east $east_low [spread [llength $east_low] $core_y0 $low_end]
place_along east $east_high [spread [llength $east_high] $high_start $core_y1]

set unplaced 0
foreach bterm [$block getBTerms] {
  set status [$bterm getFirstPinPlacementStatus]
  if {$status ne "FIRM" && $status ne "PLACED" && $status ne "LOCKED" && $status ne "COVER"} {
    puts "Unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} { error "$unplaced pins without a place" }

# PIN ORDER
# The PHY, the mesh and the ring neighbours take their pin order from these
# lists, one pin a line along its edge.
proc write_pin_order {file title patterns} {
  set rows {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} { continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$x <= 0.5} {
      set edge west
    } elseif {$x >= $::die_width - 0.5} {
      set edge east
    } elseif {$y <= 0.5} {
      set edge south
    } else {
      set edge north
    }
    set along [expr {$edge in {north south} ? $x : $y}]
    lappend rows [list $edge $along $name $layer]
  }
  # Positions follow the die, which follows the netlist; the order does not.
  set out [open $file w]
  puts $out "# $title"
  puts $out "# Written by flow/floorplan.tcl from the placed pins, west to east and south to north; do not edit."
  puts $out "# edge  slot  layer  pin"
  set slot 0
  set previous ""
  foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    lassign $row edge along name layer
    if {$edge ne $previous} { set slot 0 }
    puts $out [format "%-5s %5d  %-5s  %s" $edge [incr slot] $layer $name]
    set previous $edge
  }
  close $out
}
file mkdir $build/floorplan/pinorder
write_pin_order $build/floorplan/pinorder/phy.txt "Thirsk-MCS pins facing the PHY (DFI, south edge)" {dfi_*}
write_pin_order $build/floorplan/pinorder/mesh.txt "Thirsk-MCS pins facing the mesh (host port, north edge)" {host_*}
write_pin_order $build/floorplan/pinorder/ring.txt "Thirsk-MCS ring pins (west and east edges)" {ring_*}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.956 -pitch 5.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6-M7 via array stands 34 nm apart where the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# M5 straps cross the macros' M4 supply rails.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo [list $halo_x 0 $halo_x 0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# SAVE
file mkdir $build/floorplan
write_db $build/floorplan/thirsk_mcs.odb
write_def $build/floorplan/thirsk_mcs.def
