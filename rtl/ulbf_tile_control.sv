// Bus hop, Gram sample FIFO and job sequencing of a tile
//
// The westward bus is registered once. An item whose hop count reaches zero here is
// taken as a weight write or a Gram sample, and everything else goes on west with the
// hop decremented. A job token, from the bus in head mode and from the chain otherwise,
// pops one subcarrier or one Gram sample into the sample register in its own cycle and
// then steps the lanes through the job cycles.

module ulbf_tile_control #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         head_mode,
  input  logic [142:0] bus_in,
  output logic [142:0] bus_out,
  input  logic [3:0]   chain_token_in,
  output logic [3:0]   chain_token_out,
  output logic         fifo_pop,
  input  logic [127:0] fifo_data,
  input  logic         fifo_empty,
  output logic         weight_write,
  output logic [1:0]   weight_set,
  output logic [2:0]   weight_layer,
  output logic [95:0]  weight_data,
  output logic         job_active,
  output logic [2:0]   job_cycle,
  output logic [1:0]   job_set,
  output logic [127:0] samples
);

  localparam int JOB_CYCLES = (32 + LANES - 1) / LANES;

  // Bus hop
  logic         bus_take_next;
  logic [142:0] bus_next;
  logic [142:0] bus_word;
  logic         bus_take;

  assign bus_take_next = bus_in[138] && bus_in[137:135] == 3'd0;

  always_comb begin
    bus_next = bus_in;
    if (bus_take_next) begin
      bus_next[138] = 1'b0;
    end else begin
      bus_next[137:135] = bus_in[137:135] - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_word <= '0;
      bus_take <= 1'b0;
    end else begin
      bus_word <= bus_next;
      bus_take <= bus_take_next;
    end
  end

  assign bus_out = bus_word;

  // Item decode
  logic gram_push;

  assign weight_write = bus_take && bus_word[134:133] == 2'd0;
  assign weight_set = bus_word[132:131];
  assign weight_layer = bus_word[130:128];
  assign weight_data = bus_word[95:0];
  assign gram_push = bus_take && bus_word[134:133] == 2'd1;

  // Job token
  logic [3:0] token;
  logic       token_valid;
  logic       token_gram;
  logic       gram_pop;

  assign token = head_mode ? bus_word[142:139] : chain_token_in;
  assign token_valid = token[0];
  assign token_gram = token[1];
  assign fifo_pop = token_valid && !token_gram;
  assign gram_pop = token_valid && token_gram;

  // Gram sample FIFO
  logic [3:0][127:0] gram_entries;
  logic [1:0]        gram_write;
  logic [1:0]        gram_read;
  logic [2:0]        gram_count;
  logic              gram_empty;

  for (genvar entry = 0; entry < 4; entry++) begin : g_gram
    logic         enable;
    logic         gated_clk;
    logic [127:0] value;

    assign enable = gram_push && gram_write == entry;

    ulbf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= bus_word[127:0];
    end

    assign gram_entries[entry] = value;
  end

  assign gram_empty = gram_count == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_write <= 2'd0;
      gram_read <= 2'd0;
      gram_count <= 3'd0;
    end else begin
      if (gram_push) begin
        gram_write <= gram_write + 2'd1;
      end
      if (gram_pop) begin
        gram_read <= gram_read + 2'd1;
      end
      gram_count <= gram_count + {2'd0, gram_push} - {2'd0, gram_pop};
    end
  end

  // Sample register, loaded in the token cycle
  logic         sample_gated_clk;
  logic [127:0] sample_value;

  ulbf_clock_gate u_sample_clock_gate (
    .clk         (clk),
    .enable      (token_valid),
    .test_enable (scan_mode),
    .gated_clk   (sample_gated_clk)
  );

  always_ff @(posedge sample_gated_clk) begin
    sample_value <= token_gram ? gram_entries[gram_read] : fifo_data;
  end

  assign samples = sample_value;

  // Job sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_cycle <= 3'd0;
      job_set <= 2'd0;
    end else if (token_valid) begin
      job_active <= 1'b1;
      job_cycle <= 3'd0;
      job_set <= token[3:2];
    end else if (job_active && job_cycle == 3'(JOB_CYCLES - 1)) begin
      job_active <= 1'b0;
      job_cycle <= 3'd0;
    end else if (job_active) begin
      job_cycle <= job_cycle + 3'd1;
    end
  end

  // Token to the east, two cycles after it arrived
  logic [3:0] token_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_delayed <= 4'd0;
      chain_token_out <= 4'd0;
    end else begin
      token_delayed <= token_valid ? token : 4'd0;
      chain_token_out <= token_delayed;
    end
  end

  // Jobs must find their samples and must not overlap.
  // The checks wait for a first reset, because the tile's reset comes from a register
  // of the top and may start released. Only these checks read reset_seen. They describe
  // function, so they are off in scan_mode.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // When tiles 0 to 3 are lost, head mode reaches tile 4 one cycle before the flush
  // resets it, so a bus token may meet a running job in that cycle. The job is flushed,
  // so the overlap check looks one cycle back and lets that cycle pass only when head
  // mode rose in it and the tile is in reset now.
  logic head_mode_previous = 1'b0;
  logic overlap_previous = 1'b0;
  logic head_rise_previous = 1'b0;

  always_ff @(posedge clk) begin
    head_mode_previous <= head_mode;
    overlap_previous <= rst_n && reset_seen && !scan_mode && token_valid && job_active
                      && job_cycle != 3'(JOB_CYCLES - 1);
    head_rise_previous <= head_mode && !head_mode_previous;
  end

  always_ff @(posedge clk) begin
    token_after_job_end: assert (!(overlap_previous && !(head_rise_previous && !rst_n)));
    if (rst_n && reset_seen && !scan_mode) begin
      data_token_finds_subcarrier: assert (!(fifo_pop && fifo_empty));
      gram_token_finds_sample: assert (!(gram_pop && gram_empty));
      gram_push_finds_room: assert (!(gram_push && gram_count == 3'd4 && !gram_pop));
    end
  end

endmodule
