// Signed product of a 32-bit a and a B_WIDTH-bit b as a carry-save pair, radix-4 Booth
// rows and a Dadda tree
//
// The Booth rows, one for every two bits of b (DIGITS), carry their sign bit inverted,
// which adds 2^32 to each row, and one more row holds the +1 of every negated row and
// the constant that removes those offsets, plus OFFSET_EXTRA. The columns are reduced
// to two bits by the Dadda schedule 10, 9, 6, 4, 3, 2, so sum + carry equals
// a * b + OFFSET_EXTRA modulo 2^W. Above the last Booth row (column 2 DIGITS + 30) every
// column holds a one of the constant and receives no carry, so W = 2 DIGITS + 31 is
// enough: a caller that needs the pair wider extends the sum with ones and the carry
// with zeros.

module ulbf_booth_product #(
  parameter int W = 49,
  parameter int B_WIDTH = 18,
  parameter logic [W-1:0] OFFSET_EXTRA = '0
) (
  input  logic [31:0]        a,
  input  logic [B_WIDTH-1:0] b,
  output logic [W-1:0]       sum,
  output logic [W-1:0]       carry
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;
  localparam int LEVELS = 5;

  // The 2^32 of every Booth row at the row's weight
  function automatic logic [63:0] row_offsets();
    logic [63:0] total;
    total = '0;
    for (int d = 0; d < DIGITS; d++) begin
      total = total + (64'd1 << (32 + 2 * d));
    end
    return total;
  endfunction

  localparam logic [W-1:0] CONSTANT = OFFSET_EXTRA - W'(row_offsets());

  typedef logic [4*(LEVELS+1)*W-1:0] schedule_t;

  // A schedule holds a 4-bit count for every level and column
  function automatic int entry(input schedule_t counts, input int level, input int column);
    return int'(counts[4 * (level * W + column) +: 4]);
  endfunction

  function automatic int target(input int level);
    case (level)
      0: return 9;
      1: return 6;
      2: return 4;
      3: return 3;
      default: return 2;
    endcase
  endfunction

  function automatic bit live(input int row, input int column);
    if (row < DIGITS) begin
      return column >= 2 * row && column <= 2 * row + 32;
    end else if (column <= 2 * DIGITS - 2 && column % 2 == 0) begin
      return 1'b1;
    end else begin
      return CONSTANT[column];
    end
  endfunction

  function automatic int position(input int row, input int column);
    int count;
    count = 0;
    for (int r = 0; r < row; r++) begin
      if (live(r, column)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Column heights, full adders and half adders of every level
  function automatic schedule_t heights();
    schedule_t h;
    h = '0;
    for (int c = 0; c < W; c++) begin
      int count;
      count = 0;
      for (int r = 0; r < ROWS; r++) begin
        if (live(r, c)) begin
          count++;
        end
      end
      h[4 * c +: 4] = 4'(count);
    end
    for (int l = 0; l < LEVELS; l++) begin
      int carry_in;
      carry_in = 0;
      for (int c = 0; c < W; c++) begin
        int excess;
        int fulls;
        int halves;
        excess = entry(h, l, c) + carry_in - target(l);
        if (excess < 0) begin
          excess = 0;
        end
        fulls = excess / 2;
        halves = excess % 2;
        h[4 * ((l + 1) * W + c) +: 4] = 4'(entry(h, l, c) - 2 * fulls - halves + carry_in);
        carry_in = (c == W - 1) ? 0 : fulls + halves;
      end
    end
    return h;
  endfunction

  function automatic schedule_t full_adders();
    schedule_t f;
    schedule_t h;
    f = '0;
    h = heights();
    for (int l = 0; l < LEVELS; l++) begin
      int carry_in;
      carry_in = 0;
      for (int c = 0; c < W; c++) begin
        int excess;
        excess = entry(h, l, c) + carry_in - target(l);
        if (excess < 0) begin
          excess = 0;
        end
        f[4 * (l * W + c) +: 4] = 4'(excess / 2);
        carry_in = excess / 2 + excess % 2;
      end
    end
    return f;
  endfunction

  function automatic schedule_t half_adders();
    schedule_t halves;
    schedule_t h;
    halves = '0;
    h = heights();
    for (int l = 0; l < LEVELS; l++) begin
      int carry_in;
      carry_in = 0;
      for (int c = 0; c < W; c++) begin
        int excess;
        excess = entry(h, l, c) + carry_in - target(l);
        if (excess < 0) begin
          excess = 0;
        end
        halves[4 * (l * W + c) +: 4] = 4'(excess % 2);
        carry_in = excess / 2 + excess % 2;
      end
    end
    return halves;
  endfunction

  localparam schedule_t HEIGHT = heights();
  localparam schedule_t FULLS = full_adders();
  localparam schedule_t HALVES = half_adders();

  // Booth rows
  logic [2*DIGITS:0]   b_ext;
  logic [DIGITS-1:0]   negative;
  logic [32:0]         row_bits [DIGITS];

  assign b_ext = {(2 * DIGITS)'(signed'(b)), 1'b0};

  for (genvar d = 0; d < DIGITS; d++) begin : g_row
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [32:0] magnitude;
    logic [32:0] selected;

    assign digit = b_ext[2 * d +: 3];
    assign one = digit[1] ^ digit[0];
    assign two = (digit == 3'b100) || (digit == 3'b011);
    assign negative[d] = digit[2];
    assign magnitude = one ? {a[31], a} : (two ? {a, 1'b0} : 33'd0);
    assign selected = negative[d] ? ~magnitude : magnitude;
    assign row_bits[d] = {~selected[32], selected[31:0]};
  end

  // Bit matrix, one vector of up to ROWS bits a column
  logic [ROWS-1:0] initial_bits [W];

  for (genvar c = 0; c < W; c++) begin : g_column
    for (genvar r = 0; r < ROWS; r++) begin : g_entry
      if (live(r, c)) begin : g_live
        if (r < DIGITS) begin : g_booth
          assign initial_bits[c][position(r, c)] = row_bits[r][c - 2 * r];
        end else if (c <= 2 * DIGITS - 2 && c % 2 == 0) begin : g_negative
          assign initial_bits[c][position(r, c)] = negative[c / 2];
        end else begin : g_constant
          assign initial_bits[c][position(r, c)] = 1'b1;
        end
      end
    end
    for (genvar k = entry(HEIGHT, 0, c); k < ROWS; k++) begin : g_unused
      assign initial_bits[c][k] = 1'b0;
    end
  end

  // Reduction levels
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    logic [ROWS-1:0] source [W];
    logic [ROWS-1:0] result [W];

    if (l == 0) begin : g_first
      assign source = initial_bits;
    end else begin : g_next
      assign source = g_level[l - 1].result;
    end

    for (genvar c = 0; c < W; c++) begin : g_column
      localparam int FULL = entry(FULLS, l, c);
      localparam int HALF = entry(HALVES, l, c);
      localparam int USED = 3 * FULL + 2 * HALF;
      localparam int PASS = entry(HEIGHT, l, c) - USED;
      localparam int NEXT = (c < W - 1) ? c + 1 : c;
      localparam int CARRY_BASE = entry(HEIGHT, l, NEXT) - 2 * entry(FULLS, l, NEXT) - entry(HALVES, l, NEXT);

      for (genvar k = 0; k < PASS; k++) begin : g_pass
        assign result[c][k] = source[c][USED + k];
      end
      for (genvar k = 0; k < FULL; k++) begin : g_full
        logic x;
        logic y;
        logic z;
        assign x = source[c][3 * k];
        assign y = source[c][3 * k + 1];
        assign z = source[c][3 * k + 2];
        assign result[c][PASS + k] = x ^ y ^ z;
        if (c < W - 1) begin : g_carry
          assign result[c + 1][CARRY_BASE + k] = (x & y) | (x & z) | (y & z);
        end
      end
      if (HALF != 0) begin : g_half
        logic x;
        logic y;
        assign x = source[c][3 * FULL];
        assign y = source[c][3 * FULL + 1];
        assign result[c][PASS + FULL] = x ^ y;
        if (c < W - 1) begin : g_carry
          assign result[c + 1][CARRY_BASE + FULL] = x & y;
        end
      end
      for (genvar k = entry(HEIGHT, l + 1, c); k < ROWS; k++) begin : g_unused
        assign result[c][k] = 1'b0;
      end
    end
  end

  for (genvar c = 0; c < W; c++) begin : g_output
    assign sum[c] = g_level[LEVELS - 1].result[c][0];
    assign carry[c] = g_level[LEVELS - 1].result[c][1];
  end

endmodule
