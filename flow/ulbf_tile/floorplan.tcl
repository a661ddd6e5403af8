# ulbf_tile floorplan: outline, rows, tracks and pins

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
set build $::env(TILE_BUILD)
load_stage $build/synth.odb $project_root/flow/constraints/ulbf_tile_func.sdc {SS FF}

# Outline
# The routed tile held 6,462 um2 of cells, which need 11,141 um2 at 58%. The
# outline is 1640 sites by 468 rows (11,190 um2), and its height gives the die its
# 8:1 shape within the die's area goal.
# The core keeps 1.08 um clear at every edge for the pins and the ends of the straps.
set tile_width 88.56
set tile_height 126.36
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $margin $margin [expr {$tile_width - $margin}] [expr {$tile_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Pins along the west and east edges
# Every eastward input and westward output on the west edge has its partner on the
# east edge at the same height, so the top joins neighbours with straight wires across
# the channel. Bits alternate between M4 and M6, each layer two tracks apart at least.
set block [ord::get_db_block]
set layer_pitch {M4 0.048 M6 0.064}
set layer_offset {M4 0.012 M6 0.016}
set pin_length 0.2

proc on_track {layer y} {
  global layer_pitch layer_offset
  set pitch [dict get $layer_pitch $layer]
  set offset [dict get $layer_offset $layer]
  return [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
}

proc bus_bits {name} {
  set bits [lmap term [get_ports -quiet $name\[*\]] { get_full_name $term }]
  return [lsort -dictionary $bits]
}

proc place_pair {west east bottom top} {
  global tile_width pin_length
  set west_bits [bus_bits $west]
  set east_bits [bus_bits $east]
  if {[llength $west_bits] != [llength $east_bits] || [llength $west_bits] == 0} {
    error "$west and $east differ in width or are missing"
  }
  set step [expr {($top - $bottom) / [llength $west_bits]}]
  for {set index 0} {$index < [llength $west_bits]} {incr index} {
    set west_bit [lindex $west_bits $index]
    set east_bit [lindex $east_bits $index]
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [on_track $layer [expr {$bottom + ($index + 0.5) * $step}]]
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $west_bit -layer $layer -pin_size [list $pin_length $width] \
      -location [list [expr {$pin_length / 2}] $y]
    place_pin -pin_name $east_bit -layer $layer -pin_size [list $pin_length $width] \
      -location [list [expr {$tile_width - $pin_length / 2}] $y]
  }
}

# Status events leave the input FIFO near the south edge, the chain runs through the
# middle beside the adders, and the bus with its weight writes takes the north half.
place_pair status_in status_out [expr {0.06 * $tile_height}] [expr {0.2 * $tile_height}]
place_pair chain_in chain_out [expr {0.22 * $tile_height}] [expr {0.52 * $tile_height}]
place_pair bus_out bus_in [expr {0.54 * $tile_height}] [expr {0.96 * $tile_height}]

# Pins along the south edge
# The antenna stream enters over the west two thirds, and the clock, reset, head mode
# and scan pins sit east of it, the clock in the middle of its group.
proc place_south {names left right} {
  global pin_length
  set step [expr {($right - $left) / [llength $names]}]
  for {set index 0} {$index < [llength $names]} {incr index} {
    set name [lindex $names $index]
    set x [expr {0.012 + round(($left + ($index + 0.5) * $step - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $pin_length] \
      -location [list $x [expr {$pin_length / 2}]]
  }
}

set antenna_pins [concat [bus_bits ant_tdata] ant_tvalid ant_tlast [bus_bits ant_tuser] ant_tready]
place_south $antenna_pins [expr {0.04 * $tile_width}] [expr {0.66 * $tile_width}]
set control_pins [concat [bus_bits scan_in] scan_en rst_n clk head_mode scan_mode [bus_bits scan_out]]
place_south $control_pins [expr {0.7 * $tile_width}] [expr {0.96 * $tile_width}]

# Every port must have a place
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place"
  }
}

write_db $build/floorplan.odb
