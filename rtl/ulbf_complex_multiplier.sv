// Complex multiplier of a 32-bit a by a b with parts of B_I_WIDTH and B_Q_WIDTH bits,
// carry-save product three cycles after the operands
//
// Each of the four real products is reduced to a carry-save pair in the first stage,
// and the second merges the pairs into the real and imaginary parts. The caller adds
// each pair, usually together with its own terms. Sums are modulo 2^W. The registers
// hold only the bits that a product can change, and the bits above them are constants.

module ulbf_complex_multiplier #(
  parameter int W = 51,
  parameter int B_I_WIDTH = 18,
  parameter int B_Q_WIDTH = 18
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [31:0]          a_i,
  input  logic [31:0]          a_q,
  input  logic [B_I_WIDTH-1:0] b_i,
  input  logic [B_Q_WIDTH-1:0] b_q,
  output logic [W-1:0]         product_i_sum,
  output logic [W-1:0]         product_i_carry,
  output logic [W-1:0]         product_q_sum,
  output logic [W-1:0]         product_q_carry
);

  // Pair widths of the products of b_i and b_q, and of the two parts
  localparam int P_I = 2 * ((B_I_WIDTH + 1) / 2) + 31;
  localparam int P_Q = 2 * ((B_Q_WIDTH + 1) / 2) + 31;
  localparam int PAIR = ((P_I > P_Q) ? P_I : P_Q) + 1;

  function automatic logic [2*PAIR-1:0] full_add(input logic [PAIR-1:0] x, input logic [PAIR-1:0] y,
                                                  input logic [PAIR-1:0] z);
    logic [PAIR-1:0] sum;
    logic [PAIR-1:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry << 1, sum};
  endfunction

  // Operand registers
  logic [31:0]          op_a_i;
  logic [31:0]          op_a_q;
  logic [B_I_WIDTH-1:0] op_b_i;
  logic [B_Q_WIDTH-1:0] op_b_q;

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
  logic [P_I-1:0] ii_sum;
  logic [P_I-1:0] ii_carry;
  logic [P_Q-1:0] qq_sum;
  logic [P_Q-1:0] qq_carry;
  logic [P_Q-1:0] iq_sum;
  logic [P_Q-1:0] iq_carry;
  logic [P_I-1:0] qi_sum;
  logic [P_I-1:0] qi_carry;

  ulbf_booth_product #(.W(P_I), .B_WIDTH(B_I_WIDTH), .OFFSET_EXTRA(P_I'(2))) u_ii (
    .a     (op_a_i),
    .b     (op_b_i),
    .sum   (ii_sum),
    .carry (ii_carry)
  );

  ulbf_booth_product #(.W(P_Q), .B_WIDTH(B_Q_WIDTH)) u_qq (
    .a     (op_a_q),
    .b     (op_b_q),
    .sum   (qq_sum),
    .carry (qq_carry)
  );

  ulbf_booth_product #(.W(P_Q), .B_WIDTH(B_Q_WIDTH)) u_iq (
    .a     (op_a_i),
    .b     (op_b_q),
    .sum   (iq_sum),
    .carry (iq_carry)
  );

  ulbf_booth_product #(.W(P_I), .B_WIDTH(B_I_WIDTH)) u_qi (
    .a     (op_a_q),
    .b     (op_b_i),
    .sum   (qi_sum),
    .carry (qi_carry)
  );

  logic [P_I-1:0] ii_sum_q;
  logic [P_I-1:0] ii_carry_q;
  logic [P_Q-1:0] qq_sum_q;
  logic [P_Q-1:0] qq_carry_q;
  logic [P_Q-1:0] iq_sum_q;
  logic [P_Q-1:0] iq_carry_q;
  logic [P_I-1:0] qi_sum_q;
  logic [P_I-1:0] qi_carry_q;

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

  // Four rows to two for each part, with the products' sums extended by ones
  logic [2*PAIR-1:0] real_pair;
  logic [2*PAIR-1:0] imag_pair;

  always_comb begin
    logic [2*PAIR-1:0] first;

    first = full_add({{(PAIR-P_I){1'b1}}, ii_sum_q}, PAIR'(ii_carry_q), ~{{(PAIR-P_Q){1'b1}}, qq_sum_q});
    real_pair = full_add(first[PAIR-1:0], first[2*PAIR-1:PAIR], ~PAIR'(qq_carry_q));

    first = full_add({{(PAIR-P_Q){1'b1}}, iq_sum_q}, PAIR'(iq_carry_q), {{(PAIR-P_I){1'b1}}, qi_sum_q});
    imag_pair = full_add(first[PAIR-1:0], first[2*PAIR-1:PAIR], PAIR'(qi_carry_q));
  end

  // From bit PAIR up, the real part's carry and the imaginary part's sum hold ones and
  // the other two words zeros. Those bits are reset to the same constants, so that no
  // flop holds them while the outputs keep their full width.
  localparam logic [W-1:0] UPPER_ONES = {{(W-PAIR){1'b1}}, {PAIR{1'b0}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_i_sum <= '0;
      product_i_carry <= UPPER_ONES;
      product_q_sum <= UPPER_ONES;
      product_q_carry <= '0;
    end else begin
      product_i_sum <= W'(real_pair[PAIR-1:0]);
      product_i_carry <= UPPER_ONES | W'(real_pair[2*PAIR-1:PAIR]);
      product_q_sum <= UPPER_ONES | W'(imag_pair[PAIR-1:0]);
      product_q_carry <= W'(imag_pair[2*PAIR-1:PAIR]);
    end
  end

endmodule
