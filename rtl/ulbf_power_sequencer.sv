// Power sequencer of tiles 0 to 3 and its handshake with the chip's power manager.
// The reset state is isolated. From there, and after every unmute, the sequencer waits
// for a stable power-good, starts the tiles' clock under reset, releases the reset and
// rejoins the tiles to the chain with the scheduler's joining job. A mute drains the chain,
// isolates the tiles and requests the supply off. An unrequested fall of power-good
// isolates at once and, while the tiles carry jobs in RUN or DRAIN, also flushes the data
// path. All outputs come from registers.

module ulbf_power_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [15:0] pm_pgood_count,
  input  logic [23:0] pm_timeout,
  input  logic [23:0] pm_off_wait,
  input  logic        mute_go,
  input  logic        unmute_req,
  input  logic        drained,
  output logic        stop_issue,
  input  logic        join_go,
  output logic        join_wait,
  input  logic        realign,
  input  logic        rejoin,
  output logic        flush,
  output logic        align_check,
  input  logic        pm_sw_pgood,
  output logic        pm_sw_off_req,
  output logic        tiles_clk_en,
  output logic        tiles_rst_n,
  output logic        iso_chain,
  output logic        iso_io,
  output logic        head4,
  output logic        muted,
  output logic [3:0]  state,
  output logic        pgood_lost,
  output logic        pm_timeout_event
);

  typedef enum logic [3:0] {
    OFF_WAIT    = 4'd0,
    POWER_UP    = 4'd1,
    CLOCK_START = 4'd2,
    JOIN_WAIT   = 4'd3,
    RUN         = 4'd4,
    DRAIN       = 4'd5,
    POWER_DOWN  = 4'd6,
    MUTED       = 4'd7,
    FAULT       = 4'd8
  } sequencer_state_t;

  localparam int TILE_RESET_CYCLES = 16;
  localparam int FLUSH_CYCLES = 16;

  sequencer_state_t current;
  sequencer_state_t next;
  logic        pgood;
  logic        mute_pending;
  logic [23:0] elapsed;
  logic [15:0] pgood_stable;
  logic [23:0] off_wait_last;
  logic [23:0] timeout_last;
  logic [15:0] pgood_last;
  logic        entered;
  logic        off_wait_one;
  logic        timeout_one;
  logic        pgood_one;
  logic        off_wait_over;
  logic        timed_out;
  logic        pgood_settled;
  logic        reset_over;
  logic        lost;
  logic        isolate_q;
  logic        iso_io_q;
  logic        tiles_rst_n_q;
  logic        off_req_q;
  logic        fall_flush;
  logic        flush_q;
  logic [3:0]  flush_left;

  ulbf_sync u_pgood_sync (
    .clk (clk),
    .d   (pm_sw_pgood),
    .q   (pgood)
  );

  // Count limits
  // Each limit is the last value of elapsed in its state, registered to keep the
  // subtraction out of the compare path. A limit of zero acts as one. They reset to all
  // ones so that the first cycle after reset, before they are loaded, never ends a wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_wait_last <= 24'hFFFFFF;
      timeout_last <= 24'hFFFFFF;
      pgood_last <= 16'hFFFF;
      off_wait_one <= 1'b0;
      timeout_one <= 1'b0;
      pgood_one <= 1'b0;
    end else begin
      off_wait_last <= (pm_off_wait == 24'd0) ? 24'd0 : pm_off_wait - 24'd1;
      timeout_last <= (pm_timeout == 24'd0) ? 24'd0 : pm_timeout - 24'd1;
      pgood_last <= (pm_pgood_count == 16'd0) ? 16'd0 : pm_pgood_count - 16'd1;
      off_wait_one <= pm_off_wait <= 24'd1;
      timeout_one <= pm_timeout <= 24'd1;
      pgood_one <= pm_pgood_count <= 16'd1;
    end
  end

  // Wait counters
  // The counters restart from the registered flag entered rather than from the state
  // change itself, which keeps the next-state logic out of their paths. In the first
  // cycle of a state the counts read as zero.

  assign off_wait_over = entered ? off_wait_one : elapsed >= off_wait_last;
  assign timed_out = entered ? timeout_one : elapsed >= timeout_last;
  assign pgood_settled = pgood && (entered ? pgood_one : pgood_stable >= pgood_last);
  assign reset_over = !entered && elapsed == 24'(TILE_RESET_CYCLES - 1);
  assign lost = !pgood;

  // Next state
  always_comb begin
    next = current;
    case (current)
      OFF_WAIT: begin
        if (off_wait_over) begin
          next = POWER_UP;
        end
      end

      POWER_UP: begin
        if (pgood_settled) begin
          next = CLOCK_START;
        end else if (timed_out) begin
          next = FAULT;
        end
      end

      CLOCK_START: begin
        if (lost) begin
          next = FAULT;
        end else if (reset_over) begin
          next = JOIN_WAIT;
        end
      end

      JOIN_WAIT: begin
        if (lost) begin
          next = FAULT;
        end else if (realign || rejoin) begin
          next = CLOCK_START;
        end else if (join_go) begin
          next = RUN;
        end else if (mute_pending) begin
          next = POWER_DOWN;
        end
      end

      RUN: begin
        if (lost) begin
          next = FAULT;
        end else if (mute_pending) begin
          next = DRAIN;
        end
      end

      DRAIN: begin
        if (lost) begin
          next = FAULT;
        end else if (drained) begin
          next = POWER_DOWN;
        end
      end

      POWER_DOWN: begin
        if (lost) begin
          next = MUTED;
        end else if (timed_out) begin
          next = FAULT;
        end
      end

      MUTED: begin
        if (unmute_req) begin
          next = POWER_UP;
        end
      end

      // unmute_req is a cleared CTRL.MUTE, so software sets CTRL.MUTE to leave FAULT. The
      // wait is OFF_WAIT's, so that the power manager has finished the off request first.
      FAULT: begin
        if (off_wait_over && !unmute_req && lost) begin
          next = MUTED;
        end
      end

      default: begin
        next = FAULT;
      end
    endcase
  end

  // State and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= OFF_WAIT;
      entered <= 1'b1;
      elapsed <= 24'd0;
      pgood_stable <= 16'd0;
      mute_pending <= 1'b0;
      pgood_lost <= 1'b0;
      pm_timeout_event <= 1'b0;
    end else begin
      current <= next;
      entered <= next != current;

      if (entered) begin
        elapsed <= 24'd1;
      end else if (elapsed != 24'hFFFFFF) begin
        elapsed <= elapsed + 24'd1;
      end

      if (!pgood) begin
        pgood_stable <= 16'd0;
      end else if (entered) begin
        pgood_stable <= 16'd1;
      end else if (pgood_stable != 16'hFFFF) begin
        pgood_stable <= pgood_stable + 16'd1;
      end

      // A mute that arrives before the tiles have joined is kept until it can act,
      // and a cleared CTRL.MUTE withdraws it. A mute that arrives in RUN is never
      // withdrawn, because the scheduler has already stopped issuing for it and only
      // the drain lets it go on. A fault drops it.
      if (next == DRAIN || next == POWER_DOWN || next == FAULT) begin
        mute_pending <= 1'b0;
      end else if (mute_go && (current == RUN || !unmute_req)) begin
        mute_pending <= 1'b1;
      end else if (unmute_req) begin
        mute_pending <= 1'b0;
      end

      pgood_lost <= next == FAULT && current != FAULT && current != POWER_UP && current != POWER_DOWN;
      pm_timeout_event <= next == FAULT && (current == POWER_UP || current == POWER_DOWN);
    end
  end

  // Flush
  // A fall while tiles 0 to 3 carry jobs flushes the data path. In CLOCK_START and
  // JOIN_WAIT tile 4 is still the head, so no job passes them. align_check asks the
  // scheduler to check the alignment of tiles 4 to 7 after rst_n and after this flush.
  // It holds until the next flush, so the realignment that the scheduler may ask for
  // flushes the same way and is not checked again.
  assign fall_flush = lost && (current == RUN || current == DRAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
      flush_left <= 4'd0;
      align_check <= 1'b1;
    end else begin
      if (fall_flush || realign) begin
        flush_q <= 1'b1;
        flush_left <= 4'(FLUSH_CYCLES - 1);
        align_check <= fall_flush;
      end else if (flush_left != 4'd0) begin
        flush_left <= flush_left - 4'd1;
      end else begin
        flush_q <= 1'b0;
      end
    end
  end

  // Registered outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      isolate_q <= 1'b1;
      iso_io_q <= 1'b1;
      tiles_clk_en <= 1'b0;
      tiles_rst_n_q <= 1'b0;
      off_req_q <= 1'b0;
      stop_issue <= 1'b0;
      join_wait <= 1'b0;
    end else begin
      isolate_q <= next != RUN && next != DRAIN;
      iso_io_q <= next != JOIN_WAIT && next != RUN && next != DRAIN;
      tiles_clk_en <= next == CLOCK_START || next == JOIN_WAIT || next == RUN || next == DRAIN;
      tiles_rst_n_q <= next == JOIN_WAIT || next == RUN || next == DRAIN;
      off_req_q <= next == POWER_DOWN || next == MUTED || next == FAULT;
      stop_issue <= next == DRAIN;
      join_wait <= next == JOIN_WAIT;
    end
  end

  assign state = current;
  assign muted = isolate_q;

  ulbf_sequencer_override u_override (
    .scan_mode        (scan_mode),
    .iso_chain_in     (isolate_q),
    .iso_io_in        (iso_io_q),
    .head4_in         (isolate_q),
    .tiles_rst_n_in   (tiles_rst_n_q),
    .pm_sw_off_req_in (off_req_q),
    .flush_in         (flush_q),
    .iso_chain        (iso_chain),
    .iso_io           (iso_io),
    .head4            (head4),
    .tiles_rst_n      (tiles_rst_n),
    .pm_sw_off_req    (pm_sw_off_req),
    .flush            (flush)
  );

endmodule
