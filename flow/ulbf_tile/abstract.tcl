# ulbf_tile views for the top: the abstract LEF, or with VIEW_CORNER one Liberty model

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
set build $::env(TILE_BUILD)

if {![info exists ::env(VIEW_CORNER)]} {
  read_db $build/place.odb
  write_abstract_lef -bloat_occupied_layers $build/ulbf_tile.lef
} else {
  # One corner a session, because with several loaded every view gets the slow
  # corner's clock-to-output, which hides hold misses at the top.
  set corner $::env(VIEW_CORNER)
  set ulbf_view 1
  load_stage $build/place.odb $project_root/flow/constraints/ulbf_tile_func.sdc [list $corner]
  estimate_parasitics -placement
  write_timing_model -library_name ulbf_tile_$corner -cell_name ulbf_tile $build/ulbf_tile_$corner.lib
}
