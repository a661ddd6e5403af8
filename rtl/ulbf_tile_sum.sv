// Part sums of a tile and its stage of the partial-sum chain
//
// The lane products of one job cycle are summed per slot and shifted right by 7 into
// a 24-bit part sum. The partial sum from the west is added to it straight into a
// 25-bit register, and the next stage saturates to 24 bits into the chain output
// register. A slot that is not valid carries zero, and the western sum is selected
// only for a valid slot outside head mode.

module ulbf_tile_sum #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   head_mode,
  input  logic [LANES-1:0][28:0] product_i,
  input  logic [LANES-1:0][28:0] product_q,
  input  logic [LANES-1:0]       in_slot0,
  input  logic [LANES-1:0]       in_slot1,
  input  logic                   slot0_valid,
  input  logic [2:0]             slot0_layer,
  input  logic                   slot1_valid,
  input  logic [2:0]             slot1_layer,
  input  logic [1:0][23:0]       chain_in_i,
  input  logic [1:0][23:0]       chain_in_q,
  output logic [1:0]             chain_out_valid,
  output logic [1:0][2:0]        chain_out_layer,
  output logic [1:0][23:0]       chain_out_i,
  output logic [1:0][23:0]       chain_out_q
);

  // A layer has four products, so slot 0 only ever holds lanes 0 to 3 and slot 1
  // only the last four lanes. Summing just those keeps each adder at four inputs.
  localparam int SLOT0_LAST = LANES < 4 ? LANES - 1 : 3;
  localparam int SLOT1_FIRST = LANES > 5 ? LANES - 4 : 1;

  // Masked products
  logic [LANES-1:0][30:0] slot0_terms_i;
  logic [LANES-1:0][30:0] slot0_terms_q;
  logic [LANES-1:0][30:0] slot1_terms_i;
  logic [LANES-1:0][30:0] slot1_terms_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_term
    logic [30:0] wide_i;
    logic [30:0] wide_q;

    assign wide_i = 31'(signed'(product_i[lane]));
    assign wide_q = 31'(signed'(product_q[lane]));
    assign slot0_terms_i[lane] = wide_i & {31{in_slot0[lane]}};
    assign slot0_terms_q[lane] = wide_q & {31{in_slot0[lane]}};
    assign slot1_terms_i[lane] = wide_i & {31{in_slot1[lane]}};
    assign slot1_terms_q[lane] = wide_q & {31{in_slot1[lane]}};
  end

  // Slot sums
  logic [30:0] slot0_sum_i;
  logic [30:0] slot0_sum_q;
  logic [30:0] slot1_sum_i;
  logic [30:0] slot1_sum_q;

  always_comb begin
    slot0_sum_i = '0;
    slot0_sum_q = '0;
    for (int lane = 0; lane <= SLOT0_LAST; lane++) begin
      slot0_sum_i = slot0_sum_i + slot0_terms_i[lane];
      slot0_sum_q = slot0_sum_q + slot0_terms_q[lane];
    end
  end

  if (LANES > 4) begin : g_slot1
    always_comb begin
      slot1_sum_i = '0;
      slot1_sum_q = '0;
      for (int lane = SLOT1_FIRST; lane < LANES; lane++) begin
        slot1_sum_i = slot1_sum_i + slot1_terms_i[lane];
        slot1_sum_q = slot1_sum_q + slot1_terms_q[lane];
      end
    end
  end else begin : g_no_slot1
    assign slot1_sum_i = '0;
    assign slot1_sum_q = '0;
  end

  // Part sum register, shifted right by 7
  logic [1:0]       own_valid;
  logic [1:0][2:0]  own_layer;
  logic [1:0][23:0] own_i;
  logic [1:0][23:0] own_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= '0;
      own_layer <= '0;
      own_i <= '0;
      own_q <= '0;
    end else begin
      own_valid <= {slot1_valid, slot0_valid};
      own_layer <= {slot1_layer, slot0_layer};
      own_i <= {slot1_sum_i[30:7], slot0_sum_i[30:7]};
      own_q <= {slot1_sum_q[30:7], slot0_sum_q[30:7]};
    end
  end

  // Chain add into a 25-bit register
  logic [1:0]       add_valid;
  logic [1:0][2:0]  add_layer;
  logic [1:0][24:0] add_i;
  logic [1:0][24:0] add_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_chain
    logic        take_west;
    logic [24:0] own_wide_i;
    logic [24:0] own_wide_q;
    logic [24:0] sum_i;
    logic [24:0] sum_q;
    logic [24:0] add_next_i;
    logic [24:0] add_next_q;

    // Add first and select after, so that head mode only drives the final mux and
    // stays off the carry path.
    assign take_west = own_valid[slot] && !head_mode;
    assign own_wide_i = 25'(signed'(own_i[slot]));
    assign own_wide_q = 25'(signed'(own_q[slot]));
    assign sum_i = own_wide_i + 25'(signed'(chain_in_i[slot]));
    assign sum_q = own_wide_q + 25'(signed'(chain_in_q[slot]));
    assign add_next_i = take_west ? sum_i : own_wide_i;
    assign add_next_q = take_west ? sum_q : own_wide_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        add_valid[slot] <= 1'b0;
        add_layer[slot] <= 3'd0;
        add_i[slot] <= '0;
        add_q[slot] <= '0;
      end else begin
        add_valid[slot] <= own_valid[slot];
        add_layer[slot] <= own_layer[slot];
        add_i[slot] <= add_next_i;
        add_q[slot] <= add_next_q;
      end
    end

    // Saturation into the chain output register
    logic [23:0] saturated_i;
    logic [23:0] saturated_q;

    always_comb begin
      if (add_i[slot][24] != add_i[slot][23]) begin
        saturated_i = add_i[slot][24] ? 24'h800000 : 24'h7fffff;
      end else begin
        saturated_i = add_i[slot][23:0];
      end
      if (add_q[slot][24] != add_q[slot][23]) begin
        saturated_q = add_q[slot][24] ? 24'h800000 : 24'h7fffff;
      end else begin
        saturated_q = add_q[slot][23:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_out_valid[slot] <= 1'b0;
        chain_out_layer[slot] <= 3'd0;
        chain_out_i[slot] <= '0;
        chain_out_q[slot] <= '0;
      end else begin
        chain_out_valid[slot] <= add_valid[slot];
        chain_out_layer[slot] <= add_layer[slot];
        chain_out_i[slot] <= saturated_i;
        chain_out_q[slot] <= saturated_q;
      end
    end
  end

  // Slot membership stays within the lanes summed above.
  // The check waits for a first reset, because the tile's reset comes from a register
  // of the top and may start released. Only this check reads reset_seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(in_slot0[lane] && lane > SLOT0_LAST));
        assert (!(in_slot1[lane] && (LANES <= 4 || lane < SLOT1_FIRST)));
      end
    end
  end

endmodule
