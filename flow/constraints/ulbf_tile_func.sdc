# ulbf_tile, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test pins held low in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Neighbour tiles
# A hop from a register in one tile to a register in the next takes one cycle:
# 200 ps for clock-to-output and the wire to the sending tile's pin, 60 ps for the
# channel wire and the clamp between tiles 3 and 4, and 740 ps inside the receiving
# tile for the 24-bit partial-sum add or the bus decode. A hold budget of zero at both
# ends leaves the sender's clock-to-output to cover the 30 ps of clock skew allowed
# between port registers along the strip.
set west_east_inputs [get_ports {chain_in* status_in* bus_in*}]
set west_east_outputs [get_ports {chain_out* status_out* bus_out*}]
set_input_delay {*}$outside -max 260 $west_east_inputs
set_input_delay {*}$outside -min 0 $west_east_inputs
set_output_delay {*}$outside -max 800 $west_east_outputs
set_output_delay {*}$outside -min 0 $west_east_outputs

# Antenna stream
# The top's 450 ps budget at its port plus 50 ps for the port buffer and the wire up
# to the tile, and 60 ps for the tready clamp and buffer on the way out.
set antenna_inputs [get_ports {ant_tdata* ant_tvalid ant_tlast ant_tuser*}]
set_input_delay {*}$outside -max 500 $antenna_inputs
set_input_delay {*}$outside -min 0 $antenna_inputs
set_output_delay {*}$outside -max 510 [get_ports ant_tready]
set_output_delay {*}$outside -min 0 [get_ports ant_tready]

# Reset and head mode from the top
# Both come from registers in the top's east end, up to 500 um away.
set control_inputs [get_ports {rst_n head_mode}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Scan data
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
