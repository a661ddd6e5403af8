# ECO stage of ulbf on the routed database
#
# One stage of at most ECO_PASSES passes, each in three sessions chosen by ECO_STEP:
#   extract  parasitics of the pass's input, as the final stage extracts them
#   repair   slew, setup and hold repair on those parasitics; only new and resized cells
#            move, and the nets they touch are routed globally again. When every scene
#            already meets its margins the session writes ECO_NAME.met and changes nothing.
#   route    detailed route of the changed nets, fill
# ECO_NAME names the pass (eco_p1, eco_p2) and its files, ECO_INPUT its input database.

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf/scenes.tcl
set out $::env(TOP_OUT)
set reports $out/reports
file mkdir $reports
set ::clock_tree_built 1
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set eco [eco_setting ECO_NAME eco_p1]
set input [eco_setting ECO_INPUT route.odb]
set setup_margin 10
set hold_margin 5
set fillers [concat {*}[lmap flavour {L R SL} {
  list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}]]

# Parasitics
if {$::env(ECO_STEP) eq "extract"} {
  load_scenes $out/$input
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$eco.spef
  exit
}

# Detailed route of the changed nets
# The router keeps every net that still has its wires and routes the rest.
# It can stop with DRT-1231 (a pin without an access point) on a net that the repair
# did not touch. The make recipe then adds that pin to ECO_NAME.reroute.txt and starts this
# step again, and the nets of the pins listed there lose their wires too.
if {$::env(ECO_STEP) eq "route"} {
  load_scenes $out/${eco}_repair.odb
  set block [ord::get_db_block]
  if {[file exists $out/$eco.reroute.txt]} {
    set channel [open $out/$eco.reroute.txt]
    set pins [lsort -unique [split [string trim [read $channel]] \n]]
    close $channel
    foreach pin $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} { error "$eco.reroute.txt: no instance for $pin" }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$eco.reroute.txt: no net on $pin" }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "ECO: [$net getName] routed again for $pin"
    }
  }
  detailed_route -output_drc $reports/$eco.drc.rpt -output_maze $out/$eco.maze.log -verbose 1
  check_antennas -report_file $reports/$eco.antenna.rpt
  filler_placement $fillers
  check_placement -verbose
  global_connect
  write_db $out/$eco.odb
  exit
}

# Repair
# The global router follows every change the resizer makes, so it first routes the
# whole top as the global route stage did; the detailed wires stay in the database.
# Its estimates serve the nets that the repair changes, and the extracted parasitics
# replace them on every other net.
# Fillers go first: a change to the database between the estimate and the repair
# leaves the estimator's state inconsistent, and the repair stops (EST-0104).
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
  if {[$net getSigType] eq "SIGNAL"} { dict set before_nets [$net getName] [net_pins $net] }
}
# Cells that drive nothing go first, before the estimate (a change between the estimate
# and the repair stops it with EST-0104), and their input nets, whose pins change, are
# routed again below.
source $::env(PROJECT_ROOT)/flow/ulbf/sweep.tcl
set swept [ulbf_sweep_unloaded $block]
puts "ECO: removed [llength $swept] cells that drive nothing"
set channel [open $reports/$eco.swept.rpt w]
puts $channel [join $swept \n]
close $channel

