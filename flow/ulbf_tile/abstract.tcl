# ulbf_tile views for the top: the abstract LEF, or with VIEW_CORNER one Liberty model.
# VIEW_STAGE=place writes early views from the placed tile into early/, for the top's
# checks before the tile is routed.

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
set build $::env(TILE_BUILD)
set stage final
if {[info exists ::env(VIEW_STAGE)]} { set stage $::env(VIEW_STAGE) }
if {$stage eq "final"} {
  set views $build
} elseif {$stage eq "place"} {
  set views $build/early
} else {
  error "VIEW_STAGE must be final or place, not $stage"
}
file mkdir $views

if {![info exists ::env(VIEW_CORNER)]} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/ulbf_tile.lef
} else {
  # One corner a session, because with several loaded every view gets the slow
  # corner's clock-to-output, which hides hold misses at the top.
  set corner $::env(VIEW_CORNER)
  set ulbf_view 1
  if {$stage eq "final"} { set clock_tree_built 1 }
  load_stage $build/$stage.odb $project_root/flow/constraints/ulbf_tile_func.sdc [list $corner]
  if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    read_spef $build/final.spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ulbf_tile_$corner -cell_name ulbf_tile $views/ulbf_tile_$corner.lib
}
