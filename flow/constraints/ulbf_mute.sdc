# ulbf, tiles 0 to 3 off (ps, fF), read after ulbf_func.sdc

# Clamps and head mode
# The sequencer holds isolation on and tile 4 in head mode for as long as the
# tiles are off, so paths out of tiles 0 to 3 end at the clamps and tile 4
# starts the chain.
foreach net {iso_chain iso_io head4} {
  set_case_analysis 1 [get_pins -of_objects [get_nets $net] -filter "direction == output"]
}
