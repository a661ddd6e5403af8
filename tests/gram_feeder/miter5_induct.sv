// Gram feeder busy flag against mutant 5, through the status register's idle term
module miter5_induct (
  input logic         clk,
  input logic         rst_n,
  input logic         flush,
  input logic         scan_mode,

  input logic         ctrl_form_en,
  input logic         ctrl_mute,
  input logic         head4,
  input logic         est_complete,
  input logic         est_beat,
  input logic         decide,
  input logic         slot_end,
  input logic         forming_slot_busy,
  input logic [3:0]   subbands_m1,
  input logic [4:0]   weight_shift,

  input logic         lower_on,
  input logic         gram_set_busy,
  input logic         gram_ack,
  input logic         gram_job_done,
  input logic         row_stored,
  input logic [511:0] est_rdata,
  input logic         feed_ready,

  input logic [383:0] wm_rdata,
  input logic [63:0]  ws0_rdata,
  input logic [63:0]  ws1_rdata,
  input logic [8:0]   engine_conditions,
  input logic         former_done,
  input logic         former_estimates_done,

  // CTRL.ENABLE clear and the accumulator, loader, chain queue and BIST idle
  input logic         other_units_idle
);
  logic       gram_start;
  logic       gram_all_stored;
  logic       form_start;
  logic       form_mask16;
  logic       form_busy;
  logic       form_done;
  logic       est_released;
  logic       forming;
  logic       feeder_busy;
  logic       feeder_busy_mutant;
  logic [2:0] feeder_state;
  logic [4:0] form_control;
  logic [30:0] form_counts;
  logic       gram_stored;

  // Every unit here takes the same core reset through its own reset stage, and the
  // feeder and the slot control take the flush through one more in the same cycle.
  slot_control_probed u_slot_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (flush),
    .ctrl_form_en      (ctrl_form_en),
    .ctrl_mute         (ctrl_mute),
    .head4             (head4),
    .est_complete      (est_complete),
    .est_beat          (est_beat),
    .gram_all_stored   (gram_all_stored),
    .form_done         (form_done),
    .est_released      (est_released),
    .decide            (decide),
    .slot_end          (slot_end),
    .forming_slot_busy (forming_slot_busy),
    .active_slot       (),
    .active_mask16     (),
    .form_mask16       (form_mask16),
    .est_hold          (),
    .est_complete_flag (),
    .gram_start        (gram_start),
    .form_start        (form_start),
    .forming           (forming),
    .formed            (),
    .slot_end_pending  (),
    .switched          (),
    .mute_arm          (),
    .probe_gram_stored (gram_stored)
  );

  feeder_probed u_gram_feeder (
    .clk           (clk),
    .rst_n         (rst_n & !flush),
    .scan_mode     (scan_mode),
    .start         (gram_start),
    .mask16        (form_mask16),
    .subbands_m1   (subbands_m1),
    .lower_on      (lower_on),
    .gram_set_busy (gram_set_busy),
    .gram_ack      (gram_ack),
    .gram_job_done (gram_job_done),
    .row_stored    (row_stored),
    .read_ce       (),
    .read_addr     (),
    .read_data     (est_rdata),
    .item_valid    (),
    .item_ready    (feed_ready),
    .item_data     (),
    .item_index    (),
    .item_kind     (),
    .item_hop      (),
    .gram_request  (),
    .gram_subband  (),
    .gram_column   (),
    .gram_open     (),
    .busy          (feeder_busy),
    .all_stored    (gram_all_stored),
    .probe_state   (feeder_state),
    .busy_mutant   (feeder_busy_mutant)
  );

  formation_cut u_formation (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .scan_mode                  (scan_mode),
    .start                      (form_start),
    .mask16                     (form_mask16),
    .num_subbands               ({1'b0, subbands_m1} + 5'd1),
    .weight_shift               (weight_shift),
    .busy                       (form_busy),
    .done                       (form_done),
    .est_released               (est_released),
    .wm_ce                      (),
    .wm_we                      (),
    .wm_addr                    (),
    .wm_wdata                   (),
    .wm_rdata                   (wm_rdata),
    .em_ce                      (),
    .em_addr                    (),
    .em_rdata                   (est_rdata),
    .ws0_ren                    (),
    .ws0_raddr                  (),
    .ws0_rdata                  (ws0_rdata),
    .ws0_wen                    (),
    .ws0_waddr                  (),
    .ws0_wdata                  (),
    .ws1_ren                    (),
    .ws1_raddr                  (),
    .ws1_rdata                  (ws1_rdata),
    .ws1_wen                    (),
    .ws1_waddr                  (),
    .ws1_wdata                  (),
    .free_engine_conditions     (engine_conditions),
    .free_former_done           (former_done),
    .free_former_estimates_done (former_estimates_done),
    .probe_control              (form_control),
    .probe_counts               (form_counts)
  );

  logic form_active;
  logic form_done_q;
  logic former_running;
  logic former_start;
  logic former_busy;

  logic [4:0] subbands_q;
  logic [4:0] engine_next;
  logic [4:0] engine_finished;
  logic [4:0] former_next;
  logic [4:0] former_finished;
  logic       engine_running;
  logic       engine_start;
  logic       engine_done;
  logic [1:0] engine_state;

  assign {form_active, form_done_q, former_running, former_start, former_busy} = form_control;
  assign {subbands_q, engine_next, engine_finished, former_next, former_finished,
          engine_running, engine_start, engine_done, engine_state} = form_counts;

  // STATUS.ENGINES_IDLE as the top registers it, once with each busy flag
  logic engines_idle;
  logic engines_idle_mutant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engines_idle <= 1'b0;
      engines_idle_mutant <= 1'b0;
    end else begin
      engines_idle <= other_units_idle & !forming & !feeder_busy & !form_busy;
      engines_idle_mutant <= other_units_idle & !forming & !feeder_busy_mutant & !form_busy;
    end
  end

  // Reset in the first cycle, every input free afterwards
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb if (first) assume (!rst_n);

  // The weight former's done implies its busy, proved on the former alone
  always_comb assume (!former_done || former_busy);

  localparam logic [2:0] IDLE = 3'd0;

  always_comb begin
    if (!first) begin
      // Property
      assert (engines_idle == engines_idle_mutant);

      // Invariants
      // The feeder runs only inside a formation and before the formation unit starts,
      // so the formation flag is set whenever the two busy flags can differ. A flush
      // restarts the feeder only while the Gram rows are not all stored, which is
      // before the formation unit starts.
      if (feeder_state != IDLE)
        assert (forming && !form_active && !gram_stored);
      if (gram_start || gram_all_stored)
        assert (forming && !form_active && feeder_state == IDLE && !gram_stored);
      if (form_start)
        assert (forming && !form_active && feeder_state == IDLE && gram_stored);
      if (form_active)
        assert (forming && feeder_state == IDLE && gram_stored);
      if (form_done_q)
        assert (form_active && !former_busy);
      if (former_busy)
        assert (form_active && former_running);
      if (former_start)
        assert (form_active && !form_done_q);

      // The formation unit's subband counts, which keep its engines inside a formation
      assert (subbands_q <= 5'd16);
      assert (former_finished <= former_next && former_next <= engine_finished);
      assert (engine_finished <= engine_next && engine_next <= subbands_q);
      assert (former_next == former_finished + 5'(former_running));
      assert (engine_next == engine_finished + 5'(engine_running));
      if (engine_state != 2'd0 || engine_start || engine_done)
        assert (engine_running);
      if (engine_start)
        assert (engine_state == 2'd0 && !engine_done);
      if (engine_running || former_running)
        assert (form_active);
      if (form_done_q)
        assert (former_finished == subbands_q);
    end
  end

`ifdef COVER
  // A flush restart that brings the feeder back to WEIGHTS while every other unit is idle,
  // where only the formation flag keeps the two idle terms equal
  logic restarted = 1'b0;

  always_ff @(posedge clk) begin
    if (!first && flush && forming && !gram_stored) begin
      restarted <= 1'b1;
    end
  end

  localparam logic [2:0] WEIGHTS = 3'd2;

  always_comb begin
    if (!first) begin
      cover (restarted && !flush && feeder_state == WEIGHTS && other_units_idle && !feeder_busy_mutant);
    end
  end
`endif
endmodule
