# Clock tree of ulbf: the east region's tree, the spine along the port strip, strip taps

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf/scenes.tcl
set out $::env(TOP_OUT)
set reports $out/reports
file mkdir $reports
load_scenes $out/place.odb
set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

set tree_buffer BUFx16f_ASAP7_75t_SL
set spine_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx4_ASAP7_75t_SL
set pin_buffer BUFx8_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_R
set spine_y 2.16
set segment_max 100.0

# Tiles by index, and the strip's east edge
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ulbf_tile"} { lappend tiles [$inst getName] }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} { error "found [llength $tiles] tiles: $tiles" }
set strip_east [um [[[$block findInst [lindex $tiles end]] getBBox] xMax]]

# SRAM clock pins off the tree
# The tree builder puts SRAMs on a macro tree of their own, which clocks them far
# ahead of the registers around them. Their clock pins are taken off here, and each
# gets a buffer beside the nearest register leaf once the tree is built.
set ram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x128 fakeregfile_128x64}} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $ram_pins]"

# Strip sinks off the tree: tile pins, the tiles' clock gate and the registers west of
# the east region
set port_net [$block findNet clk]
set gate_net [$block findNet tiles_clk]
if {$gate_net eq "NULL"} { error "net tiles_clk not found" }
set gate {}
foreach iterm [$gate_net getITerms] {
  if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
}
if {$gate eq {}} { error "tiles_clk has no driver" }
set strip_sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "[$inst getName]: clock pin without a shape" }
  if {[um $x] >= $strip_east} continue
  lappend strip_sinks [list $iterm [um $x] [um $y]]
}
foreach entry $strip_sinks { [lindex $entry 0] disconnect }
set gated_pins {}
foreach iterm [$gate_net getITerms] {
  if {![$iterm isOutputSignal]} { lappend gated_pins $iterm }
}
foreach iterm $gated_pins { $iterm disconnect }
puts "strip sinks taken off the tree: [llength $strip_sinks], gated tile pins: [llength $gated_pins]"

# East tree
# Clusters are held to 12 sinks within 40 um: the builder's own choice left a routed
# leaf of 18 accumulator flops at 74.9 ps of clock slew at TT (second pass).
repair_clock_inverters
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Tree buffers beside their loads
# The builder moves a buffer that falls on an SRAM out of it, and on the first run at the
# new outline a level-6 buffer stood 90 um from its 14 leaves below the weight SRAMs: its
# leaves then arrived 120 ps late at FF, and hold repair followed. A buffer more than
# 20 um from the centre of its loads goes back to that centre, leaves first.
proc centre_buffers {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) <= [dbu 20]} continue
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}
puts "tree buffers moved beside their loads: [centre_buffers], then [centre_buffers]"

# The builder reaches its roots (the register tree's and the one that clocks the
# formation's gate early) over a wire of repair buffers from the port. They go, and the
# spine's east arm feeds the roots instead.
set net $port_net
set trunk {}
while {1} {
  # The builder's latency balancing can put delay buffers ahead of one root. The spine
  # balances the roots itself, so they go with the repair buffers.
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set delays [lmap iterm $loads { if {![string match delaybuf_* [[$iterm getInst] getName]]} continue; set iterm }]
    if {![llength $delays]} break
    foreach iterm $delays {
      set inst [$iterm getInst]
      lappend trunk $inst
      set below [[$inst findITerm Y] getNet]
      foreach load [$below getITerms] {
        if {[$load isInputSignal]} { $load disconnect; $load connect $net }
      }
      $iterm disconnect
      odb::dbNet_destroy $below
      puts "delay buffer [$inst getName] ahead of the roots removed"
    }
  }
  set roots [lmap iterm $loads { if {![string match clkbuf_* [[$iterm getInst] getName]]} continue; set iterm }]
  if {[llength $roots] && [llength $roots] == [llength $loads]} break
  if {[llength $loads] != 1} { error "net [$net getName] has [llength $loads] loads on the way to the east roots" }
  set inst [[lindex $loads 0] getInst]
  lappend trunk $inst
  set net [[$inst findITerm Y] getNet]
}
foreach iterm $roots { $iterm disconnect }
foreach inst $trunk {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $port_net} { odb::dbNet_destroy $output }
}
set east_x 0
set east_y 0
foreach iterm $roots {
  lassign [[$iterm getInst] getLocation] x y
  set east_x [expr {$east_x + [um $x] / [llength $roots]}]
  set east_y [expr {$east_y + [um $y] / [llength $roots]}]
}
puts [format "east roots %s at %.1f %.1f, %d repair buffers removed" \
  [join [lmap iterm $roots { [$iterm getInst] getName }] " "] $east_x $east_y [llength $trunk]]