# A pass with nothing to repair ends the stage, timed on the extracted parasitics alone.
foreach name [scene_names] {
  read_spef -corner $name $out/$eco.spef
}
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO: before repair setup %.1f ps, hold %.1f ps, %d slew and capacitance violators" $worst_setup $worst_hold $violators]
if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin && $violators == 0} {
  set channel [open $out/$eco.met w]
  puts $channel [format "setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
  close $channel
  exit
}

set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_iterations 50 -resistance_aware
# The repair estimates the nets that it changes from placement, not from the global routes:
# on the rebuild of commit b178303 the second pass's repair_design stopped with RSZ-0074 on
# a global route that reached six of a net's seven pins (wgt_rdata[318] in a second
# session, another net in the first). With placement estimates the same pass repaired
# (7 cells, 17 nets) in a scratch session. Unchanged nets keep the extracted parasitics.
#
# Placement estimates carry less wire capacitance than the routed nets: on the present
# RTL's first pass the repair read +10.4 ps and extraction then -24.0 ps, and on that
# path's long nets the extraction had about 1.3 times the estimate. So the signal wires'
# capacitance per micron is scaled by the ratio that this pass's own database gives:
# extracted over estimated wire capacitance, summed over the signal nets whose estimate
# is at least 5 fF (the nets a repair buffers or resizes for). Resistance is not
# calibrated, since only capacitance is read per net here.
proc wire_capacitances {scene} {
  set caps {}
  foreach net [get_nets -hierarchical *] {
    set name [get_full_name $net]
    set dbnet [[ord::get_db_block] findNet $name]
    if {$dbnet eq "NULL" || [$dbnet getSigType] ne "SIGNAL"} continue
    dict set caps $name [$net wire_capacitance $scene max]
  }
  return $caps
}
set calibration_scene [sta::find_scene [lindex [scene_names] 0]]
set extracted_caps [wire_capacitances $calibration_scene]
estimate_parasitics -placement
set estimated_caps [wire_capacitances $calibration_scene]
set sum_estimated 0.0
set sum_extracted 0.0
set calibration_nets 0
dict for {name estimate} $estimated_caps {
  if {$estimate < 5e-15 || ![dict exists $extracted_caps $name]} continue
  set sum_estimated [expr {$sum_estimated + $estimate}]
  set sum_extracted [expr {$sum_extracted + [dict get $extracted_caps $name]}]
  incr calibration_nets
}
if {$calibration_nets < 100 || $sum_estimated <= 0 || $sum_extracted <= 0} {
  error "ECO: wire calibration found $calibration_nets nets with an estimate of 5 fF or more"
}
set wire_ratio [expr {$sum_extracted / $sum_estimated}]
set channel [open $platform_dir/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $rc_text -> signal_r signal_c]} {
  error "ECO: no signal set_wire_rc line in $platform_dir/setRC.tcl"
}
set_wire_rc -signal -resistance $signal_r -capacitance [expr {$signal_c * $wire_ratio}]
puts [format "ECO: extracted over estimated wire capacitance %.3f on %d nets; signal wires at %.4g fF/um" \
  $wire_ratio $calibration_nets [expr {$signal_c * $wire_ratio}]]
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

# Slew, capacitance and setup on the routed parasitics, then hold
# The setup repair removes no buffer: removing one merges the routes of two nets in the
# incremental global route, and on the rebuild of the join and realignment fixes that
# merge found no segment at a pin and stopped the first pass (GRT-0703) in its first
# iteration, whose first move is the buffer removal.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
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
# wires and are routed again.
set changed {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  lappend changed "$name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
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
set channel [open $reports/$eco.changes.rpt w]
puts $channel [join $changed \n]
close $channel
# The incremental route may leave a few gcells over capacity where the repair's cells sit
# among routed nets (GRT-0116 stopped the first pass of commit 445db6e's rebuild, which
# wrote no report). The overflow is reported and counted, and the detailed route of the
# changed nets, which must end with no violation, resolves it.
global_route -end_incremental -resistance_aware -allow_congestion -congestion_report_file $reports/$eco.congestion.rpt
# In its incremental mode the router writes no congestion report, and only its GRT-0115
# warning tells of overflow, so a missing report is said as such and never read as zero.
if {[file exists $reports/$eco.congestion.rpt]} {
  set channel [open $reports/$eco.congestion.rpt]
  set overflow_gcells [llength [regexp -all -inline {violation type: Horizontal congestion|violation type: Vertical congestion} [read $channel]]]
  close $channel
  puts "ECO: incremental global route left $overflow_gcells congested gcells"
} else {
  puts "ECO: incremental global route wrote no congestion report; congested gcells not counted (see any GRT-0115 above)"
}
report_scenes $reports/$eco.repair.rpt
check_placement -verbose

write_db $out/${eco}_repair.odb
