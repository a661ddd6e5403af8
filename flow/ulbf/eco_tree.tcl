# Third ECO round of ulbf: fan-out chains rebuilt as trees, and register clock leaves
#
# The repair session of the round eco3 (ECO_STEP=repair); its extraction and its route
# are the sessions of flow/ulbf/eco.tcl, which this round leaves as the first two
# rounds ran it. The repair follows that script's repair session, with two changes made
# in the database before the estimate (a change between the estimate and the repair
# stops the repair with EST-0104):
#
# - Fan-out chains. After the second round the two worst setup endpoints (-6.4 ps at
#   the slow corner) were reached from u_estimate_accumulator/stage2_factor[8] through
#   a series chain of eleven buffers from synthesis, each with ten loads and the next
#   buffer, about 500 ps. repair_timing resizes such buffers but does not rebuild the
#   chain. Each buffer tree that holds a series run of at least ECO_CHAIN_LENGTH
#   buffers on a setup path with less than ECO_SETUP_MARGIN ps of slack is taken out,
#   and its loads are hung on a new tree of at most two levels (eco_rebuild_tree).
# - Register clock leaves. Sign-off bounds clock slew at the typical corner, which the
#   flow does not load; the slow corner read 1.27 to 1.43 times the typical slew on the
#   clock tree's leaves. The second round resized only leaves that hang an SRAM, and six
#   register clock pins stayed over the bound (73.6 ps at the typical corner, 93.6 ps
#   in the flow's slow scenes). Every leaf whose worst register clock pin is
#   over ECO_CLOCK_SLEW ps in the flow's scenes now has its buffer resized up the
#   ladder of flow/ulbf/eco_fixes.tcl, and is split in two where that is not enough
#   (eco_register_leaf_slew).
#
# Settings (environment): ECO_NAME, ECO_INPUT, ECO_SETUP_MARGIN, ECO_HOLD_MARGIN and
# ECO_CLOCK_SLEW as in flow/ulbf/eco.tcl; ECO_CHAIN_LENGTH, the shortest series run of
# buffers that is rebuilt; ECO_TREE_FANOUT, the most loads a new buffer drives;
# ECO_TREE_MAX_LOADS, the most loads of a tree that is rebuilt.

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf/scenes.tcl
source $::env(PROJECT_ROOT)/flow/ulbf/eco_fixes.tcl
set out $::env(TOP_OUT)
set reports $out/reports
file mkdir $reports
set ::clock_tree_built 1
proc eco_required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_tree.tcl: $name is not set" }
  return $::env($name)
}
set eco [eco_required ECO_NAME]
set input [eco_required ECO_INPUT]
set setup_margin [eco_required ECO_SETUP_MARGIN]
set hold_margin [eco_required ECO_HOLD_MARGIN]
set clock_slew [eco_required ECO_CLOCK_SLEW]
set chain_length [eco_required ECO_CHAIN_LENGTH]
set tree_fanout [eco_required ECO_TREE_FANOUT]
set tree_max_loads [eco_required ECO_TREE_MAX_LOADS]
if {$::env(ECO_STEP) ne "repair"} { error "eco_tree.tcl runs only the repair step" }

# A plain buffer of the library (not a clock buffer, a delay cell or an inverter)
proc eco_is_buffer {inst} {
  return [regexp {^BUFx[0-9]+f?_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]
}
proc eco_output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Roots of the buffer trees that carry a series run of at least chain_length buffers on
# a setup path under margin_ps of slack. The root is the net above the run's first
# buffer, climbed through buffers to a net that a cell other than a buffer drives.
proc eco_chain_roots {block margin_ps chain_length} {
  set roots {}
  # every scene: find_timing_paths alone reads only the command scene, the last mode's
  set paths [find_timing_paths -path_delay max -scenes [scene_names] -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $margin_ps]
  foreach path_end $paths {
    set run {}
    set runs {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && [eco_is_buffer $inst]} {
        lappend run $inst
      } else {
        if {[llength $run] >= $chain_length} { lappend runs $run }
        set run {}
      }
    }
    if {[llength $run] >= $chain_length} { lappend runs $run }
    foreach run $runs {
      set net [[[lindex $run 0] findITerm A] getNet]
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {[$net getSigType] ne "SIGNAL"} {
        puts "ECO: chain under [$net getName] is on a [$net getSigType] net and stays"
        continue
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $roots [$net getName]] || $slack < [dict get $roots [$net getName]]} {
        dict set roots [$net getName] [format %.1f $slack]
      }
    }
  }
  return $roots
}

