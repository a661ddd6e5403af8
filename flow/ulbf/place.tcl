# Placement of ulbf at the slow corner: repair and legalization

source $::env(PROJECT_ROOT)/flow/common/settings.tcl

read_corners SS
foreach lib $::env(TOP_MACRO_LIBS) { read_liberty -corner ss $lib }
read_db $::env(TOP_OUT)/global_place.odb
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
set_estimates
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $::env(TOP_OUT)/reports
set block [ord::get_db_block]
set db [ord::get_db]

# Fan-out trees
# Groups of at most size items {x y payload} close together, split in halves across the
# wider spread
proc nearby_groups {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  # halves of whole groups, so that no group is left small
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set cut [expr {(($groups + 1) / 2) * [llength $items] / $groups}]
  return [concat [nearby_groups [lrange $items 0 [expr {$cut - 1}]] $size] \
    [nearby_groups [lrange $items $cut end] $size]]
}

# A buffer of master at the centre of items, driving their pins; returns {x y input}
set tree_serial 0
proc group_buffer {master items prefix} {
  global block tree_serial
  set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / [llength $items]}]
  while {[$block findInst ${prefix}_$tree_serial] ne "NULL"} { incr tree_serial }
  set buffer [odb::dbInst_create $block $master ${prefix}_$tree_serial]
  set output [odb::dbNet_create $block ${prefix}_net_$tree_serial]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  foreach item $items {
    [lindex $item 2] disconnect
    [lindex $item 2] connect $output
  }
  return [list $x $y [$buffer findITerm A]]
}

# Scan enables
# The scan enable is constant in every mode, so no repair after placement sees its
# nets: on the third pass a leaf of 17 flops spread over 40 um routed at 609 ps of
# slew. Its leaves are made here, a buffer at the centre of each group of at most 16
# flops close together, and the repair below builds the tree above them.
set scan_enable [[$block findBTerm scan_en] getNet]
set items {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend items [list {*}[$inst getLocation] [$inst findITerm SE]]
}
set leaves [nearby_groups $items 16]
foreach group $leaves {
  [lindex [group_buffer [$db findMaster BUFx4_ASAP7_75t_R] $group scan_enable_leaf] 2] connect $scan_enable
}
puts "scan enable leaves: [llength $leaves] for [llength $items] flops"

# Electrical repair and legal placement
# scan_en and scan_mode are constant in every mode's constraints, which keeps
# repair_design off their nets: scan_en reached global routing with 12,330 pins on
# one net. They are freed for the repair and held again after it.
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
detailed_placement
check_placement -verbose