# Spine buffers
set serial 0
proc add_buffer {master x y input_net prefix} {
  global block db serial
  set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_[incr serial]]
  if {$inst eq "NULL"} { error "cannot create ${prefix}_$serial" }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${prefix}_net_$serial]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# A run of spine buffers from x0 to x1 along the port strip, about segment_max apart,
# the last one at x1; returns the last buffer's output net. With feed set, each
# buffer's output may also feed a strip tap.
set feeds {}
proc run {from x0 x1 prefix {feed 0}} {
  global spine_buffer spine_y segment_max feeds
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $segment_max)))}]
  set net $from
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set net [add_buffer $spine_buffer $x $spine_y $net $prefix]
    if {$feed} { lappend feeds [list $x $net 0] }
  }
  return $net
}

# Root of the spine beside the port
set port_x [um [[[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox] xMin]]
set spine_root [add_buffer $spine_buffer $port_x $spine_y $port_net spine]
lappend feeds [list $port_x $spine_root 0]

# East arm along the port strip, then north to the east root
set net [run $spine_root $port_x $east_x east 1]
set count [expr {int(ceil(($east_y - $spine_y) / $segment_max))}]
for {set i 1} {$i <= $count} {incr i} {
  set net [add_buffer $spine_buffer $east_x [expr {$spine_y + ($east_y - $spine_y) * $i / double($count)}] $net east]
}
foreach iterm $roots { $iterm connect $net }

# H-tree of the tile pins
# Leaves pair up at half a tile pitch from their pins, pairs at one pitch and the
# halves at two, so every pin is reached over the same buffers and the same length of
# wire. Each pin has a buffer of its own beside it: driven from the pair's node over
# 47 um, a pin read 95 to 105 ps of slew at SS. Tiles 0 to 3 form the west half, whose
# node is the tiles' clock gate; its counterpart in the east half is a buffer of about
# the gate's delay. The gate is sized up from the netlist's ICGx1 to drive the node's
# two branches itself.
set gate_cell ICGx5_ASAP7_75t_SL
set pin_x {}
foreach name $tiles {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  lappend pin_x [um $x]
}
set root_x [expr {([lindex $pin_x 3] + [lindex $pin_x 4]) / 2}]
set root_net [run $spine_root $port_x $root_x trunk 1]

set gate_match BUFx8_ASAP7_75t_SL
foreach half {0 1} {
  set half_x [expr {([lindex $pin_x [expr {4 * $half + 1}]] + [lindex $pin_x [expr {4 * $half + 2}]]) / 2}]
  set net [run $root_net $root_x $half_x half$half]
  lappend feeds [list $half_x $net 0]
  if {$half == 0} {
    # The gate stays where the placement fixed it, beside this node.
    $gate swapMaster [$db findMaster $gate_cell]
    [$gate findITerm CLK] connect $net
    set node_net $gate_net
  } else {
    set node_net [add_buffer $gate_match $half_x $spine_y $net match]
    set match_net $node_net
  }
  foreach pair {0 1} {
    set first [expr {4 * $half + 2 * $pair}]
    set pair_x [expr {([lindex $pin_x $first] + [lindex $pin_x [expr {$first + 1}]]) / 2}]
    set pair_net [run $node_net $half_x $pair_x pair]
    foreach tile [list $first [expr {$first + 1}]] {
      set pin_net [add_buffer $pin_buffer [lindex $pin_x $tile] $spine_y $pair_net pin]
      [[$block findInst [lindex $tiles $tile]] findITerm clk] connect $pin_net
    }
    if {$half == 1} { lappend feeds [list $pair_x $pair_net 1] }
  }
}

# Strip registers
# Registers within 30 um of each other form a group with a tap buffer under it, fed from
# an ungated spine net: the pin net of tiles 4 to 7 within 60 um if there is one, as it is
# the latest, else the nearest. The taps are delayed to the east mean below.
proc nearest_feed {x} {
  global feeds
  set best {}
  foreach feed $feeds {
    lassign $feed feed_x net late
    set distance [expr {abs($feed_x - $x)}]
    set score [expr {$late && $distance < 60 ? $distance - 1e6 : $distance}]
    if {$best eq {} || $score < [lindex $best 0]} { set best [list $score $net] }
  }
  return [lindex $best 1]
}
set registers {}
foreach entry [lsort -real -index 1 $strip_sinks] {
  set inst [[lindex $entry 0] getInst]
  if {[[$inst getMaster] isBlock] || $inst eq $gate} continue
  lappend registers $entry
}
set groups {}
set current {}
foreach entry $registers {
  if {[llength $current] && [lindex $entry 1] - [lindex $current 0 1] > 30} {
    lappend groups $current
    set current {}
  }
  lappend current $entry
}
if {[llength $current]} { lappend groups $current }
set taps {}
foreach group $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
  set tap_net [add_buffer $tap_buffer $x $spine_y [nearest_feed $x] tap]
  foreach entry $group { [lindex $entry 0] connect $tap_net }
  lappend taps $tap_net
  puts [format "tap %s at %.1f um: %s" [$tap_net getName] $x \
    [join [lmap entry $group { [[lindex $entry 0] getInst] getName }] " "]]
}

