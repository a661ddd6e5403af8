// Complex 32 x 18 multiplier, carry-save product three cycles after the operands
//
// Each of the four real products is reduced to a carry-save pair in the first stage,
// and the second merges the pairs into the real and imaginary parts. The caller adds
// each pair, usually together with its own terms. Sums are modulo 2^W.

module ulbf_complex_multiplier #(
  parameter int W = 51
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  a_i,
  input  logic [31:0]  a_q,
  input  logic [17:0]  b_i,
  input  logic [17:0]  b_q,
  output logic [W-1:0] product_i_sum,
  output logic [W-1:0] product_i_carry,
  output logic [W-1:0] product_q_sum,
  output logic [W-1:0] product_q_carry
);

  function automatic logic [2*W-1:0] full_add(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    logic [W-1:0] sum;
    logic [W-1:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry << 1, sum};
  endfunction

  // Operand registers
  logic [31:0] op_a_i;
  logic [31:0] op_a_q;
  logic [17:0] op_b_i;
  logic [17:0] op_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_a_i <= '0;
      op_a_q <= '0;
      op_b_i <= '0;
      op_b_q <= '0;
    end else begin
      op_a_i <= a_i;
      op_a_q <= a_q;
      op_b_i <= b_i;
      op_b_q <= b_q;
    end
  end

  // Real products as carry-save pairs
  // The real part takes ii - qq as ii + ~qq_sum + ~qq_carry + 2, so the ii tree adds
  // the 2 in its constant row.
  logic [W-1:0] ii_sum;
  logic [W-1:0] ii_carry;
  logic [W-1:0] qq_sum;
  logic [W-1:0] qq_carry;
  logic [W-1:0] iq_sum;
  logic [W-1:0] iq_carry;
  logic [W-1:0] qi_sum;
  logic [W-1:0] qi_carry;

  ulbf_booth_product #(.W(W), .OFFSET_EXTRA(W'(2))) u_ii (.a(op_a_i), .b(op_b_i), .sum(ii_sum), .carry(ii_carry));
  ulbf_booth_product #(.W(W)) u_qq (.a(op_a_q), .b(op_b_q), .sum(qq_sum), .carry(qq_carry));
  ulbf_booth_product #(.W(W)) u_iq (.a(op_a_i), .b(op_b_q), .sum(iq_sum), .carry(iq_carry));
  ulbf_booth_product #(.W(W)) u_qi (.a(op_a_q), .b(op_b_i), .sum(qi_sum), .carry(qi_carry));

  logic [W-1:0] ii_sum_q;
  logic [W-1:0] ii_carry_q;
  logic [W-1:0] qq_sum_q;
  logic [W-1:0] qq_carry_q;
  logic [W-1:0] iq_sum_q;
  logic [W-1:0] iq_carry_q;
  logic [W-1:0] qi_sum_q;
  logic [W-1:0] qi_carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ii_sum_q <= '0;
      ii_carry_q <= '0;
      qq_sum_q <= '0;
      qq_carry_q <= '0;
      iq_sum_q <= '0;
      iq_carry_q <= '0;
      qi_sum_q <= '0;
      qi_carry_q <= '0;
    end else begin
      ii_sum_q <= ii_sum;
      ii_carry_q <= ii_carry;
      qq_sum_q <= qq_sum;
      qq_carry_q <= qq_carry;
      iq_sum_q <= iq_sum;
      iq_carry_q <= iq_carry;
      qi_sum_q <= qi_sum;
      qi_carry_q <= qi_carry;
    end
  end

  // Four rows to two for each part
  logic [2*W-1:0] real_pair;
  logic [2*W-1:0] imag_pair;

  always_comb begin
    logic [2*W-1:0] first;

    first = full_add(ii_sum_q, ii_carry_q, ~qq_sum_q);
    real_pair = full_add(first[W-1:0], first[2*W-1:W], ~qq_carry_q);

    first = full_add(iq_sum_q, iq_carry_q, qi_sum_q);
    imag_pair = full_add(first[W-1:0], first[2*W-1:W], qi_carry_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_i_sum <= '0;
      product_i_carry <= '0;
      product_q_sum <= '0;
      product_q_carry <= '0;
    end else begin
      product_i_sum <= real_pair[W-1:0];
      product_i_carry <= real_pair[2*W-1:W];
      product_q_sum <= imag_pair[W-1:0];
      product_q_carry <= imag_pair[2*W-1:W];
    end
  end

endmodule
