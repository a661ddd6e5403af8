// Port miter of the Givens engine and mutant 1, with the invariants that make it 1-inductive
module miter1_induct (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [3:0]   subband,
  input logic         wm_grant,
  input logic [383:0] wm_rdata,
  input logic [63:0]  ws_rdata,
  input logic         params_done,
  input logic [17:0]  params_ca_i,
  input logic [17:0]  params_ca_q,
  input logic [17:0]  params_cb_i,
  input logic [17:0]  params_cb_q,
  input logic [30:0]  params_d,
  input logic [17:0]  params_recip,
  input logic [4:0]   params_length,
  input logic [50:0]  product_i_sum,
  input logic [50:0]  product_i_carry,
  input logic [50:0]  product_q_sum,
  input logic [50:0]  product_q_carry
);
  wire         gold_busy, gold_done, gold_wm_request, gold_ws_ren, gold_ws_wen;
  wire         gate_busy, gate_done, gate_wm_request, gate_ws_ren, gate_ws_wen;
  wire [7:0]   gold_wm_addr, gate_wm_addr;
  wire [6:0]   gold_ws_raddr, gate_ws_raddr, gold_ws_waddr, gate_ws_waddr;
  wire [63:0]  gold_ws_wdata, gate_ws_wdata;
  wire [2047:0] gold_common, gate_common;
  wire [160:0] gold_params_in, gate_params_in;
  wire [99:0]  gold_multiplier_in, gate_multiplier_in;
  wire [4:0]   gold_total_shift, gate_total_shift;
  wire [4:0]   gold_low_shift, gate_low_shift;
  wire [4:0]   gold_rounded_shift, gate_rounded_shift;
  wire [203:0] total_data;
  wire [153:0] low_data;
  wire [101:0] rounded_data;

  // Both copies take the submodules' outputs from the same free inputs
  givens_gold gold (
    .clk(clk), .rst_n(rst_n), .start(start), .subband(subband), .busy(gold_busy), .done(gold_done),
    .wm_request(gold_wm_request), .wm_addr(gold_wm_addr), .wm_grant(wm_grant), .wm_rdata(wm_rdata),
    .ws_ren(gold_ws_ren), .ws_raddr(gold_ws_raddr), .ws_rdata(ws_rdata),
    .ws_wen(gold_ws_wen), .ws_waddr(gold_ws_waddr), .ws_wdata(gold_ws_wdata),
    .free_params_done(params_done), .free_params_ca_i(params_ca_i), .free_params_ca_q(params_ca_q),
    .free_params_cb_i(params_cb_i), .free_params_cb_q(params_cb_q), .free_params_d(params_d),
    .free_params_recip(params_recip), .free_params_length(params_length),
    .free_product_i_sum(product_i_sum), .free_product_i_carry(product_i_carry),
    .free_product_q_sum(product_q_sum), .free_product_q_carry(product_q_carry),
    .probe_common(gold_common), .probe_params_in(gold_params_in), .probe_multiplier_in(gold_multiplier_in),
    .probe_total_shift(gold_total_shift), .probe_low_shift(gold_low_shift),
    .probe_rounded_shift(gold_rounded_shift), .probe_total_data(total_data),
    .probe_low_data(low_data), .probe_rounded_data(rounded_data)
  );

  givens_gate gate (
    .clk(clk), .rst_n(rst_n), .start(start), .subband(subband), .busy(gate_busy), .done(gate_done),
    .wm_request(gate_wm_request), .wm_addr(gate_wm_addr), .wm_grant(wm_grant), .wm_rdata(wm_rdata),
    .ws_ren(gate_ws_ren), .ws_raddr(gate_ws_raddr), .ws_rdata(ws_rdata),
    .ws_wen(gate_ws_wen), .ws_waddr(gate_ws_waddr), .ws_wdata(gate_ws_wdata),
    .free_params_done(params_done), .free_params_ca_i(params_ca_i), .free_params_ca_q(params_ca_q),
    .free_params_cb_i(params_cb_i), .free_params_cb_q(params_cb_q), .free_params_d(params_d),
    .free_params_recip(params_recip), .free_params_length(params_length),
    .free_product_i_sum(product_i_sum), .free_product_i_carry(product_i_carry),
    .free_product_q_sum(product_q_sum), .free_product_q_carry(product_q_carry),
    .probe_common(gate_common), .probe_params_in(gate_params_in), .probe_multiplier_in(gate_multiplier_in),
    .probe_total_shift(gate_total_shift), .probe_low_shift(gate_low_shift),
    .probe_rounded_shift(gate_rounded_shift), .probe_total_data(),
    .probe_low_data(), .probe_rounded_data()
  );

  // Reset in the first cycle, every input free afterwards
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

  always_comb begin
    if (!first) begin
      // Property: the ports agree
      assert ({gold_busy, gold_done, gold_wm_request, gold_wm_addr, gold_ws_ren, gold_ws_raddr,
               gold_ws_wen, gold_ws_waddr, gold_ws_wdata}
           == {gate_busy, gate_done, gate_wm_request, gate_wm_addr, gate_ws_ren, gate_ws_raddr,
               gate_ws_wen, gate_ws_waddr, gate_ws_wdata});

      // Submodule inputs, which make the shared outputs sound
      assert (gold_params_in == gate_params_in);
      assert (gold_multiplier_in == gate_multiplier_in);

      // Invariants
      // The shifts differ only in the three cycles after a reset, and then the data
      // that travels with them is still the reset zero.
      assert (gold_common == gate_common);
      if (gold_total_shift != gate_total_shift)
        assert (total_data == '0);
      if (gold_low_shift != gate_low_shift)
        assert (low_data == '0);
      if (gold_rounded_shift != gate_rounded_shift)
        assert (rounded_data == '0);
    end
  end
endmodule
