# Clock tree of ulbf, timing repair and detailed placement

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf/scenes.tcl
set out $::env(TOP_OUT)
set reports $out/reports
file mkdir $reports
load_scenes $out/place.odb
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder puts SRAMs on a macro tree of their own, which clocks them far
# ahead of the registers around them. Their clock pins are taken off here and hung
# on the register tree's nearest leaf once it is built.
set ram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x128 fakeregfile_128x64}} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $ram_pins]"

# Clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM clock pin joins the leaf net whose driver is nearest, among the leaves
# that grew from the pin's old net (a port or a clock gate's output).
proc leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] && [$net getName] ne $root_name} continue
    set sinks 0
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[[$iterm getInst] isCore] && [$iterm isClocked]} { incr sinks }
    }
    if {$sinks > 0 && $driver ne {}} { lappend leaves [list $net $driver] }
  }
  return $leaves
}
proc root_of {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {}} { return {} }
    # A clock gate starts a tree of its own, so only buffers are walked through.
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return [$net getName] }
    set net [$input getNet]
  }
}
set leaves [leaf_nets {}]
foreach entry $ram_pins {
  lassign $entry iterm old_name
  set old_root [root_of [$block findNet $old_name]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net driver
    if {[root_of $net] ne $old_root} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} { error "no leaf of $old_root for [[$iterm getInst] getName]" }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
detailed_placement

# Propagated clocks
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew
report_scenes $reports/cts.before_repair.rpt

# Timing repair
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out/cts.odb

# Reports
estimate_parasitics -placement
report_scenes $reports/cts.slack.rpt
report_paths $reports/cts
write_report $reports/cts.design.rpt {
  report_clock_skew
  report_design_area
  report_cell_usage -verbose
}