# Scan chains by clock leaf
# A scan hop has almost no data delay, so every hop between two leaves of the east tree
# needs its leaves' skew and derate in hold buffers: after the first tree at the new
# outline, 5,764 of the 9,690 hold buffers stood on scan inputs. The top's chains, stitched
# by place, are put in order of leaf here: the flops of each leaf stay together, in
# their old order, and leaves follow the order in which the old chain first met them.
proc buffered {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} continue
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
    }
  }
  return $nets
}
proc chain_flops {head} {
  set flops {}
  set net $head
  while {1} {
    set next {}
    foreach one [buffered $net] {
      foreach iterm [$one getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ni $flops} { lappend next [$iterm getInst] }
      }
    }
    if {[llength $next] != 1} break
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  return $flops
}
set hops_between 0
set hops_after 0
for {set chain 32} {$chain < 36} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops [chain_flops $head]
  set gate [$block findInst scan_out_gate$chain]
  if {[llength $flops] < 2 || $gate eq "NULL"} { error "chain $chain: [llength $flops] flops found from its port" }
  set order {}
  set previous {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} { incr hops_between }
    set previous $leaf
    dict lappend order $leaf $flop
  }
  set flops [concat {*}[dict values $order]]
  incr hops_after [expr {[dict size $order] - 1}]
  set net $head
  foreach flop $flops {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $net
}
# Repair buffers that fed only scan inputs now drive nothing.
set swept 1
set removed 0
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] || [$output getSigType] eq "CLOCK"} continue
    if {[llength [$output getITerms]] > 1 || [llength [[[$inst findITerm A] getNet] getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set swept 1
  }
}
puts "scan hops between clock leaves: $hops_between before, $hops_after after; $removed buffers left without loads removed"

# SRAM clock pins
# Each SRAM clock pin gets a tree buffer of its own beside the pin, fed from the input
# net of the nearest register leaf grown from its old net, so that it is clocked with the
# registers around it without loading their leaf.
proc root_of {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return [$net getName] }
    set net [$input getNet]
  }
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
  set sink_count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isCore] && [[[$iterm getInst] getMaster] isSequential]} { incr sink_count }
  }
  if {$sink_count > 0} { lappend leaves [list $net [$driver getInst]] }
}
set ram_serial 0
foreach entry $ram_pins {
  lassign $entry iterm old_name
  set old_root [root_of [$block findNet $old_name]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net driver
    if {[string match tap_net* [$net getName]]} continue
    if {[root_of $net] ne $old_root} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq {}} { error "no leaf of $old_root for [[$iterm getInst] getName]" }
  set feed [[$best findITerm A] getNet]
  set inst [odb::dbInst_create $block [$best getMaster] ram_clock_[incr ram_serial]]
  $inst setLocation $pin_x $pin_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed
  set net [odb::dbNet_create $block ram_clock_net_$ram_serial]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $iterm connect $net
  puts [format "%s/%s on %s beside %s, %.1f um from it" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$inst getName] [$best getName] [um $best_distance]]
}
detailed_placement
global_connect

