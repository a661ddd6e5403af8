// Port miter of the scheduler RTL and mutant 93, with the registers' equality as invariant
module miter93_induct (
  input logic        clk,
  input logic        rst_n,
  input logic        ctrl_enable,
  input logic [3:0]  subbands_m1,
  input logic [31:0] status_vector,
  input logic        tiles_rst_n,
  input logic        head4,
  input logic        join_wait,
  input logic [3:0]  lower_same,
  input logic [3:0]  lower_ahead,
  input logic [3:0]  lower_behind,
  input logic        align_check,
  input logic        stop_issue,
  input logic        mute_arm,
  input logic [1:0]  set_ready,
  input logic [1:0]  set_slot,
  input logic [7:0]  set_subband,
  input logic [1:0]  set_stale,
  input logic        active_slot,
  input logic        gram_request,
  input logic [3:0]  gram_subband,
  input logic [2:0]  gram_column,
  input logic        gram_open,
  input logic        job_done,
  input logic [1:0]  job_done_set,
  input logic        layer_sent,
  input logic        output_empty
);
  wire [36:0] gold_ports, gate_ports;
  wire [511:0] gold_state, gate_state;

  scheduler_gold gold (
    .clk(clk), .rst_n(rst_n), .ctrl_enable(ctrl_enable), .subbands_m1(subbands_m1),
    .status_vector(status_vector), .tiles_rst_n(tiles_rst_n), .head4(head4),
    .join_wait(join_wait), .lower_same(lower_same), .lower_ahead(lower_ahead),
    .lower_behind(lower_behind), .start7_passed(gold_ports[36]), .align_check(align_check),
    .realign(gold_ports[34]),
    .rejoin(gold_ports[35]), .stop_issue(stop_issue), .mute_arm(mute_arm),
    .mute_go(gold_ports[0]), .join_go(gold_ports[1]), .lower_on(gold_ports[2]),
    .set_ready(set_ready), .set_slot(set_slot), .set_subband(set_subband),
    .set_stale(set_stale), .active_slot(active_slot),
    .need_slot(gold_ports[3]), .need_subband(gold_ports[7:4]),
    .need_new_symbol(gold_ports[8]), .need_started(gold_ports[9]),
    .last_set(gold_ports[10]), .slot_end(gold_ports[11]), .refresh_need(gold_ports[12]),
    .gram_request(gram_request), .gram_subband(gram_subband), .gram_column(gram_column),
    .gram_open(gram_open), .gram_ack(gold_ports[13]),
    .job_done(job_done), .job_done_set(job_done_set), .set_busy(gold_ports[16:14]),
    .layer_sent(layer_sent), .output_empty(output_empty),
    .tok_valid(gold_ports[17]), .tok_gram(gold_ports[18]), .tok_set(gold_ports[20:19]),
    .job_push(gold_ports[21]), .job_push_gram(gold_ports[22]), .job_push_set(gold_ports[24:23]),
    .job_push_eos(gold_ports[25]), .job_push_subband(gold_ports[29:26]),
    .job_push_column(gold_ports[32:30]), .drained(gold_ports[33]),
    .probe_state(gold_state)
  );

  scheduler_gate gate (
    .clk(clk), .rst_n(rst_n), .ctrl_enable(ctrl_enable), .subbands_m1(subbands_m1),
    .status_vector(status_vector), .tiles_rst_n(tiles_rst_n), .head4(head4),
    .join_wait(join_wait), .lower_same(lower_same), .lower_ahead(lower_ahead),
    .lower_behind(lower_behind), .start7_passed(gate_ports[36]), .align_check(align_check),
    .realign(gate_ports[34]),
    .rejoin(gate_ports[35]), .stop_issue(stop_issue), .mute_arm(mute_arm),
    .mute_go(gate_ports[0]), .join_go(gate_ports[1]), .lower_on(gate_ports[2]),
    .set_ready(set_ready), .set_slot(set_slot), .set_subband(set_subband),
    .set_stale(set_stale), .active_slot(active_slot),
    .need_slot(gate_ports[3]), .need_subband(gate_ports[7:4]),
    .need_new_symbol(gate_ports[8]), .need_started(gate_ports[9]),
    .last_set(gate_ports[10]), .slot_end(gate_ports[11]), .refresh_need(gate_ports[12]),
    .gram_request(gram_request), .gram_subband(gram_subband), .gram_column(gram_column),
    .gram_open(gram_open), .gram_ack(gate_ports[13]),
    .job_done(job_done), .job_done_set(job_done_set), .set_busy(gate_ports[16:14]),
    .layer_sent(layer_sent), .output_empty(output_empty),
    .tok_valid(gate_ports[17]), .tok_gram(gate_ports[18]), .tok_set(gate_ports[20:19]),
    .job_push(gate_ports[21]), .job_push_gram(gate_ports[22]), .job_push_set(gate_ports[24:23]),
    .job_push_eos(gate_ports[25]), .job_push_subband(gate_ports[29:26]),
    .job_push_column(gate_ports[32:30]), .drained(gate_ports[33]),
    .probe_state(gate_state)
  );

  // Reset in the first cycle, every input free afterwards
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

`ifdef REPLAY
  // Counterexample input sequence, from the end of a reset of the minimum length
  localparam int RESET_CYCLES = 16;
  logic [7:0] step = 8'd0;
  always_ff @(posedge clk) if (step != 8'hff) step <= step + 8'd1;
  wire [7:0] cycle = step - 8'(RESET_CYCLES - 1);
  logic [31:0] status_events;

  // Every tile gets subcarriers 0 to 7 of a symbol, one every two cycles, and then no more
  always_comb begin
    status_events = 32'd0;
    if (cycle == 8'd1)
      status_events = 32'h3333_3333;
    else if (cycle >= 8'd3 && cycle <= 8'd15 && cycle[0])
      status_events = 32'h1111_1111;
  end

  // Jobs are decided in cycles 3, 11 and so on, and each reports done 39 cycles later. The
  // layer stream is held, so no credit comes back and the output FIFO fills from cycle 37.
  always_comb begin
    if (step < 8'(RESET_CYCLES)) begin
      assume (!rst_n);
    end else begin
      assume (rst_n && ctrl_enable && subbands_m1 == 4'd15 && status_vector == status_events);
      assume (tiles_rst_n && !head4 && !join_wait && !stop_issue && !mute_arm);
      assume (set_ready == 2'b01 && set_slot == 2'b00 && set_subband == 8'd0 && set_stale == 2'b00);
      assume (!active_slot && !gram_request && gram_subband == 4'd0 && gram_column == 3'd0 && !gram_open);
      assume (job_done == (cycle >= 8'd42 && cycle[2:0] == 3'd2) && job_done_set == 2'd0);
      assume (!layer_sent && output_empty == (cycle < 8'd37));
    end
  end
`endif

  always_comb begin
    if (!first) begin
      // Property: the ports agree
      assert (gold_ports == gate_ports);

      // Invariants
      assert (gold_state == gate_state);
    end
  end
endmodule
