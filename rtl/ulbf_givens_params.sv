// Givens rotation parameters and row reciprocals
//
// A rotation takes the pivot a and the entry b, keeps the top 16 bits of their four
// magnitudes, sums their squares a byte a cycle, and finds r = isqrt(|a|^2 + |b|^2)
// one bit a cycle. Four restoring dividers then give the parts of ca = a / r and
// cb = b / r with 2^16 as one. A reciprocal takes the top 17 bits dt of a diagonal
// entry d and divides 2^33 - 1 by them in the first divider. Results hold until the
// next start.

module ulbf_givens_params (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        reciprocal,
  input  logic [31:0] a_i,
  input  logic [31:0] a_q,
  input  logic [31:0] b_i,
  input  logic [31:0] b_q,
  input  logic [30:0] diagonal,
  output logic        done,
  output logic [17:0] ca_i,
  output logic [17:0] ca_q,
  output logic [17:0] cb_i,
  output logic [17:0] cb_q,
  output logic [30:0] d,
  output logic [17:0] recip,
  output logic [4:0]  recip_length
);

  typedef enum logic [3:0] {
    IDLE,
    MAGNITUDE,
    LENGTH,
    ALIGN,
    SQUARE,
    SQUARE_SUM,
    ROOT,
    DIVIDE,
    FINISH,
    RECIP_LENGTH,
    RECIP_ALIGN
  } state_t;

  state_t state;

  logic        mode_recip;
  logic [31:0] value [4];
  logic [3:0]  negative;
  logic [31:0] magnitude [4];
  logic [4:0]  shift;
  logic [15:0] u [4];
  logic [4:0]  count;

  logic [33:0] sum_squares;
  logic [18:0] root_rem;
  logic [16:0] root;

  logic [16:0] divisor;
  logic [17:0] div_rem [4];
  logic [16:0] div_feed [4];
  logic [16:0] quotient [4];

  // Bit length of the OR of the magnitudes, and of the diagonal
  logic [31:0] magnitude_or;
  logic [5:0]  magnitude_length;
  logic [4:0]  diagonal_length;

  assign magnitude_or = magnitude[0] | magnitude[1] | magnitude[2] | magnitude[3];

  always_comb begin
    magnitude_length = 6'd0;
    for (int b = 0; b < 32; b++) begin
      if (magnitude_or[b]) begin
        magnitude_length = 6'(b + 1);
      end
    end
  end

  always_comb begin
    diagonal_length = 5'd0;
    for (int b = 0; b < 31; b++) begin
      if (value[0][b]) begin
        diagonal_length = 5'(b + 1);
      end
    end
  end

  // Squares, one byte of one u a cycle into a carry-save sum
  logic [33:0] square_sum;
  logic [33:0] square_carry;
  logic [15:0] square_operand;
  logic [7:0]  square_byte;
  logic [67:0] square_next;

  function automatic logic [67:0] full_add(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  assign square_operand = u[count[2:1]];
  assign square_byte = count[0] ? square_operand[15:8] : square_operand[7:0];

  always_comb begin
    logic [33:0] rows [10];
    logic [67:0] pair;
    for (int k = 0; k < 8; k++) begin
      rows[k] = (34'(square_operand) & {34{square_byte[k]}}) << (k + (count[0] ? 8 : 0));
    end
    rows[8] = square_sum;
    rows[9] = square_carry;
    pair = full_add(rows[0], rows[1], rows[2]);
    rows[0] = pair[33:0];
    rows[1] = pair[67:34];
    pair = full_add(rows[3], rows[4], rows[5]);
    rows[2] = pair[33:0];
    rows[3] = pair[67:34];
    pair = full_add(rows[6], rows[7], rows[8]);
    rows[4] = pair[33:0];
    rows[5] = pair[67:34];
    pair = full_add(rows[0], rows[1], rows[2]);
    rows[0] = pair[33:0];
    rows[1] = pair[67:34];
    pair = full_add(rows[3], rows[4], rows[5]);
    rows[2] = pair[33:0];
    rows[3] = pair[67:34];
    pair = full_add(rows[0], rows[1], rows[2]);
    rows[0] = pair[33:0];
    rows[1] = pair[67:34];
    pair = full_add(rows[3], rows[9], rows[0]);
    square_next = full_add(pair[33:0], pair[67:34], rows[1]);
  end

  // Root step
  logic [20:0] root_shifted;
  logic [18:0] root_trial;

  assign root_shifted = {root_rem, sum_squares[33:32]};
  assign root_trial = {root, 2'b01};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      mode_recip <= 1'b0;
      negative <= '0;
      shift <= '0;
      count <= '0;
      sum_squares <= '0;
      root_rem <= '0;
      root <= '0;
      divisor <= '0;
      square_sum <= '0;
      square_carry <= '0;
      ca_i <= '0;
      ca_q <= '0;
      cb_i <= '0;
      cb_q <= '0;
      d <= '0;
      recip <= '0;
      recip_length <= '0;
      for (int x = 0; x < 4; x++) begin
        value[x] <= '0;
        magnitude[x] <= '0;
        u[x] <= '0;
        div_rem[x] <= '0;
        div_feed[x] <= '0;
        quotient[x] <= '0;
      end
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            mode_recip <= reciprocal;
            value[0] <= reciprocal ? {1'b0, diagonal} : a_i;
            value[1] <= a_q;
            value[2] <= b_i;
            value[3] <= b_q;
            if (reciprocal) begin
              state <= RECIP_LENGTH;
            end else begin
              state <= MAGNITUDE;
            end
          end
        end

        // Rotation: magnitudes, then their common alignment to 16 bits
        MAGNITUDE: begin
          for (int x = 0; x < 4; x++) begin
            negative[x] <= value[x][31];
            magnitude[x] <= value[x][31] ? 32'(-value[x]) : value[x];
          end
          state <= LENGTH;
        end

        LENGTH: begin
          shift <= magnitude_length > 6'd16 ? 5'(magnitude_length - 6'd16) : 5'd0;
          state <= ALIGN;
        end

        ALIGN: begin
          for (int x = 0; x < 4; x++) begin
            u[x] <= 16'(magnitude[x] >> shift);
          end
          square_sum <= '0;
          square_carry <= '0;
          count <= 5'd0;
          state <= SQUARE;
        end

        SQUARE: begin
          square_sum <= square_next[33:0];
          square_carry <= square_next[67:34];
          count <= count + 5'd1;
          if (count == 5'd7) begin
            count <= 5'd0;
            state <= SQUARE_SUM;
          end
        end

        SQUARE_SUM: begin
          sum_squares <= square_sum + square_carry;
          root_rem <= '0;
          root <= '0;
          state <= ROOT;
        end

        // One root bit a cycle from the top pair of sum_squares
        ROOT: begin
          if (root_shifted >= 21'(root_trial)) begin
            root_rem <= 19'(root_shifted - 21'(root_trial));
            root <= {root[15:0], 1'b1};
          end else begin
            root_rem <= root_shifted[18:0];
            root <= {root[15:0], 1'b0};
          end
          sum_squares <= sum_squares << 2;
          count <= count + 5'd1;
          if (count == 5'd16) begin
            count <= 5'd0;
            state <= DIVIDE;
          end
          for (int x = 0; x < 4; x++) begin
            div_rem[x] <= 18'(u[x] >> 1);
            div_feed[x] <= {u[x][0], 16'd0};
            quotient[x] <= '0;
          end
        end

        // One quotient bit a cycle in each divider
        DIVIDE: begin
          if (count == 5'd0 && !mode_recip) begin
            divisor <= root;
          end
          if (count != 5'd0 || mode_recip) begin
            for (int x = 0; x < 4; x++) begin
              logic [18:0] trial;
              trial = {div_rem[x], div_feed[x][16]};
              if (trial >= 19'(divisor)) begin
                div_rem[x] <= 18'(trial - 19'(divisor));
                quotient[x] <= {quotient[x][15:0], 1'b1};
              end else begin
                div_rem[x] <= trial[17:0];
                quotient[x] <= {quotient[x][15:0], 1'b0};
              end
              div_feed[x] <= {div_feed[x][15:0], 1'b0};
            end
          end
          count <= count + 5'd1;
          if ((mode_recip && count == 5'd16) || (!mode_recip && count == 5'd17)) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (mode_recip) begin
            recip <= {1'b0, quotient[0]};
          end else if (divisor == 17'd0) begin
            ca_i <= 18'd65536;
            ca_q <= '0;
            cb_i <= '0;
            cb_q <= '0;
            d <= '0;
          end else begin
            ca_i <= negative[0] ? -{1'b0, quotient[0]} : {1'b0, quotient[0]};
            ca_q <= negative[1] ? -{1'b0, quotient[1]} : {1'b0, quotient[1]};
            cb_i <= negative[2] ? -{1'b0, quotient[2]} : {1'b0, quotient[2]};
            cb_q <= negative[3] ? -{1'b0, quotient[3]} : {1'b0, quotient[3]};
            if ((48'(divisor) << shift) > 48'h7fff_ffff) begin
              d <= 31'h7fff_ffff;
            end else begin
              d <= 31'(48'(divisor) << shift);
            end
          end
          done <= 1'b1;
          state <= IDLE;
        end

        // Reciprocal: a diagonal under 256 is singular and gives zero
        RECIP_LENGTH: begin
          recip_length <= diagonal_length;
          if (value[0][30:8] == '0) begin
            recip <= '0;
            done <= 1'b1;
            state <= IDLE;
          end else begin
            state <= RECIP_ALIGN;
          end
        end

        RECIP_ALIGN: begin
          if (recip_length >= 5'd17) begin
            divisor <= 17'(value[0][30:0] >> (recip_length - 5'd17));
          end else begin
            divisor <= 17'(value[0][30:0] << (5'd17 - recip_length));
          end
          div_rem[0] <= 18'h0ffff;
          div_feed[0] <= 17'h1ffff;
          quotient[0] <= '0;
          count <= 5'd0;
          state <= DIVIDE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
