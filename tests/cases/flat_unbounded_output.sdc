# Bad input for flow/flat_timing.tcl in the shift mode: disables the timing arcs
# through the driver of the output apb_prdata[0], which scan_mode does not hold, so
# the output has no timed path, and the shift mode's set-aside of held outputs must
# still count it: the flat check must fail
# (MODE=shift EXTRA_SDC=tests/cases/flat_unbounded_output.sdc).
set_disable_timing [get_pins -of_objects [get_nets {apb_prdata[0]}] -filter "direction == output"]
