# Tile instances of the top

# The tile is hardened once with its default LANES. The override that the top's
# instances carry would reach the netlist on a black box, where OpenSTA's reader
# stops at it, so it is dropped here.
setparam -unset LANES t:ulbf_tile
