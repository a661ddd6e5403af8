// Scan-mode override of the power sequencer outputs

module ulbf_sequencer_override (
  input  logic scan_mode,
  input  logic iso_chain_in,
  input  logic iso_io_in,
  input  logic head4_in,
  input  logic tiles_rst_n_in,
  input  logic pm_sw_off_req_in,
  input  logic flush_in,
  output logic iso_chain,
  output logic iso_io,
  output logic head4,
  output logic tiles_rst_n,
  output logic pm_sw_off_req,
  output logic flush
);

  assign iso_chain = iso_chain_in & ~scan_mode;
  assign iso_io = iso_io_in & ~scan_mode;
  assign head4 = head4_in & ~scan_mode;
  assign tiles_rst_n = tiles_rst_n_in | scan_mode;
  assign pm_sw_off_req = pm_sw_off_req_in & ~scan_mode;
  assign flush = flush_in & ~scan_mode;

endmodule
