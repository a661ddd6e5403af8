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
  set view $views/ulbf_tile_$corner
  write_timing_model -library_name ulbf_tile_$corner -cell_name ulbf_tile $view.nominal.lib

  # Derated delays
  # write_timing_model sets the constraints' derates aside, so the view is written once
  # more with every delay annotated at 0.95 (early) and 1.05 (late) of its own. The
  # setup and hold arcs of the inputs then carry the tile's derate, data and clock
  # alike, and the top, which derates a macro's delay arcs itself but never its check
  # arcs, takes the delay arcs from the nominal view.
  set channel [open $view.modules w]
  foreach module [[ord::get_db_block] getModInsts] {
    puts $channel [$module getHierarchicalName]
  }
  close $channel
  write_sdf -digits 4 $view.sdf
  exec python3 $project_root/flow/ulbf_tile/derated_views.py scale $view.sdf $view.derated.sdf \
    --modules $view.modules --early 0.95 --late 1.05
  # write_sdf also gives some cells' arcs a second time under a condition, which
  # read_sdf cannot match to the libraries' arcs, so those entries are not reported.
  # The check below counts the arcs that took no delay.
  suppress_message STA 191
  read_sdf $view.derated.sdf

  # Every cell arc must take its derated delay.
  sta::redirect_file_begin $view.annotation.rpt
  report_annotated_delay -cell
  sta::redirect_file_end
  set channel [open $view.annotation.rpt]
  set annotation [read $channel]
  close $channel
  if {![regexp {cell arcs\s+(\d+)\s+(\d+)\s+(\d+)} $annotation -> arcs annotated missing] || $missing != 0} {
    error "derated delays reach only part of the cell arcs:\n$annotation"
  }
  write_timing_model -library_name ulbf_tile_$corner -cell_name ulbf_tile $view.derated.lib
  exec python3 $project_root/flow/ulbf_tile/derated_views.py merge \
    $view.nominal.lib $view.derated.lib $view.lib
  file delete $view.sdf $view.derated.sdf $view.modules $view.nominal.lib $view.derated.lib
}
