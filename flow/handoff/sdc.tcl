# Port budget references of one level and mode, measured on its final database
# Usage: HANDOFF_LEVEL=ulbf|ulbf_tile HANDOFF_SOURCES="the mode's SDC files" HANDOFF_DB=folder
#   [HANDOFF_TILE_VIEWS=folder] HANDOFF_PINS=file openroad -exit flow/handoff/sdc.tcl

source $::env(PROJECT_ROOT)/flow/common/settings.tcl

set level $::env(HANDOFF_LEVEL)
set database $::env(HANDOFF_DB)
set corners {SS TT FF}

# Libraries of every corner
# The SRAMs have one typical view, read for each corner, and the tile one view a corner.
define_corners {*}[lmap corner $corners { string tolower $corner }]
foreach corner $corners {
  set files [corner_libraries $corner]
  if {$level eq "ulbf"} {
    lappend files $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
    lappend files $::env(HANDOFF_TILE_VIEWS)/ulbf_tile_$corner.lib
  }
  foreach file $files {
    read_liberty -corner [string tolower $corner] $file
  }
}

read_db $database/final.odb
if {![read_spef $database/final.spef]} {
  error "$database/final.spef not read"
}

# The clocks are propagated through the routed tree before the reference is chosen. The
# shift mode is measured in the flow's view, with scan_mode free, because the kit's
# Liberty passes no clock through a clock gate whose SE is held at 1 and would leave
# the gated registers out of the mean.
set ::clock_tree_built 1
set ::ulbf_flow_view 1
foreach file $::env(HANDOFF_SOURCES) {
  read_sdc $file
}

if {![array exists ::clock_arrival::chosen]} {
  error "no SDC of $::env(HANDOFF_SOURCES) chose a reference register"
}
set channel [open $::env(HANDOFF_PINS) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  puts $channel "$clock $pin"
  puts "reference of $clock: $pin"
}
close $channel
