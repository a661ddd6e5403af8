// Chain receiver: jobs leaving tile 7, data layers out and Gram columns stored
//
// Jobs leave tile 7 in issue order, so we keep a queue of the issued jobs and count
// the job cycles (cycles with slot 0 valid) of the one at its head. After the merge
// stage data layers go to the output stage, and the eight entries of a Gram column
// are collected into one 384-bit row, written to row j of the subband in the forming
// weight slot.

module ulbf_chain_receiver #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic [107:0] chain,

  input  logic         job_push,
  input  logic         job_push_gram,
  input  logic [1:0]   job_push_set,
  input  logic         job_push_eos,
  input  logic [3:0]   job_push_subband,
  input  logic [2:0]   job_push_column,

  output logic         job_done,
  output logic [1:0]   job_done_set,
  output logic         gram_job_done,
  output logic         queue_empty,

  output logic         layer0_valid,
  output logic [2:0]   layer0_index,
  output logic [47:0]  layer0_value,
  output logic         layer0_last,
  output logic         layer1_valid,
  output logic [2:0]   layer1_index,
  output logic [47:0]  layer1_value,
  output logic         layer1_last,

  output logic         row_write,
  output logic [7:0]   row_address,
  output logic [383:0] row_data,
  output logic         row_stored
);

  localparam int JOB_CYCLES = (32 + LANES - 1) / LANES;
  localparam int QUEUE_DEPTH = 16;

  logic [107:0] chain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_q <= '0;
    end else begin
      chain_q <= chain;
    end
  end

  // Issued jobs in order
  // Gram jobs use set 2 and data jobs set 0 or 1, so an entry keeps the Gram flag and bit 0
  // of the set, and the flag stands for bit 1.
  logic [9:0]  queue_head;
  logic        queue_full;
  logic [4:0]  queue_count;
  logic        cycle_valid;
  logic        job_end;
  logic [2:0]  job_cycle;

  ulbf_fifo #(
    .WIDTH (10),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (job_push),
    .push_data ({job_push_gram, job_push_set[0], job_push_eos, job_push_subband, job_push_column}),
    .pop       (job_end),
    .head_data (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  assign cycle_valid = chain_q[4];
  assign job_end = cycle_valid & (job_cycle == 3'(JOB_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_cycle <= 3'd0;
      job_done <= 1'b0;
      job_done_set <= 2'd0;
      gram_job_done <= 1'b0;
    end else begin
      if (job_end) begin
        job_cycle <= 3'd0;
      end else if (cycle_valid) begin
        job_cycle <= job_cycle + 3'd1;
      end
      job_done <= job_end;
      job_done_set <= queue_head[9:8];
      gram_job_done <= job_end & queue_head[9];
    end
  end

  // Merge of split layers, the job's kind travelling alongside
  logic        gram;
  logic        eos;
  logic [3:0]  subband;
  logic [2:0]  column;
  logic        merged_end;
  logic        merged0_valid;
  logic [2:0]  merged0_layer;
  logic [47:0] merged0_value;
  logic        merged1_valid;
  logic [2:0]  merged1_layer;
  logic [47:0] merged1_value;

  ulbf_layer_merge #(
    .LANES    (LANES),
    .TAG_BITS (10)
  ) u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .chain      (chain_q),
    .tag        ({queue_head[9], queue_head[7:0], job_end}),
    .out0_valid (merged0_valid),
    .out0_layer (merged0_layer),
    .out0_value (merged0_value),
    .out1_valid (merged1_valid),
    .out1_layer (merged1_layer),
    .out1_value (merged1_value),
    .out_tag    ({gram, eos, subband, column, merged_end})
  );

  // Data layers
  assign layer0_valid = merged0_valid & !gram;
  assign layer0_index = merged0_layer;
  assign layer0_value = merged0_value;
  assign layer0_last = eos & (merged0_layer == 3'd7);
  assign layer1_valid = merged1_valid & !gram;
  assign layer1_index = merged1_layer;
  assign layer1_value = merged1_value;
  assign layer1_last = eos & (merged1_layer == 3'd7);

  // Gram column row, entry i at bits 48i+47:48i. The next column's entries come eight
  // cycles later at the earliest, so the row is written straight from this register.
  logic [383:0] column_row;
  logic [383:0] column_next;

  // Entries are placed at constant offsets to keep a variable +: base off the left side,
  // because the netlist that Yosys writes back is misread by Verilator.
  always_comb begin
    column_next = column_row;
    for (int i = 0; i < 8; i++) begin
      if (merged0_valid && merged0_layer == 3'(i)) begin
        column_next[48 * i +: 48] = merged0_value;
      end
      if (merged1_valid && merged1_layer == 3'(i)) begin
        column_next[48 * i +: 48] = merged1_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_row <= '0;
      row_write <= 1'b0;
      row_address <= 8'd0;
      row_stored <= 1'b0;
    end else begin
      row_write <= gram & merged_end;
      row_stored <= row_write;
      if (gram && (merged0_valid || merged1_valid)) begin
        column_row <= column_next;
      end
      if (gram && merged_end) begin
        row_address <= {subband, 1'b0, column};
      end
    end
  end

  assign row_data = column_row;

  // At most about six jobs are in flight, far below the queue depth. The checks describe
  // function, so they are off in scan_mode.
  always_ff @(posedge clk) begin
    if (rst_n && !scan_mode) begin
      queue_holds_job: assert (!(job_push && queue_full && !job_end));
      job_ends_in_queue: assert (!(job_end && queue_empty));
      gram_set_only: assert (!(job_push && job_push_set[1] != job_push_gram));
    end
  end

endmodule
