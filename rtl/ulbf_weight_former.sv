// Weight former: W = X H^H of one subband, one complex multiply-accumulate a cycle
//
// For every weight row r (layer r / 2, antennas 16 (r % 2) to 16 (r % 2) + 15) and
// every antenna of it, we read X[l][m] from the workspace and H[a][m] from the estimate
// memory for m = 0..7, sum the eight products exactly, round to 12 bits and place the
// weight in the row buffer. The full row is written to the forming slot at once.

module ulbf_weight_former (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [3:0]   subband,
  input  logic         mask16,
  input  logic [4:0]   weight_shift,
  output logic         busy,
  output logic         done,
  output logic         estimates_done,

  output logic         ws_ren,
  output logic [6:0]   ws_raddr,
  input  logic [63:0]  ws_rdata,

  output logic [3:0]   em_ce,
  output logic [7:0]   em_addr,
  input  logic [511:0] em_rdata,

  output logic         wm_write,
  output logic [7:0]   wm_addr,
  output logic [383:0] wm_wdata
);

  logic [3:0]  subband_q;
  logic        issuing;
  logic [10:0] count;
  logic [3:0]  row;
  logic [3:0]  antenna;
  logic [2:0]  term;

  assign row = count[10:7];
  assign antenna = count[6:3];
  assign term = count[2:0];

  // Reads: X[l][m] at 16 l + 8 + m, and H[a][m] of antenna a = 16 (r % 2) + i from
  // estimate memory i / 4 at {s, m, r % 2}
  assign ws_ren = issuing;
  assign ws_raddr = {row[3:1], 1'b1, term};
  assign em_addr = {subband_q, term, row[0]};

  always_comb begin
    em_ce = '0;
    em_ce[antenna[3:2]] = issuing;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subband_q <= '0;
      issuing <= 1'b0;
      count <= '0;
      busy <= 1'b0;
    end else begin
      if (start && !busy) begin
        subband_q <= subband;
        issuing <= 1'b1;
        count <= '0;
        busy <= 1'b1;
      end else if (issuing) begin
        count <= count + 11'd1;
        if (count == 11'h7ff) begin
          issuing <= 1'b0;
        end
      end
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // Operand capture
  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic        read_final;
  logic [3:0]  read_antenna;
  logic [3:0]  read_row;
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic [3:0]  operand_antenna;
  logic [3:0]  operand_row;
  logic [63:0] operand_x;
  logic [31:0] operand_h;
  logic [31:0] estimate;

  // Antenna a is word a % 4 of memory a / 4
  assign estimate = em_rdata[32 * read_antenna +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_final <= 1'b0;
      read_antenna <= '0;
      read_row <= '0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_antenna <= '0;
      operand_row <= '0;
      operand_x <= '0;
      operand_h <= '0;
      estimates_done <= 1'b0;
    end else begin
      read_valid <= issuing;
      read_first <= (term == 3'd0);
      read_last <= (term == 3'd7);
      read_final <= issuing && (count == 11'h7ff);
      read_antenna <= antenna;
      read_row <= row;
      operand_valid <= read_valid;
      operand_first <= read_first;
      operand_last <= read_last;
      operand_antenna <= read_antenna;
      operand_row <= read_row;
      if (read_valid) begin
        operand_x <= ws_rdata;
        operand_h <= estimate;
      end
      estimates_done <= read_final;
    end
  end

  // X[l][m] times conj(H[a][m])
  localparam int W = 52;

  logic [15:0]  conj_h_i;
  logic [16:0]  conj_h_q;
  logic [W-1:0] product_i_sum;
  logic [W-1:0] product_i_carry;
  logic [W-1:0] product_q_sum;
  logic [W-1:0] product_q_carry;

  // The negated Q needs 17 bits, for -(-2^15)
  assign conj_h_i = operand_h[15:0];
  assign conj_h_q = -17'(signed'(operand_h[31:16]));

  ulbf_complex_multiplier #(.W(W), .B_I_WIDTH(16), .B_Q_WIDTH(17)) u_multiplier (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_i             (operand_x[31:0]),
    .a_q             (operand_x[63:32]),
    .b_i             (conj_h_i),
    .b_q             (conj_h_q),
    .product_i_sum   (product_i_sum),
    .product_i_carry (product_i_carry),
    .product_q_sum   (product_q_sum),
    .product_q_carry (product_q_carry)
  );

  logic [2:0] tag_valid;
  logic [2:0] tag_first;
  logic [2:0] tag_last;
  logic [3:0] tag_antenna [3];
  logic [3:0] tag_row [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
      for (int x = 0; x < 3; x++) begin
        tag_antenna[x] <= '0;
        tag_row[x] <= '0;
      end
    end else begin
      tag_valid <= {tag_valid[1:0], operand_valid};
      tag_first <= {tag_first[1:0], operand_first};
      tag_last <= {tag_last[1:0], operand_last};
      tag_antenna[0] <= operand_antenna;
      tag_row[0] <= operand_row;
      for (int x = 1; x < 3; x++) begin
        tag_antenna[x] <= tag_antenna[x - 1];
        tag_row[x] <= tag_row[x - 1];
      end
    end
  end

  function automatic logic [2*W-1:0] full_add(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // Carry-save sum of the eight products, started with the rounding constant
  logic [5:0]     shift;
  logic [W-1:0]   round_row;
  logic [2*W-1:0] sum_i;
  logic [2*W-1:0] sum_q;
  logic [2*W-1:0] next_i;
  logic [2*W-1:0] next_q;
  logic [2*W-1:0] total_i;
  logic [2*W-1:0] total_q;
  logic           total_valid;
  logic [3:0]     total_antenna;
  logic [3:0]     total_row;

  assign shift = {1'b0, weight_shift} + 6'd16;
  assign round_row = W'(1) << (shift - 6'd1);

  always_comb begin
    logic [W-1:0]   start_sum;
    logic [W-1:0]   start_carry;
    logic [2*W-1:0] level;

    start_sum = tag_first[2] ? round_row : sum_i[W-1:0];
    start_carry = tag_first[2] ? '0 : sum_i[2*W-1:W];
    level = full_add(product_i_sum, product_i_carry, start_sum);
    next_i = full_add(level[W-1:0], level[2*W-1:W], start_carry);

    start_sum = tag_first[2] ? round_row : sum_q[W-1:0];
    start_carry = tag_first[2] ? '0 : sum_q[2*W-1:W];
    level = full_add(product_q_sum, product_q_carry, start_sum);
    next_q = full_add(level[W-1:0], level[2*W-1:W], start_carry);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      total_i <= '0;
      total_q <= '0;
      total_valid <= 1'b0;
      total_antenna <= '0;
      total_row <= '0;
    end else begin
      total_valid <= tag_valid[2] && tag_last[2];
      total_antenna <= tag_antenna[2];
      total_row <= tag_row[2];
      if (tag_valid[2]) begin
        sum_i <= next_i;
        sum_q <= next_q;
        if (tag_last[2]) begin
          total_i <= next_i;
          total_q <= next_q;
        end
      end
    end
  end

  // Carry-propagate add in two halves
  localparam int LOW = 26;

  logic [LOW-1:0] low_i;
  logic [LOW-1:0] low_q;
  logic           low_i_carry;
  logic           low_q_carry;
  logic [W-LOW-1:0] high_i_sum;
  logic [W-LOW-1:0] high_i_carry;
  logic [W-LOW-1:0] high_q_sum;
  logic [W-LOW-1:0] high_q_carry;
  logic           low_valid;
  logic [3:0]     low_antenna;
  logic [3:0]     low_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_i <= '0;
      low_q <= '0;
      low_i_carry <= 1'b0;
      low_q_carry <= 1'b0;
      high_i_sum <= '0;
      high_i_carry <= '0;
      high_q_sum <= '0;
      high_q_carry <= '0;
      low_valid <= 1'b0;
      low_antenna <= '0;
      low_row <= '0;
    end else begin
      {low_i_carry, low_i} <= {1'b0, total_i[LOW-1:0]} + {1'b0, total_i[W +: LOW]};
      {low_q_carry, low_q} <= {1'b0, total_q[LOW-1:0]} + {1'b0, total_q[W +: LOW]};
      high_i_sum <= total_i[W-1:LOW];
      high_i_carry <= total_i[2*W-1:W+LOW];
      high_q_sum <= total_q[W-1:LOW];
      high_q_carry <= total_q[2*W-1:W+LOW];
      low_valid <= total_valid;
      low_antenna <= total_antenna;
      low_row <= total_row;
    end
  end

  logic [W-1:0] rounded_i;
  logic [W-1:0] rounded_q;
  logic         rounded_valid;
  logic [3:0]   rounded_antenna;
  logic [3:0]   rounded_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_i <= '0;
      rounded_q <= '0;
      rounded_valid <= 1'b0;
      rounded_antenna <= '0;
      rounded_row <= '0;
    end else begin
      rounded_i <= {high_i_sum + high_i_carry + (W-LOW)'(low_i_carry), low_i};
      rounded_q <= {high_q_sum + high_q_carry + (W-LOW)'(low_q_carry), low_q};
      rounded_valid <= low_valid;
      rounded_antenna <= low_antenna;
      rounded_row <= low_row;
    end
  end

  // Shift by WEIGHT_SHIFT + 16 and saturation to 12 bits
  function automatic logic [11:0] shift_saturate(input logic [W-1:0] value, input logic [5:0] amount);
    logic [W-1:0] shifted;
    shifted = W'($signed(value) >>> amount);
    if (shifted[W-1:11] != '0 && shifted[W-1:11] != '1) begin
      return shifted[W-1] ? 12'h800 : 12'h7ff;
    end else begin
      return shifted[11:0];
    end
  endfunction

  // Row buffer and write
  logic [383:0] row_buffer;
  logic         masked;

  assign masked = mask16 && !rounded_row[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_buffer <= '0;
      wm_write <= 1'b0;
      wm_addr <= '0;
      done <= 1'b0;
    end else begin
      wm_write <= 1'b0;
      done <= wm_write && (wm_addr[3:0] == 4'd15);
      // Each entry is written at a constant offset. A variable +: base on the left is
      // written back by Yosys as a select that starts below bit 0, which Verilator
      // misreads in the netlist.
      if (rounded_valid) begin
        for (int a = 0; a < 16; a++) begin
          if (rounded_antenna == 4'(a)) begin
            if (masked) begin
              row_buffer[24 * a +: 24] <= 24'd0;
            end else begin
              row_buffer[24 * a +: 24] <= {shift_saturate(rounded_q, shift), shift_saturate(rounded_i, shift)};
            end
          end
        end
        if (rounded_antenna == 4'd15) begin
          wm_write <= 1'b1;
          wm_addr <= {subband_q, rounded_row};
        end
      end
    end
  end

  assign wm_wdata = row_buffer;

endmodule
