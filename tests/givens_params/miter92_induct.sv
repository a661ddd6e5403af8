// Port miter of the RTL and mutant 92, with the invariants that make it 1-inductive
module miter92_induct (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        reciprocal,
  input logic [31:0] a_i,
  input logic [31:0] a_q,
  input logic [31:0] b_i,
  input logic [31:0] b_q,
  input logic [30:0] diagonal
);
  localparam logic [3:0] SQUARE_SUM = 4'd5;
  localparam logic [3:0] ROOT = 4'd6;
  localparam logic [3:0] DIVIDE = 4'd7;
  localparam logic [3:0] FINISH = 4'd8;
  localparam logic [3:0] RECIP_LENGTH = 4'd9;
  localparam logic [3:0] RECIP_ALIGN = 4'd10;

  wire        gold_done, gate_done;
  wire [17:0] gold_ca_i, gold_ca_q, gold_cb_i, gold_cb_q, gate_ca_i, gate_ca_q, gate_cb_i, gate_cb_q;
  wire [30:0] gold_d, gate_d;
  wire [17:0] gold_recip, gate_recip;
  wire [4:0]  gold_length, gate_length;
  wire [1023:0] gold_common, gate_common;
  wire [67:0] gold_feed, gate_feed, gold_quotient, gate_quotient;
  wire [71:0] gold_rem, gate_rem;
  wire [63:0] u;
  wire [3:0]  state;
  wire [4:0]  count;
  wire        mode_recip;

  params_gold gold (
    .clk(clk), .rst_n(rst_n), .start(start), .reciprocal(reciprocal),
    .a_i(a_i), .a_q(a_q), .b_i(b_i), .b_q(b_q), .diagonal(diagonal),
    .done(gold_done), .ca_i(gold_ca_i), .ca_q(gold_ca_q), .cb_i(gold_cb_i), .cb_q(gold_cb_q),
    .d(gold_d), .recip(gold_recip), .recip_length(gold_length),
    .probe_common(gold_common), .probe_feed(gold_feed), .probe_rem(gold_rem),
    .probe_quotient(gold_quotient), .probe_u(u), .probe_state(state), .probe_count(count),
    .probe_mode_recip(mode_recip)
  );

  params_gate gate (
    .clk(clk), .rst_n(rst_n), .start(start), .reciprocal(reciprocal),
    .a_i(a_i), .a_q(a_q), .b_i(b_i), .b_q(b_q), .diagonal(diagonal),
    .done(gate_done), .ca_i(gate_ca_i), .ca_q(gate_ca_q), .cb_i(gate_cb_i), .cb_q(gate_cb_q),
    .d(gate_d), .recip(gate_recip), .recip_length(gate_length),
    .probe_common(gate_common), .probe_feed(gate_feed), .probe_rem(gate_rem),
    .probe_quotient(gate_quotient), .probe_u(), .probe_state(), .probe_count(),
    .probe_mode_recip()
  );

  // Reset in the first cycle, every input free afterwards
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

  wire [67:0] u_feed = {u[48], 16'd0, u[32], 16'd0, u[16], 16'd0, u[0], 16'd0};

  always_comb begin
    if (!first) begin
      // Property: the ports agree
      assert ({gold_done, gold_ca_i, gold_ca_q, gold_cb_i, gold_cb_q, gold_d, gold_recip, gold_length}
           == {gate_done, gate_ca_i, gate_ca_q, gate_cb_i, gate_cb_q, gate_d, gate_recip, gate_length});

      // Invariants
      assert (gold_common == gate_common);
      if ((state == DIVIDE || state == FINISH) && !mode_recip)
        assert (gold_rem == gate_rem && gold_quotient == gate_quotient);
      if ((state == DIVIDE || state == FINISH) && mode_recip)
        assert (gold_rem[17:0] == gate_rem[17:0] && gold_quotient[16:0] == gate_quotient[16:0]);
      if (state == DIVIDE && !mode_recip)
        assert (gold_feed == gate_feed && count <= 5'd17);
      if (state == DIVIDE && mode_recip)
        assert (gold_feed[16:0] == gate_feed[16:0]);
      if (state == DIVIDE && !mode_recip && count == 5'd0)
        assert (gold_feed == u_feed);
      if (state == RECIP_LENGTH || state == RECIP_ALIGN)
        assert (mode_recip);
      if (state >= 4'd1 && state <= ROOT)
        assert (!mode_recip);
      if (state == SQUARE_SUM || state == ROOT)
        assert (gate_feed == u_feed);
    end
  end
endmodule
