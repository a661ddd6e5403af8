# A hand-off SDC read by plain sta with the hand-off's Liberty, netlist and SPEF at SS
# Usage: HANDOFF_LEVEL=ulbf|ulbf_tile HANDOFF_SDC=file HANDOFF_DIR=folder sta -no_splash -exit flow/handoff/check_sdc.tcl
# It ends with SDC CHECK PASS, or SDC CHECK FAIL and exit status 1 when the SDC or the
# timing report gives an error or a warning.

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)
set sdc $::env(HANDOFF_SDC)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {LVT RVT SLVT} {
  dict for {group date} $dates {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib*]
  }
}
if {$level eq "ulbf"} {
  read_liberty $kit/fakeram_256x128.lib
  read_liberty $kit/fakeregfile_128x64.lib
  read_liberty $folder/ulbf_tile/ulbf_tile_SS.lib
}

# Design
read_verilog $folder/$level/$level.v
if {![link_design $level]} {
  puts "SDC CHECK FAIL: $level does not link"
  exit 1
}
if {![read_spef $folder/$level/$level.spef]} {
  puts "SDC CHECK FAIL: $level.spef not read"
  exit 1
}

# Constraints and a timing report, with every message kept
sta::redirect_string_begin
set failed [catch {
  read_sdc $sdc
  report_checks -path_delay min_max -format end
} message]
set output [sta::redirect_string_end]
puts $output

set problems [lsearch -all -inline -regexp [split $output \n] {^\s*(Error|Warning)}]
if {$failed} {
  lappend problems $message
}
foreach problem $problems {
  puts "problem: $problem"
}
if {[llength $problems]} {
  puts "SDC CHECK FAIL: [file tail $sdc], [llength $problems] errors and warnings"
  exit 1
}
puts "SDC CHECK PASS: [file tail $sdc]"
