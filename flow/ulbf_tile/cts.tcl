# ulbf_tile clock tree, timing repair and detailed placement

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf_tile/scenes.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports
load_scenes $build/place.odb

# Clock tree
# Every level is a BUFx12, and the wires are estimated on M5 (settings), which is where
# the tree is routed. The buffers are SLVT because a port path pays the 5% derates on
# the whole insertion delay, early at the capture and late at the mean arrival that
# its budget counts from, with no common path to credit.
set clock_buffer BUFx12_ASAP7_75t_SL
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# Clock root at the pin
# The tree leaves about 100 um of wire on the clock pin's own net, which the top's
# timing sees only as a lumped load on its tap, and which the tile's views time from an
# ideal pin. A buffer at the pin makes that net a few microns of wire and one load.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 0.4}]
insert_buffer -buffer_cell $clock_buffer -net [get_nets [[$clock_port getNet] getName]] \
  -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root
detailed_placement

# Propagated clocks
# The constraints are read again once the tree and its wires are estimated, so that
# every port budget counts from the register nearest the mean clock arrival, the one
# that sign-off takes.
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes
estimate_parasitics -placement
report_clock_skew
report_scenes $reports/cts.before_repair.rpt

# Useful skew at the chain adders
# head_mode reaches the adder registers 500 ps after the mean arrival and then passes
# the zeroing of the west operand and the whole 25-bit carry, which left 6 ps short
# with ideal clocks and some 35 ps short with the derated tree. One small buffer on each
# leaf net ahead of their clock pins delays them by 25 to 45 ps at SS, which costs only
# the short path to saturation. Note that the latest then arrive up to 47 ps after the
# mean, more than the 30 ps that the port budgets allow for skew.
set adder_leaves {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match {u_sum/add_[iq]*} [get_full_name $pin]]} {
    dict lappend adder_leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set index 0
dict for {net pins} $adder_leaves {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
    -buffer_name adder_skew_$index -net_name adder_skew_clk
  incr index
}
puts "adder skew buffers: $index"
detailed_placement

# Scan chains by clock leaf
# Chain neighbours on different leaves of the tree missed shift-mode hold by about
# 10 ps at FF (the derates below their common buffer against 34 ps of clock-to-output),
# so hold repair put a buffer on nearly every link, 3,953 in all. Each chain keeps its
# flops and its snake through its band, but visits them one leaf at a time.
proc buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_successor {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[buffer_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return ""
}

proc leaf_centre {flops} {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

set shared_before 0
set shared_after 0
for {set chain 0} {$chain < 4} {incr chain} {
  set order {}
  set flop [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$flop ne "" && $flop ni $order} {
    lappend order $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }
  set first_net [[[lindex $order 0] findITerm SI] getNet]

  # Leaves in the order of the snake: north through the west half of the band by their
  # centres, then south through the east half
  set leaves [dict create]
  foreach flop $order {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set middle [lindex [leaf_centre $order] 0]
  set west {}
  set east {}
  dict for {leaf flops} $leaves {
    lassign [leaf_centre $flops] x y
    if {$x < $middle} { lappend west [list $y $leaf] } else { lappend east [list $y $leaf] }
  }
  set new_order {}
  foreach entry [concat [lsort -real -index 0 $west] [lsort -real -decreasing -index 0 $east]] {
    lappend new_order {*}[dict get $leaves [lindex $entry 1]]
  }

  # Relink
  set previous_leaf ""
  foreach flop $order {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf eq $previous_leaf} { incr shared_before }
    set previous_leaf $leaf
  }
  set previous $first_net
  set previous_leaf ""
  foreach flop $new_order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf eq $previous_leaf} { incr shared_after }
    set previous_leaf $leaf
  }

  # The port's buffers follow the new last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set head ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![buffer_cell [$driver getInst]]} break
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    set head [[$driver getInst] findITerm A]
    set net [$head getNet]
  }
  if {$head eq ""} {
    $port disconnect
    $port connect $previous
  } else {
    $head disconnect
    $head connect $previous
  }
  puts "scan chain $chain: [llength $new_order] flops on [dict size $leaves] leaves"
}
puts "scan links within a leaf: $shared_before before, $shared_after after"

# Buffers left with no load
# They go through the resizer, which keeps the netlist's hierarchy whole. Destroying
# them in odb left module pins behind, on which repair_design crashed. The tree's
# dummy loads, which drive nothing on purpose, stay.
proc dead_buffers {block} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![buffer_cell $inst]} continue
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    lappend dead [$inst getName]
  }
  return $dead
}

set removed 0
for {set round 0} {$round < 5} {incr round} {
  set dead [dead_buffers $block]
  if {![llength $dead]} break
  remove_buffers {*}$dead
  incr removed [llength $dead]
}
if {[llength [dead_buffers $block]]} {
  error "buffers without a load are left: [dead_buffers $block]"
}
puts "scan buffers removed: $removed"

estimate_parasitics -placement
report_scenes $reports/cts.skewed.rpt

# Timing repair
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/cts.odb

# Reports
estimate_parasitics -placement
report_scenes $reports/cts.slack.rpt
report_paths $reports/cts
write_report $reports/cts.design.rpt {
  report_clock_skew
  report_clock_min_period
  report_design_area
  report_cell_usage -verbose
}
