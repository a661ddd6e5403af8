#!/bin/sh
# The reader of the router's checker reports (flow/ulbf_tile/drc_markers.tcl) on the cases
# in tests/cases/drc_markers: a good report gives its markers, and a malformed or missing
# one stops it. Run from the project's root.
exec tclsh <<'TCL'
source flow/ulbf_tile/drc_markers.tcl
set cases tests/cases/drc_markers
set status 0
set markers [read_markers $cases/two_markers.rpt]
set expected {{{Metal Spacing} {VDD u_lanes/_16100_} M4 63.328 2.445 63.334 2.451} {Lef58EolKeepOut u_lanes/_16100_ M4 63.327 2.43 63.35 2.46}}
if {$markers eq $expected} {
  puts "two_markers: PASS"
} else {
  puts "two_markers: FAIL, read $markers"
  set status 1
}
foreach case {unread_line type_without_box missing} {
  if {[catch {read_markers $cases/$case.rpt} message]} {
    puts "$case: PASS (stops: $message)"
  } else {
    puts "$case: FAIL, read as [llength $message] markers"
    set status 1
  }
}
exit $status
TCL
