# Repairs that repair_design does not make, for the ECO's last round

# Pins over their max slew limit in any scene, from report_check_types
proc eco_slew_violators {} {
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  set pins {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "slew violator $name is no pin" }
    lappend pins $pin
  }
  return $pins
}

# Nets that repair_design leaves over the slew limit
# repair_design skips every net whose driver is held constant by case analysis, and
# scan_en is held in every scene (at 0 in func and mute, at 1 in shift), so the nets of
# the scan enable's tree keep whatever slew their routed wires give them. Two ways
# round that were tried on the third pass's final database and dropped:
# rsz::repair_net_cmd, which repairs one net without the exception, stops on a
# floating-point exception in this OpenROAD (26Q2), and repair_design with scan_en's
# case analysis lifted stops on RSZ-0074 on a net that it did not visit before.
# Each net that still holds a violator after repair_design has its loads split instead,
# in order of x, into groups of at most group_size, and each group gets a buffer of
# buffer_cell at its centre. insert_buffer with a location stops on a floating-point
# exception in the detailed placer, which the repair session has not set up, so the
# buffers and their nets are made in the database, and the legalization and routing of
# the ECO's other changes take them too. Their nets carry no parasitics until the
# route: the scan enable's are constant in every scene and are not timed. Returns
# "net loads buffers" for each net split.
proc eco_split_violator_nets {block group_size buffer_cell} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} { error "no master $buffer_cell" }
  set names {}
  set weak {}
  foreach pin [eco_slew_violators] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { error "slew violator [get_full_name $pin] has no net" }
    dict set names [get_full_name $net] 1
    if {[get_property $pin direction] eq "output"} {
      dict set weak [get_full_name $net] $pin
    }
  }
  set splits {}
  set index 0
  foreach name [dict keys $names] {
    # A driver whose own output is over the limit is too weak for its wire: a small
    # inverter or buffer is replaced by the x4 of its kind, and its loads stay.
    if {[dict exists $weak $name]} {
      set inst [get_cells -of_objects [dict get $weak $name]]
      set master [get_property $inst ref_name]
      if {[regexp {^(INV|BUF)x([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> kind size flavour] && $size < 4} {
        replace_cell $inst ${kind}x4_ASAP7_75t_$flavour
        puts "ECO: net $name: driver [get_full_name $inst] $master -> ${kind}x4_ASAP7_75t_$flavour"
        lappend splits [list $name driver $master ${kind}x4_ASAP7_75t_$flavour]
        continue
      }
    }
    set dbnet [sta::sta_to_db_net [get_nets $name]]
    if {$dbnet eq "NULL"} { error "net $name is not in the database" }
    set loads {}
    foreach iterm [$dbnet getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "a load of $name has no shape" }
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] < 2} {
      puts "ECO: net $name over the slew limit has [llength $loads] loads and is not split"
      continue
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      while {[$block findInst eco_split_$index] ne "NULL" || [$block findNet eco_split_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master eco_split_$index]
      set output [odb::dbNet_create $block eco_split_net_$index]
      $output setSigType SIGNAL
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $dbnet
      [$buffer findITerm Y] connect $output
    }
    puts "ECO: net $name split, [llength $loads] loads under $groups buffers"
    lappend splits [list $name [llength $loads] $groups]
  }
  return $splits
}

# Clock leaves with an SRAM whose sinks' slew exceeds limit_ps
# The clock tree's leaves hang the SRAMs' clock pins (25 fF each) on the register
# tree, and a leaf that holds two of them with its registers passed the clock slew
# bound at the typical corner on the third pass (66.7 ps at 23 pins, 95.5 ps in the
# flow's slow scenes at the worst of them). The driver of such a leaf, a buffer of the
# tree, is replaced by the next larger buffer of its flavour until the estimate is
# under limit_ps or the largest is reached. The slew is the worst of every scene. Returns "net driver old new slew" for each change.
set eco_clock_buffer_ladder {BUFx12 BUFx12f BUFx16f BUFx24}
proc eco_worst_sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" } { error "no slew at [get_full_name $pin]" }
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
proc eco_clock_leaf_slew {block limit_ps} {
  global eco_clock_buffer_ladder
  set changes {}
  foreach dbnet [$block getNets] {
    if {[$dbnet getSigType] ne "CLOCK"} continue
    set net [get_nets -quiet [$dbnet getName]]
    if {![llength $net]} continue
    set macro 0
    foreach iterm [$dbnet getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
    }
    if {!$macro} continue
    set slew [eco_worst_sink_slew $net]
    if {$slew <= $limit_ps} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { error "clock net [$dbnet getName] has [llength $driver] drivers" }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
      puts "ECO: clock net [$dbnet getName] at $slew ps is driven by $master, not a buffer, and stays"
      continue
    }
    set first [lsearch $eco_clock_buffer_ladder $size]
    if {$first < 0} { set first -1 }
    set new $master
    foreach step [lrange $eco_clock_buffer_ladder [expr {$first + 1}] end] {
      set new ${step}_ASAP7_75t_$flavour
      replace_cell $inst $new
      set after [eco_worst_sink_slew $net]
      if {$after <= $limit_ps} break
    }
    set after [eco_worst_sink_slew $net]
    puts [format "ECO: clock net %s %s %s -> %s, worst sink slew %.1f -> %.1f ps" \
      [$dbnet getName] [get_full_name $inst] $master $new $slew $after]
    lappend changes [list [$dbnet getName] [get_full_name $inst] $master $new $slew $after]
  }
  return $changes
}
