// Weight formation: Givens engine and weight former over the subbands of a slot
//
// Subband s is reduced in workspace s % 2 by the Givens engine, and its weights are
// then formed from the same workspace while the engine goes on with subband s + 1 in
// the other one. The engine may start subband s only once the former has finished
// subband s - 2. The forming slot has one port, where the former's row writes win over
// the engine's reads of G. The whole block runs on its own gated clock.

module ulbf_formation (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic         start,
  input  logic         mask16,
  input  logic [4:0]   num_subbands,
  input  logic [4:0]   weight_shift,
  output logic         busy,
  output logic         done,
  output logic         est_released,

  output logic         wm_ce,
  output logic         wm_we,
  output logic [7:0]   wm_addr,
  output logic [383:0] wm_wdata,
  input  logic [383:0] wm_rdata,

  output logic [3:0]   em_ce,
  output logic [31:0]  em_addr,
  input  logic [511:0] em_rdata,

  output logic         ws0_ren,
  output logic [6:0]   ws0_raddr,
  input  logic [63:0]  ws0_rdata,
  output logic         ws0_wen,
  output logic [6:0]   ws0_waddr,
  output logic [63:0]  ws0_wdata,
  output logic         ws1_ren,
  output logic [6:0]   ws1_raddr,
  input  logic [63:0]  ws1_rdata,
  output logic         ws1_wen,
  output logic [6:0]   ws1_waddr,
  output logic [63:0]  ws1_wdata
);

  logic active;
  logic gated_clk;

  // The reset opens the gate, so the synchronous reset reaches every flop
  ulbf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | active | !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // Settings latched at the start
  logic       mask_q;
  logic [4:0] shift_q;
  logic [4:0] subbands_q;

  // Subband bookkeeping
  logic [4:0] engine_next;
  logic [4:0] engine_finished;
  logic [4:0] former_next;
  logic [4:0] former_finished;
  logic       engine_running;
  logic       engine_workspace;
  logic       former_running;
  logic       former_workspace;
  logic       engine_start;
  logic       former_start;
  logic       engine_done;
  logic       former_done;
  logic       former_estimates_done;
  logic       engine_busy;
  logic       former_busy;

  assign busy = active;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      mask_q <= 1'b0;
      shift_q <= '0;
      subbands_q <= '0;
      engine_next <= '0;
      engine_finished <= '0;
      former_next <= '0;
      former_finished <= '0;
      engine_running <= 1'b0;
      engine_workspace <= 1'b0;
      former_running <= 1'b0;
      former_workspace <= 1'b0;
      engine_start <= 1'b0;
      former_start <= 1'b0;
      done <= 1'b0;
      est_released <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      former_start <= 1'b0;
      done <= 1'b0;
      est_released <= 1'b0;

      if (start && !active) begin
        active <= 1'b1;
        mask_q <= mask16;
        shift_q <= weight_shift;
        subbands_q <= (num_subbands == 5'd0 || num_subbands > 5'd16) ? 5'd16 : num_subbands;
        engine_next <= '0;
        engine_finished <= '0;
        former_next <= '0;
        former_finished <= '0;
      end

      if (active && !engine_running && engine_next != subbands_q
          && engine_next <= former_finished + 5'd1) begin
        engine_running <= 1'b1;
        engine_workspace <= engine_next[0];
        engine_start <= 1'b1;
        engine_next <= engine_next + 5'd1;
      end
      if (engine_done) begin
        engine_running <= 1'b0;
        engine_finished <= engine_finished + 5'd1;
      end

      if (active && !former_running && former_next != engine_finished) begin
        former_running <= 1'b1;
        former_workspace <= former_next[0];
        former_start <= 1'b1;
        former_next <= former_next + 5'd1;
      end
      if (former_estimates_done && former_next == subbands_q) begin
        est_released <= 1'b1;
      end
      if (former_done) begin
        former_running <= 1'b0;
        former_finished <= former_finished + 5'd1;
        if (former_finished + 5'd1 == subbands_q) begin
          done <= 1'b1;
        end
      end

      if (done) begin
        active <= 1'b0;
      end
    end
  end

  // Givens engine
  logic         engine_wm_request;
  logic [7:0]   engine_wm_addr;
  logic         engine_wm_grant;
  logic         engine_ren;
  logic [6:0]   engine_raddr;
  logic [63:0]  engine_rdata;
  logic         engine_wen;
  logic [6:0]   engine_waddr;
  logic [63:0]  engine_wdata;

  ulbf_givens u_givens (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .start      (engine_start),
    .subband    (4'(engine_next - 5'd1)),
    .busy       (engine_busy),
    .done       (engine_done),
    .wm_request (engine_wm_request),
    .wm_addr    (engine_wm_addr),
    .wm_grant   (engine_wm_grant),
    .wm_rdata   (wm_rdata),
    .ws_ren     (engine_ren),
    .ws_raddr   (engine_raddr),
    .ws_rdata   (engine_rdata),
    .ws_wen     (engine_wen),
    .ws_waddr   (engine_waddr),
    .ws_wdata   (engine_wdata)
  );

  // Weight former
  logic         former_ren;
  logic [6:0]   former_raddr;
  logic [63:0]  former_rdata;
  logic         former_write;
  logic [7:0]   former_wm_addr;
  logic [7:0]   former_em_addr;

  ulbf_weight_former u_former (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .start          (former_start),
    .subband        (4'(former_next - 5'd1)),
    .mask16         (mask_q),
    .weight_shift   (shift_q),
    .busy           (former_busy),
    .done           (former_done),
    .estimates_done (former_estimates_done),
    .ws_ren         (former_ren),
    .ws_raddr       (former_raddr),
    .ws_rdata       (former_rdata),
    .em_ce          (em_ce),
    .em_addr        (former_em_addr),
    .em_rdata       (em_rdata),
    .wm_write       (former_write),
    .wm_addr        (former_wm_addr),
    .wm_wdata       (wm_wdata)
  );

  assign em_addr = {4{former_em_addr}};

  // Forming slot port
  assign engine_wm_grant = engine_wm_request && !former_write;
  assign wm_ce = former_write || engine_wm_request;
  assign wm_we = former_write;
  assign wm_addr = former_write ? former_wm_addr : engine_wm_addr;

  // Workspace ports
  logic engine_on_ws0;
  logic engine_on_ws1;
  logic former_on_ws0;
  logic former_on_ws1;

  assign engine_on_ws0 = engine_running && !engine_workspace;
  assign engine_on_ws1 = engine_running && engine_workspace;
  assign former_on_ws0 = former_running && !former_workspace;
  assign former_on_ws1 = former_running && former_workspace;

  assign ws0_ren = engine_on_ws0 ? engine_ren : (former_on_ws0 && former_ren);
  assign ws0_raddr = engine_on_ws0 ? engine_raddr : former_raddr;
  assign ws0_wen = engine_on_ws0 && engine_wen;
  assign ws0_waddr = engine_waddr;
  assign ws0_wdata = engine_wdata;
  assign ws1_ren = engine_on_ws1 ? engine_ren : (former_on_ws1 && former_ren);
  assign ws1_raddr = engine_on_ws1 ? engine_raddr : former_raddr;
  assign ws1_wen = engine_on_ws1 && engine_wen;
  assign ws1_waddr = engine_waddr;
  assign ws1_wdata = engine_wdata;

  assign engine_rdata = engine_workspace ? ws1_rdata : ws0_rdata;
  assign former_rdata = former_workspace ? ws1_rdata : ws0_rdata;

  // The two engines never share a workspace, and neither is started twice.
  // The checks wait for a first reset, because the local reset is itself a register
  // and may start released. Only these checks read reset_seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_n && reset_seen && !scan_mode) begin
      assert (!(engine_running && former_running && engine_workspace == former_workspace));
      assert (!(engine_start && engine_busy));
      assert (!(former_start && former_busy));
    end
  end

endmodule
