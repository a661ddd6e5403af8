# ulbf_tile, scan mode at 100 MHz (ps, fF)

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test mode on
# scan_en is left free, so that this mode times the capture cycle as well as the shift.
# The flow's own view (ulbf_flow_view) leaves scan_mode free too. With the kit's Liberty,
# OpenSTA passes no clock through an ICG whose SE is held at 1, which left the gated
# registers and every port budget counted from one of them out of hold repair.
if {![info exists ::ulbf_flow_view]} {
  # Scan mode held on while shifting
  set_case_analysis 1 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The abstract's Liberty is written with ulbf_view set and no driving cells, because
# write_timing_model would otherwise add the driver's delay to every arc of the view.
if {![info exists ::ulbf_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 250 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports
# The chains go straight between the tile and the top's pads, which leave half the
# 10 ns shift cycle to the tile.
set_input_delay {*}$outside -max 5000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# The functional budgets in picoseconds hold here too, since the wires and gates
# outside the tile are the same.
set west_east_inputs [get_ports {chain_in* status_in* bus_in*}]
set west_east_outputs [get_ports {chain_out* status_out* bus_out*}]
set_input_delay {*}$outside -max 280 $west_east_inputs
set_input_delay {*}$outside -min 0 $west_east_inputs
set_output_delay {*}$outside -max 800 $west_east_outputs
set_output_delay {*}$outside -min 0 $west_east_outputs

set antenna_inputs [get_ports {ant_tdata* ant_tvalid ant_tlast ant_tuser*}]
set_input_delay {*}$outside -max 560 $antenna_inputs
set_input_delay {*}$outside -min 0 $antenna_inputs
set_output_delay {*}$outside -max 592 [get_ports ant_tready]
set_output_delay {*}$outside -min 0 [get_ports ant_tready]

set control_inputs [get_ports {rst_n head_mode}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
