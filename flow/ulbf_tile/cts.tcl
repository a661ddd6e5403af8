# ulbf_tile clock tree, timing repair and detailed placement

source $::env(PROJECT_ROOT)/flow/common/settings.tcl
source $::env(PROJECT_ROOT)/flow/ulbf_tile/scenes.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports
load_scenes $build/place.odb

# Clock tree
# Every level is a BUFx12, and the wires are estimated on M5 (settings), which is where
# the tree is routed. The buffers are SLVT because a port path pays the 5% derates on
# the whole insertion delay, early at the capture and late at the mean arrival that
# its budget counts from, with no common path to credit.
set clock_buffer BUFx12_ASAP7_75t_SL
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets
detailed_placement

# Propagated clocks
# The constraints are read again once the tree exists, so that every port budget
# counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew
report_scenes $reports/cts.before_repair.rpt

# Useful skew at the chain adders
# head_mode reaches the adder registers 500 ps after the mean arrival and then passes
# the zeroing of the west operand and the whole 25-bit carry, which left 6 ps short
# with ideal clocks and some 35 ps short with the derated tree. One small buffer on each
# leaf net ahead of their clock pins delays them by 25 to 45 ps at SS, which costs only
# the short path to saturation. Note that the latest then arrive up to 47 ps after the
# mean, more than the 30 ps that the port budgets allow for skew.
set adder_leaves {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match {u_sum/add_[iq]*} [get_full_name $pin]]} {
    dict lappend adder_leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set index 0
dict for {net pins} $adder_leaves {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins $pins \
    -buffer_name adder_skew_$index -net_name adder_skew_clk
  incr index
}
puts "adder skew buffers: $index"
detailed_placement
estimate_parasitics -placement
report_scenes $reports/cts.skewed.rpt

# Timing repair
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/cts.odb

# Reports
estimate_parasitics -placement
report_scenes $reports/cts.slack.rpt
report_paths $reports/cts
write_report $reports/cts.design.rpt {
  report_clock_skew
  report_clock_min_period
  report_design_area
  report_cell_usage -verbose
}
