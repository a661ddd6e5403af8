// Antenna stream slave of a tile with its input FIFO and sample event
//
// Beats are stored in a FIFO of 8 subcarriers, two beats each, whose entries sit
// behind their own clock gates. After reset the stream is dropped until a beat marks
// a start of symbol, and every such beat starts a subcarrier again. Storing the second
// beat commits the subcarrier and puts its marks on the status vector, and a pop
// frees the oldest subcarrier in the next cycle.

module ulbf_tile_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [63:0]  ant_tdata,
  input  logic         ant_tvalid,
  input  logic         ant_tlast,
  input  logic [1:0]   ant_tuser,
  output logic         ant_tready,
  input  logic         pop,
  output logic [127:0] head_data,
  output logic         empty,
  input  logic [31:0]  status_in,
  output logic [31:0]  status_out
);

  logic       ready;
  logic       aligned;
  logic       second_expected;
  logic [1:0] first_marks;
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [3:0] event_bits;
  logic       accept;
  logic       first_beat;
  logic       second_beat;

  // Beat classification
  assign accept = ant_tvalid && ready;
  assign first_beat = accept && (ant_tuser[0] || (aligned && !second_expected));
  assign second_beat = accept && !ant_tuser[0] && aligned && second_expected;

  // Beat storage
  logic [15:0][63:0] beats;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        enable;
    logic        gated_clk;
    logic [63:0] value;

    if (entry % 2 == 0) begin : g_first
      assign enable = first_beat && write_slot == 3'(entry / 2);
    end else begin : g_second
      assign enable = second_beat && write_slot == 3'(entry / 2);
    end

    ulbf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= ant_tdata;
    end

    assign beats[entry] = value;
  end

  assign head_data = {beats[2 * read_slot + 1], beats[2 * read_slot]};
  assign empty = count == 4'd0;

  // Pointers and fill level
  assign count_next = count + {3'd0, second_beat} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      aligned <= 1'b0;
      second_expected <= 1'b0;
      first_marks <= 2'd0;
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      count <= 4'd0;
    end else begin
      ready <= count_next != 4'd8;

      if (accept && ant_tuser[0]) begin
        aligned <= 1'b1;
      end

      if (first_beat) begin
        second_expected <= 1'b1;
        first_marks <= ant_tuser;
      end else if (second_beat) begin
        second_expected <= 1'b0;
      end

      if (second_beat) begin
        write_slot <= write_slot + 3'd1;
      end

      if (pop) begin
        read_slot <= read_slot + 3'd1;
      end

      count <= count_next;
    end
  end

  assign ant_tready = ready;

  // Sample event: end of symbol, last symbol of slot, start of symbol, valid
  assign event_bits = {second_beat && ant_tlast, second_beat && first_marks[1], second_beat && first_marks[0], second_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_out <= 32'd0;
    end else begin
      status_out <= {status_in[27:0], event_bits};
    end
  end

endmodule
