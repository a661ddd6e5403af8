# ulbf_tile timing ECO on the routed database: threshold-voltage swaps only
#
# Three sessions, chosen by ECO_STEP. Extraction and the resizer both disturb the
# routed database (extraction drops the router's patches, and the resizer has the
# global router drop the wires of every net it touches), so neither writes it:
#   extract  writes the routed tile's parasitics;
#   plan     reads them, finds the swaps and writes them to eco.swaps;
#   apply    makes the swaps on the routed database in a plain session.

set build $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports

# Swaps
if {$::env(ECO_STEP) eq "apply"} {
  read_db $build/route.odb
  set block [ord::get_db_block]
  set db [ord::get_db]
  set channel [open $build/eco.swaps]
  set count 0
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    if {[[$inst getMaster] getName] ne $from} { error "ECO: $name is [[$inst getMaster] getName], not $from" }
    set master [$db findMaster $to]
    if {$master eq "NULL"} { error "ECO: no master $to" }
    if {[$master getWidth] != [[$inst getMaster] getWidth]} { error "ECO: $to and $from differ in width" }
    $inst swapMaster $master
    incr count
  }
  close $channel
  puts "ECO: $count swaps made"
  write_db $build/eco.odb
  exit
}

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf_tile/scenes.tcl
set ::clock_tree_built 1
load_scenes $build/route.odb

# Parasitics
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco.spef
  exit
}
# The constraints are read again once the parasitics are in, so that the port budgets
# count from the register that sign-off takes, and the parasitics again after them,
# since the constraints' loads come later.
foreach name [scene_names] {
  read_spef -corner $name $build/eco.spef
}
read_modes
foreach name [scene_names] {
  read_spef -corner $name $build/eco.spef
}
report_scenes $reports/eco.before.rpt

# Plan
# The global router watches every master swap and crashes when it holds no routes,
# so it routes once here first.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50
repair_timing -setup -sequence vt_swap -setup_margin 5 -verbose

# Hold by threshold-voltage swaps
# A path that misses hold by less than the margin gets its first data cell that can
# be slower (SLVT to LVT, LVT to RVT) swapped, and the swap stays only while setup
# keeps its margin in every scene. The rebuilt tile of commit 17aad03 read -3.2 ps
# from scan_in[0] to a first scan flop at FF, a port path with no slack to share.
set hold_margin 2.0
set setup_margin 5.0
proc slower_master {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} { return $slower }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} { return $slower }
  return ""
}
proc worst_setup {} {
  set worst 1e9
  foreach name [scene_names] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] max]]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
set setup_floor [expr {min([worst_setup], $setup_margin)}]
# Any swap, kept or not, leaves the found paths stale, so the paths are found again
# after each one.
set tried {}
set swaps 0
while {$swaps < 50} {
  set candidate {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
    foreach point [lrange [get_property $path points] 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set to [slower_master [get_property $cell ref_name]]
      if {$to eq "" || [dict exists $tried [get_full_name $cell]]} continue
      set candidate [list $cell [get_property $cell ref_name] $to]
      break
    }
    if {[llength $candidate]} break
  }
  if {![llength $candidate]} break
  lassign $candidate cell from to
  dict set tried [get_full_name $cell] 1
  replace_cell $cell $to
  if {[worst_setup] < $setup_floor} {
    replace_cell $cell $from
    continue
  }
  puts "ECO: hold swap [get_full_name $cell] $from $to"
  incr swaps
}
# Clock gates by threshold-voltage swaps
# The resizer leaves the clock gates alone (they are dont_use for synthesis), so a gate
# whose enable misses the setup margin gets its faster flavour here, and keeps it only
# while no scene's hold or setup gets worse. The tile of commit d54969b missed by 0.5 ps
# at a weight set's gate, behind rst_n and a 73 ps setup time at its RVT enable.
proc faster_master {name} {
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster]} { return $faster }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} { return $faster }
  return ""
}
proc worst_hold {} {
  set worst 1e9
  foreach name [scene_names] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] min]]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}
set gate_swaps 0
while {$gate_swaps < 50} {
  set candidate {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "ENA"} continue
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} continue
    set to [faster_master [get_property $cell ref_name]]
    if {$to eq "" || [dict exists $tried [get_full_name $cell]]} continue
    set candidate [list $cell [get_property $cell ref_name] $to]
    break
  }
  if {![llength $candidate]} break
  lassign $candidate cell from to
  dict set tried [get_full_name $cell] 1
  set setup_before [worst_setup]
  set hold_before [worst_hold]
  replace_cell $cell $to
  if {[worst_setup] < $setup_before || [worst_hold] < min($hold_before, $hold_margin)} {
    replace_cell $cell $from
    continue
  }
  puts "ECO: clock gate swap [get_full_name $cell] $from $to"
  incr gate_swaps
}

report_scenes $reports/eco.plan.rpt
set channel [open $build/eco.swaps w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "ECO: the plan added $name" }
  set from [dict get $before $name]
  set to [[$inst getMaster] getName]
  if {$from ne $to} { puts $channel [list $name $from $to] }
}
close $channel
