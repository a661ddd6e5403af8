// Clamps on the outputs of tiles 0 to 3, placed on the always-on side

module ulbf_isolation (
  input  logic         iso_chain,
  input  logic         iso_io,
  input  logic         iso_scan,
  input  logic [107:0] tile3_chain_out,
  output logic [107:0] tile3_chain_clamped,
  input  logic [31:0]  tile3_status_out,
  output logic [31:0]  tile3_status_clamped,
  input  logic [3:0]   tile_tready,
  output logic [3:0]   tile_tready_clamped,
  input  logic [15:0]  tile_scan_out,
  output logic [15:0]  tile_scan_out_clamped
);

  assign tile3_chain_clamped = tile3_chain_out & {108{~iso_chain}};
  assign tile3_status_clamped = tile3_status_out & {32{~iso_io}};
  assign tile_tready_clamped = tile_tready & {4{~iso_io}};
  assign tile_scan_out_clamped = tile_scan_out & {16{~iso_scan}};

endmodule
