# ulbf_tile placement: taps, scan flops, global and detailed placement

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports
load_stage $build/pdn.odb $project_root/flow/constraints/ulbf_tile_func.sdc {SS FF}
set db [ord::get_db]
set block [ord::get_db_block]

# Test pins free
# The functional constraints hold both by case analysis, which keeps buffer_ports and
# repair_design off their nets.
unset_case_analysis [get_ports {scan_mode scan_en}]

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
global_connect

# Scan flops
# scan_replace crashes on asap7, so every DFFHQN is rebuilt as the SDFH of the same
# drive and flavour under its own name, with its enable on scan_en. SDFH has only
# QN, like DFFHQN, so the functional netlist keeps its polarity.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  lappend scan_flops $scan_flop
}
global_connect
puts "scan flops: [llength $scan_flops]"

# Global placement
# The target density leaves room for the clock tree, repair and hold buffers within
# the 58% of the tile outline that the cells may take.
remove_buffers
global_placement -density 0.66 -routability_driven -timing_driven
write_db $build/global_place.odb

# Scan chains
# Four chains stitched by place: the flops are cut into four bands by x, and each
# chain runs north through the west half of its band and back south through the east
# half, so it starts and ends near its pins on the south edge.
set chain_count 4
set by_x [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $scan_flops]
set band_size [expr {int(ceil([llength $by_x] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $by_x [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  set half [expr {[llength $band] / 2}]
  set by_y {apply {{a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }}}
  set order [concat \
    [lsort -command $by_y [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -decreasing -command $by_y [lrange $band $half end]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties the ports low through one net. Its tie cell goes with the last port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port connect $previous
  if {[llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan chain $chain: [llength $order] flops"
}

# Port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20 -skip_last_gasp

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/place.odb

# Reports
# The test pins are held again, so that the reports show the functional mode as
# sign-off reads it.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
write_report $reports/place.check_setup.rpt {check_setup -verbose}
foreach corner {ss ff} {
  write_report $reports/place.$corner.rpt {
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -scenes $corner -group_path_count 5
  }
}
write_report $reports/place.design.rpt {
  report_tns -max
  report_design_area
  report_cell_usage -verbose
}
