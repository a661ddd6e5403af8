# Flat timing of ulbf across its tiles in sta, one mode and one corner a run
# Usage: MODE=func|mute|shift CORNER=SS|FF TILE_NETLIST=v [TOP_NETLIST=v TILE_SPEF=spef TOP_SPEF=spef EXTRA_SDC=sdc] sta -no_splash -exit flow/flat_timing.tcl
# Options for looking into one path, which change no result:
#   REPORT_TO=pins    also report the worst setup path to each pin with its clock
#                     paths expanded, and the worst hold path from its startpoint;
#   VIEW_CONDITIONS=1 with the tile alone, read its SDC as the abstract's session
#                     does (no driving cells), so the path is timed as the view is.

if {![info exists ::env(PROJECT_ROOT)]} {
  set ::env(PROJECT_ROOT) [file dirname [file dirname [file normalize [info script]]]]
}
source $::env(PROJECT_ROOT)/flow/common/settings.tcl

proc optional {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return ""
}

set mode [optional MODE]
set corner [optional CORNER]
if {$corner ni {SS FF}} {
  puts "FLAT FAIL: CORNER is '$corner', not SS or FF"
  exit 1
}

proc need {file} {
  if {![file readable $file]} {
    puts "FLAT FAIL: cannot read $file"
    exit 1
  }
  return $file
}

set tile_netlist [need [optional TILE_NETLIST]]
set top_netlist [optional TOP_NETLIST]
set tile_spef [optional TILE_SPEF]
set top_spef [optional TOP_SPEF]
if {$top_netlist eq ""} {
  set design ulbf_tile
} else {
  set design ulbf
  need $top_netlist
}
# The mute mode is the functional constraints with the tiles 0 to 3 clamps on top.
if {$mode eq "mute"} {
  set sdc_files [list [need $project_root/flow/constraints/${design}_func.sdc] \
    [need $project_root/flow/constraints/${design}_mute.sdc]]
} else {
  set sdc_files [list [need $project_root/flow/constraints/${design}_$mode.sdc]]
}
if {[optional VIEW_CONDITIONS] ne ""} {
  if {$design ne "ulbf_tile"} {
    puts "FLAT FAIL: VIEW_CONDITIONS is for the tile alone"
    exit 1
  }
  set ::ulbf_view 1
}

# Libraries of one corner
# The SRAM models are typical only, and the top's SDC derates them.
foreach file [corner_libraries $corner] {
  read_liberty [need $file]
}
if {$design eq "ulbf"} {
  foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty [need $platform_dir/lib/NLDM/$macro.lib]
  }
}

# Netlists
# The tile's own netlist stands in for its abstract, so every u_tile copy is timed
# through its cells.
read_verilog $tile_netlist
if {$design eq "ulbf"} {
  read_verilog $top_netlist
}
if {![link_design $design]} {
  puts "FLAT FAIL: $design does not link"
  exit 1
}
set tiles [get_cells -quiet -filter "ref_name == ulbf_tile" *]
if {$design eq "ulbf" && [llength $tiles] != 8} {
  puts "FLAT FAIL: [llength $tiles] tile instances in $top_netlist"
  exit 1
}

# Parasitics
# Without SPEF every net is timed with its pin loads only.
if {$tile_spef ne ""} {
  need $tile_spef
  if {$design eq "ulbf"} {
    foreach tile [lmap cell $tiles { get_full_name $cell }] {
      if {![read_spef -path $tile $tile_spef]} {
        puts "FLAT FAIL: $tile_spef not read for $tile"
        exit 1
      }
    }
  } elseif {![read_spef $tile_spef]} {
    puts "FLAT FAIL: $tile_spef not read"
    exit 1
  }
}
if {$top_spef ne ""} {
  if {![read_spef [need $top_spef]]} {
    puts "FLAT FAIL: $top_spef not read"
    exit 1
  }
}

# Constraints of the mode
# A netlist without SPEF is taken as placed, before its clock tree, so its clocks
# stay ideal.
# With parasitics the clocks are propagated before the constraints are read, so that
# the port budgets count from the registers' mean arrival.
if {$tile_spef eq "" && $top_spef eq ""} {
  puts "no parasitics read, wires and clock tree are not timed"
} else {
  set ::clock_tree_built 1
}
# The kit's Liberty passes no clock through a clock gate whose SE is held at 1, so
# the shift mode is read in the flow's view, with scan_mode free, as sign-off times
# it with its own copy of the Liberty.
set ::ulbf_flow_view 1

