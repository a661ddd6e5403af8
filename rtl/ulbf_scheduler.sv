// Job scheduler of the combiner chain
//
// We mirror each tile's input FIFO from the status vector (a count and the marks of
// every waiting subcarrier) and issue one job token every J cycles: a data job when
// every active tile holds a subcarrier, its subband's weights sit in a tile set and the
// output FIFO has room for eight layers, else a Gram column that the feeder has
// prepared. Tokens leave from a register that forms the token field of the bus word.
// After rst_n and after a flush that a fall of power-good caused, we check once that
// tiles 4 to 7 took the same start of symbol, and ask for a second flush if not.

module ulbf_scheduler #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctrl_enable,
  input  logic [3:0]  subbands_m1,

  input  logic [31:0] status_vector,
  input  logic        tiles_rst_n,
  input  logic        head4,
  input  logic        join_wait,
  input  logic [3:0]  lower_same,
  input  logic [3:0]  lower_ahead,
  input  logic [3:0]  lower_behind,
  output logic        start7_passed,
  input  logic        stop_issue,
  input  logic        align_check,
  output logic        realign,
  output logic        rejoin,
  input  logic        mute_arm,
  output logic        mute_go,
  output logic        join_go,
  output logic        lower_on,

  input  logic [1:0]  set_ready,
  input  logic [1:0]  set_slot,
  input  logic [7:0]  set_subband,
  input  logic [1:0]  set_stale,
  input  logic        active_slot,
  output logic        need_slot,
  output logic [3:0]  need_subband,
  output logic        need_new_symbol,
  output logic        need_started,
  output logic        last_set,
  output logic        slot_end,
  output logic        refresh_need,

  input  logic        gram_request,
  input  logic [3:0]  gram_subband,
  input  logic [2:0]  gram_column,
  input  logic        gram_open,
  output logic        gram_ack,

  input  logic        job_done,
  input  logic [1:0]  job_done_set,
  output logic [2:0]  set_busy,
  input  logic        layer_sent,
  input  logic        output_empty,

  output logic        tok_valid,
  output logic        tok_gram,
  output logic [1:0]  tok_set,

  output logic        job_push,
  output logic        job_push_gram,
  output logic [1:0]  job_push_set,
  output logic        job_push_eos,
  output logic [3:0]  job_push_subband,
  output logic [2:0]  job_push_column,

  output logic        drained
);

  localparam int JOB_CYCLES = (32 + LANES - 1) / LANES;
  localparam int SUBBAND_SUBCARRIERS = 216;
  localparam int OUTPUT_ENTRIES = 64;
  localparam int ALIGN_CYCLES = 28;

  // Registered inputs
  logic [31:0] status_q;
  logic        tiles_rst_q;
  logic        head4_q;
  logic        join_wait_q;
  logic        stop_q;
  logic        align_check_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
      tiles_rst_q <= 1'b0;
      head4_q <= 1'b1;
      join_wait_q <= 1'b0;
      stop_q <= 1'b1;
      align_check_q <= 1'b0;
    end else begin
      status_q <= status_vector;
      tiles_rst_q <= tiles_rst_n;
      head4_q <= head4;
      join_wait_q <= join_wait;
      stop_q <= stop_issue;
      align_check_q <= align_check;
    end
  end

  // Tile FIFO mirrors
  logic [3:0] sample_count [8];
  logic [2:0] marks [8][8];
  logic [2:0] write_pointer [8];
  logic [2:0] read_pointer [8];
  logic [7:0] event_valid;
  logic [2:0] event_marks [8];
  logic [7:0] have;
  logic [7:4] full;
  logic [7:0] head_sos;
  logic [2:0] head_marks [8];
  logic [7:0] take;

  // Status bits 4k+3:4k hold tile 7-k, and each event carries {eos, los, sos, valid}.
  always_comb begin
    for (int t = 4; t < 8; t++) begin
      full[t] = sample_count[t][3];
    end
    for (int t = 0; t < 8; t++) begin
      event_valid[t] = status_q[4 * (7 - t)];
      event_marks[t] = status_q[4 * (7 - t) + 1 +: 3];
      have[t] = (sample_count[t] != 4'd0);
      head_marks[t] = marks[t][read_pointer[t]];
      head_sos[t] = have[t] & head_marks[t][0];
    end
  end

  // Subcarrier position and weight set
  logic [3:0] position_subband;
  logic [7:0] position_carrier;
  logic       position_new_symbol;
  logic       position_started;
  logic       symbol_slot;
  logic       new_symbol;
  logic [1:0] set_match;
  logic       weights_ok;
  logic [1:0] data_set;
  logic       need_stale;

  assign new_symbol = position_new_symbol | head_sos[7];
  assign need_new_symbol = new_symbol;
  assign need_subband = new_symbol ? 4'd0 : position_subband;
  assign need_slot = new_symbol ? active_slot : symbol_slot;
  assign need_started = new_symbol ? 1'b0 : position_started;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_match[s] = set_ready[s] & (set_slot[s] == need_slot) & (set_subband[4 * s +: 4] == need_subband);
    end
  end

  assign weights_ok = |set_match;
  assign need_stale = set_match[0] ? set_stale[0] : set_stale[1];
  assign data_set = set_match[0] ? 2'd0 : 2'd1;

  // Tiles taking part
  logic join_sent;
  logic join_mode;
  logic upper_have;
  logic lower_have;
  logic tiles_ok;
  logic use_lower;
  logic joining;
  logic join_start;
  logic join_alone;
  logic join_split;
  logic lower_ready;

  assign lower_on = !head4_q | join_sent;
  assign join_mode = join_wait_q & !lower_on;
  assign upper_have = &have[7:4];
  assign lower_have = &have[3:0];
  assign join_start = join_mode & upper_have & (&head_sos[7:4]);
  assign lower_ready = (&lower_same) & lower_have & (&head_sos[3:0]);

  // While tiles 0 to 3 wait to join, a start of symbol at the heads of tiles 4 to 7 is
  // joined only if the stream positions show that tiles 0 to 3 took that same start. If
  // all of them are past it, it runs on tiles 4 to 7 alone, and if any holds a start that
  // tiles 4 to 7 have passed, tiles 0 to 3 are reset again (rejoin). Otherwise we wait
  // until the positions have decided every tile, since a stream may still be up to 32
  // beats short of the start, at any rate. Then the symbol runs alone if none took it,
  // and a rejoin follows if only some did. The decision to run alone holds until the
  // start leaves the heads. The joining job also waits until its weight set was written
  // after tiles 0 to 3 left reset, and asks the loader to write it again if not.
  logic lower_decided;

  assign lower_decided = &(lower_same | lower_ahead | lower_behind);

  always_ff @(posedge clk) begin
    if (!rst_n || !join_start) begin
      join_alone <= 1'b0;
    end else if ((&lower_ahead) || (lower_decided && ~|lower_same)) begin
      join_alone <= 1'b1;
    end
  end

  always_comb begin
    tiles_ok = 1'b0;
    use_lower = 1'b0;
    joining = 1'b0;
    refresh_need = 1'b0;
    join_split = 1'b0;
    if (lower_on) begin
      tiles_ok = upper_have & lower_have;
      use_lower = 1'b1;
    end else if (join_start) begin
      if (join_alone || (&lower_ahead)) begin
        tiles_ok = 1'b1;
      end else if (|lower_behind) begin
        join_split = 1'b1;
      end else if (lower_ready && weights_ok && need_stale) begin
        refresh_need = 1'b1;
      end else if (lower_ready && !gram_open) begin
        tiles_ok = 1'b1;
        use_lower = 1'b1;
        joining = 1'b1;
      end else if (lower_decided && ~|lower_same) begin
        tiles_ok = 1'b1;
      end else if (lower_decided && !(&lower_same)) begin
        join_split = 1'b1;
      end
    end else begin
      tiles_ok = upper_have;
    end
  end

  // Issue decision
  logic [2:0] space_count;
  logic [2:0] gram_space_count;
  logic [6:0] credits;
  logic       mute_pending;
  logic       hold;
  logic       last_eos;
  logic       mute_due;
  logic       data_issue;
  logic       gram_issue;
  logic [2:1] job_marks;

  assign mute_due = mute_pending & last_eos;
  assign job_marks = head_marks[7][2:1];

  assign data_issue = ctrl_enable & !stop_q & !hold & !mute_due & (space_count == 3'd0)
                    & (credits >= 7'd8) & weights_ok & tiles_ok;
  assign gram_issue = gram_request & !gram_ack & !stop_q & !hold & !mute_due & !data_issue
                    & (space_count == 3'd0) & (gram_space_count == 3'd0);

  assign take = data_issue ? {4'hf, {4{use_lower}}} : 8'h00;

  // Mirror update
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!rst_n) begin
        for (int e = 0; e < 8; e++) begin
          marks[t][e] <= 3'd0;
        end
      end else if (event_valid[t]) begin
        marks[t][write_pointer[t]] <= event_marks[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (!rst_n || (t < 4 && !tiles_rst_q)) begin
        sample_count[t] <= 4'd0;
        write_pointer[t] <= 3'd0;
        read_pointer[t] <= 3'd0;
      end else begin
        sample_count[t] <= sample_count[t] + {3'd0, event_valid[t]} - {3'd0, take[t]};
        if (event_valid[t]) begin
          write_pointer[t] <= write_pointer[t] + 3'd1;
        end
        if (take[t]) begin
          read_pointer[t] <= read_pointer[t] + 3'd1;
        end
      end
    end
  end

  // Position, credits and pacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_subband <= 4'd0;
      position_carrier <= 8'd0;
      position_new_symbol <= 1'b1;
      position_started <= 1'b0;
      symbol_slot <= 1'b0;
      last_eos <= 1'b0;
      last_set <= 1'b1;
    end else if (data_issue) begin
      last_eos <= job_marks[2];
      last_set <= data_set[0];
      if (job_marks[2]) begin
        position_new_symbol <= 1'b1;
        position_subband <= 4'd0;
        position_carrier <= 8'd0;
        position_started <= 1'b0;
      end else if (new_symbol) begin
        position_new_symbol <= 1'b0;
        position_subband <= 4'd0;
        position_carrier <= 8'd1;
        position_started <= 1'b1;
        symbol_slot <= need_slot;
      end else if (position_carrier == 8'(SUBBAND_SUBCARRIERS - 1) && position_subband != subbands_m1) begin
        position_subband <= position_subband + 4'd1;
        position_carrier <= 8'd0;
        position_started <= 1'b0;
      end else if (position_carrier != 8'(SUBBAND_SUBCARRIERS - 1)) begin
        position_carrier <= position_carrier + 8'd1;
        position_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 7'(OUTPUT_ENTRIES);
      space_count <= 3'd0;
      gram_space_count <= 3'd0;
    end else begin
      credits <= credits - (data_issue ? 7'd8 : 7'd0) + {6'd0, layer_sent};
      if (data_issue || gram_issue) begin
        space_count <= 3'(JOB_CYCLES - 1);
      end else if (space_count != 3'd0) begin
        space_count <= space_count - 3'd1;
      end
      if (gram_issue) begin
        gram_space_count <= 3'd7;
      end else if (gram_space_count != 3'd0) begin
        gram_space_count <= gram_space_count - 3'd1;
      end
    end
  end

  // Mute and join
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mute_pending <= 1'b0;
      hold <= 1'b0;
      mute_go <= 1'b0;
      join_go <= 1'b0;
      join_sent <= 1'b0;
    end else begin
      // Tiles 0 to 3 outside the chain need no drain, so their mute starts at once
      mute_go <= (mute_due & !hold) | (mute_arm & !lower_on);
      join_go <= data_issue & joining;
      // A pending mute waits for the drain of tiles 0 to 3, so it ends when they leave
      if (mute_arm && lower_on) begin
        mute_pending <= 1'b1;
      end else if (mute_due || !lower_on) begin
        mute_pending <= 1'b0;
      end
      if (mute_due) begin
        hold <= 1'b1;
      end else if (stop_q) begin
        hold <= 1'b0;
      end
      // A fall in the cycle of the joining job ends JOIN_WAIT with tile 4 still the head
      // and no flush, so join_sent also ends with join_wait.
      if (data_issue && joining) begin
        join_sent <= 1'b1;
      end else if (!head4_q || !join_wait_q) begin
        join_sent <= 1'b0;
      end
    end
  end

  // Token and job record
  logic tok_data_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
      tok_gram <= 1'b0;
      tok_data_set <= 1'b0;
      job_push_eos <= 1'b0;
      job_push_subband <= 4'd0;
      job_push_column <= 3'd0;
      slot_end <= 1'b0;
    end else begin
      tok_valid <= data_issue | gram_issue;
      tok_gram <= gram_issue;
      tok_data_set <= data_issue & data_set[0];
      job_push_eos <= data_issue & job_marks[2];
      job_push_subband <= gram_subband;
      job_push_column <= gram_column;
      // Only the first job of a marked symbol marks the slot end, so the symbol after it
      // never decides the switch again (DR-26, directed test slot_switch_once).
      slot_end <= data_issue & job_marks[1] & new_symbol;
    end
  end

  // The token is the queue push and the Gram acknowledgement. Gram jobs use set 2, so bit 1
  // of the set is the Gram flag.
  assign tok_set = {tok_gram, tok_data_set};
  assign job_push = tok_valid;
  assign job_push_gram = tok_gram;
  assign job_push_set = tok_set;
  assign gram_ack = tok_gram;

  // Jobs per set that have not left tile 7
  logic [5:0] set_jobs [3];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (!rst_n) begin
        set_jobs[s] <= 6'd0;
      end else begin
        set_jobs[s] <= set_jobs[s]
                     + {5'd0, (data_issue && data_set == 2'(s)) || (gram_issue && s == 2)}
                     - {5'd0, job_done && job_done_set == 2'(s)};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      set_busy[s] = (set_jobs[s] != 6'd0);
    end
  end

  assign drained = !tok_valid & ~|set_busy & output_empty;

  // Alignment of tiles 4 to 7
  // A tile that took the start of symbol before a flush or rst_n lost it with its FIFO and
  // drops beats until the next one, while the others take this one. No job runs until
  // every tile holds a subcarrier, so the first tile to take a start fills its FIFO and
  // waits. A tile on the same symbol holds a subcarrier within 28 cycles of that, since
  // its stream is at most 32 cycles behind. One that lost the start still has most of the
  // symbol to drop, at most a beat a cycle, so we ask for a realignment flush then, while
  // every tile is inside that symbol. The check runs once after every reset but a
  // realignment.
  logic [7:4] align_seen;
  logic       align_done;
  logic [4:0] align_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_seen <= 4'd0;
      align_done <= 1'b0;
      align_count <= 5'd0;
      realign <= 1'b0;
    end else begin
      realign <= 1'b0;
      align_seen <= align_seen | have[7:4];
      if (!align_check_q || align_done) begin
        align_count <= 5'd0;
      end else if (&(align_seen | have[7:4])) begin
        align_done <= 1'b1;
      end else if (|full[7:4]) begin
        align_count <= align_count + 5'd1;
        if (align_count == 5'(ALIGN_CYCLES - 1)) begin
          realign <= 1'b1;
          align_done <= 1'b1;
        end
      end
    end
  end

  // Head start of tile 7 that tiles 0 to 3 will not take part in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start7_passed <= 1'b0;
    end else begin
      start7_passed <= (data_issue && head_sos[7] && !use_lower) || join_split;
    end
  end

  // One request to reset tiles 0 to 3 again while they wait to join
  logic rejoin_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejoin <= 1'b0;
      rejoin_sent <= 1'b0;
    end else begin
      rejoin <= join_split && !rejoin_sent;
      if (join_split) begin
        rejoin_sent <= 1'b1;
      end else if (!join_wait_q) begin
        rejoin_sent <= 1'b0;
      end
    end
  end

endmodule
