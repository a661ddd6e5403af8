# ulbf_tile timing ECO on the routed database: threshold-voltage swaps only

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf_tile/scenes.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1
load_scenes $build/route.odb

# Extraction drops the router's patches from the database, so the parasitics are
# written by a session of their own and read back into a fresh one.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco.spef
  exit
}
foreach name [scene_names] {
  read_spef -corner $name $build/eco.spef
}
report_scenes $reports/eco.before.rpt

# A swap keeps the cell's footprint and pins, so the routes stay as they are. The
# global router watches every master swap and crashes when it holds no routes, so
# it routes once here first; its guides are not used again.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50
repair_timing -setup -sequence vt_swap -setup_margin 5 -verbose
report_scenes $reports/eco.after.rpt
write_db $build/eco.odb
