// Stream positions for the join of tiles 0 to 3
//
// Positions count the beats taken at a port from the release of the clamps of tiles 0 to
// 3, with an offset of 64, so beats before the release have positions 0 to 63. For stream
// 7 we keep the position of its last start of symbol, which is the start at the head of
// tile 7 whenever the scheduler sees one there: the input FIFO and the event path hold
// fewer subcarriers than the shortest symbol. For each of streams 0 to 3 we keep the
// position of the first start after the release, which that tile stores. Two starts
// belong to one symbol when their positions differ by at most WINDOW beats. Streams are
// placed within 32 cycles of each other at the release, which is at most 33 beats, and
// two starts of different symbols lie at least 72 beats apart (3 PRBs), less that offset.

module ulbf_join_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lower_open,
  input  logic [3:0] lower_beat,
  input  logic [3:0] lower_start,
  input  logic       beat7,
  input  logic       start7,
  output logic [3:0] lower_same,
  output logic [3:0] lower_ahead,
  output logic [3:0] lower_behind
);

  localparam int BITS = 14;
  localparam int OFFSET = 64;
  localparam int WINDOW = 35;
  localparam logic [BITS-1:0] LAST = '1;

  function automatic logic [BITS-1:0] step(input logic [BITS-1:0] value);
    return (value == LAST) ? value : value + BITS'(1);
  endfunction

  // Port samples
  // The ports of streams 0 to 3 lie up to 1000 um west of the tracker, and their nets
  // also reach the tiles' pins within the ports' budget. The flow fixes these registers
  // beside each stream's pins, so every count below runs one cycle after the port. The
  // classification is still ready one cycle before a start of stream 7 can reach the
  // head of the scheduler's copy of tile 7's FIFO.
  logic [3:0] lower_beat_q;
  logic [3:0] lower_start_q;
  logic       beat7_q;
  logic       start7_q;
  logic       open_q;

  always_ff @(posedge clk) begin
    lower_beat_q <= lower_beat;
    lower_start_q <= lower_start & lower_beat;
    beat7_q <= beat7;
    start7_q <= start7 & beat7;
    open_q <= lower_open;
  end

  // Stream 7
  // The last start lies since7 beats back from the next beat, which is at the offset
  // until the release.
  logic [BITS-1:0] next7;
  logic [BITS-1:0] since7;
  logic [BITS-1:0] start7_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next7 <= BITS'(OFFSET);
      since7 <= LAST;
    end else begin
      if (!open_q) begin
        next7 <= BITS'(OFFSET);
      end else if (beat7_q) begin
        next7 <= step(next7);
      end
      if (beat7_q) begin
        since7 <= start7_q ? BITS'(1) : step(since7);
      end
    end
  end

  assign start7_position = (next7 > since7) ? next7 - since7 : '0;

  // Streams 0 to 3
  logic [BITS-1:0] next_position [4];
  logic [BITS-1:0] first_start [4];
  logic [3:0]      taken;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (!rst_n || !open_q) begin
        next_position[t] <= BITS'(OFFSET);
        first_start[t] <= '0;
        taken[t] <= 1'b0;
      end else if (lower_beat_q[t]) begin
        next_position[t] <= step(next_position[t]);
        if (lower_start_q[t] && !taken[t]) begin
          first_start[t] <= next_position[t];
          taken[t] <= 1'b1;
        end
      end
    end
  end

  // Classification against the start of stream 7
  // A tile that has not taken a start yet is ahead once its next beat lies beyond the
  // window, since every start it can still take lies further on.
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
        lower_ahead[t] <= position > high;
        lower_behind[t] <= taken[t] && position + (BITS + 1)'(WINDOW) < low;
      end
    end
  end

endmodule
