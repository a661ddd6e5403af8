// Complex multiplier lanes of a tile
//
// In every job cycle each lane picks its weight and sample by product number, layer
// major, and forms the exact 29-bit complex product three cycles later. The 16-bit
// sample is split into its signed high byte and unsigned low byte, so the first stage
// holds eight 12 by 8 bit products and the second adds them into the complex result.
// Each lane also carries which of the two part sums of its cycle it belongs to.

module ulbf_tile_lanes #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        job_active,
  input  logic [2:0]                  job_cycle,
  input  logic [1:0]                  job_set,
  input  logic [2:0][7:0][95:0]       weights,
  input  logic [127:0]                samples,
  output logic [LANES-1:0][28:0]      product_i,
  output logic [LANES-1:0][28:0]      product_q,
  output logic [LANES-1:0]            in_slot0,
  output logic [LANES-1:0]            in_slot1,
  output logic                        slot0_valid,
  output logic [2:0]                  slot0_layer,
  output logic                        slot1_valid,
  output logic [2:0]                  slot1_layer
);

  // Weight set of the job
  logic [7:0][95:0] set_weights;

  always_comb begin
    case (job_set)
      2'd0: set_weights = weights[0];
      2'd1: set_weights = weights[1];
      default: set_weights = weights[2];
    endcase
  end

  // Product numbers of this job cycle
  logic [5:0] first_product;
  logic [2:0] first_layer;

  assign first_product = 6'(job_cycle * LANES);
  assign first_layer = first_product[4:2];

  logic [LANES-1:0] select_slot0;
  logic [LANES-1:0] select_slot1;

  // Operand select and the two multiply stages
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0]  product_number;
    logic        lane_valid;
    logic [2:0]  layer;
    logic [1:0]  antenna;
    logic [23:0] weight_next;
    logic [31:0] sample_next;

    assign product_number = first_product + 6'(lane);
    assign lane_valid = job_active && product_number < 6'd32;
    assign layer = product_number[4:2];
    assign antenna = product_number[1:0];
    assign weight_next = set_weights[layer][24 * antenna +: 24];
    assign sample_next = samples[32 * antenna +: 32];
    assign select_slot0[lane] = lane_valid && layer == first_layer;
    assign select_slot1[lane] = lane_valid && layer != first_layer;

    // Operand registers
    logic [23:0] weight;
    logic [31:0] sample;

    always_ff @(posedge clk) begin
      weight <= weight_next;
      sample <= sample_next;
    end

    // Byte products
    logic signed [11:0] weight_i;
    logic signed [11:0] weight_q;
    logic signed [7:0]  sample_i_high;
    logic signed [7:0]  sample_q_high;
    logic signed [8:0]  sample_i_low;
    logic signed [8:0]  sample_q_low;

    assign weight_i = weight[11:0];
    assign weight_q = weight[23:12];
    assign sample_i_high = sample[15:8];
    assign sample_q_high = sample[31:24];
    assign sample_i_low = {1'b0, sample[7:0]};
    assign sample_q_low = {1'b0, sample[23:16]};

    logic signed [19:0] ii_high;
    logic signed [19:0] qq_high;
    logic signed [19:0] iq_high;
    logic signed [19:0] qi_high;
    logic signed [19:0] ii_low;
    logic signed [19:0] qq_low;
    logic signed [19:0] iq_low;
    logic signed [19:0] qi_low;

    always_ff @(posedge clk) begin
      ii_high <= weight_i * sample_i_high;
      qq_high <= weight_q * sample_q_high;
      iq_high <= weight_i * sample_q_high;
      qi_high <= weight_q * sample_i_high;
      ii_low <= weight_i * sample_i_low;
      qq_low <= weight_q * sample_q_low;
      iq_low <= weight_i * sample_q_low;
      qi_low <= weight_q * sample_i_low;
    end

    // Complex product, real part w_i x_i - w_q x_q, imaginary part w_i x_q + w_q x_i
    logic signed [28:0] real_high;
    logic signed [28:0] imag_high;
    logic signed [28:0] real_low;
    logic signed [28:0] imag_low;

    assign real_high = 29'(ii_high) - 29'(qq_high);
    assign imag_high = 29'(iq_high) + 29'(qi_high);
    assign real_low = 29'(ii_low) - 29'(qq_low);
    assign imag_low = 29'(iq_low) + 29'(qi_low);

    always_ff @(posedge clk) begin
      product_i[lane] <= (real_high <<< 8) + real_low;
      product_q[lane] <= (imag_high <<< 8) + imag_low;
    end
  end

  // Slot membership and layer tags, in step with the products
  logic [LANES-1:0] operand_slot0;
  logic [LANES-1:0] operand_slot1;
  logic             operand_slot0_valid;
  logic             operand_slot1_valid;
  logic [2:0]       operand_layer;
  logic [LANES-1:0] partial_slot0;
  logic [LANES-1:0] partial_slot1;
  logic             partial_slot0_valid;
  logic             partial_slot1_valid;
  logic [2:0]       partial_layer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_slot0 <= '0;
      operand_slot1 <= '0;
      operand_slot0_valid <= 1'b0;
      operand_slot1_valid <= 1'b0;
      operand_layer <= 3'd0;
      partial_slot0 <= '0;
      partial_slot1 <= '0;
      partial_slot0_valid <= 1'b0;
      partial_slot1_valid <= 1'b0;
      partial_layer <= 3'd0;
      in_slot0 <= '0;
      in_slot1 <= '0;
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      slot0_layer <= 3'd0;
    end else begin
      operand_slot0 <= select_slot0;
      operand_slot1 <= select_slot1;
      operand_slot0_valid <= job_active;
      operand_slot1_valid <= |select_slot1;
      operand_layer <= first_layer;
      partial_slot0 <= operand_slot0;
      partial_slot1 <= operand_slot1;
      partial_slot0_valid <= operand_slot0_valid;
      partial_slot1_valid <= operand_slot1_valid;
      partial_layer <= operand_layer;
      in_slot0 <= partial_slot0;
      in_slot1 <= partial_slot1;
      slot0_valid <= partial_slot0_valid;
      slot1_valid <= partial_slot1_valid;
      slot0_layer <= partial_layer;
    end
  end

  assign slot1_layer = slot1_valid ? slot0_layer + 3'd1 : 3'd0;

endmodule
