# Cells that drive nothing, for the ECO's last round and the final stage
# Synthesis buffers each constant output port from a tie cell. Where the placement
# script rewires such a port to a scan chain, the buffer is left driving a net that
# keeps the port's name and reaches nothing, and the netlist would show two drivers
# on the port. Buffers and tie cells whose outputs reach no load and no port are
# removed, as are tie cells that fed only those. The clock tree's dummy loads
# (clkload*) drive nothing by design and stay.
# Removed from a routed database, they leave their input nets' wires ending at nothing
# (M1 minimum-area violations at sign-off), so the second ECO round removes them
# before its route, which routes those nets again; the final stage then finds none.
proc ulbf_unloaded {inst} {
  if {[string match clkload* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      return 0
    }
  }
  return 1
}

# Removes them from the block and returns "name (master)" for each.
proc ulbf_sweep_unloaded {block} {
  set removed {}
  set candidates [$block getInsts]
  while {[llength $candidates]} {
    set inputs {}
    foreach inst $candidates {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match TIE* $master]} continue
      if {![ulbf_unloaded $inst]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        $iterm disconnect
        if {[$iterm isOutputSignal]} {
          odb::dbNet_destroy $net
        } else {
          lappend inputs $net
        }
      }
      lappend removed "[$inst getName] ($master)"
      odb::dbInst_destroy $inst
    }
    set candidates {}
    foreach net [lsort -unique $inputs] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend candidates [$iterm getInst] }
      }
    }
  }
  return $removed
}