# Timing of the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# The gate's counterpart
# The east half's node takes the buffer whose delay, with the node buffer's load, is
# closest to the gate's, so that both halves reach their tile pins together.
proc half_arrivals {} {
  global tiles
  set sums {0 0}
  for {set tile 0} {$tile < 8} {incr tile} {
    lset sums [expr {$tile / 4}] [expr {[lindex $sums [expr {$tile / 4}]] + [slow_arrival [lindex $tiles $tile]/clk]}]
  }
  return [lmap sum $sums { expr {$sum / 4} }]
}
set match [[$match_net getFirstOutput] getInst]
set best {}
set candidates [concat {*}[lmap size {BUFx4 BUFx5 BUFx6f BUFx8} {
  lmap flavour {SL L R} { string cat $size _ASAP7_75t_ $flavour }
}]]
foreach candidate $candidates {
  replace_cell [sta::find_instance [$match getName]] $candidate
  lassign [half_arrivals] west east
  puts [format "gate counterpart %s: tiles 0 to 3 at %.1f ps, 4 to 7 at %.1f ps" $candidate [expr {$west * 1e12}] [expr {$east * 1e12}]]
  if {$best eq {} || abs($west - $east) < [lindex $best 0]} { set best [list [expr {abs($west - $east)}] $candidate] }
}
replace_cell [sta::find_instance [$match getName]] [lindex $best 1]
puts "gate counterpart: [lindex $best 1]"

