# Placement of ulbf at the slow corner: repair and legalization

source $::env(PROJECT_ROOT)/flow/common/settings.tcl

read_corners SS
foreach lib $::env(TOP_MACRO_LIBS) { read_liberty -corner ss $lib }
read_db $::env(TOP_OUT)/global_place.odb
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
set_estimates
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $::env(TOP_OUT)/reports

# Electrical repair and legal placement
# scan_en and scan_mode are constant in every mode's constraints, which keeps
# repair_design off their nets: scan_en reached global routing with 12,330 pins on
# one net. They are freed for the repair and held again after it.
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
detailed_placement
check_placement -verbose

# Setup repair with ideal clocks

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Reports

estimate_parasitics -placement
write_report $reports/place.timing.rpt {
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 1
}
write_report $reports/place.ends.rpt {
  report_checks -path_delay max -group_path_count 300 -format end
}

set block [ord::get_db_block]
set cell_area 0.0
set ram_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "ulbf_tile"} {
    set tile_area [expr {$tile_area + $area}]
  } elseif {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set own_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]] - $tile_area}]
puts [format "top utilization %.1f%%: %.0f um2 of cells and %.0f um2 of SRAMs over %.0f um2" \
  [expr {100 * ($cell_area + $ram_area) / $own_area}] $cell_area $ram_area $own_area]
report_worst_slack -max
report_tns

# Supplies of the buffers added here
global_connect

write_db $::env(TOP_OUT)/place.odb
