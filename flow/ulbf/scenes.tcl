# Modes and corners of ulbf for the stages after placement

set scene_modes {func mute shift}
set scene_corners {SS FF}
set mode_sdc {
  func  {ulbf_func.sdc}
  mute  {ulbf_func.sdc ulbf_mute.sdc}
  shift {ulbf_shift.sdc}
}

proc scene_names {} {
  global scene_modes scene_corners
  set names {}
  foreach mode $scene_modes {
    foreach corner $scene_corners {
      lappend names ${mode}_[string tolower $corner]
    }
  }
  return $names
}

# In the flow, the shift constraints leave scan_mode free, so that the clock passes the
# clock gates while shifting: OpenSTA passes no edge through an ICG whose SE is held at
# 1, which left the gated registers, and every port budget counted from one of them,
# out of repair. Sign-off reads the constraints without this variable.
set ulbf_flow_view 1

# SDC commands go to the mode of the command scene, which set_mode leaves as it is.
# The port budgets' guard against replacing a referenced input delay keeps one list for
# the session, so it is emptied for each mode, whose delays are its own.
proc read_modes {} {
  global project_root scene_modes mode_sdc
  foreach mode $scene_modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_ss]
    if {[namespace exists ::clock_arrival]} {
      set ::clock_arrival::referenced {}
    }
    foreach file [dict get $mode_sdc $mode] {
      read_sdc $project_root/flow/constraints/$file
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}

# The tile has a view a corner, the SRAMs one typical view for both.
proc macro_libraries {corner} {
  set files {}
  foreach lib $::env(TOP_MACRO_LIBS) {
    if {[string match *ulbf_tile_*.lib $lib]} {
      regsub {_[A-Z]+\.lib$} $lib "_$corner.lib" lib
    }
    lappend files $lib
  }
  return $files
}

proc load_scenes {odb} {
  global dont_use_cells scene_modes scene_corners
  foreach corner $scene_corners {
    foreach file [concat [corner_libraries $corner] [macro_libraries $corner]] {
      read_liberty $file
    }
  }
  read_db $odb
  foreach mode $scene_modes {
    set_mode $mode
    foreach corner $scene_corners {
      define_scene ${mode}_[string tolower $corner] -mode $mode \
        -liberty [concat [corner_libraries $corner] [macro_libraries $corner]]
    }
  }
  read_modes
  set_dont_use $dont_use_cells
  set_estimates
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Worst slack and total negative slack of each scene, in ps
proc report_scenes {file} {
  set channel [open $file w]
  puts $channel [format "%-10s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach name [scene_names] {
    set scene [sta::find_scene $name]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $channel [format "%-10s %10.1f %10.1f %10.1f %10.1f" $name {*}$figures]
  }
  close $channel
  puts [exec cat $file]
}

proc report_paths {prefix} {
  foreach name [scene_names] {
    write_report $prefix.$name.rpt {
      report_checks -path_delay max -scenes $name -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}
      report_checks -path_delay min -scenes $name -group_path_count 10 -format full_clock_expanded
    }
  }
}

# The tile's own clock latency at SS from its view, midway between the early and late
# clock tree paths, as the mean arrival counts a register, in seconds
proc tile_insertion {} {
  set lib {}
  foreach file $::env(TOP_MACRO_LIBS) {
    if {[string match *ulbf_tile_*.lib $file]} { set lib [regsub {_[A-Z]+\.lib$} $file _SS.lib] }
  }
  if {$lib eq ""} { error "no tile view among TOP_MACRO_LIBS" }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\""
    if {![regexp $pattern $text -> value]} { error "no $type rise value in $lib" }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2 * 1e-12}]
}

# Rising clock arrival at a pin in the slow functional scene, midway between early and
# late, in seconds
proc slow_arrival {name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "no timing pin $name" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach clock [dict keys $times] {
    dict for {corner time} [dict get $times $clock] {
      if {[string tolower $corner] eq "func_ss"} { return $time }
    }
  }
  error "no slow arrival at $name: $times"
}

proc arrival_summary {label values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-30s %6d %8.1f %8.1f %8.1f" $label [llength $values] [expr {$mean * 1e12}] \
    [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
}

# Clock arrivals of clk at SS in the functional mode, in ps: the top's registers, the
# tiles' clock pins, the tiles' registers (pin plus the view's own latency) and the top's
# registers on port paths
proc report_clock_arrivals {file} {
  lassign [::clock_arrival::measure clk] name pins means
  set registers {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      if {[string tolower $corner] eq "func_ss"} { dict set registers [sta::get_full_name $pin] $time }
    }
  }
  if {![dict size $registers]} { error "no slow arrival at any register of clk" }
  set times [dict values $registers]
  set lines {}
  lappend lines [format "%-30s %6s %8s %8s %8s" group count mean min max]
  lappend lines [arrival_summary "top registers" $times]

  set tile_pins {}
  foreach inst [lsort -dictionary [lmap i [[ord::get_db_block] getInsts] {
      if {[[$i getMaster] getName] eq "ulbf_tile"} { $i getName } else continue }]] {
    lappend tile_pins [slow_arrival $inst/clk]
  }
  lappend lines [arrival_summary "tile clock pins" $tile_pins]
  set insertion [tile_insertion]
  lappend lines [arrival_summary [format "tile registers (+%.1f)" [expr {$insertion * 1e12}]] \
    [lmap time $tile_pins { expr {$time + $insertion} }]]

  # Registers on the data ports of clk
  set inputs [get_ports {ant*_tdata* ant*_tvalid ant*_tlast ant*_tuser* est_tdata* est_tvalid est_tlast est_tuser* lyr_tready}]
  set outputs [get_ports {ant*_tready est_tready lyr_tdata* lyr_tvalid lyr_tlast lyr_tuser*}]
  set ends {}
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    lappend ends [get_full_name $cell]
  }
  foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
    lappend ends [get_full_name $cell]
  }
  set port_times {}
  foreach cell [lsort -unique $ends] {
    foreach clock_pin [list $cell/CLK $cell/clk] {
      if {[dict exists $registers $clock_pin]} { lappend port_times [dict get $registers $clock_pin] }
    }
  }
  if {[llength $port_times]} { lappend lines [arrival_summary "top port registers" $port_times] }
  lappend lines [format "tile pins spread %.1f ps, every register of the die %.1f to %.1f ps" \
    [expr {([tcl::mathfunc::max {*}$tile_pins] - [tcl::mathfunc::min {*}$tile_pins]) * 1e12}] \
    [expr {min([tcl::mathfunc::min {*}$times], [tcl::mathfunc::min {*}$tile_pins] + $insertion) * 1e12}] \
    [expr {max([tcl::mathfunc::max {*}$times], [tcl::mathfunc::max {*}$tile_pins] + $insertion) * 1e12}]]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
