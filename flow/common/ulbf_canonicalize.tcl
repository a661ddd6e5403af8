# Tile instances of the top

# The front end writes the tile's resolved LANES onto every black-boxed instance, and
# OpenSTA's reader stops at a parameter on a cell it only knows from Liberty. The tile
# is hardened with the package's LANES, so the parameter carries nothing and is dropped.
setparam -unset LANES t:ulbf_tile
