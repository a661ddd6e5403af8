// Adds the two parts of a layer that a job splits over two cycles (LANES above 4)
//
// Slot 0 of a chain word always completes its layer. Slot 1 completes its layer only
// when the layer's last product falls in the same job cycle, else we keep it until
// slot 0 of the next cycle brings the rest. With LANES = 4 slot 1 is never valid and
// this reduces to a register stage.

module ulbf_layer_merge #(
  parameter int LANES = 4,
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [107:0]        chain,
  input  logic [TAG_BITS-1:0] tag,

  output logic                out0_valid,
  output logic [2:0]          out0_layer,
  output logic [47:0]         out0_value,
  output logic                out1_valid,
  output logic [2:0]          out1_layer,
  output logic [47:0]         out1_value,
  output logic [TAG_BITS-1:0] out_tag
);

  function automatic logic [7:0] slot1_final_layers();
    logic [7:0] result;
    int first_cycle;
    for (int l = 0; l < 8; l++) begin
      first_cycle = (4 * l) / LANES;
      result[l] = ((4 * l + 3) < LANES * (first_cycle + 1));
    end
    return result;
  endfunction

  localparam logic [7:0] SLOT1_FINAL = slot1_final_layers();

  function automatic logic [23:0] add_saturate24(input logic [23:0] a, input logic [23:0] b);
    logic signed [24:0] sum;
    sum = 25'(signed'(a)) + 25'(signed'(b));
    if (sum > 25'sd8388607) begin
      return 24'h7fffff;
    end else if (sum < -25'sd8388608) begin
      return 24'h800000;
    end else begin
      return sum[23:0];
    end
  endfunction

  logic        s0_valid;
  logic [2:0]  s0_layer;
  logic [47:0] s0_value;
  logic        s1_valid;
  logic [2:0]  s1_layer;
  logic [47:0] s1_value;

  assign s0_valid = chain[4];
  assign s0_layer = chain[7:5];
  assign s0_value = chain[55:8];
  // Tile 7 is a separate macro, so synthesis cannot see that slot 1 is idle with four
  // lanes. We tie it off here to remove the merge and the second output path.
  assign s1_valid = (LANES > 4) & chain[56];
  assign s1_layer = chain[59:57];
  assign s1_value = chain[107:60];

  logic        pending_valid;
  logic [47:0] pending_value;
  logic        s1_final;

  assign s1_final = SLOT1_FINAL[s1_layer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_value <= '0;
      out0_valid <= 1'b0;
      out0_layer <= 3'd0;
      out0_value <= '0;
      out1_valid <= 1'b0;
      out1_layer <= 3'd0;
      out1_value <= '0;
      out_tag <= '0;
    end else begin
      out0_valid <= s0_valid;
      out0_layer <= s0_layer;
      out1_valid <= s1_valid & s1_final;
      out1_layer <= s1_layer;
      out1_value <= s1_value;
      out_tag <= tag;

      if (pending_valid && s0_valid) begin
        out0_value <= {add_saturate24(pending_value[47:24], s0_value[47:24]),
                       add_saturate24(pending_value[23:0], s0_value[23:0])};
      end else begin
        out0_value <= s0_value;
      end

      if (s1_valid && !s1_final) begin
        pending_valid <= 1'b1;
        pending_value <= s1_value;
      end else if (s0_valid) begin
        pending_valid <= 1'b0;
      end
    end
  end

endmodule
