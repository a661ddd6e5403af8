# Timing repair of ulbf after its clock tree, and detailed placement

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf/scenes.tcl
set out $::env(TOP_OUT)
set reports $out/reports
file mkdir $reports
load_scenes $out/tree.odb
set block [ord::get_db_block]

# Propagated clocks; the port budgets then count from the registers' mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

report_clock_skew
report_scenes $reports/cts.before_repair.rpt

# Timing repair
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out/cts.odb

# Reports
estimate_parasitics -placement
report_scenes $reports/cts.slack.rpt
report_clock_arrivals $reports/cts.clock.rpt
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
puts "hold buffers: $hold_buffers"
report_paths $reports/cts
write_report $reports/cts.design.rpt {
  report_clock_skew
  report_design_area
  report_cell_usage -verbose
}
