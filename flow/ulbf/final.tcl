# Final database of ulbf: netlist, DEF, parasitics and reports

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf/scenes.tcl
set out $::env(TOP_OUT)
set reports $out/reports
file mkdir $reports
set ::clock_tree_built 1
load_scenes $out/eco.odb

# Cells that drive nothing (flow/ulbf/sweep.tcl); after the last ECO round there
# should be none, and any found here leave wire stubs on their input nets.
source $::env(PROJECT_ROOT)/flow/ulbf/sweep.tcl
set block [ord::get_db_block]
set removed [ulbf_sweep_unloaded $block]
puts "removed [llength $removed] cells that drive nothing, listed in final.removed.rpt"
set channel [open $reports/final.removed.rpt w]
puts $channel [join $removed \n]
close $channel
if {[llength $removed]} {
  filler_placement [concat {*}[lmap flavour {L R SL} {
    list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }]]
}
global_connect

# Views of the layout
write_db $out/final.odb
write_def $out/final.def
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out/final.v

# Parasitics
# M8 and M9 carry no resistance in the platform, so they get the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach name [scene_names] {
  read_spef -corner $name $out/final.spef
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

# The router's count comes from the last route, the ECO stage's; without its report there is
# no count.
if {[file exists $reports/eco.drc.rpt]} {
  set markers 0
  set channel [open $reports/eco.drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
  }
  close $channel
  puts "router markers: $markers"
} else {
  puts "router markers: not counted, $reports/eco.drc.rpt is missing"
}
