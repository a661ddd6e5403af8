// Givens engine with the RTL's d of its parameter unit and mutant 96's beside it
module miter96_induct (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [3:0]   subband,
  input logic         wm_grant,
  input logic [383:0] wm_rdata,
  input logic [63:0]  ws_rdata,
  input logic [50:0]  product_i_sum,
  input logic [50:0]  product_i_carry,
  input logic [50:0]  product_q_sum,
  input logic [50:0]  product_q_carry
);
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] ROTATE = 2'd0;
  localparam logic [1:0] PHASE = 2'd1;
  localparam logic [1:0] NORMALIZE = 2'd2;
  localparam logic [1:0] ELIMINATE = 2'd3;
  localparam logic [3:0] PREP_WAIT = 4'd6;
  localparam logic [3:0] PREP_NEGATE = 4'd9;
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] DIVIDE = 4'd7;
  localparam logic [3:0] FINISH = 4'd8;
  localparam logic [3:0] RECIP_ALIGN = 4'd10;

  logic [1:0]    state;
  logic [3:0]    prep_state;
  logic [1:0]    kind;
  logic          params_start;
  logic          params_reciprocal;
  logic          params_done;
  logic [30:0]   gold_d;
  logic [30:0]   gate_d;
  logic [3:0]    params_state;
  logic          mode_recip;

  givens_cut u_givens (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .start                   (start),
    .subband                 (subband),
    .busy                    (),
    .done                    (),
    .wm_request              (),
    .wm_addr                 (),
    .wm_grant                (wm_grant),
    .wm_rdata                (wm_rdata),
    .ws_ren                  (),
    .ws_raddr                (),
    .ws_rdata                (ws_rdata),
    .ws_wen                  (),
    .ws_waddr                (),
    .ws_wdata                (),
    .free_product_i_sum      (product_i_sum),
    .free_product_i_carry    (product_i_carry),
    .free_product_q_sum      (product_q_sum),
    .free_product_q_carry    (product_q_carry),
    .probe_state             (state),
    .probe_prep_state        (prep_state),
    .probe_kind              (kind),
    .probe_params_start      (params_start),
    .probe_params_reciprocal (params_reciprocal),
    .probe_params_done       (params_done),
    .probe_d                 (gold_d),
    .probe_d_mutant          (gate_d),
    .probe_params_state      (params_state),
    .probe_mode_recip        (mode_recip)
  );

  // Reset in the first cycle, every input free afterwards
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb if (first) assume (!rst_n);

  // The engine takes d in this cycle
  logic d_read;

  assign d_read = prep_state == PREP_WAIT && params_done && kind != NORMALIZE;

  always_comb begin
    if (!first) begin
      // Property: d the same whenever the engine takes it
`ifdef READ_ALWAYS
      assert (gold_d == gate_d);
`else
      if (d_read)
        assert (gold_d == gate_d);
`endif

      // Invariants
      // d differs only after a reciprocal, until the next rotation's FINISH.
      if (params_state == IDLE && !mode_recip)
        assert (gold_d == gate_d);
      assert (params_state <= RECIP_ALIGN);
      if (params_done)
        assert (params_state == IDLE);
      if (mode_recip)
        assert (params_state == IDLE || params_state >= DIVIDE);
      else
        assert (params_state <= FINISH);

      // The engine starts the unit only from PREP_WAIT's first cycle, while it is idle,
      // and waits there for its done with the operation that started it.
      assert (prep_state <= PREP_NEGATE);
      if (prep_state >= 4'd1 && prep_state <= 4'd5)
        assert (kind == ROTATE || kind == PHASE);
      if (prep_state >= 4'd7)
        assert (kind == ELIMINATE);
      if (prep_state == PREP_WAIT)
        assert (kind != ELIMINATE);
      if (state != RUN)
        assert (prep_state == 4'd0);
      if (params_start)
        assert (prep_state == PREP_WAIT && params_state == IDLE && !params_done
                && params_reciprocal == (kind == NORMALIZE));
      if (prep_state != PREP_WAIT)
        assert (params_state == IDLE && !params_done && !params_start);
      if (prep_state == PREP_WAIT && !params_start)
        assert ((params_state != IDLE || params_done) && mode_recip == (kind == NORMALIZE));
    end
  end
endmodule

`ifdef COVER
// The parameter unit alone: a reciprocal leaves the mutant's d different from the RTL's
module mutant96_cover (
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
  logic [30:0] d;
  logic [30:0] d_mutant;

  params_probed u_params (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .reciprocal       (reciprocal),
    .a_i              (a_i),
    .a_q              (a_q),
    .b_i              (b_i),
    .b_q              (b_q),
    .diagonal         (diagonal),
    .done             (),
    .ca_i             (),
    .ca_q             (),
    .cb_i             (),
    .cb_q             (),
    .d                (d),
    .recip            (),
    .recip_length     (),
    .probe_d_mutant   (d_mutant),
    .probe_state      (),
    .probe_mode_recip ()
  );

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb if (first) assume (!rst_n);

  always_comb if (!first) cover (d != d_mutant);
endmodule
`endif