# The buffers of the tree under net and the pins that they and net feed
proc eco_buffer_tree {net buffers_var loads_var} {
  upvar $buffers_var buffers
  upvar $loads_var loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[eco_is_buffer $inst] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend buffers $inst
      set below [eco_output_net $inst]
      if {$below ne "NULL"} {
        if {[llength [$below getBTerms]]} {
          error "buffer [$inst getName] drives a port; its tree is not rebuilt"
        }
        eco_buffer_tree $below buffers loads
      }
    } else {
      lappend loads $iterm
    }
  }
}

# Groups of at most size items {x y payload}, split in halves across the wider spread
proc eco_bisect {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set items [lsort -integer -index $index $items]
  # halves of whole groups, so that no group is left small
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set cut [expr {(($groups + 1) / 2) * [llength $items] / $groups}]
  return [concat [eco_bisect [lrange $items 0 [expr {$cut - 1}]] $size] \
    [eco_bisect [lrange $items $cut end] $size]]
}

set eco_tree_index 0
# A buffer of master at the centre of items, driving their pins; returns {x y output}
proc eco_group_buffer {block master items} {
  global eco_tree_index
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  set x [expr {$x / [llength $items]}]
  set y [expr {$y / [llength $items]}]
  while {[$block findInst eco_tree_$eco_tree_index] ne "NULL" || [$block findNet eco_tree_net_$eco_tree_index] ne "NULL"} {
    incr eco_tree_index
  }
  set buffer [odb::dbInst_create $block $master eco_tree_$eco_tree_index]
  set output [odb::dbNet_create $block eco_tree_net_$eco_tree_index]
  $output setSigType SIGNAL
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $output
  }
  return [list $x $y [$buffer findITerm A]]
}

# The buffer tree under root is removed, and its loads are hung on new buffers of
# leaf_cell, at most fanout each in groups close together; where there are more than
# fanout of those, a second level of branch_cell buffers drives them. A tree of more
# than max_loads loads is left as it is. Returns "root buffers_removed loads
# leaf_buffers branch_buffers".
proc eco_rebuild_tree {block root fanout max_loads leaf_cell branch_cell} {
  set db [ord::get_db]
  set leaf_master [$db findMaster $leaf_cell]
  set branch_master [$db findMaster $branch_cell]
  if {$leaf_master eq "NULL" || $branch_master eq "NULL"} { error "no master $leaf_cell or $branch_cell" }
  set buffers {}
  set loads {}
  eco_buffer_tree $root buffers loads
  if {[llength $loads] > $max_loads} {
    return [list [$root getName] 0 [llength $loads] 0 0]
  }
  set items {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "a load of [$root getName] has no shape" }
    lappend items [list $x $y $iterm]
  }
  # The old buffers and their nets go first; each load is disconnected on the way.
  foreach inst $buffers {
    set net [eco_output_net $inst]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] { $iterm disconnect }
      odb::dbNet_destroy $net
    }
  }
  set inputs {}
  foreach group [eco_bisect $items $fanout] {
    lappend inputs [eco_group_buffer $block $leaf_master $group]
  }
  set leaves [llength $inputs]
  set branches 0
  if {[llength $inputs] > $fanout} {
    set upper {}
    foreach group [eco_bisect $inputs $fanout] {
      lappend upper [eco_group_buffer $block $branch_master $group]
      incr branches
    }
    set inputs $upper
  }
  foreach item $inputs { [lindex $item 2] connect $root }
  return [list [$root getName] [llength $buffers] [llength $items] $leaves $branches]
}

