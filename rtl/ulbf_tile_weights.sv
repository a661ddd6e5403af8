// Weight sets of a tile, three sets of 8 layers by 4 antennas in clock-gated flops

module ulbf_tile_weights (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  write_valid,
  input  logic [1:0]            write_set,
  input  logic [2:0]            write_layer,
  input  logic [95:0]           write_data,
  output logic [2:0][7:0][95:0] weights
);

  logic [95:0] load_data;

  // The reset opens every gate and forces the data to zero, so one reset cycle
  // clears all three sets without a reset on the weight flops.
  assign load_data = rst_n ? write_data : '0;

  for (genvar set = 0; set < 3; set++) begin : g_set
    for (genvar layer = 0; layer < 8; layer++) begin : g_layer
      logic        enable;
      logic        gated_clk;
      logic [95:0] value;

      assign enable = !rst_n || (write_valid && write_set == set && write_layer == layer);

      ulbf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= load_data;
      end

      assign weights[set][layer] = value;
    end
  end

endmodule
