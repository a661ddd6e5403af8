# ulbf views for the SoC from the final database: the abstract LEF, or with VIEW_CORNER
# one Liberty model of the functional mode

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf/scenes.tcl
set out $::env(TOP_OUT)

if {![info exists ::env(VIEW_CORNER)]} {
  read_db $out/final.odb
  write_abstract_lef -bloat_occupied_layers $out/ulbf.lef
  exit
}

# One corner a session, because with several loaded every view gets the slow corner's
# clock-to-output, which hides hold misses in the SoC.
set corner $::env(VIEW_CORNER)
read_corners [list $corner]
foreach file [macro_libraries $corner] {
  read_liberty -corner [string tolower $corner] $file
}
read_db $out/final.odb

# write_timing_model adds an input's driving cell to every arc of the view, so the
# constraints are read without it and the inputs are driven ideally, as in the tile's
# views.
set channel [open $project_root/flow/constraints/ulbf_func.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "no set_driving_cell line in ulbf_func.sdc to leave out"
}
set channel [open $out/abstract_func.sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $out/abstract_func.sdc
set_propagated_clock [all_clocks]
read_spef $out/final.spef
write_timing_model -library_name ulbf_$corner -cell_name ulbf $out/ulbf_$corner.lib
