// Givens engine: QR of [G | I] and back-substitution in one workspace
//
// We load G of one subband from the forming slot and the identity, then run a list of
// row operations through one complex multiplier: 28 rotations and a phase step, the
// normalization of every row by its real diagonal, and 28 upward eliminations. The
// parameters of the next operation are prepared while the current one streams its
// columns. A row scoreboard counts the words read for update and not yet written
// back, because the workspace has no write-through and the next operation often reads
// the row that the current one is still writing.

module ulbf_givens (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [3:0]   subband,
  output logic         busy,
  output logic         done,

  output logic         wm_request,
  output logic [7:0]   wm_addr,
  input  logic         wm_grant,
  input  logic [383:0] wm_rdata,

  output logic         ws_ren,
  output logic [6:0]   ws_raddr,
  input  logic [63:0]  ws_rdata,
  output logic         ws_wen,
  output logic [6:0]   ws_waddr,
  output logic [63:0]  ws_wdata
);

  localparam logic [1:0] ROTATE = 2'd0;
  localparam logic [1:0] PHASE = 2'd1;
  localparam logic [1:0] NORMALIZE = 2'd2;
  localparam logic [1:0] ELIMINATE = 2'd3;

  // Rotation (k, j): row_x = k, row_y = j. Phase step: row_x = 7. Normalization:
  // row_x = i. Elimination: row_x = i is updated from row_y = t.
  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] row_x;
    logic [2:0] row_y;
  } operation_t;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN
  } state_t;

  state_t state;
  logic [3:0] subband_q;

  // The next operation of the list, with a flag above it when op was the last one
  function automatic logic [8:0] following(input operation_t op);
    operation_t next;
    logic       last;
    next = op;
    last = 1'b0;
    case (op.kind)
      ROTATE: begin
        if (op.row_y != 3'd7) begin
          next.row_y = op.row_y + 3'd1;
        end else if (op.row_x != 3'd6) begin
          next.row_x = op.row_x + 3'd1;
          next.row_y = op.row_x + 3'd2;
        end else begin
          next.kind = PHASE;
          next.row_x = 3'd7;
          next.row_y = 3'd0;
        end
      end
      PHASE: begin
        next.kind = NORMALIZE;
        next.row_x = 3'd0;
      end
      NORMALIZE: begin
        if (op.row_x != 3'd7) begin
          next.row_x = op.row_x + 3'd1;
        end else begin
          next.kind = ELIMINATE;
          next.row_x = 3'd6;
          next.row_y = 3'd7;
        end
      end
      default: begin
        if (op.row_x != 3'd0) begin
          next.row_x = op.row_x - 3'd1;
        end else if (op.row_y != 3'd1) begin
          next.row_x = op.row_y - 3'd2;
          next.row_y = op.row_y - 3'd1;
        end else begin
          last = 1'b1;
        end
      end
    endcase
    return {last, next};
  endfunction

  // Load pipeline: G entries through the forming slot, then the identity
  logic [7:0]  load_count;
  logic        load_advance;
  logic        load1_valid;
  logic        load1_gram;
  logic [5:0]  load1_index;
  logic        load2_valid;
  logic [6:0]  load2_addr;
  // Gram entries are held unextended, and the identity as one bit.
  logic [47:0] load2_data;
  logic        load2_unit;
  logic [47:0] gram_entry;

  assign wm_request = (state == LOAD) && !load_count[7] && !load_count[6];
  assign wm_addr = {subband_q, 1'b0, load_count[5:3]};
  assign load_advance = (state == LOAD) && !load_count[7] && (load_count[6] || wm_grant);
  assign gram_entry = wm_rdata[48 * load1_index[2:0] +: 48];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load1_valid <= 1'b0;
      load1_gram <= 1'b0;
      load1_index <= '0;
      load2_valid <= 1'b0;
      load2_addr <= '0;
      load2_data <= '0;
      load2_unit <= 1'b0;
    end else begin
      load1_valid <= load_advance;
      load1_gram <= !load_count[6];
      load1_index <= load_count[5:0];
      load2_valid <= load1_valid;
      if (load1_gram) begin
        load2_addr <= {load1_index[2:0], 1'b0, load1_index[5:3]};
        load2_data <= gram_entry;
        load2_unit <= 1'b0;
      end else begin
        load2_addr <= {load1_index[5:3], 1'b1, load1_index[2:0]};
        load2_data <= '0;
        load2_unit <= (load1_index[5:3] == load1_index[2:0]);
      end
    end
  end

  // Operation list
  operation_t prep_op;
  logic       prep_valid;
  operation_t next_op;
  logic       next_ready;
  operation_t current_op;
  logic       issuing;
  logic       operation_can_start;

  // Row scoreboard
  logic [3:0] row_count [8];
  logic [7:0] row_increment;
  logic [7:0] row_decrement;
  logic       rows_idle;

  // Parameter preparation
  typedef enum logic [3:0] {
    PREP_IDLE,
    PREP_READ_A,
    PREP_TAKE_A,
    PREP_READ_B,
    PREP_TAKE_B,
    PREP_START,
    PREP_WAIT,
    PREP_READ_E,
    PREP_TAKE_E,
    PREP_NEGATE
  } prep_state_t;

  prep_state_t prep_state;
  logic        prep_read;
  logic [6:0]  prep_addr;
  logic [2:0]  prep_row;
  logic        prep_row_free;
  logic        prep_grant;
  logic [31:0] prep_a_i;
  logic [31:0] prep_a_q;
  logic [31:0] prep_b_i;
  logic [31:0] prep_b_q;
  logic        params_start;
  logic        params_reciprocal;
  logic        params_done;
  logic [17:0] params_ca_i;
  logic [17:0] params_ca_q;
  logic [17:0] params_cb_i;
  logic [17:0] params_cb_q;
  logic [30:0] params_d;
  logic [17:0] params_recip;
  logic [4:0]  params_length;
  logic [30:0] diagonal [8];
  logic [30:0] previous_d;

  logic [35:0] next_coef [4];
  logic [4:0]  next_shift_r;
  // The Q shift is the R shift or the R shift less 2, so bit 0 is the R shift's own.
  logic [4:1]  next_shift_q;
  logic [35:0] current_coef [4];
  logic [4:0]  current_shift_r;
  logic [4:1]  current_shift_q;

  operation_t prep_following;
  logic       prep_last;

  assign {prep_last, prep_following} = following(prep_op);

  always_comb begin
    prep_read = 1'b0;
    prep_row = prep_op.row_x;
    prep_addr = {prep_op.row_x, 1'b0, prep_op.row_x};
    case (prep_state)
      PREP_READ_A: begin
        prep_read = 1'b1;
      end
      PREP_READ_B: begin
        prep_read = 1'b1;
        prep_row = prep_op.row_y;
        prep_addr = {prep_op.row_y, 1'b0, prep_op.row_x};
      end
      PREP_READ_E: begin
        prep_read = 1'b1;
        prep_addr = {prep_op.row_x, 1'b0, prep_op.row_y};
      end
      default: begin
      end
    endcase
  end

  // A parameter read waits while its row has words in flight or belongs to the
  // operation that is streaming, which may not have read that word yet.
  assign prep_row_free = (row_count[prep_row] == 4'd0)
                       && !(issuing && (prep_row == current_op.row_x
                                        || (current_op.kind == ROTATE && prep_row == current_op.row_y)));
  assign prep_grant = prep_read && prep_row_free;

  // Saturated negation for the elimination coefficient
  // The range is decided on the value itself, so only an 18-bit negation is needed.
  function automatic logic [17:0] negate_saturate(input logic [31:0] value);
    logic low_nonzero;
    low_nonzero = (value[16:0] != '0);
    if (value[31] && !(value[30:17] == '1 && low_nonzero)) begin
      return 18'h1ffff;
    end else if (!value[31] && (value[30:18] != '0 || (value[17] && low_nonzero))) begin
      return 18'h20000;
    end else begin
      return -value[17:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_state <= PREP_IDLE;
      prep_op <= '0;
      prep_valid <= 1'b0;
      next_op <= '0;
      next_ready <= 1'b0;
      prep_a_i <= '0;
      prep_a_q <= '0;
      prep_b_i <= '0;
      prep_b_q <= '0;
      params_start <= 1'b0;
      params_reciprocal <= 1'b0;
      previous_d <= '0;
      next_shift_r <= '0;
      next_shift_q <= '0;
      for (int x = 0; x < 4; x++) begin
        next_coef[x] <= '0;
      end
      for (int r = 0; r < 8; r++) begin
        diagonal[r] <= '0;
      end
    end else begin
      params_start <= 1'b0;
      if (state == LOAD) begin
        prep_op <= {ROTATE, 3'd0, 3'd1};
        prep_valid <= 1'b1;
        next_ready <= 1'b0;
        prep_state <= PREP_IDLE;
      end else if (issuing == 1'b0 && next_ready && operation_can_start) begin
        next_ready <= 1'b0;
      end
      case (prep_state)
        PREP_IDLE: begin
          if (state == RUN && prep_valid && !next_ready) begin
            case (prep_op.kind)
              ROTATE: begin
                if (prep_op.row_y == prep_op.row_x + 3'd1) begin
                  prep_state <= PREP_READ_A;
                end else begin
                  prep_a_i <= {1'b0, previous_d};
                  prep_a_q <= '0;
                  prep_state <= PREP_READ_B;
                end
              end
              PHASE: begin
                prep_b_i <= '0;
                prep_b_q <= '0;
                prep_state <= PREP_READ_A;
              end
              NORMALIZE: begin
                params_start <= 1'b1;
                params_reciprocal <= 1'b1;
                prep_state <= PREP_WAIT;
              end
              default: begin
                prep_state <= PREP_READ_E;
              end
            endcase
          end
        end

        PREP_READ_A: begin
          if (prep_grant) begin
            prep_state <= PREP_TAKE_A;
          end
        end

        PREP_TAKE_A: begin
          prep_a_i <= ws_rdata[31:0];
          prep_a_q <= ws_rdata[63:32];
          if (prep_op.kind == PHASE) begin
            prep_state <= PREP_START;
          end else begin
            prep_state <= PREP_READ_B;
          end
        end

        PREP_READ_B: begin
          if (prep_grant) begin
            prep_state <= PREP_TAKE_B;
          end
        end

        PREP_TAKE_B: begin
          prep_b_i <= ws_rdata[31:0];
          prep_b_q <= ws_rdata[63:32];
          prep_state <= PREP_START;
        end

        PREP_START: begin
          params_start <= 1'b1;
          params_reciprocal <= 1'b0;
          prep_state <= PREP_WAIT;
        end

        PREP_WAIT: begin
          if (params_done) begin
            if (prep_op.kind == NORMALIZE) begin
              next_coef[0] <= {18'd0, params_recip};
              if (params_recip == '0) begin
                next_shift_r <= 5'd16;
                next_shift_q <= 4'd8;
              end else begin
                next_shift_r <= params_length;
                next_shift_q <= params_length[4:1] - 4'd1;
              end
            end else begin
              next_coef[0] <= {18'(-params_ca_q), params_ca_i};
              next_coef[1] <= {18'(-params_cb_q), params_cb_i};
              next_coef[2] <= {18'(-params_cb_q), 18'(-params_cb_i)};
              next_coef[3] <= {params_ca_q, params_ca_i};
              next_shift_r <= 5'd16;
              next_shift_q <= 4'd8;
              previous_d <= params_d;
              diagonal[prep_op.row_x] <= params_d;
            end
            next_op <= prep_op;
            next_ready <= 1'b1;
            prep_op <= prep_following;
            prep_valid <= !prep_last;
            prep_state <= PREP_IDLE;
          end
        end

        PREP_READ_E: begin
          if (prep_grant) begin
            prep_state <= PREP_TAKE_E;
          end
        end

        PREP_TAKE_E: begin
          prep_b_i <= ws_rdata[31:0];
          prep_b_q <= ws_rdata[63:32];
          prep_state <= PREP_NEGATE;
        end

        PREP_NEGATE: begin
          next_coef[0] <= {18'd0, 18'd65536};
          next_coef[1] <= {negate_saturate(prep_b_q), negate_saturate(prep_b_i)};
          next_shift_r <= 5'd16;
          next_shift_q <= 4'd8;
          next_op <= prep_op;
          next_ready <= 1'b1;
          prep_op <= prep_following;
          prep_valid <= !prep_last;
          prep_state <= PREP_IDLE;
        end

        default: begin
          prep_state <= PREP_IDLE;
        end
      endcase
    end
  end

  ulbf_givens_params u_params (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (params_start),
    .reciprocal   (params_reciprocal),
    .a_i          (prep_a_i),
    .a_q          (prep_a_q),
    .b_i          (prep_b_i),
    .b_q          (prep_b_q),
    .diagonal     (diagonal[prep_op.row_x]),
    .done         (params_done),
    .ca_i         (params_ca_i),
    .ca_q         (params_ca_q),
    .cb_i         (params_cb_i),
    .cb_q         (params_cb_q),
    .d            (params_d),
    .recip        (params_recip),
    .recip_length (params_length)
  );

  // Operation issue
  logic [3:0] column;
  logic [1:0] step;
  logic       step_issue;
  logic [1:0] steps_per_column;
  logic [3:0] first_column;
  logic [3:0] last_column;

  always_comb begin
    case (next_op.kind)
      ROTATE: begin
        first_column = {1'b0, next_op.row_x} + 4'd1;
      end
      NORMALIZE: begin
        first_column = {1'b0, next_op.row_x} + 4'd1;
      end
      default: begin
        first_column = 4'd8;
      end
    endcase
  end

  assign operation_can_start = state == RUN && next_ready && !issuing
                             && row_count[next_op.row_x] == 4'd0
                             && (next_op.kind == PHASE || next_op.kind == NORMALIZE
                                 || row_count[next_op.row_y] == 4'd0);

  always_comb begin
    case (current_op.kind)
      ROTATE: begin
        steps_per_column = 2'd3;
      end
      ELIMINATE: begin
        steps_per_column = 2'd1;
      end
      default: begin
        steps_per_column = 2'd0;
      end
    endcase
  end

  // Before rotation (k, j) the rows k and j are zero beyond column 8 + j of the Q^H
  // part, so the rotation stops there.
  assign last_column = (current_op.kind == ROTATE) ? {1'b1, current_op.row_y} : 4'd15;
  assign step_issue = issuing && !prep_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      current_op <= '0;
      column <= '0;
      step <= '0;
      current_shift_r <= '0;
      current_shift_q <= '0;
      for (int x = 0; x < 4; x++) begin
        current_coef[x] <= '0;
      end
    end else begin
      if (operation_can_start) begin
        issuing <= 1'b1;
        current_op <= next_op;
        column <= first_column;
        step <= 2'd0;
        for (int x = 0; x < 4; x++) begin
          current_coef[x] <= next_coef[x];
        end
        current_shift_r <= next_shift_r;
        current_shift_q <= next_shift_q;
      end else if (step_issue) begin
        if (step == steps_per_column) begin
          step <= 2'd0;
          column <= column + 4'd1;
          if (column == last_column) begin
            issuing <= 1'b0;
          end
        end else begin
          step <= step + 2'd1;
        end
      end
    end
  end

  // Step decode: read, multiplier operand and write target
  logic        step_read;
  logic [2:0]  step_read_row;
  logic        step_counted;
  logic        step_use_q;
  logic        step_first;
  logic        step_last_product;
  logic [35:0] step_coef;
  logic [2:0]  step_write_row;
  logic [4:0]  step_shift;

  always_comb begin
    step_read = 1'b0;
    step_read_row = current_op.row_x;
    step_counted = 1'b0;
    step_use_q = 1'b0;
    step_first = 1'b1;
    step_last_product = 1'b1;
    step_coef = current_coef[0];
    step_write_row = current_op.row_x;
    step_shift = 5'd16;
    case (current_op.kind)
      ROTATE: begin
        step_coef = current_coef[step];
        step_use_q = step[0];
        step_first = !step[0];
        step_last_product = step[0];
        step_read = !step[1];
        step_counted = !step[1];
        step_read_row = step[0] ? current_op.row_y : current_op.row_x;
        step_write_row = step[1] ? current_op.row_y : current_op.row_x;
      end
      ELIMINATE: begin
        step_coef = current_coef[{1'b0, step[0]}];
        step_use_q = step[0];
        step_first = !step[0];
        step_last_product = step[0];
        step_read = 1'b1;
        step_counted = !step[0];
        step_read_row = step[0] ? current_op.row_y : current_op.row_x;
      end
      NORMALIZE: begin
        step_read = 1'b1;
        step_counted = 1'b1;
        step_shift = column[3] ? {current_shift_q, current_shift_r[0]} : current_shift_r;
      end
      default: begin
        step_read = 1'b1;
        step_counted = 1'b1;
      end
    endcase
  end

  // Read port: parameter reads first, then the streaming operation
  always_comb begin
    if (prep_grant) begin
      ws_ren = 1'b1;
      ws_raddr = prep_addr;
    end else begin
      ws_ren = step_issue && step_read;
      ws_raddr = {step_read_row, column};
    end
  end

  // Row scoreboard
  always_comb begin
    row_increment = '0;
    row_decrement = '0;
    if (step_issue && step_read && step_counted) begin
      row_increment[step_read_row] = 1'b1;
    end
    if (ws_wen && state == RUN) begin
      row_decrement[ws_waddr[6:4]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 8; r++) begin
        row_count[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (row_increment[r] && !row_decrement[r]) begin
          row_count[r] <= row_count[r] + 4'd1;
        end else if (!row_increment[r] && row_decrement[r]) begin
          row_count[r] <= row_count[r] - 4'd1;
        end
      end
    end
  end

  always_comb begin
    rows_idle = 1'b1;
    for (int r = 0; r < 8; r++) begin
      if (row_count[r] != 4'd0) begin
        rows_idle = 1'b0;
      end
    end
  end

  // Operand delay: two cycles from the read to the multiplier input
  logic        stage1_valid;
  logic        stage1_take_p;
  logic        stage1_take_q;
  logic        stage1_use_q;
  logic        stage1_first;
  logic        stage1_last;
  logic [35:0] stage1_coef;
  logic [6:0]  stage1_addr;
  logic [4:0]  stage1_shift;
  logic        stage2_valid;
  logic        stage2_use_q;
  logic        stage2_first;
  logic        stage2_last;
  logic [35:0] stage2_coef;
  logic [6:0]  stage2_addr;
  logic [4:0]  stage2_shift;
  logic [63:0] operand_p;
  logic [63:0] operand_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_take_p <= 1'b0;
      stage1_take_q <= 1'b0;
      stage1_use_q <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      stage1_coef <= '0;
      stage1_addr <= '0;
      stage1_shift <= '0;
      stage2_valid <= 1'b0;
      stage2_use_q <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_coef <= '0;
      stage2_addr <= '0;
      stage2_shift <= '0;
      operand_p <= '0;
      operand_q <= '0;
    end else begin
      stage1_valid <= step_issue;
      stage1_take_p <= step_issue && step_read && !step_use_q;
      stage1_take_q <= step_issue && step_read && step_use_q;
      stage1_use_q <= step_use_q;
      stage1_first <= step_first;
      stage1_last <= step_last_product;
      stage1_coef <= step_coef;
      stage1_addr <= {step_write_row, column};
      stage1_shift <= step_shift;
      if (stage1_take_p) begin
        operand_p <= ws_rdata;
      end
      if (stage1_take_q) begin
        operand_q <= ws_rdata;
      end
      stage2_valid <= stage1_valid;
      stage2_use_q <= stage1_use_q;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_coef <= stage1_coef;
      stage2_addr <= stage1_addr;
      stage2_shift <= stage1_shift;
    end
  end

  // Multiplier and its tags
  localparam int W = 51;

  logic [63:0]  multiplier_a;
  logic [W-1:0] product_i_sum;
  logic [W-1:0] product_i_carry;
  logic [W-1:0] product_q_sum;
  logic [W-1:0] product_q_carry;
  logic [2:0]   tag_valid;
  logic [2:0]   tag_first;
  logic [2:0]   tag_last;
  logic [6:0]   tag_addr [3];
  logic [4:0]   tag_shift [3];

  assign multiplier_a = stage2_use_q ? operand_q : operand_p;

  ulbf_complex_multiplier #(.W(W)) u_multiplier (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_i             (multiplier_a[31:0]),
    .a_q             (multiplier_a[63:32]),
    .b_i             (stage2_coef[17:0]),
    .b_q             (stage2_coef[35:18]),
    .product_i_sum   (product_i_sum),
    .product_i_carry (product_i_carry),
    .product_q_sum   (product_q_sum),
    .product_q_carry (product_q_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
      for (int x = 0; x < 3; x++) begin
        tag_addr[x] <= '0;
        tag_shift[x] <= '0;
      end
    end else begin
      tag_valid <= {tag_valid[1:0], stage2_valid};
      tag_first <= {tag_first[1:0], stage2_first};
      tag_last <= {tag_last[1:0], stage2_last};
      tag_addr[0] <= stage2_addr;
      tag_shift[0] <= stage2_shift;
      for (int x = 1; x < 3; x++) begin
        tag_addr[x] <= tag_addr[x - 1];
        tag_shift[x] <= tag_shift[x - 1];
      end
    end
  end

  function automatic logic [2*W-1:0] full_add(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // Both products of an output and the rounding constant 2^(n-1), in carry-save form
  // From bit PAIR up the multiplier's pairs are constants, ones in the real part's carry
  // and the imaginary part's sum and zeros in the other two words, so the first product
  // is held without those bits.
  localparam int PAIR = 50;

  logic [PAIR-1:0] held_i_sum;
  logic [PAIR-1:0] held_i_carry;
  logic [PAIR-1:0] held_q_sum;
  logic [PAIR-1:0] held_q_carry;
  logic [W-1:0]   round_row;
  logic [2*W-1:0] merged_i;
  logic [2*W-1:0] merged_q;

  assign round_row = W'(1) << (tag_shift[2] - 5'd1);

  always_comb begin
    logic [W-1:0]   other_sum;
    logic [W-1:0]   other_carry;
    logic [2*W-1:0] level;

    other_sum = tag_first[2] ? '0 : W'(held_i_sum);
    other_carry = tag_first[2] ? '0 : {{(W-PAIR){1'b1}}, held_i_carry};
    level = full_add(product_i_sum, product_i_carry, other_sum);
    level = full_add(level[W-1:0], level[2*W-1:W], other_carry);
    merged_i = full_add(level[W-1:0], level[2*W-1:W], round_row);

    other_sum = tag_first[2] ? '0 : {{(W-PAIR){1'b1}}, held_q_sum};
    other_carry = tag_first[2] ? '0 : W'(held_q_carry);
    level = full_add(product_q_sum, product_q_carry, other_sum);
    level = full_add(level[W-1:0], level[2*W-1:W], other_carry);
    merged_q = full_add(level[W-1:0], level[2*W-1:W], round_row);
  end

  logic [2*W-1:0] total_i;
  logic [2*W-1:0] total_q;
  logic           total_valid;
  logic [6:0]     total_addr;
  logic [4:0]     total_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_i_sum <= '0;
      held_i_carry <= '0;
      held_q_sum <= '0;
      held_q_carry <= '0;
      total_i <= '0;
      total_q <= '0;
      total_valid <= 1'b0;
      total_addr <= '0;
      total_shift <= '0;
    end else begin
      total_valid <= tag_valid[2] && tag_last[2];
      total_addr <= tag_addr[2];
      total_shift <= tag_shift[2];
      if (tag_valid[2] && tag_first[2] && !tag_last[2]) begin
        held_i_sum <= product_i_sum[PAIR-1:0];
        held_i_carry <= product_i_carry[PAIR-1:0];
        held_q_sum <= product_q_sum[PAIR-1:0];
        held_q_carry <= product_q_carry[PAIR-1:0];
      end
      if (tag_valid[2] && tag_last[2]) begin
        total_i <= merged_i;
        total_q <= merged_q;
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
  logic [6:0]     low_addr;
  logic [4:0]     low_shift;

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
      low_addr <= '0;
      low_shift <= '0;
    end else begin
      {low_i_carry, low_i} <= {1'b0, total_i[LOW-1:0]} + {1'b0, total_i[W +: LOW]};
      {low_q_carry, low_q} <= {1'b0, total_q[LOW-1:0]} + {1'b0, total_q[W +: LOW]};
      high_i_sum <= total_i[W-1:LOW];
      high_i_carry <= total_i[2*W-1:W+LOW];
      high_q_sum <= total_q[W-1:LOW];
      high_q_carry <= total_q[2*W-1:W+LOW];
      low_valid <= total_valid;
      low_addr <= total_addr;
      low_shift <= total_shift;
    end
  end

  logic [W-1:0] rounded_i;
  logic [W-1:0] rounded_q;
  logic         rounded_valid;
  logic [6:0]   rounded_addr;
  logic [4:0]   rounded_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_i <= '0;
      rounded_q <= '0;
      rounded_valid <= 1'b0;
      rounded_addr <= '0;
      rounded_shift <= '0;
    end else begin
      rounded_i <= {high_i_sum + high_i_carry + (W-LOW)'(low_i_carry), low_i};
      rounded_q <= {high_q_sum + high_q_carry + (W-LOW)'(low_q_carry), low_q};
      rounded_valid <= low_valid;
      rounded_addr <= low_addr;
      rounded_shift <= low_shift;
    end
  end

  // Shift by n and saturation to 32 bits
  function automatic logic [31:0] shift_saturate(input logic [W-1:0] value, input logic [4:0] shift);
    logic [W-1:0] shifted;
    shifted = W'($signed(value) >>> shift);
    if (shifted[W-1:31] != '0 && shifted[W-1:31] != '1) begin
      return shifted[W-1] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      return shifted[31:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ws_wen <= 1'b0;
      ws_waddr <= '0;
      ws_wdata <= '0;
    end else if (state == LOAD) begin
      ws_wen <= load2_valid;
      ws_waddr <= load2_addr;
      ws_wdata <= {{4{load2_data[47]}}, load2_data[47:24], 4'd0,
                   {2{load2_data[23]}}, load2_data[23] | load2_unit, load2_data[23], load2_data[23:0], 4'd0};
    end else begin
      ws_wen <= rounded_valid;
      ws_waddr <= rounded_addr;
      ws_wdata <= {shift_saturate(rounded_q, rounded_shift), shift_saturate(rounded_i, rounded_shift)};
    end
  end

  // Engine control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      subband_q <= '0;
      load_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            subband_q <= subband;
            load_count <= '0;
            busy <= 1'b1;
            state <= LOAD;
          end
        end

        LOAD: begin
          if (load_advance) begin
            load_count <= load_count + 8'd1;
          end
          if (load_count[7] && !load1_valid && !load2_valid && !ws_wen) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (!prep_valid && !next_ready && !issuing && rows_idle && prep_state == PREP_IDLE) begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