# Clock leaves whose worst register clock pin in the flow's scenes is over limit_ps.
# Sign-off's clock slew check found its misses on register clock pins, not on the
# inputs of the tree's own buffers, and passed the SRAMs' clock pins, whose leaves the
# second round sized to its own bound; a leaf's macro pins are not counted here. The leaf's driver, a buffer of the tree,
# goes up the ladder of flow/ulbf/eco_fixes.tcl until the estimate is under limit_ps;
# where the largest is still over it (the leaf's wire, not its driver, sets the slew),
# the leaf is split: a second buffer of the same cell on the same input net takes the
# half of the sinks on one side of the wider spread, at their centre.
# Returns "net driver old new slew after clone" for each leaf changed.
proc eco_leaf_sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { error "no slew at [get_full_name $pin]" }
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
proc eco_register_leaf_slew {block limit_ps} {
  global eco_clock_buffer_ladder eco_tree_index
  set changes {}
  foreach dbnet [$block getNets] {
    if {[$dbnet getSigType] ne "CLOCK"} continue
    set net [get_nets -quiet [$dbnet getName]]
    if {![llength $net]} continue
    set slew [eco_leaf_sink_slew $net]
    if {$slew <= $limit_ps} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "ECO: clock net [$dbnet getName] at $slew ps has [llength $driver] drivers and stays"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
      puts "ECO: clock net [$dbnet getName] at $slew ps is driven by $master, not a buffer, and stays"
      continue
    }
    set first [lsearch $eco_clock_buffer_ladder $size]
    set new $master
    foreach step [lrange $eco_clock_buffer_ladder [expr {$first + 1}] end] {
      set new ${step}_ASAP7_75t_$flavour
      replace_cell $inst $new
      if {[eco_leaf_sink_slew $net] <= $limit_ps} break
    }
    set clone ""
    if {[eco_leaf_sink_slew $net] > $limit_ps} {
      set dbinst [sta::sta_to_db_inst $inst]
      set items {}
      foreach iterm [$dbnet getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "a sink of [$dbnet getName] has no shape" }
        lappend items [list $x $y $iterm]
      }
      set half [lindex [eco_bisect $items [expr {([llength $items] + 1) / 2}]] end]
      set output [lindex [eco_group_buffer $block [$dbinst getMaster] $half] 2]
      set buffer [$output getInst]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      $output connect [[$dbinst findITerm A] getNet]
      set clone "[$buffer getName] [llength $half]"
    }
    set after [eco_leaf_sink_slew $net]
    puts [format "ECO: clock net %s %s %s -> %s, worst sink slew %.1f -> %.1f ps%s" \
      [$dbnet getName] [get_full_name $inst] $master $new $slew $after \
      [expr {$clone eq "" ? "" : ", split to $clone sinks"}]]
    lappend changes [list [$dbnet getName] [get_full_name $inst] $master $new $slew $after $clone]
  }
  return $changes
}

proc eco_write_report {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# Repair session, as in flow/ulbf/eco.tcl
load_scenes $out/$input
remove_fillers
set block [ord::get_db_block]
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} { dict set before_nets [$net getName] [net_pins $net] }
}

# The round's own changes, timed on the extracted parasitics
foreach name [scene_names] {
  read_spef -corner $name $out/$eco.spef
}
report_paths $reports/$eco.chains
set roots [eco_chain_roots $block $setup_margin $chain_length]
set trees {}
dict for {name slack} $roots {
  set root [$block findNet $name]
  set tree [eco_rebuild_tree $block $root $tree_fanout $tree_max_loads BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL]
  if {[lindex $tree 1] == 0} {
    puts "ECO: tree under $name (worst slack $slack ps) has [lindex $tree 2] loads, over $tree_max_loads, and stays"
    continue
  }
  puts "ECO: tree under $name (worst slack $slack ps): [lrange $tree 1 end] (buffers removed, loads, leaf and branch buffers)"
  lappend trees [list {*}$tree $slack]
}
eco_write_report $reports/$eco.trees.rpt $trees
if {![llength $trees]} { puts "ECO: no fan-out chain on a setup path under $setup_margin ps" }
eco_write_report $reports/$eco.clock_leaves.rpt [eco_register_leaf_slew $block $clock_slew]

set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_iterations 50 -resistance_aware
estimate_parasitics -placement
foreach name [scene_names] {
  read_spef -corner $name $out/$eco.spef
}
report_scenes $reports/$eco.before.rpt
report_paths $reports/$eco.before
write_report $reports/$eco.before.check.rpt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed, and those of every new, resized or moved cell, lose their
# wires and are routed again, clock nets too: a resized or split leaf buffer's pins
# are no longer where its wires end.
set changed {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  lappend changed "$name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} { lappend nets $net }
}
set nets [lsort -unique $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "ECO: [llength $changed] cells new, resized or moved, $removed removed, [llength $nets] nets to route"
eco_write_report $reports/$eco.changes.rpt $changed
global_route -end_incremental -resistance_aware -congestion_report_file $reports/$eco.congestion.rpt
report_scenes $reports/$eco.repair.rpt
check_placement -verbose

write_db $out/${eco}_repair.odb
