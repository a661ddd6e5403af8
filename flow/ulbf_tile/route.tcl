# ulbf_tile global and detailed routing on M2 to M6, and fill

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf_tile/scenes.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1
load_scenes $build/cts.odb

# Global route
# M7 and above belong to the top. The router stops with an error on any overflow
# left after its congestion iterations.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/route.congestion.rpt
estimate_parasitics -global_routing
report_scenes $reports/route.global.rpt

# Repair on global-route parasitics
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route.congestion_repair.rpt
estimate_parasitics -global_routing
report_scenes $reports/route.global_repair.rpt

# Antennas
repair_antennas -iterations 5
check_placement -verbose

# Detailed route
# The layers are those of set_routing_layers, M2 to M6.
detailed_route -output_drc $reports/route.drc.rpt -output_maze $build/route.maze.log -verbose 1
check_antennas -report_file $reports/route.antenna.rpt

# Fill
# Filler cells only. Decaps placed after routing can break spacing to the wires.
filler_placement [concat {*}[lmap flavour {L R SL} {
  list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}]]
check_placement -verbose
global_connect

write_db $build/route.odb
