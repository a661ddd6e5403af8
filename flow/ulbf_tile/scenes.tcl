# Both modes at SS and FF for the ulbf_tile stages after placement

set scene_modes {func shift}
set scene_corners {SS FF}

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

# The shift constraints leave scan_en free, so repair sees the enable's fan-out, which
# the functional mode holds by case analysis. In the flow they leave scan_mode free as
# well, so that the clock passes the ICGs while shifting and repair sizes the scan_mode
# net, which sign-off holds constant in both modes.
set ulbf_flow_view 1

# SDC commands go to the mode of the command scene, which set_mode leaves as it is.
# The port budgets' guard against replacing a referenced input delay keeps one list for
# the session, so it is emptied for each mode, whose delays are its own.
proc read_modes {} {
  global project_root scene_modes
  foreach mode $scene_modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_ss]
    if {[namespace exists ::clock_arrival]} {
      set ::clock_arrival::referenced {}
    }
    read_sdc $project_root/flow/constraints/ulbf_tile_$mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}

proc load_scenes {odb} {
  global dont_use_cells scene_modes scene_corners
  foreach corner $scene_corners {
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
  }
  read_db $odb
  foreach mode $scene_modes {
    set_mode $mode
    foreach corner $scene_corners {
      define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [corner_libraries $corner]
    }
  }
  read_modes
  set_dont_use $dont_use_cells
  set_estimates
  set_routing_layers -signal M2-M6 -clock M4-M6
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
      report_checks -path_delay max -scenes $name -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
      report_checks -path_delay min -scenes $name -group_path_count 10 -format full_clock_expanded
    }
  }
}