# The port budgets count from the mean clock arrival at the level's own registers
# (the SDC's at_mean_arrival). Sign-off times the tiles as hardened macros, whose
# registers that mean leaves out; here their cells are flat, so each time the SDC
# loads the arrival procedures, their register list is cut to the top's own, or the
# reference would move by the tiles' insertion delay. The budget is then the same
# in both views.
if {$design eq "ulbf"} {
  rename ::source ::flat_source
  proc ::source {args} {
    set result [uplevel 1 [list ::flat_source {*}$args]]
    if {[file normalize [lindex $args end]] eq "/opt/signoff/sdc.tcl"} {
      set body [info body ::clock_arrival::latencies]
      set anchor "foreach pin \[sta::all_registers -clock_pins\] \{"
      set index [string first $anchor $body]
      if {$index < 0} {
        puts "FLAT FAIL: the mean arrival's register loop was not found in /opt/signoff/sdc.tcl"
        exit 1
      }
      set at [expr {$index + [string length $anchor]}]
      set body "[string range $body 0 [expr {$at - 1}]]\n            if {\[string match {u_tile*/*} \[sta::get_full_name \$pin\]\]} continue[string range $body $at end]"
      proc ::clock_arrival::latencies {{skip {}}} $body
      incr ::flat_mean_restricted
    }
    return $result
  }
  set ::flat_mean_restricted 0
}
foreach file $sdc_files {
  read_sdc $file
}
foreach file [split [optional EXTRA_SDC]] {
  # A further SDC for the script's own negative test.
  read_sdc [need $file]
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "port budget reference: [string map {, { at }} $key]"
  }
}
if {$design eq "ulbf" && !$::flat_mean_restricted} {
  puts "FLAT FAIL: no SDC of mode $mode loaded the mean arrival procedures"
  exit 1
}

# That view leaves scan_mode without a delay, so the clock gates' SE pins would be
# unconstrained. scan_mode is static while shifting, so it is timed here for setup
# only, as an input that changes at the clock edge.
if {$mode eq "shift"} {
  set_input_delay -max 0 -clock clk [get_ports scan_mode]
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Checks
check_setup -verbose -no_clock -generated_clocks -loops
# An endpoint that the SDC bounds by set_max_delay alone, with its hold check false
# (the asynchronous inputs' synchronizers, pm_sw_off_req), has a timed path of the
# path delay group and is constrained; any other is not.
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach endpoint [lrange $error 1 end] {
    set object [get_pins -quiet $endpoint]
    if {![llength $object]} { set object [get_ports -quiet $endpoint] }
    if {[llength $object]
        && [llength [find_timing_paths -to $object -path_delay max -group_path_count 1]]} {
      puts "bounded by set_max_delay only: $endpoint"
    } else {
      lappend unconstrained $endpoint
    }
  }
}
# The flow's view leaves scan_mode free, so an output that scan_mode holds while
# shifting (pm_sw_off_req, held low) has no timed path here, while sign-off's view
# holds it constant. Each unconstrained output of the shift mode is looked at again
# with scan_mode at 1: one held at 0 or 1 is not counted, any other still is.
if {$mode eq "shift" && [llength $unconstrained]} {
  set_case_analysis 1 [get_ports scan_mode]
  set counted {}
  foreach endpoint $unconstrained {
    set port [get_ports -quiet $endpoint]
    if {[llength $port] && [get_property $port direction] eq "output"} {
      set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
      if {$value eq "0" || $value eq "1"} {
        puts "held at $value by scan_mode: $endpoint"
        continue
      }
    }
    lappend counted $endpoint
  }
  set unconstrained $counted
  unset_case_analysis [get_ports scan_mode]
}
if {[llength $unconstrained]} {
  puts "[llength $unconstrained] unconstrained endpoints:"
  foreach endpoint [lrange $unconstrained 0 9] {
    puts "  $endpoint"
  }
}

# Paths asked for by REPORT_TO
foreach name [split [optional REPORT_TO]] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    puts "FLAT FAIL: REPORT_TO pin $name not found"
    exit 1
  }
  puts "=== worst setup path to $name"
  report_checks -to $pin -path_delay max -format full_clock_expanded -fields {cap slew} -digits 1
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    set start [get_property [lindex $paths 0] startpoint]
    puts "=== worst hold path from [get_full_name $start]"
    report_checks -from $start -path_delay min -format full_clock_expanded -digits 1
  }
}

# Results
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "%s %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
  $design $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {[llength $unconstrained]} {
  puts "FLAT FAIL: unconstrained endpoints"
  exit 1
}
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FLAT FAIL: negative slack"
  exit 1
}
puts "FLAT PASS"
