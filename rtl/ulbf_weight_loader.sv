// Weight loader: weight memory to the idle data set of every tile
//
// Each data set carries a tag (slot and subband), and a load reads the slot that its
// tag names. When the set in use holds the subband of the next job and a job of that
// subband has been issued, we load the following subband into the other set, after the
// last job that used it has left tile 7. A subband that no set holds is loaded at once.
// The slot switch is decided here, when the fetch of subband 0 for a new symbol comes
// after a last-of-slot symbol.
// A reset of tiles 0 to 3 clears their sets, so both sets count as stale until loaded
// again after that reset ends.

module ulbf_weight_loader (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ctrl_enable,
  input  logic [3:0]   subbands_m1,

  input  logic         need_slot_in,
  input  logic [3:0]   need_subband_in,
  input  logic         need_new_symbol_in,
  input  logic         need_started_in,
  input  logic         last_set_in,
  input  logic [1:0]   set_busy,
  input  logic         lower_rst_n,
  input  logic         refresh_need_in,

  input  logic         active_slot,
  input  logic         slot_end_pending,
  output logic         decide,

  output logic         other_slot_busy,

  output logic         read_ce,
  output logic         read_slot,
  output logic [7:0]   read_addr,
  input  logic [383:0] read_data,

  output logic         item_valid,
  input  logic         item_ready,
  output logic [127:0] item_data,
  output logic [2:0]   item_index,
  output logic [1:0]   item_set,
  output logic [2:0]   item_hop,

  output logic [1:0]   set_ready,
  output logic [1:0]   set_slot,
  output logic [7:0]   set_subband,
  output logic [1:0]   set_stale,
  output logic         idle
);

  // The scheduler's view of the next job, registered to keep the tag logic of both
  // units out of one path. Acting a cycle late is safe, because a claimed set is only
  // written once every job issued before the claim has left tile 7.
  logic       need_slot;
  logic [3:0] need_subband;
  logic       need_new_symbol;
  logic       need_started;
  logic       last_set;
  logic       refresh_need;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_slot <= 1'b0;
      need_subband <= 4'd0;
      need_new_symbol <= 1'b1;
      need_started <= 1'b0;
      last_set <= 1'b1;
      refresh_need <= 1'b0;
    end else begin
      need_slot <= need_slot_in;
      need_subband <= need_subband_in;
      need_new_symbol <= need_new_symbol_in;
      need_started <= need_started_in;
      last_set <= last_set_in;
      refresh_need <= refresh_need_in;
    end
  end

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    DECIDE_WAIT,
    CLAIM,
    RELEASE,
    READ,
    CAPTURE,
    SEND
  } state_t;

  state_t state;

  logic [1:0] hit;
  logic       other_set;
  logic       last_subband;
  logic       next_slot;
  logic [3:0] next_subband;
  logic       other_holds_next;

  logic       target_set;
  logic       target_slot;
  logic [3:0] target_subband;
  logic [3:0] row;
  logic [1:0] word;
  logic [1:0] wait_count;
  logic [383:0] row_buffer;

  // Tag lookup
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      hit[s] = set_ready[s] & (set_slot[s] == need_slot) & (set_subband[4 * s +: 4] == need_subband);
    end
  end

  assign other_set = hit[0];
  assign last_subband = (need_subband == subbands_m1);
  assign next_slot = last_subband ? active_slot : need_slot;
  assign next_subband = last_subband ? 4'd0 : need_subband + 4'd1;
  assign other_holds_next = set_ready[other_set] & !set_stale[other_set] & (set_slot[other_set] == next_slot)
                          & (set_subband[4 * other_set +: 4] == next_subband);

  // Sets written before tiles 0 to 3 left reset
  logic lower_rst_q;
  logic lower_release;
  logic load_dirty;

  assign lower_release = lower_rst_n & !lower_rst_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_rst_q <= 1'b0;
    end else begin
      lower_rst_q <= lower_rst_n;
    end
  end

  // Load sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      set_ready <= 2'b00;
      set_slot <= 2'b00;
      set_subband <= 8'd0;
      target_set <= 1'b0;
      target_slot <= 1'b0;
      target_subband <= 4'd0;
      row <= 4'd0;
      word <= 2'd0;
      wait_count <= 2'd0;
      decide <= 1'b0;
      set_stale <= 2'b00;
      load_dirty <= 1'b0;
    end else begin
      decide <= 1'b0;
      if (lower_release) begin
        set_stale <= 2'b11;
        load_dirty <= (state != IDLE);
      end
      case (state)
        IDLE: begin
          if (!ctrl_enable) begin
            set_ready <= 2'b00;
          end else if (hit == 2'b00) begin
            if (need_new_symbol && slot_end_pending) begin
              state <= DECIDE;
            end else begin
              target_set <= !last_set;
              target_slot <= need_slot;
              target_subband <= need_subband;
              set_ready[!last_set] <= 1'b0;
              load_dirty <= 1'b0;
              state <= CLAIM;
            end
          end else if (refresh_need && set_stale[other_set ^ 1'b1]) begin
            target_set <= !other_set;
            target_slot <= need_slot;
            target_subband <= need_subband;
            set_ready[!other_set] <= 1'b0;
            load_dirty <= 1'b0;
            state <= CLAIM;
          end else if (need_started) begin
            if (last_subband && slot_end_pending) begin
              state <= DECIDE;
            end else if (!other_holds_next) begin
              target_set <= other_set;
              target_slot <= next_slot;
              target_subband <= next_subband;
              set_ready[other_set] <= 1'b0;
              load_dirty <= 1'b0;
              state <= CLAIM;
            end
          end
        end

        DECIDE: begin
          decide <= 1'b1;
          wait_count <= 2'd2;
          state <= DECIDE_WAIT;
        end

        DECIDE_WAIT: begin
          if (wait_count == 2'd0) begin
            state <= IDLE;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end

        // A job issued in the cycle of the claim still counts, so we look one cycle later
        CLAIM: begin
          state <= RELEASE;
        end

        RELEASE: begin
          if (!set_busy[target_set]) begin
            row <= 4'd0;
            state <= READ;
          end
        end

        READ: begin
          state <= CAPTURE;
        end

        CAPTURE: begin
          word <= 2'd0;
          state <= SEND;
        end

        SEND: begin
          if (item_ready) begin
            word <= word + 2'd1;
            if (word == 2'd3) begin
              row <= row + 4'd1;
              if (row == 4'd15) begin
                set_ready[target_set] <= 1'b1;
                if (!load_dirty && !lower_release) begin
                  set_stale[target_set] <= 1'b0;
                end
                set_slot[target_set] <= target_slot;
                if (target_set) begin
                  set_subband[7:4] <= target_subband;
                end else begin
                  set_subband[3:0] <= target_subband;
                end
                state <= IDLE;
              end else begin
                state <= READ;
              end
            end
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
      row_buffer <= '0;
    end else if (state == CAPTURE) begin
      row_buffer <= read_data;
    end
  end

  assign read_ce = (state == READ);
  assign read_slot = target_slot;
  assign read_addr = {target_subband, row};
  assign idle = (state == IDLE);

  // After the switch the rest of the marked symbol still belongs to the old slot, and a
  // CTRL.ENABLE pause makes us load its subband again from there. The next formation
  // writes that slot, so it must wait until neither the scheduler nor a load needs it.
  assign other_slot_busy = (need_slot != active_slot) | (!idle & (target_slot != active_slot));

  // Row 2l + t/4 holds layer l of tiles t, four tiles side by side
  logic [2:0] tile;

  assign tile = {row[0], word};
  assign item_valid = (state == SEND);
  assign item_data = {32'd0, row_buffer[96 * word +: 96]};
  assign item_index = row[3:1];
  assign item_set = {1'b0, target_set};
  assign item_hop = 3'd7 - tile;

endmodule
