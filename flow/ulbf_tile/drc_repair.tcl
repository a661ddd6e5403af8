# ulbf_tile nets routed again where the router's checker finds a marker on the routed tile
#
# The router can end with no violation in its own report while its checker, run afresh on
# the finished tile with every wire in place, still finds a signal wire too close to a
# supply via's pad. The detailed route does not repeat from one machine to another, so the
# markers are found on the routed database at hand, never listed by hand. Every signal net
# of a marker loses its wires and is routed again along its stored guides, with the
# marker's box blocked on its layer. The blocks are then removed, and the router's report
# and a fresh check over every rerouted net must be empty. With no marker the routed
# database passes through unchanged.

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf_tile/scenes.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1
load_scenes $build/route.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

source $::env(PROJECT_ROOT)/flow/ulbf_tile/drc_markers.tcl

proc check_box {file x1 y1 x2 y2} {
  global dbu
  drt::check_drc -box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }] \
    -output_file $file
  return [read_markers $file]
}

# Markers on the routed tile
set die [$block getDieArea]
set markers [check_box $reports/drc_repair.before.rpt 0 0 \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts "DRC repair: [llength $markers] markers on the routed tile"
if {![llength $markers]} {
  write_db $build/drc_repair.odb
  exit
}

# Nets and blocks
set supplies {VDD VSS}
set names {}
set obstructions {}
foreach marker $markers {
  lassign $marker type nets layer_name x1 y1 x2 y2
  set signals {}
  foreach name $nets {
    if {$name ni $supplies} { lappend signals $name }
  }
  if {![llength $signals]} { error "DRC repair: no signal net to route again at $marker" }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "DRC repair: no layer $layer_name" }
  lappend obstructions [odb::dbObstruction_create $block $layer \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  foreach name $signals {
    if {$name ni $names} { lappend names $name }
  }
  puts "DRC repair: $type on $layer_name at $x1 $y1 $x2 $y2, nets $signals"
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "DRC repair: no net $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts "DRC repair: $name routed again"
}

# Route of the nets along their stored guides. Pin access is not searched again, because
# the wires in place leave some pins without a new access point (DRT-1231), so the router
# takes the access points that the route stage stored.
detailed_route -no_pin_access -output_drc $reports/drc_repair.drc.rpt -output_maze $build/drc_repair.maze.log -verbose 1
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

# Checks: the router's report, and a fresh check over each rerouted net's pins and 2 um
# around them
set found [llength [read_markers $reports/drc_repair.drc.rpt]]
if {$found} { error "DRC repair: the router reports $found violations" }
set index 0
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} { error "DRC repair: $name has no wire after its route" }
  # The net's extent: the boxes of the instances and ports that it joins.
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} { error "DRC repair: $name joins no pin" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set found [check_box $reports/drc_repair.check$index.rpt \
    [expr {double([lindex $xs 0]) / $dbu - 2}] [expr {double([lindex $ys 0]) / $dbu - 2}] \
    [expr {double([lindex $xs end]) / $dbu + 2}] [expr {double([lindex $ys end]) / $dbu + 2}]]
  if {[llength $found]} { error "DRC repair: [llength $found] markers around $name after its route" }
  puts "DRC repair: no marker around $name"
  incr index
}

check_antennas -report_file $reports/drc_repair.antenna.rpt
check_placement -verbose
global_connect
write_db $build/drc_repair.odb