# Strip taps delayed to the east mean
# Each round adds to every tap the delay buffers nearest its offset, or takes them out
# where the tap is late, so every tap ends within half a buffer of the mean. A buffer's
# step is taken as 30 ps at first and then from what the last round's buffers changed,
# tap by tap.
proc east_mean {} {
  lassign [::clock_arrival::measure clk] name pins means
  dict for {corner time} $means {
    if {[string tolower $corner] eq "func_ss"} { return $time }
  }
  error "no slow mean arrival: $means"
}
# Delay buffers ahead of a tap's buffer: count of them are added, or taken out where
# count is negative.
proc pad {tap_net count} {
  global delay_buffer
  set driver [[$tap_net getFirstOutput] getInst]
  set input [$driver findITerm A]
  set net [$input getNet]
  lassign [$driver getLocation] x y
  $input disconnect
  for {set i 0} {$i < $count} {incr i} {
    set net [add_buffer $delay_buffer [um $x] [um $y] $net pad]
  }
  for {set i 0} {$i < -$count} {incr i} {
    set last [[$net getFirstOutput] getInst]
    if {![string match pad_* [$last getName]]} break
    set above [[$last findITerm A] getNet]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $net
    set net $above
  }
  $input connect $net
}
set default_step 30e-12
set steps {}
set last {}
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set mean [east_mean]
  set changed 0
  foreach tap_net $taps {
    set name [$tap_net getName]
    set sinks [lmap iterm [$tap_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set times [lmap iterm $sinks { slow_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {[dict exists $last $name]} {
      lassign [dict get $last $name] before added
      if {$added != 0 && ($arrival - $before) / $added > 0} { dict set steps $name [expr {($arrival - $before) / $added}] }
    }
    set offset [expr {$mean - $arrival}]
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $default_step}]
    set count [expr {int(round($offset / $step))}]
    dict set last $name [list $arrival $count]
    puts [format "round %d %-12s arrival %6.1f mean %6.1f ps, %d buffers" $round $name \
      [expr {$arrival * 1e12}] [expr {$mean * 1e12}] $count]
    if {$count != 0} {
      pad $tap_net $count
      set changed 1
    }
  }
  if {!$changed} break
  detailed_placement
  global_connect
}
if {$changed} { puts "strip taps still off the mean after six rounds" }

# Clock leaves over the slow corner's clock slew
# Sign-off bounds clock slew at the typical corner, which the flow does not load; the
# slow corner reads 1.27 to 1.43 times the typical slew on the leaves, so a leaf whose
# worst register or SRAM clock pin is over leaf_slew at SS gets the next larger buffer,
# and is split in two where the largest is not enough.
set leaf_slew 72.0
set ladder {BUFx12 BUFx12f BUFx16f BUFx24}
proc sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { error "no slew at [get_full_name $pin]" }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}
estimate_parasitics -placement
set changes {}
set split_serial 0
foreach dbnet [$block getNets] {
  if {[$dbnet getSigType] ne "CLOCK"} continue
  set net [get_nets -quiet [$dbnet getName]]
  if {![llength $net]} continue
  set driver [$dbnet getFirstOutput]
  if {$driver eq "NULL"} continue
  set slew [sink_slew $net]
  if {$slew <= $leaf_slew} continue
  set master [[$driver getInst] getMaster]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} [$master getName] -> size flavour]} {
    puts "clock net [$dbnet getName] at $slew ps is driven by [$master getName], not a buffer"
    continue
  }
  set inst [sta::find_instance [[$driver getInst] getName]]
  set new [$master getName]
  foreach step [lrange $ladder [expr {[lsearch $ladder $size] + 1}] end] {
    set new ${step}_ASAP7_75t_$flavour
    replace_cell $inst $new
    estimate_parasitics -placement
    if {[sink_slew $net] <= $leaf_slew} break
  }
  set split ""
  if {[sink_slew $net] > $leaf_slew} {
    # Half the sinks, on one side of the wider spread, move to a copy of the buffer.
    set items {}
    foreach iterm [$dbnet getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend items [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set half [lrange $items [expr {[llength $items] / 2}] end]
    set copy [odb::dbInst_create $block [$db findMaster $new] leaf_split_[incr split_serial]]
    set x [expr {[tcl::mathop::+ {*}[lmap item $half { lindex $item 0 }]] / [llength $half]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $half { lindex $item 1 }]] / [llength $half]}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    set copy_net [odb::dbNet_create $block leaf_split_net_$split_serial]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach item $half {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $copy_net
    }
    set split ", [llength $half] sinks to [$copy getName]"
    estimate_parasitics -placement
  }
  set after [sink_slew $net]
  lappend changes [format "%s %s -> %s, worst sink slew %.1f -> %.1f ps%s" [$dbnet getName] \
    [$master getName] $new $slew $after $split]
}
puts "clock leaves over $leaf_slew ps at SS: [llength $changes]"
foreach line $changes { puts "  $line" }
detailed_placement
global_connect

estimate_parasitics -placement
report_clock_arrivals $reports/tree.clock.rpt
report_clock_skew
write_db $out/tree.odb
