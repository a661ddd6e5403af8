# Global routing of ulbf on M2 to M7, repair and antennas

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf/scenes.tcl
set out $::env(TOP_OUT)
set reports $out/reports
file mkdir $reports
set ::clock_tree_built 1
load_scenes $out/cts.odb

# Global route
# M8 and M9 carry the grid only. The router stops with an error on any overflow
# left after its congestion iterations.
# M2 to M4 keep the platform's 25% for the cells' pin access. Over the SRAMs only
# M5 to M7 are free, and the weight data crosses the weight SRAM pairs on M6: the
# first run (commit 445b905) overflowed there by one to three tracks a gcell at a
# capacity of six, at the third pair's east edge. M5 to M7 reach no cell pin, so
# they keep 15%.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
# The router assigns layers by congestion alone, and on commit 76c2862 it put the
# nets that cross the strip on M2 to M4 (20 to 46 ohm/um): the slowest paths spent
# 200 to 240 ps a buffer stage there, and setup read -557.9 ps before repair.
# -resistance_aware moves the nets of the worst paths to the layers of least
# resistance (M6 and M7, 12 ohm/um); on the same database setup then read -24.1 ps
# before repair. The incremental route after repair needs it too: without it, the
# nets that repair had buffered went back to the lower layers, and setup read
# -277.4 ps after repair; with it, +12.0 ps.
pin_access
global_route -congestion_iterations 50 -verbose -resistance_aware \
  -congestion_report_file $reports/route.congestion.rpt
estimate_parasitics -global_routing
report_scenes $reports/route.global.rpt

# Repair on global-route parasitics
# The second pass (commit 4b6384a) read +4.2 ps here and -79.0 ps once extracted, on a
# path whose AO21x1 and INVx2 drove routed nets at 288 and 177 ps of slew. Setup is
# therefore repaired to a margin of 30 ps, and the routed top's ECO takes the rest.
repair_design
repair_timing -setup -setup_margin 30 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $reports/route.congestion_repair.rpt
estimate_parasitics -global_routing
report_scenes $reports/route.global_setup.rpt

# Hold, in a round of its own once the setup repair's nets are routed
# Without the resistance-aware route (commit 3c448a9) there were 2,395 hold endpoints
# and the repair had not ended after 30 minutes; with it there are about 180, the
# tiles' antenna inputs. Repaired in the same incremental round as setup (commit
# a77604c), hold at FF went from +0.9 to -22.1 ps on scan hops once the setup
# buffers were routed; a trial of this round on a database whose setup buffers were
# routed ended at +5.0 ps at SS and +4.0 ps at FF. At a margin of 5 ps, the second
# pass's extracted hold was -3.0 ps at the tiles' inputs, so the margin is 10 ps.
global_route -start_incremental
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $reports/route.congestion_hold.rpt
estimate_parasitics -global_routing
report_scenes $reports/route.global_repair.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

write_db $out/global_route.odb
