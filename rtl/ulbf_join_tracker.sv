// Stream positions for the join of tiles 0 to 3
//
// Positions count the beats taken at the ports of streams 0 to 3 and 7 from the release of
// the clamps after power-up, with an offset of 64, and go on counting through every
// rejoin and realignment until the tiles join or the sequencer leaves the join. The front
// end places the streams only at that first release, so a start of symbol of any stream
// keeps a fixed place against stream 7's starts. We compare each tile's stored start with
// stream 7's last start, and while the tiles wait to join we also keep each of streams 0
// to 3 within one symbol and 34 beats of that start, and hide from its tile every start of
// a symbol that the tiles have already lost in a reset.

module ulbf_join_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       track,
  input  logic [3:0] subbands_m1,
  input  logic [4:0] last_prbs,
  input  logic       waiting,
  input  logic       lower_open,
  input  logic [3:0] lower_beat,
  input  logic [3:0] lower_start,
  input  logic       beat7,
  input  logic       start7,
  input  logic       start7_passed,
  input  logic       upper_flush,
  output logic [3:0] lower_throttle,
  output logic [3:0] lower_skip,
  output logic [3:0] lower_same,
  output logic [3:0] lower_ahead,
  output logic [3:0] lower_behind
);

  localparam int BITS = 20;
  localparam int OFFSET = 64;
  localparam int WINDOW = 35;
  localparam int LEAD = 34;
  localparam logic [BITS-1:0] LAST = '1;

  function automatic logic [BITS-1:0] step(input logic [BITS-1:0] value);
    return (value == LAST) ? value : value + BITS'(1);
  endfunction

  // Port samples
  // The ports of streams 0 to 3 lie up to 1000 um west of the tracker, and their nets
  // also reach the tiles' pins within the ports' budget. The flow fixes these registers
  // beside each stream's pins, so every count below runs one cycle after the port. The
  // classification is still ready one cycle before a start of stream 7 can reach the
  // head of the scheduler's copy of tile 7's FIFO. A start that reached its tile hidden
  // counts as a plain beat.
  logic [3:0] lower_beat_q;
  logic [3:0] lower_start_q;
  logic       beat7_q;
  logic       start7_q;
  logic       open_q;
  logic       open_qq;
  logic       track_q;
  logic       waiting_q;

  always_ff @(posedge clk) begin
    lower_beat_q <= lower_beat;
    lower_start_q <= lower_start & lower_beat & ~lower_skip;
    beat7_q <= beat7;
    start7_q <= start7 & beat7;
    open_q <= lower_open;
    open_qq <= open_q;
    track_q <= track;
    waiting_q <= waiting;
  end

  // Symbol length in beats, two a subcarrier
  logic [BITS-1:0] symbol_beats;

  always_ff @(posedge clk) begin
    symbol_beats <= BITS'(432) * BITS'(subbands_m1) + BITS'(24) * BITS'(last_prbs);
  end

  // Stream 7
  // Counting starts at the first release after power-up. Before it, the last start lies
  // since7 beats back from the offset.
  logic            counting;
  logic [BITS-1:0] next7;
  logic [BITS-1:0] since7;
  logic [BITS-1:0] start7_position;
  logic            new_start7;

  assign new_start7 = beat7_q & start7_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !track_q) begin
      counting <= 1'b0;
      next7 <= BITS'(OFFSET);
    end else begin
      if (open_q) begin
        counting <= 1'b1;
      end
      if (counting && beat7_q) begin
        next7 <= step(next7);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since7 <= LAST;
    end else if (beat7_q) begin
      since7 <= start7_q ? BITS'(1) : step(since7);
    end
  end

  // The last start's position, next7 - since7 or 0 where that is negative, kept in a
  // register of its own that follows both counts, so the compares below start from it.
  logic [BITS-1:0] since7_next;

  assign since7_next = !beat7_q ? since7 : start7_q ? BITS'(1) : step(since7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start7_position <= '0;
    end else if (!track_q) begin
      start7_position <= (since7_next < BITS'(OFFSET)) ? BITS'(OFFSET) - since7_next : '0;
    end else if (new_start7) begin
      start7_position <= counting ? next7 : BITS'(OFFSET - 1);
    end else if (beat7_q && !counting && start7_position != '0) begin
      start7_position <= start7_position - BITS'(1);
    end
  end

  // Starts that tiles 4 to 7 ran alone
  // Stream 7's last start is passed once the scheduler has issued it without tiles 0 to
  // 3 or asked for a rejoin at it, or a flush has emptied the FIFOs of tiles 4 to 7 after
  // the port took it. The heads never see it again, so tiles 0 to 3 must not store it.
  // The next start of stream 7 is always still to come at the heads, because the FIFO
  // and the event path hold fewer subcarriers than the shortest symbol.
  logic passed7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed7 <= 1'b0;
    end else if (upper_flush) begin
      passed7 <= 1'b1;
    end else if (new_start7) begin
      passed7 <= 1'b0;
    end else if (start7_passed) begin
      passed7 <= 1'b1;
    end
  end

  // Streams 0 to 3
  // A clamp resets the tiles, so it also clears the starts they stored, but never the
  // positions.
  logic [BITS-1:0] next_position [4];
  logic [BITS-1:0] first_start [4];
  logic [3:0]      taken;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (!rst_n || !track_q) begin
        next_position[t] <= BITS'(OFFSET);
      end else if (lower_beat_q[t]) begin
        next_position[t] <= step(next_position[t]);
      end
      if (!rst_n || !open_q) begin
        first_start[t] <= '0;
        taken[t] <= 1'b0;
      end else if (lower_beat_q[t] && lower_start_q[t] && !taken[t]) begin
        first_start[t] <= next_position[t];
        taken[t] <= 1'b1;
      end
    end
  end

  // Symbol of a position against stream 7's last start
  // Streams 0 to 3 stand within 32 beats of stream 7 and never run more than one symbol
  // and 35 beats past its last start while they wait, so a start of theirs belongs to
  // stream 7's last symbol when it lies within the window, to the next one when it lies
  // after it, and to an earlier one when it lies before it. The starts of two symbols lie
  // at least 72 beats apart, which leaves a gap of 5 beats at each edge of the window.
  typedef enum logic [1:0] {
    EARLIER = 2'd0,
    CURRENT = 2'd1,
    NEXT    = 2'd2
  } symbol_t;

  function automatic symbol_t symbol_of(input logic [BITS-1:0] position,
                                        input logic [BITS-1:0] reference);
    logic [BITS:0] wide;

    wide = {1'b0, position};
    if (wide > {1'b0, reference} + (BITS + 1)'(WINDOW)) begin
      return NEXT;
    end else if (wide + (BITS + 1)'(WINDOW) >= {1'b0, reference}) begin
      return CURRENT;
    end
    return EARLIER;
  endfunction

  // Lost symbols
  // A reset of tiles 0 to 3 loses the starts that they stored, and their streams are past
  // them. lost holds the latest such symbol against stream 7's last start, and it moves
  // back one symbol whenever stream 7 takes a start. Every later start of that symbol or
  // an earlier one is hidden from the tiles, so all four store the start of the next
  // symbol. A start of an earlier symbol than stream 7's last is hidden in any case,
  // since the heads of tiles 4 to 7 are past it, and so is a start of stream 7's last
  // symbol once that one is passed.
  logic    lost_valid;
  symbol_t lost;
  logic    clamp;
  logic    held_valid;
  symbol_t held;

  // The stored starts are read in the first cycle of the clamp, when they hold every beat
  // taken before it.
  assign clamp = open_qq & !open_q;

  always_comb begin
    held_valid = 1'b0;
    held = EARLIER;
    for (int t = 0; t < 4; t++) begin
      symbol_t stored;

      stored = symbol_of(first_start[t], start7_position);
      if (taken[t]) begin
        held_valid = 1'b1;
        if (stored > held) begin
          held = stored;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !track_q) begin
      lost_valid <= 1'b0;
      lost <= EARLIER;
    end else begin
      if (clamp && held_valid) begin
        lost_valid <= 1'b1;
        if (!lost_valid || held > lost) begin
          lost <= (new_start7 && held != EARLIER) ? symbol_t'(held - 2'd1) : held;
        end else if (new_start7 && lost != EARLIER) begin
          lost <= symbol_t'(lost - 2'd1);
        end
      end else if (new_start7 && lost != EARLIER) begin
        lost <= symbol_t'(lost - 2'd1);
      end
    end
  end

  // Throttle and hidden starts
  // The registers at the ports act on the beat two cycles after the counts that decide
  // them, which lag the ports by up to two beats. Starts are judged from CLOCK_START on,
  // so the first beat after a release is judged too, from positions that are exact
  // while the clamps are on. The throttle picks, from three
  // compares made in the cycle before, the one that the port samples of the two cycles
  // between call for, so that no beat passes the limit. The start flag is judged from the
  // middle of the three positions that the beat can have, which the gaps at the window's
  // edges absorb. The limit lies one symbol and 34 beats past stream 7's last start, or
  // 34 beats past its next beat before stream 7 has shown a whole symbol.
  logic [BITS:0] limit_ahead;
  logic [BITS:0] hold_limit;
  logic [BITS:0] hold_limit_q;
  logic [2:0]    past_limit [4];
  logic [3:0]    skip_early;
  logic [3:0]    lower_beat_qq;

  assign limit_ahead = (since7 >= symbol_beats) ? (BITS + 1)'(LEAD)
                     : {1'b0, symbol_beats} + (BITS + 1)'(LEAD) - {1'b0, since7};
  assign hold_limit = {1'b0, next7} + limit_ahead;

  // The limit never falls, so a limit one cycle old only holds a stream earlier.
  always_ff @(posedge clk) begin
    hold_limit_q <= hold_limit;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic [BITS:0] position;
      symbol_t       middle_symbol;

      position = {1'b0, next_position[t]};
      middle_symbol = symbol_of(next_position[t] + BITS'(2), start7_position);
      if (!rst_n || !waiting_q || !counting) begin
        past_limit[t] <= '0;
      end else begin
        for (int beats = 0; beats < 3; beats++) begin
          past_limit[t][beats] <= position + (BITS + 1)'(beats + 1) >= hold_limit_q;
        end
      end
      if (!rst_n || !waiting_q) begin
        skip_early[t] <= 1'b0;
      end else begin
        skip_early[t] <= middle_symbol == EARLIER || (passed7 && middle_symbol == CURRENT)
                       || (lost_valid && middle_symbol <= lost);
      end
    end
  end

  always_ff @(posedge clk) begin
    lower_beat_qq <= lower_beat_q;
    for (int t = 0; t < 4; t++) begin
      if (!rst_n) begin
        lower_throttle[t] <= 1'b0;
        lower_skip[t] <= 1'b0;
      end else begin
        lower_throttle[t] <= past_limit[t][32'(lower_beat_q[t]) + 32'(lower_beat_qq[t])];
        lower_skip[t] <= skip_early[t];
      end
    end
  end

  // Classification against the start of stream 7
  // A tile that has not taken a start yet is ahead once its next beat lies beyond the
  // window, or at once when the start of stream 7's last symbol is hidden from it, since
  // every start it can still take lies further on.
  logic current_hidden;

  assign current_hidden = passed7 || (lost_valid && lost != EARLIER);

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic [BITS:0] position;
      logic [BITS:0] low;
      logic [BITS:0] high;

      position = {1'b0, taken[t] ? first_start[t] : next_position[t]};
      low = {1'b0, start7_position};
      high = {1'b0, start7_position} + (BITS + 1)'(WINDOW);
      if (!rst_n || !open_q) begin
        lower_same[t] <= 1'b0;
        lower_ahead[t] <= 1'b0;
        lower_behind[t] <= 1'b0;
      end else begin
        lower_same[t] <= taken[t] && position + (BITS + 1)'(WINDOW) >= low && position <= high;
        lower_ahead[t] <= position > high || (!taken[t] && current_hidden);
        lower_behind[t] <= taken[t] && position + (BITS + 1)'(WINDOW) < low;
      end
    end
  end

endmodule
