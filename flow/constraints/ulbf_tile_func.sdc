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
# A hop from a register in one tile to a register in the next is timed once, with one
# uncertainty, so the two budgets must add up to the period less 30 ps of uncertainty
# plus 60 ps for the channel wire and the clamp between tiles 3 and 4, 20 ps of skew and
# 19 ps of derate on the 380 ps of clock that tiles 3 and 4 do not share: 1069 ps. The
# 1080 ps here keep 11 ps for what the tile's views cannot show, and also cover the bus
# from the top into tile 7 and the chain and status from tile 7 into the top. A hold
# budget of zero at both ends leaves the top to hold its own paths through the views.
set west_east_inputs [get_ports {chain_in* status_in* bus_in*}]
set west_east_outputs [get_ports {chain_out* status_out* bus_out*}]
set_input_delay {*}$outside -max 280 $west_east_inputs
set_input_delay {*}$outside -min 0 $west_east_inputs
set_output_delay {*}$outside -max 800 $west_east_outputs
set_output_delay {*}$outside -min 0 $west_east_outputs

# Antenna stream
# The top's 450 ps at its port and 50 ps for the port buffer and the wire up to the
# tile, 20 ps for the skew of the tile's registers against the top's, 29 ps of derate
# on the top's clock and the tile pin's, since the source shares no clock path with the
# tile, and 11 ps that the views cannot show. ant_tready leaves through the clamp and
# the port buffer (60 ps) and pays 51 ps of derate, because the top's registers capture
# early.
set antenna_inputs [get_ports {ant_tdata* ant_tvalid ant_tlast ant_tuser*}]
set_input_delay {*}$outside -max 560 $antenna_inputs
set_input_delay {*}$outside -min 0 $antenna_inputs
set_output_delay {*}$outside -max 592 [get_ports ant_tready]
set_output_delay {*}$outside -min 0 [get_ports ant_tready]

# Reset and head mode from the top
# Both come from register stages in the port strip below the tile. The top needs about
# 180 ps of the 500, and the rest is kept for the reset's fan-out in the tile.
set control_inputs [get_ports {rst_n head_mode}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Scan data
# Timed at the core clock although only shifting uses it. The top's ports leave the
# chains 100 ps, so 500 ps holds with room to spare.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
