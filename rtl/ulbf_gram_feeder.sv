// Gram feeder: estimates to the Gram set and the Gram sample FIFOs of the tiles
//
// For each subband we wait until no job uses the Gram set, write conj(h) rounded to
// 12 bits into set 2 of every tile (zero for masked tiles), and then send the eight
// columns of H as Gram samples, each followed by a request for its Gram token. At
// most four columns are in flight, because every tile holds four Gram samples.

module ulbf_gram_feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic         start,
  input  logic         mask16,
  input  logic [3:0]   subbands_m1,

  input  logic         lower_on,
  input  logic         gram_set_busy,
  input  logic         gram_ack,
  input  logic         gram_job_done,
  input  logic         row_stored,

  output logic [3:0]   read_ce,
  output logic [7:0]   read_addr,
  input  logic [511:0] read_data,

  output logic         item_valid,
  input  logic         item_ready,
  output logic [127:0] item_data,
  output logic [2:0]   item_index,
  output logic [1:0]   item_kind,
  output logic [2:0]   item_hop,

  output logic         gram_request,
  output logic [3:0]   gram_subband,
  output logic [2:0]   gram_column,
  output logic         gram_open,
  output logic         busy,
  output logic         all_stored
);

  localparam int FIFO_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_SET,
    WEIGHTS,
    COLUMN_WAIT,
    SAMPLES,
    SAMPLE_DRAIN,
    REQUEST,
    FINISH
  } state_t;

  state_t state;

  logic       mask_q;
  logic [3:0] last_subband;
  logic [3:0] subband;
  logic [2:0] column;
  logic [5:0] word;
  logic       lower;
  logic [2:0] columns_in_flight;
  logic [7:0] rows;
  logic [1:0] drain_count;

  // Read pipeline: request, memory word, formatted word into the FIFO
  logic       issue;
  logic       issue_kind;
  logic [2:0] issue_tile;
  logic [2:0] issue_layer;

  logic       request_valid;
  logic [1:0] request_memory;
  logic       request_kind;
  logic [2:0] request_hop;
  logic       request_zero;

  logic       response_valid;
  logic [1:0] response_memory;
  logic       response_kind;
  logic [2:0] response_index;
  logic [2:0] response_hop;
  logic       response_zero;

  logic         data_valid;
  logic [127:0] data_word;
  logic         data_kind;
  logic [2:0]   data_index;
  logic [2:0]   data_hop;
  logic         data_zero;

  logic [2:0]   fifo_count;
  logic         fifo_empty;
  logic         fifo_full;
  logic [134:0] fifo_head;
  logic [127:0] formatted;
  logic         pipeline_empty;

  assign pipeline_empty = !request_valid & !response_valid & !data_valid & fifo_empty;

  // One read a cycle while the FIFO has room for everything in flight
  always_comb begin
    issue = 1'b0;
    issue_kind = 1'b0;
    issue_tile = 3'd0;
    issue_layer = 3'd0;
    if (({1'b0, fifo_count} + {3'd0, request_valid} + {3'd0, response_valid} + {3'd0, data_valid}) < 4'(FIFO_DEPTH)) begin
      if (state == WEIGHTS) begin
        issue = 1'b1;
        issue_tile = word[2:0];
        issue_layer = word[5:3];
      end else if (state == SAMPLES) begin
        issue = 1'b1;
        issue_kind = 1'b1;
        issue_tile = word[2:0];
        issue_layer = column;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_memory <= 2'd0;
      request_kind <= 1'b0;
      request_hop <= 3'd0;
      request_zero <= 1'b0;
      read_addr <= 8'd0;
    end else begin
      request_valid <= issue;
      if (issue) begin
        request_memory <= issue_tile[1:0];
        request_kind <= issue_kind;
        request_hop <= 3'd7 - issue_tile;
        request_zero <= !issue_kind & mask_q & !issue_tile[2];
        read_addr <= {subband, issue_layer, issue_tile[2]};
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_ce[m] = request_valid & (request_memory == 2'(m));
    end
  end

  // The memory word arrives the cycle after the request, whose layer is read_addr[3:1].
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_memory <= 2'd0;
      response_kind <= 1'b0;
      response_index <= 3'd0;
      response_hop <= 3'd0;
      response_zero <= 1'b0;
    end else begin
      response_valid <= request_valid;
      response_memory <= request_memory;
      response_kind <= request_kind;
      response_index <= read_addr[3:1];
      response_hop <= request_hop;
      response_zero <= request_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_word <= '0;
      data_kind <= 1'b0;
      data_index <= 3'd0;
      data_hop <= 3'd0;
      data_zero <= 1'b0;
    end else begin
      data_valid <= response_valid;
      if (response_valid) begin
        data_word <= read_data[128 * response_memory +: 128];
        data_kind <= response_kind;
        data_index <= response_index;
        data_hop <= response_hop;
        data_zero <= response_zero;
      end
    end
  end

  // conj(h) rounded to 12 bits with saturation, the I in the low half
  logic signed [17:0] real_sum [4];
  logic signed [17:0] imag_sum [4];
  logic signed [13:0] real_shifted [4];
  logic signed [13:0] imag_shifted [4];
  logic [11:0] real_weight [4];
  logic [11:0] imag_weight [4];

  function automatic logic [11:0] saturate12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'h7ff;
    end else if (value < -14'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  always_comb begin
    formatted = '0;
    for (int a = 0; a < 4; a++) begin
      real_sum[a] = 18'(signed'(data_word[32 * a +: 16])) + 18'sd8;
      imag_sum[a] = 18'sd8 - 18'(signed'(data_word[32 * a + 16 +: 16]));
      real_shifted[a] = 14'(real_sum[a] >>> 4);
      imag_shifted[a] = 14'(imag_sum[a] >>> 4);
      real_weight[a] = saturate12(real_shifted[a]);
      imag_weight[a] = saturate12(imag_shifted[a]);
      formatted[24 * a +: 24] = {imag_weight[a], real_weight[a]};
    end
    if (data_kind) begin
      formatted = data_word;
    end else if (data_zero) begin
      formatted = '0;
    end
  end

  ulbf_fifo #(
    .WIDTH (135),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (data_valid),
    .push_data ({data_kind, data_index, data_hop, formatted}),
    .pop       (item_valid & item_ready),
    .head_data (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  assign item_valid = !fifo_empty;
  assign item_data = fifo_head[127:0];
  assign item_hop = fifo_head[130:128];
  assign item_index = fifo_head[133:131];
  assign item_kind = {1'b0, fifo_head[134]};

  // Subband and column sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mask_q <= 1'b0;
      last_subband <= 4'd0;
      subband <= 4'd0;
      column <= 3'd0;
      word <= 6'd0;
      lower <= 1'b1;
      drain_count <= 2'd0;
      all_stored <= 1'b0;
    end else begin
      all_stored <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            mask_q <= mask16;
            last_subband <= subbands_m1;
            subband <= 4'd0;
            state <= WAIT_SET;
          end
        end

        WAIT_SET: begin
          if (!gram_set_busy && columns_in_flight == 3'd0) begin
            word <= 6'd0;
            state <= WEIGHTS;
          end
        end

        WEIGHTS: begin
          if (issue) begin
            word <= word + 6'd1;
            if (word == 6'd63) begin
              column <= 3'd0;
              state <= COLUMN_WAIT;
            end
          end
        end

        // Tiles 0 to 3 get samples only when they will see the token
        COLUMN_WAIT: begin
          if (columns_in_flight < 3'd4) begin
            lower <= lower_on;
            word <= 6'd7;
            state <= SAMPLES;
          end
        end

        SAMPLES: begin
          if (issue) begin
            word <= word - 6'd1;
            if (word[2:0] == (lower ? 3'd0 : 3'd4)) begin
              state <= SAMPLE_DRAIN;
              drain_count <= 2'd2;
            end
          end
        end

        // The token follows the last sample word by at least two cycles
        SAMPLE_DRAIN: begin
          if (pipeline_empty) begin
            if (drain_count == 2'd0) begin
              state <= REQUEST;
            end else begin
              drain_count <= drain_count - 2'd1;
            end
          end
        end

        REQUEST: begin
          if (gram_ack) begin
            column <= column + 3'd1;
            if (column != 3'd7) begin
              state <= COLUMN_WAIT;
            end else if (subband == last_subband) begin
              state <= FINISH;
            end else begin
              subband <= subband + 4'd1;
              state <= WAIT_SET;
            end
          end
        end

        FINISH: begin
          if (rows == {5'({1'b0, last_subband} + 5'd1), 3'd0}) begin
            all_stored <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      columns_in_flight <= 3'd0;
      rows <= 8'd0;
    end else begin
      columns_in_flight <= columns_in_flight + {2'd0, gram_ack && state == REQUEST} - {2'd0, gram_job_done};
      if (start && state == IDLE) begin
        rows <= 8'd0;
      end else if (row_stored) begin
        rows <= rows + 8'd1;
      end
    end
  end

  assign gram_request = (state == REQUEST) & !gram_ack;
  assign gram_subband = subband;
  assign gram_column = column;
  // A column is open from the cycle that latches lower_on. A joining job in that cycle
  // would send its token to tiles 0 to 3, which got none of its samples.
  assign gram_open = (state == SAMPLES) | (state == SAMPLE_DRAIN) | (state == REQUEST)
                   | (state == COLUMN_WAIT && columns_in_flight < 3'd4);
  assign busy = (state != IDLE);

  always_ff @(posedge clk) begin
    if (rst_n && !scan_mode) begin
      fifo_has_room: assert (!(data_valid && fifo_full));
    end
  end

endmodule
