// Local copy of the core reset, one register placed beside the unit that it resets

module ulbf_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic local_rst_n
);

  logic rst_n_stage;

  always_ff @(posedge clk) begin
    rst_n_stage <= rst_n;
  end

  // In scan the port drives the unit directly, as it does through the synchronizer.
  assign local_rst_n = scan_mode ? rst_n : rst_n_stage;

endmodule
