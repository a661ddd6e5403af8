# ulbf_tile final database, netlist, DEF, parasitics and reports

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf_tile/scenes.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1
load_scenes $build/eco.odb
global_connect

# Views of the layout
# The DEF and the database are written ahead of extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/final.v

# Parasitics
# The platform has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach name [scene_names] {
  read_spef -corner $name $build/final.spef
}
read_modes
foreach name [scene_names] {
  read_spef -corner $name $build/final.spef
}

# Reports
report_scenes $reports/final.slack.rpt
report_paths $reports/final
write_report $reports/final.design.rpt {
  report_clock_skew
  report_design_area
  report_cell_usage -verbose
}
write_report $reports/final.check.rpt {
  check_setup -verbose
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  check_antennas
}

# Router markers left after the last iteration
set markers 0
if {[file exists $reports/route.drc.rpt]} {
  set channel [open $reports/route.drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "router markers: $markers"
