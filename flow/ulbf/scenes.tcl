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
