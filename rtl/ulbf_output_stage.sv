// Output stage: rounding to 16 bits, layer FIFO and the layer stream master
//
// The 64 FIFO entries are read in four interleaved banks of 16, entry e in bank e % 4.
// Each bank keeps a head register, loaded every cycle from the bank's oldest unread
// entry through a 16:1 mux, and the stream register takes one of the four heads. A head
// shows a write one cycle after the entry, so the read side pops against a count that
// follows the write count by one cycle. The write enables and the row selects of the
// heads are kept one-hot in registers, updated in step with the pointers.

module ulbf_output_stage #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        layer0_valid,
  input  logic [2:0]  layer0_index,
  input  logic [47:0] layer0_value,
  input  logic        layer0_last,
  input  logic        layer1_valid,
  input  logic [2:0]  layer1_index,
  input  logic [47:0] layer1_value,
  input  logic        layer1_last,

  output logic [31:0] lyr_tdata,
  output logic        lyr_tvalid,
  output logic        lyr_tlast,
  output logic [3:0]  lyr_tuser,
  input  logic        lyr_tready,

  output logic        layer_sent,
  output logic        empty
);

  localparam int ENTRIES = 64;
  localparam int BANKS = 4;

  function automatic logic [15:0] round_saturate(input logic [23:0] value);
    logic signed [24:0] sum;
    logic signed [16:0] shifted;
    sum = 25'(signed'(value)) + 25'sd128;
    shifted = 17'(sum >>> 8);
    if (shifted > 17'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // Rounding
  logic        round0_valid;
  logic [35:0] round0_entry;
  logic        round1_valid;
  logic [35:0] round1_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      round0_valid <= 1'b0;
      round0_entry <= '0;
      round1_valid <= 1'b0;
      round1_entry <= '0;
    end else begin
      round0_valid <= layer0_valid;
      round0_entry <= {layer0_last, layer0_index,
                       round_saturate(layer0_value[47:24]), round_saturate(layer0_value[23:0])};
      round1_valid <= (LANES > 4) & layer1_valid;
      round1_entry <= {layer1_last, layer1_index,
                       round_saturate(layer1_value[47:24]), round_saturate(layer1_value[23:0])};
    end
  end

  // Layer FIFO, written two entries a cycle when a job ends two layers at once
  localparam int GROUPS = 2;
  localparam int GROUP_BITS = 18;

  logic [35:0] entries [ENTRIES];
  logic [5:0]  write_pointer;
  logic [5:0]  next_pointer;
  logic [1:0]  read_bank;
  logic [6:0]  count;
  logic [6:0]  visible_count;
  logic [1:0]  last_writes;
  logic        pop;
  logic        write0;
  logic        write1;
  logic        next_write0;
  logic        next_write1;
  logic [35:0] write0_entry;
  logic [ENTRIES-1:0] write0_select;
  logic [ENTRIES-1:0] write1_select;

  assign write0 = round0_valid | round1_valid;
  assign write1 = round0_valid & round1_valid;
  assign write0_entry = (LANES == 4 || round0_valid) ? round0_entry : round1_entry;
  assign next_pointer = write_pointer + {5'd0, write0} + {5'd0, write1};
  assign next_write0 = layer0_valid | ((LANES > 4) & layer1_valid);
  assign next_write1 = layer0_valid & (LANES > 4) & layer1_valid;

  // Write enables
  // Each entry has its own enable register, decoded a cycle ahead from the pointer that
  // the write will use, so the pointer never fans out to the storage in the write cycle.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n || flush) begin
        write0_select[e] <= 1'b0;
        write1_select[e] <= 1'b0;
      end else begin
        write0_select[e] <= next_write0 && next_pointer == 6'(e);
        write1_select[e] <= next_write1 && next_pointer + 6'd1 == 6'(e);
      end
    end
  end

  // The storage and the heads have no reset, because nothing reads an entry before it
  // is written and the stream register is cleared. This keeps the reset off 2,448 flops.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write0_select[e]) begin
        entries[e] <= write0_entry;
      end else if (write1_select[e]) begin
        entries[e] <= round1_entry;
      end
    end
  end

  // count holds every written entry and visible_count those that the heads already show
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= 6'd0;
      count <= 7'd0;
      visible_count <= 7'd0;
      last_writes <= 2'd0;
    end else begin
      write_pointer <= next_pointer;
      count <= count + {6'd0, write0} + {6'd0, write1} - {6'd0, pop};
      visible_count <= visible_count + {5'd0, last_writes} - {6'd0, pop};
      last_writes <= {1'b0, write0} + {1'b0, write1};
    end
  end

  // Bank heads
  // Every bank keeps its read row as a one-hot register, one copy for each group of 18
  // head bits, so that no select net drives more than 18 mux inputs. A pop of the bank
  // rotates every copy.
  logic [35:0] heads [BANKS];
  logic [15:0] row_select [BANKS][GROUPS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!rst_n || flush) begin
          row_select[b][g] <= 16'd1;
        end else if (pop && read_bank == 2'(b)) begin
          row_select[b][g] <= {row_select[b][g][14:0], row_select[b][g][15]};
        end
      end
    end
  end

  logic [35:0] head_next [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_next[b] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int r = 0; r < 16; r++) begin
          head_next[b][g * GROUP_BITS +: GROUP_BITS] = head_next[b][g * GROUP_BITS +: GROUP_BITS]
              | (entries[4 * r + b][g * GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{row_select[b][g][r]}});
        end
      end
    end
  end

  // A bank is popped at most once in four cycles, so its head has reloaded by then.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      heads[b] <= head_next[b];
    end
  end

  // Stream register
  // A flush empties the FIFO but not this register, which keeps a layer that it offers
  // until the layer is taken. restart marks the next layer from the FIFO as the first
  // after a reset or a flush. While it is set, a layer in the register is one from before
  // the flush, and it returns no credit because the flush has restored them all.
  logic        out_valid;
  logic [35:0] out_entry;
  logic        out_restart;
  logic        restart;

  assign pop = (visible_count != 7'd0) & (!out_valid | lyr_tready) & !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 2'd0;
      out_valid <= 1'b0;
      out_entry <= '0;
      out_restart <= 1'b0;
      restart <= 1'b1;
      layer_sent <= 1'b0;
    end else begin
      layer_sent <= out_valid & lyr_tready & !restart;
      if (flush) begin
        read_bank <= 2'd0;
      end else if (pop) begin
        read_bank <= read_bank + 2'd1;
      end
      if (pop) begin
        out_valid <= 1'b1;
        out_entry <= heads[read_bank];
        out_restart <= restart;
      end else if (lyr_tready) begin
        out_valid <= 1'b0;
      end
      if (flush) begin
        restart <= 1'b1;
      end else if (pop) begin
        restart <= 1'b0;
      end
    end
  end

  assign lyr_tvalid = out_valid;
  assign lyr_tdata = out_entry[31:0];
  assign lyr_tuser = {out_restart, out_entry[34:32]};
  assign lyr_tlast = out_entry[35];
  assign empty = !round0_valid & !round1_valid & (count == 7'd0) & !out_valid;

endmodule