# Fan-out chains
# repair_design buffers a net of many loads as a series run of buffers, each taking some
# of the loads and the next buffer: u_estimate_accumulator/stage2_factor[13] reached its
# far loads over six in series (about 230 ps at placement), and on the third pass such a
# chain cost the routed top its last setup miss. At the new die, active_slot reached the
# weight SRAMs' data muxes over seven buffers of about 100 loads each, 670 ps after global
# routing (-82.8 ps) while placement read it within its margin, so chains are found by
# their shape, not their slack. Once those were rebuilt, the extracted top's worst path
# (-77.5 ps) ran through three buffers of 86, 84 and 88 loads under an inverter in the
# weight port mux, a run too short for the first test. Each buffer tree with a run of
# four or more buffers in series, or with a net that drives a buffer beside eight or more
# loads of its own in a tree of 24 loads or more, is taken out, and its loads are hung
# on a balanced tree: leaf buffers of at most eight loads close together, under levels
# of branch buffers of at most eight. The scan enable's tree, built above its own leaves,
# stays. Leaves start at the smallest buffer, BUFx2 (0.073 um2), and the repair that
# follows sizes the new nets: with BUFx4f leaves the rebuild's 8,417 leaves held 982 um2,
# 1.7 points of the top's own area, and took it to 54.0% after global route, the edge of
# its band (tetepare-ulbf floorplan, section Outline).
proc is_buffer {inst} {
  return [regexp {^BUFx[0-9]+f?_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]
}
# The shape of the tree below net: its longest run of buffers, its loads, and whether
# some net in it drives a buffer beside eight or more loads of its own, the mark of a
# series run that taps its loads along the way. A buffer that drives a port ends the tree.
proc tree_shape {net} {
  set depth 0
  set loads 0
  set mixed 0
  set buffers 0
  set own 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[is_buffer $inst] ? [[$inst findITerm Y] getNet] : "NULL"}]
    if {$output ne "NULL" && ![llength [$output getBTerms]]} {
      incr buffers
      lassign [tree_shape $output] below_depth below_loads below_mixed
      set depth [expr {max($depth, 1 + $below_depth)}]
      incr loads $below_loads
      set mixed [expr {$mixed || $below_mixed}]
    } else {
      incr own
    }
  }
  incr loads $own
  if {$buffers && $own >= 8} { set mixed 1 }
  return [list $depth $loads $mixed]
}
# Nets driven by a cell other than a buffer, or by a port's buffer, whose tree holds a run
# of at least length buffers, or a tapped series run in a tree of 24 loads or more
proc chain_roots {length} {
  global block
  set roots {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_buffer $inst] && ![llength [[[$inst findITerm A] getNet] getBTerms]]} continue
    lassign [tree_shape $net] depth loads mixed
    if {$depth >= $length || ($mixed && $loads >= 24)} { lappend roots [$net getName] }
  }
  return $roots
}
# The buffers under net, and the pins that they and net feed; a buffer that drives a port
# stays as a load.
proc tree_under {net buffers_var loads_var} {
  upvar $buffers_var buffers
  upvar $loads_var loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[is_buffer $inst] ? [[$inst findITerm Y] getNet] : "NULL"}]
    if {$output ne "NULL" && ![llength [$output getBTerms]]} {
      lappend buffers $inst
      tree_under $output buffers loads
    } else {
      lappend loads $iterm
    }
  }
}
estimate_parasitics -placement
set rebuilt 0
foreach name [chain_roots 4] {
  set root [$block findNet $name]
  set buffers {}
  set loads {}
  tree_under $root buffers loads
  if {[lsearch -glob [lmap inst $buffers { $inst getName }] scan_enable_leaf_*] >= 0} continue
  set items [lmap iterm $loads { list {*}[lrange [$iterm getAvgXY] 1 2] $iterm }]
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set inputs [lmap group [nearby_groups $items 8] { group_buffer [$db findMaster BUFx2_ASAP7_75t_SL] $group fanout_leaf }]
  set leaf_count [llength $inputs]
  set levels 1
  while {[llength $inputs] > 8} {
    set inputs [lmap group [nearby_groups $inputs 8] { group_buffer [$db findMaster BUFx8_ASAP7_75t_SL] $group fanout_branch }]
    incr levels
  }
  foreach item $inputs { [lindex $item 2] connect $root }
  puts "fan-out tree under $name: [llength $buffers] buffers out, [llength $loads] loads on $leaf_count leaves, $levels levels"
  incr rebuilt
}
puts "fan-out trees rebuilt: $rebuilt"
if {$rebuilt} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
  check_placement -verbose
}

# Setup repair with ideal clocks

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Reports

estimate_parasitics -placement
write_report $reports/place.timing.rpt {
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 1
}
write_report $reports/place.ends.rpt {
  report_checks -path_delay max -group_path_count 300 -format end
}

set block [ord::get_db_block]
set cell_area 0.0
set ram_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "ulbf_tile"} {
    set tile_area [expr {$tile_area + $area}]
  } elseif {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set own_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]] - $tile_area}]
puts [format "top utilization %.1f%%: %.0f um2 of cells and %.0f um2 of SRAMs over %.0f um2" \
  [expr {100 * ($cell_area + $ram_area) / $own_area}] $cell_area $ram_area $own_area]
report_worst_slack -max
report_tns

# Supplies of the buffers added here
global_connect

write_db $::env(TOP_OUT)/place.odb
