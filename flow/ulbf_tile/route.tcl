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

# The constraints are read again on the routes' parasitics, so that the port budgets
# count from the register that sign-off takes, and the parasitics again after them.
estimate_parasitics -global_routing
read_modes
estimate_parasitics -global_routing
report_scenes $reports/route.global.rpt

# Repair on global-route parasitics
# Port paths get 15 ps more hold margin than the rest. Their capture registers sit on
# late leaves of the tree, and between this estimate and extraction the bus registers
# behind bus_in lost 15 ps of hold at FF, ending at -3.3 ps with no cell left that the
# swaps after routing could slow. The constraints are read again afterwards.
proc port_hold_budget {delay} {
  foreach mode {func shift} {
    sta::set_cmd_scene [sta::find_scene ${mode}_ss]
    set ::clock_arrival::referenced {}
    set inputs [get_ports {chain_in* status_in* bus_in* ant_tdata* ant_tvalid ant_tlast
      ant_tuser* rst_n head_mode scan_in*}]
    if {$mode eq "shift"} {
      lappend inputs {*}[get_ports scan_en]
    }
    set_input_delay {*}[at_mean_arrival clk] -min $delay $inputs
  }
}

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
port_hold_budget -15
repair_timing -hold -hold_margin 10
read_modes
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
