// Lanes per tile, shared by the tile and the top

package ulbf_sizing_pkg;

  // Set to 4, 5 or 6. The tile is a hardened block that takes no parameter override,
  // so both levels read the lane count from here.
  localparam int LANES = 4;

endpackage
