// Directed tests of design review cases, run by tests/directed/run.sh

`timescale 1ns/1ps

module ulbf_directed_tb;

  `include "ulbf_tb_harness.svh"
  `include "ulbf_tb_common.svh"
  `include "ulbf_tb_tests.svh"

  localparam logic [3:0] SEQ_OFF_WAIT = 4'd0;
  localparam logic [3:0] SEQ_DRAIN = 4'd5;

  int off_requests = 0;
  always @(posedge pm_sw_off_req) off_requests++;

  task automatic wait_streams(int first_tile, int limit, string what);
    int waited = 0;
    bit done;
    do begin
      clk_cycles(1);
      waited++;
      done = 1'b1;
      for (int t = first_tile; t < TILES; t++)
        done &= ant_sent[t] >= ant_stop[t];
    end while (!done && waited < limit);
    if (!done)
      fail($sformatf("%s: streams %0d to 7 held at beat %0d of %0d", what, first_tile, ant_sent[first_tile], ant_stop[first_tile]));
  endtask

  task automatic wait_state(logic [3:0] state, int timeout_ns, string what);
    logic [31:0] status;
    realtime limit = $realtime + timeout_ns;
    do begin
      read_status(status);
    end while (status[7:4] !== state && $realtime < limit);
    if (status[7:4] !== state)
      fail($sformatf("%s: sequencer state %0d, expected %0d", what, status[7:4], state));
  endtask

  // DR-14: a formed slot waits for its switch while the next estimates complete
  task automatic test_gram_hold();
    logic [31:0] status;
    watchdog_ns = 600000.0;
    start_case("formation_flat", 1'b0);
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FORMED);

    // Formation A into slot 1, then estimate set B complete with FORM_EN still set
    apb_write(REG_CTRL, case_ctrl());
    stream_estimates(40000);
    wait_irq(200000, "formation A");
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED);
    load_estimates("formation_2sb");
    stream_estimates(40000);
    clk_cycles(4000);
    read_status(status);
    if (!status[STATUS_FORMED] || status[STATUS_ACTIVE_SLOT])
      fail($sformatf("STATUS %h with estimate set B complete: expected A formed, slot 0 active", status));
    apb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED, 32'h0);

    // The marked symbol runs on slot 0, the next one on A's weights
    expect_layers(0, lyr_count);
    restart_antennas(0, ant_count[0]);
    wait_layers(100000);
    read_status(status);
    if (!status[STATUS_ACTIVE_SLOT])
      fail($sformatf("STATUS %h after the marked symbol: slot 1 not active", status));

    // B forms into slot 0 once A has switched in
    wait_irq(300000, "formation B after the switch");
    apb_write(REG_CTRL, 32'h0);
    wait_status(STATUS_ENGINES_IDLE, 1'b1, 20000, "idle before readback");
    check_weight_rows(1);
    load_rows("formation_2sb");
    check_weight_rows(0);
  endtask

  // Reference layers with weights on all 32 antennas
  // mute16 has zero weights on tiles 0 to 3, so its layers cannot tell a lost partial sum of
  // tile 3 from an exact one. The fault tests give tiles 0 to 3 the weights of data_basic
  // (the even rows of slot 0) and compute the 32-antenna layers here, from a reference
  // that must first reproduce the model's layers of both cases.
  logic signed [11:0] weight_i [8][32];
  logic signed [11:0] weight_q [8][32];
  logic [392:0] west_rows [8];
  logic [35:0] model_layers [0:LYR_DEPTH-1];
  logic [35:0] full_layers [0:LYR_DEPTH-1];

  // A row of any slot and subband into the weights above
  task automatic load_row(logic [392:0] row);
    int address = int'(row[387:384]);
    for (int j = 0; j < 16; j++) begin
      int k = 16 * address + j;
      weight_i[k / 32][k % 32] = row[24 * j +: 12];
      weight_q[k / 32][k % 32] = row[24 * j + 12 +: 12];
    end
  endtask

  // A row of slot 0 subband 0 into the weights above
  task automatic take_row(logic [392:0] row);
    if (row[392:384] < 16)
      load_row(row);
  endtask

  function automatic longint saturated(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  // Build width, from +lanes
  int lanes = 4;

  // Layer with tile t on subcarrier subcarriers[t], tiles below head_tile off
  // With more than four lanes a layer's products can fall into two job cycles. Each part
  // is then shifted and passed down the chain on its own, and the chain receiver adds the
  // two at the end.
  function automatic logic [31:0] chain_layer(int subcarriers [TILES], int layer, int head_tile);
    longint chain_i [2] = '{0, 0};
    longint chain_q [2] = '{0, 0};
    int first_cycle = 4 * layer / lanes;
    for (int t = head_tile; t < TILES; t++) begin
      longint part_i [2] = '{0, 0};
      longint part_q [2] = '{0, 0};
      for (int a = 0; a < 4; a++) begin
        logic [63:0] beat = ant_beats[t][2 * subcarriers[t] + a / 2][63:0];
        int part = (4 * layer + a) / lanes - first_cycle;
        longint x_i = longint'($signed(beat[32 * (a % 2) +: 16]));
        longint x_q = longint'($signed(beat[32 * (a % 2) + 16 +: 16]));
        longint w_i = longint'(weight_i[layer][4 * t + a]);
        longint w_q = longint'(weight_q[layer][4 * t + a]);
        part_i[part] += w_i * x_i - w_q * x_q;
        part_q[part] += w_i * x_q + w_q * x_i;
      end
      for (int part = 0; part < 2; part++) begin
        part_i[part] = part_i[part] >>> 7;
        part_q[part] = part_q[part] >>> 7;
        chain_i[part] = t == head_tile ? part_i[part] : saturated(chain_i[part] + part_i[part], 24);
        chain_q[part] = t == head_tile ? part_q[part] : saturated(chain_q[part] + part_q[part], 24);
      end
    end
    chain_i[0] = saturated(chain_i[0] + chain_i[1], 24);
    chain_q[0] = saturated(chain_q[0] + chain_q[1], 24);
    return {16'(saturated((chain_q[0] + 128) >>> 8, 16)), 16'(saturated((chain_i[0] + 128) >>> 8, 16))};
  endfunction

  // Layer of subcarrier n of the loaded streams, tiles below head_tile off
  function automatic logic [31:0] combined_layer(int n, int layer, int head_tile);
    int subcarriers [TILES];
    foreach (subcarriers[t])
      subcarriers[t] = n;
    return chain_layer(subcarriers, layer, head_tile);
  endfunction

  task automatic check_reference(int head_tile);
    int mismatches = 0;
    for (int index = 0; index < lyr_count; index++)
      if (combined_layer(index / 8, index % 8, head_tile) !== lyr_file[index + 1][31:0])
        mismatches++;
    $display("reference on case %s with tile %0d as head: %0d of %0d layers differ from the model",
             case_name, head_tile, mismatches, lyr_count);
    if (mismatches > 0 || lyr_count == 0)
      fail($sformatf("reference differs from the model on case %s", case_name));
  endtask

  // mute16 in slot 0 with data_basic's weights on tiles 0 to 3, tiles joined, CTRL clear
  task automatic prepare_fault_case();
    int west_count = 0;
    int differ = 0;
    load_case("data_basic");
    for (int n = 1; n <= wpre_count; n++)
      take_row(wpre_file[n]);
    check_reference(0);
    for (int n = 1; n <= wpre_count; n++)
      if (wpre_file[n][392:384] < 16 && wpre_file[n][384] == 1'b0) begin
        west_rows[wpre_file[n][387:385]] = wpre_file[n];
        west_count++;
      end
    if (west_count != 8)
      fail($sformatf("data_basic holds %0d of the 8 even rows of slot 0 subband 0", west_count));

    start_case("mute16", 1'b0);
    for (int n = 1; n <= wpre_count; n++)
      take_row(wpre_file[n]);
    check_reference(0);
    check_reference(4);

    slow_clock(1'b1);
    foreach (west_rows[index]) begin
      for (int part = 0; part < 3; part++)
        window_write(4 + part, int'(west_rows[index][391:384]), west_rows[index][128 * part +: 128]);
      take_row(west_rows[index]);
    end
    slow_clock(1'b0);

    for (int index = 0; index < lyr_count; index++) begin
      model_layers[index] = lyr_file[index + 1];
      full_layers[index] = {lyr_file[index + 1][35:32], combined_layer(index / 8, index % 8, 0)};
      differ += full_layers[index] !== model_layers[index];
    end
    $display("%0d of %0d layers change when tiles 0 to 3 take part", differ, lyr_count);
    if (differ < lyr_count / 2)
      fail("tiles 0 to 3 change too few layers for the case to show their partial sum");
  endtask

  // Layer stream transfers, for tests that judge the order themselves
  bit recording = 1'b0;
  logic [36:0] recorded [$];
  realtime recorded_at [$];
  int first_restart = -1;

  always @(posedge clk) begin : layer_recorder
    if (recording && rst_n && lyr_tvalid === 1'b1 && lyr_tready) begin
      if (lyr_tuser[3] === 1'b1 && first_restart < 0)
        first_restart = recorded.size();
      recorded.push_back({lyr_tuser, lyr_tlast, lyr_tdata});
      recorded_at.push_back($realtime);
    end
  end

  // ant_tready of tiles 4 to 7 is closed from cycle 3 of FAULT to cycle 19, and cycle n
  // begins on edge n + 3 or n + 4 after the fall
  task automatic check_flush_ports();
    for (int edge_count = 1; edge_count <= 26; edge_count++) begin
      clk_cycles(1);
      if (edge_count >= 7 && edge_count <= 22 && ant_tready[7:4] !== 4'h0)
        fail($sformatf("ant_tready[7:4] %b on edge %0d after the fall, the tiles are flushed", ant_tready[7:4], edge_count));
      if (edge_count >= 24 && ant_tready[7:4] !== 4'hF)
        fail($sformatf("ant_tready[7:4] %b on edge %0d after the fall, the flush is over", ant_tready[7:4], edge_count));
    end
  endtask

  // DR-18: power-good lost in RUN at full rate in the middle of a symbol, with lyr_tready
  // high or, with stall, low since a few cycles before the fall. Each round takes the
  // fall one cycle later in the job spacing and ends on 32 antennas again.
  task automatic test_pgood_fault(bit stall);
    watchdog_ns = 1000000.0;
    prepare_fault_case();
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_PGOOD_LOST);
    apb_write(REG_CTRL, CTRL_ENABLE);
    ant_follow[3:0] = 4'hF;
    for (int round = 0; round < 8; round++)
      fault_round(round, stall);
  endtask

  task automatic fault_round(int round, bit stall);
    realtime fell_at;
    int symbol_layers = symbol_first_layer(1);
    int restart_layers = 2 * lyr_count - symbol_layers;
    int after_fall = 0;
    int last_edge = 0;
    $display("round %0d: fall %0d cycles after the 80th layer", round, round);

    // Symbol 0 on 32 antennas until ten subcarriers have left
    lyr_ignore = 1'b1;
    recording = 1'b1;
    recorded.delete();
    recorded_at.delete();
    first_restart = -1;
    restart_antennas(0, ant_count[0]);
    for (int waited = 0; recorded.size() < 80 && waited < 4000; waited++)
      clk_cycles(1);
    repeat (round)
      clk_cycles(1);
    if (stall) begin
      $display("lyr_tready low from four cycles before the fall");
      lyr_stall = 100;
      clk_cycles(4);
      if (lyr_tvalid !== 1'b1)
        fail("no layer held on the stream at the fall");
    end

    // The fall, half a cycle after an edge
    power_manager.drop_supply();
    fell_at = $realtime;
    expect_flush_restart(stall ? 1 : 12);
    check_flush_ports();
    if (stall) begin
      clk_cycles(200);
      lyr_stall = 0;
    end
    wait_irq(2000, "pgood lost");
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_PGOOD_LOST);
    expect_state(SEQ_FAULT, 1'b1, "after pgood was lost");
    if (pm_sw_off_req !== 1'b1)
      fail("pm_sw_off_req low in FAULT");
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_PGOOD_LOST);
    clk_cycles(10);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS.PGOOD_LOST was cleared");

    // Symbol 1 restarts on tiles 4 to 7, then symbols 0 and 1 follow on 16 antennas
    wait_streams(4, 20000, "symbol 1 after the fall");
    restart_antennas(0, ant_count[0]);
    for (int waited = 0; waited < 20000; waited++) begin
      if (first_restart >= 0 && recorded.size() >= first_restart + restart_layers)
        break;
      clk_cycles(1);
    end
    clk_cycles(200);
    recording = 1'b0;

    // The cut symbol: exact 32-antenna layers, no tlast, none later than the flush allows
    if (first_restart < 0) begin
      fail($sformatf("no layer with the restart bit among %0d after the fall", recorded.size()));
      first_restart = recorded.size();
    end
    for (int n = 0; n < first_restart; n++) begin
      if (recorded[n] !== {1'b0, full_layers[n]})
        fail($sformatf("cut symbol layer %0d: expected %h, seen %h", n, {1'b0, full_layers[n]}, recorded[n]));
      if (recorded_at[n] > fell_at) begin
        after_fall++;
        last_edge = int'((recorded_at[n] - fell_at) / clk_period + 0.5);
      end
    end
    $display("cut symbol: %0d layers sent, %0d of them after the fall, the last on edge %0d after it",
             first_restart, after_fall, last_edge);
    if (first_restart >= symbol_layers)
      fail("symbol 0 was sent whole, so the fall cut nothing");
    if (stall && after_fall != 1)
      fail($sformatf("%0d layers of the cut symbol after the fall with lyr_tready low, expected the held one", after_fall));
    if (!stall && last_edge > 8)
      fail($sformatf("a layer of the cut symbol on edge %0d after the fall, after the flush emptied the output FIFO", last_edge));

    // After the restart bit every layer is the model's 16-antenna layer, in order
    for (int n = 0; n < restart_layers && first_restart + n < recorded.size(); n++) begin
      int index = n < lyr_count - symbol_layers ? symbol_layers + n : n - (lyr_count - symbol_layers);
      logic [36:0] wanted = {n == 0, model_layers[index]};
      if (recorded[first_restart + n] !== wanted)
        fail($sformatf("layer %0d after the restart (case layer %0d): expected %h, seen %h",
                       n, index, wanted, recorded[first_restart + n]));
    end
    if (recorded.size() != first_restart + restart_layers)
      fail($sformatf("%0d layers after the restart, expected %0d", recorded.size() - first_restart, restart_layers));

    // Way back: CTRL.MUTE moves FAULT to MUTED, and clearing it powers tiles 0 to 3 up
    for (int t = 0; t < TILES; t++)
      ant_stop[t] = ant_sent[t];
    lyr_ignore = 1'b0;
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_MUTE);
    wait_state(SEQ_MUTED, 4000, "CTRL.MUTE set in FAULT");
    expect_state(SEQ_MUTED, 1'b1, "after CTRL.MUTE in FAULT");
    power_manager.restore_supply();
    apb_write(REG_CTRL, CTRL_ENABLE);
    wait_tiles_back(20000);
    expect_state(SEQ_JOIN_WAIT, 1'b1, "after the power-up");
    join_tiles();

    // Every tile loads its weights again, and both symbols run on 32 antennas
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_CTRL, CTRL_ENABLE);
    for (int index = 0; index < lyr_count; index++)
      lyr_file[index + 1] = full_layers[index];
    expect_layers(0, lyr_count);
    restart_antennas(0, ant_count[0]);
    wait_layers(20000);
    expect_state(SEQ_RUN, 1'b0, "after the 32-antenna symbols");
  endtask

  // DR-18: power-good lost while a formation's Gram columns are in flight. The formation
  // starts again with tile 4 as head, so it forms the 16-antenna weights of its estimates,
  // and it does so with CTRL.FORM_EN cleared after it started.
  task automatic test_pgood_gram();
    localparam int FALL_CYCLES = 150;
    longint cleared;
    watchdog_ns = 400000.0;
    start_case("formation_mask16", 1'b0);
    apb_write(REG_IRQ_ENABLE, (32'h1 << IRQ_PGOOD_LOST) | (32'h1 << IRQ_FORMED));

    // CTRL.MUTE clear, so the formation latches the 32-antenna mask first
    apb_write(REG_CTRL, CTRL_FORM_EN);
    stream_estimates(20000);
    apb_write(REG_CTRL, 32'h0);
    cleared = cycle - est_last_cycle;
    if (cleared > FALL_CYCLES)
      fail($sformatf("FORM_EN cleared %0d cycles after the last estimate beat, later than the fall", cleared));
    while (cycle < est_last_cycle + FALL_CYCLES)
      clk_cycles(1);
    power_manager.drop_supply();
    expect_flush_restart(0);
    wait_irq(2000, "pgood lost");
    $display("FORM_EN cleared %0d and pgood dropped %0d cycles after the last estimate beat", cleared, FALL_CYCLES);
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_PGOOD_LOST);
    apb_expect(REG_STATUS, (32'h1 << STATUS_FORMING) | (32'h1 << STATUS_ENGINES_IDLE), 32'h1 << STATUS_FORMING);
    expect_state(SEQ_FAULT, 1'b1, "after pgood was lost");
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_PGOOD_LOST);

    // The restarted formation completes with the 16-antenna mask
    wait_irq(200000, "formation after the restart");
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_FORMED);
    apb_expect(REG_STATUS, (32'h1 << STATUS_FORMING) | (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT),
               32'h1 << STATUS_FORMED);
    wait_status(STATUS_ENGINES_IDLE, 1'b1, 20000, "idle before readback");
    check_weight_rows(1);
  endtask

  // Slot 1 formed with the 16-antenna mask, then given the 16-antenna weights of mute16,
  // and symbol 0 marked last of the slot, so that its switch arms a mute
  task automatic prepare_mute_slot();
    start_case("mute16", 1'b0);
    load_estimates("formation_mask16");
    load_rows("formation_mask16");
    load_registers("formation_mask16");
    apply_registers(1'b0);
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FORMED);
    apb_write(REG_CTRL, case_ctrl());
    stream_estimates(20000);
    wait_irq(100000, "16-antenna formation");
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_CTRL, CTRL_MUTE);
    wait_status(STATUS_ENGINES_IDLE, 1'b1, 10000, "idle after the formation");
    load_case("mute16");
    write_weight_rows(1);
    apply_registers(1'b0);
    mark_slot_end(0);
  endtask

  // CTRL.MUTE cleared after the switch has armed the mute, in RUN before the end of the
  // marked symbol or in DRAIN. The mute completes and the power-up follows at once.
  task automatic test_mute_clear(bit in_drain);
    logic [31:0] status;
    int first_symbol_layers;
    watchdog_ns = 400000.0;
    prepare_mute_slot();
    power_manager.fall_delay_ns = 600.0;
    power_manager.rise_delay_ns = 200.0;
    ant_follow[3:0] = 4'hF;
    first_symbol_layers = symbol_first_layer(1);

    // Symbol 0 is marked last of the slot, so its switch arms the mute
    expect_layers(0, lyr_count);
    if (in_drain) begin
      apb_write(REG_CTRL, CTRL_MUTE | CTRL_ENABLE);
      restart_antennas(0, ant_count[0]);
      while (lyr_index < first_symbol_layers - 40)
        clk_cycles(1);
      lyr_stall = 100;
      wait_state(SEQ_DRAIN, 20000, "drain with lyr_tready low");
    end else begin
      restart_antennas(0, symbol_first_beat(4, 1) - 4);
      apb_write(REG_CTRL, CTRL_MUTE | CTRL_ENABLE);
      wait_status(STATUS_ACTIVE_MASK16, 1'b1, 20000, "mute armed by the switch");
    end
    read_status(status);
    $display("CTRL.MUTE cleared in sequencer state %0d, STATUS %h", status[7:4], status);
    apb_write(REG_CTRL, CTRL_ENABLE);
    lyr_stall = 0;
    for (int t = 0; t < TILES; t++)
      ant_stop[t] = ant_count[t];

    // Every layer arrives, and tiles 0 to 3 end up powered
    wait_layers(40000);
    wait_tiles_back(40000);
    $display("pm_sw_off_req rose %0d times", off_requests);
    if (off_requests != 1)
      fail($sformatf("pm_sw_off_req rose %0d times, the armed mute must complete", off_requests));
    read_status(status);
    if (status[7:4] !== SEQ_JOIN_WAIT && status[7:4] !== SEQ_RUN)
      fail($sformatf("sequencer state %0d after the unmute", status[7:4]));
  endtask

  // DR-16: rst_n 10 cycles after the off request, with pm_sw_pgood still high for 2 us
  task automatic test_reset_off_request();
    realtime fell_at = -1.0;
    realtime rose_at = -1.0;
    realtime released_at = -1.0;
    realtime requested_at;
    logic [31:0] status;
    watchdog_ns = 400000.0;
    prepare_mute_slot();
    power_manager.ignore_requests = 1'b1;
    ant_follow[3:0] = 4'hF;
    lyr_ignore = 1'b1;
    apb_write(REG_CTRL, CTRL_MUTE | CTRL_ENABLE);
    restart_antennas(0, ant_count[0]);
    wait_port(1'b1, 1'b1, 40000, "pm_sw_off_req after the armed mute");
    requested_at = $realtime;

    // The power manager goes on with the request that the reset withdrew
    fork
      begin
        clk_cycles(10);
        assert_resets(1'b1, 1'b0);
        release_resets(1'b1, 1'b0);
      end
      begin
        #(2000.0);
        power_manager.drop_supply();
        fell_at = $realtime;
        #(400.0);
        power_manager.restore_supply();
        wait (pm_sw_pgood === 1'b1);
        rose_at = $realtime;
      end
    join_none

    // Tiles 0 to 3 leave isolation in JOIN_WAIT, and their clock runs from CLOCK_START
    clk_cycles(40);
    wait (rst_n === 1'b1);
    while (released_at < 0.0 && $realtime < requested_at + 40000.0) begin
      logic error;
      logic [31:0] data;
      apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, data, error);
      if (ant_tready[3:0] !== 4'h0 || (!error && data[7:4] >= 4'd2 && data[7:4] <= 4'd4))
        released_at = $realtime;
    end
    $display("pgood fell at %0.1f ns and rose at %0.1f ns, tiles 0 to 3 released at %0.1f ns", fell_at, rose_at, released_at);
    if (released_at >= 0.0 && (rose_at < 0.0 || released_at < rose_at))
      fail("tiles 0 to 3 released before pgood had fallen and risen again");
    else if (rose_at < 0.0)
      fail("pgood did not fall and rise");
    else if (released_at < 0.0)
      fail("tiles 0 to 3 not released after pgood rose");
    read_status(status);
    if (status[7:4] !== SEQ_JOIN_WAIT && status[7:4] !== SEQ_RUN)
      fail($sformatf("sequencer state %0d after the power-up", status[7:4]));
  endtask

  // CTRL.ENABLE cleared and set again in the last subband of the marked symbol, after the
  // switch to the formed slot 1. The rest of the marked symbol still belongs to slot 0.
  task automatic test_pause_after_switch();
    localparam int PAUSE_SUBCARRIER = 224;
    logic [31:0] ctrl;
    logic [31:0] status;
    watchdog_ns = 200000.0;
    start_case("formation_flat", 1'b0);
    ctrl = case_ctrl();
    apb_write(REG_IRQ_ENABLE, (32'h1 << IRQ_FORMED) | (32'h1 << IRQ_SWITCHED));

    // Slot 1 formed while slot 0 is active
    apb_write(REG_CTRL, ctrl);
    stream_estimates(40000);
    wait_irq(200000, "formation");
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_FORMED);
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED);

    // Tile 7 stops eight subcarriers into the last subband of the marked symbol
    expect_layers(0, lyr_count);
    restart_antennas(0, ant_count[0]);
    ant_stop[7] = 2 * PAUSE_SUBCARRIER;
    for (int waited = 0; lyr_index < 8 * PAUSE_SUBCARRIER && waited < 8000; waited++)
      clk_cycles(1);
    clk_cycles(40);
    if (lyr_index != 8 * PAUSE_SUBCARRIER)
      fail($sformatf("%0d layers before the pause, expected %0d", lyr_index, 8 * PAUSE_SUBCARRIER));

    // The switch has been decided, and the loader has had time to fetch subband 0
    wait_status(STATUS_ACTIVE_SLOT, 1'b1, 4000, "switch before the pause");
    clk_cycles(400);
    apb_expect(REG_STATUS, (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT), 32'h1 << STATUS_ACTIVE_SLOT);
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_SWITCHED);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS.SWITCHED pending");
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_SWITCHED);

    // The pause clears both set tags, so the loader must load subband 1 of slot 0 again
    apb_write(REG_CTRL, ctrl & ~CTRL_ENABLE);
    apb_write(REG_CTRL, ctrl);
    clk_cycles(400);
    apb_expect(REG_STATUS, (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT), 32'h1 << STATUS_ACTIVE_SLOT);
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h0);
    if (irq !== 1'b0)
      fail("irq high after the pause, the switch must not be decided again");

    // Zero layers to the end of the marked symbol, then the next symbol on slot 1
    ant_stop[7] = ant_count[7];
    wait_layers(40000);
    apb_expect(REG_STATUS, (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT), 32'h1 << STATUS_ACTIVE_SLOT);
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h0);
  endtask

  // DR-20: CTRL.ENABLE cleared and set again after the switch, while the estimates of the next
  // formation wait for it. That formation writes slot 0, which the rest of the marked symbol
  // still reads, so it must not start before the symbol has been combined.
  task automatic test_pause_pending();
    localparam int PAUSE_SUBCARRIER = 224;
    logic [31:0] ctrl;
    logic [31:0] status;
    watchdog_ns = 400000.0;
    start_case("formation_flat", 1'b0);
    ctrl = case_ctrl();
    apb_write(REG_IRQ_ENABLE, (32'h1 << IRQ_FORMED) | (32'h1 << IRQ_SWITCHED));

    // Formation A into slot 1, then estimate set B complete and held
    apb_write(REG_CTRL, ctrl);
    stream_estimates(40000);
    wait_irq(200000, "formation A");
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_FORMED);
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED);
    load_estimates("formation_2sb");
    stream_estimates(40000);
    clk_cycles(4000);
    apb_expect(REG_STATUS, (32'h1 << STATUS_FORMING) | (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT),
               32'h1 << STATUS_FORMED);

    // Tile 7 stops eight subcarriers into the last subband of the marked symbol
    expect_layers(0, lyr_count);
    restart_antennas(0, ant_count[0]);
    ant_stop[7] = 2 * PAUSE_SUBCARRIER;
    for (int waited = 0; lyr_index < 8 * PAUSE_SUBCARRIER && waited < 8000; waited++)
      clk_cycles(1);
    clk_cycles(40);
    if (lyr_index != 8 * PAUSE_SUBCARRIER)
      fail($sformatf("%0d layers before the pause, expected %0d", lyr_index, 8 * PAUSE_SUBCARRIER));

    // After the switch B stays held for longer than the Gram jobs of both its subbands take
    wait_status(STATUS_ACTIVE_SLOT, 1'b1, 4000, "switch before the pause");
    clk_cycles(2000);
    read_status(status);
    if (status[STATUS_FORMING] || status[STATUS_FORMED] || !status[STATUS_ACTIVE_SLOT])
      fail($sformatf("STATUS %h after the switch: expected slot 1 active and formation B held", status));
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_SWITCHED);
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_SWITCHED);

    // The pause makes the loader read subband 1 of slot 0 again
    apb_write(REG_CTRL, ctrl & ~CTRL_ENABLE);
    apb_write(REG_CTRL, ctrl);
    clk_cycles(400);
    apb_expect(REG_STATUS, (32'h1 << STATUS_FORMING) | (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT),
               32'h1 << STATUS_ACTIVE_SLOT);
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h0);

    // Zero layers to the end of the marked symbol, then the next symbol on A's weights
    ant_stop[7] = ant_count[7];
    wait_layers(40000);

    // B forms into slot 0 once the marked symbol is done, and A stays in slot 1
    wait_irq(300000, "formation B after the marked symbol");
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_FORMED);
    apb_write(REG_CTRL, 32'h0);
    wait_status(STATUS_ENGINES_IDLE, 1'b1, 20000, "idle before readback");
    check_weight_rows(1);
    load_rows("formation_2sb");
    check_weight_rows(0);
  endtask

  // Flushes and tile resets seen at the antenna ports
  // Tiles 4 to 6 drop beats or sit empty in these tests, so their ant_tready is low only
  // while they are flushed, and tiles 0 to 3 hold fewer than eight subcarriers, so theirs
  // is low only while they are isolated. Runs shorter than 8 cycles are a reset release.
  bit port_watch = 1'b0;
  longint low_start [2] = '{-1, -1};
  longint run_start [2][$];
  int run_length [2][$];
  longint start_taken [TILES];

  always @(posedge clk) begin : port_runs
    bit low [2];
    low[0] = ant_tready[6:4] === 3'b000;
    low[1] = ant_tready[3:0] === 4'b0000;
    for (int group = 0; group < 2; group++) begin
      if (port_watch && rst_n && low[group] && low_start[group] < 0)
        low_start[group] = cycle;
      if (low_start[group] >= 0 && (!low[group] || !port_watch)) begin
        if (cycle - low_start[group] >= 8) begin
          run_start[group].push_back(low_start[group]);
          run_length[group].push_back(int'(cycle - low_start[group]));
        end
        low_start[group] = -1;
      end
    end
    for (int t = 0; t < TILES; t++)
      if (rst_n && ant_tvalid[t] && ant_tready[t] === 1'b1 && ant_tuser[t][0])
        start_taken[t] = cycle;
  end

  task automatic watch_ports();
    for (int group = 0; group < 2; group++) begin
      run_start[group].delete();
      run_length[group].delete();
      low_start[group] = -1;
    end
    for (int t = 0; t < TILES; t++)
      start_taken[t] = -1;
    port_watch = 1'b1;
  endtask

  task automatic wait_sources(string what);
    int waited = 0;
    bit done;
    do begin
      clk_cycles(1);
      waited++;
      done = 1'b1;
      for (int t = 0; t < TILES; t++)
        done &= ant_sent[t] >= ant_stop[t];
    end while (!done && waited < 4000);
    for (int t = 0; t < TILES; t++)
      if (ant_sent[t] < ant_stop[t])
        fail($sformatf("%s: stream %0d held at beat %0d of %0d", what, t, ant_sent[t], ant_stop[t]));
  endtask

  // The realignment flush: one closing of ant_tready[7:4] from cycle 3 to cycle 19 of the
  // flush, after tile 7 took the start of symbol that split the tiles
  task automatic check_realignment(string what, longint split_cycle);
    $display("%s: tile 7 took the start of symbol on cycle %0d, %0d closings of ant_tready[6:4]",
             what, split_cycle, run_start[0].size());
    foreach (run_start[0][index])
      $display("%s: ant_tready[6:4] low from cycle %0d for %0d cycles, %0d cycles after the split",
               what, run_start[0][index], run_length[0][index], run_start[0][index] - split_cycle);
    if (split_cycle < 0)
      fail($sformatf("%s: tile 7 took no start of symbol after rst_n", what));
    else if (run_start[0].size() != 1)
      fail($sformatf("%s: %0d flushes of tiles 4 to 7 after rst_n, expected one realignment", what, run_start[0].size()));
    else if (run_start[0][0] <= split_cycle)
      fail($sformatf("%s: realignment %0d cycles after the split start of symbol, expected after it",
                     what, run_start[0][0] - split_cycle));
    else if (run_length[0][0] != 17)
      fail($sformatf("%s: ant_tready[6:4] low for %0d cycles in the realignment, expected 17", what, run_length[0][0]));
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h0);
  endtask

  // DR-23: rst_n in mid-traffic after the start of symbol 1 has reached tiles 4 to 6 but not
  // tile 7, so that after the reset tile 7 takes that start and the others drop to the next.
  // The first round realigns in OFF_WAIT. In the second tiles 0 to 3 also
  // take the split start in JOIN_WAIT, where the realignment must send them back through
  // CLOCK_START. Each round then restarts the streams, joins tiles 0 to 3 on symbol 0 and
  // must give every layer of data_basic, the first with the restart bit.
  task automatic test_realign_reset();
    watchdog_ns = 400000.0;
    start_case("data_basic", 1'b1);
    apb_write(REG_IRQ_ENABLE, 32'h1F);
    split_reset(1'b0);
    split_reset(1'b1);
  endtask

  task automatic split_reset(bit in_join_wait);
    int split_beat = symbol_first_beat(4, 1);
    int requests = off_requests;
    string what = in_join_wait ? "split in JOIN_WAIT" : "split in OFF_WAIT";

    // Symbol 0 on all tiles, and the first subcarrier of symbol 1 in tiles 4 to 6
    expect_layers(0, symbol_first_layer(1));
    restart_antennas(0, split_beat + 2);
    ant_stop[7] = split_beat;
    if (in_join_wait)
      for (int t = 0; t < 4; t++)
        ant_stop[t] = split_beat;
    wait_layers(20000);
    wait_sources({what, ", before rst_n"});
    clk_cycles(20);

    // rst_n, then every register written again
    assert_resets(1'b1, 1'b0);
    release_resets(1'b1, 1'b0);
    watch_ports();
    if (in_join_wait) begin
      apb_write_after_reset(REG_PM_OFF_WAIT, off_wait_cycles);
      program_power_counts(pgood_cycles, timeout_cycles, off_wait_cycles);
      apply_registers(1'b1);
      apb_write(REG_IRQ_ENABLE, 32'h1F);
      wait_tiles_back(20000);
      expect_state(SEQ_JOIN_WAIT, 1'b1, {what, ", tiles 0 to 3 back"});
      run_start[1].delete();
      run_length[1].delete();
      for (int t = 0; t < 4; t++)
        ant_stop[t] = split_beat + 8;
    end else begin
      apb_write_after_reset(REG_IRQ_ENABLE, 32'h1F);
      apply_registers(1'b1);
    end
    for (int t = 4; t < TILES; t++)
      ant_stop[t] = ant_count[t];

    // One realignment, without an interrupt, and in JOIN_WAIT a new reset of tiles 0 to 3
    clk_cycles(1500);
    check_realignment(what, start_taken[7]);
    if (in_join_wait) begin
      foreach (run_start[1][index])
        $display("%s: ant_tready[3:0] low from cycle %0d for %0d cycles", what, run_start[1][index], run_length[1][index]);
      if (run_start[1].size() != 1 || run_start[0].size() != 1)
        fail($sformatf("%s: %0d closings of ant_tready[3:0] after the join wait began, expected one with the realignment",
                       what, run_start[1].size()));
      else if (run_length[1][0] < 16 || run_start[1][0] < run_start[0][0] - 2 || run_start[1][0] > run_start[0][0] + 2)
        fail($sformatf("%s: tiles 0 to 3 isolated from cycle %0d for %0d cycles, the realignment closed tiles 4 to 7 on cycle %0d",
                       what, run_start[1][0], run_length[1][0], run_start[0][0]));
      if (start_taken[0] < 0)
        fail($sformatf("%s: tile 0 took no start of symbol in JOIN_WAIT", what));
      expect_state(SEQ_JOIN_WAIT, 1'b1, {what, ", after the realignment"});
    end else begin
      expect_state(SEQ_OFF_WAIT, 1'b1, {what, ", after the realignment"});
      program_power_counts(pgood_cycles, timeout_cycles, off_wait_cycles);
      wait_tiles_back(20000);
      expect_state(SEQ_JOIN_WAIT, 1'b1, {what, ", tiles 0 to 3 back"});
    end
    port_watch = 1'b0;
    if (off_requests != requests)
      fail($sformatf("%s: pm_sw_off_req rose", what));

    // Every tile on symbol 0, joined, and all 32 antennas bit-exact
    wait_sources({what, ", after the realignment"});
    expect_layers(0, lyr_count);
    restart_antennas(0, ant_count[0]);
    wait_layers(20000);
    expect_state(SEQ_RUN, 1'b0, {what, ", after the restarted symbols"});
  endtask

  // A formation while tiles 0 to 3 wait to join with CTRL.ENABLE clear. Gram jobs need no
  // CTRL.ENABLE and, with tile 4 the head, go to tiles 4 to 7 only, so the formation must
  // complete with the 16-antenna mask that head mode latches.
  task automatic test_join_wait_formation();
    watchdog_ns = 400000.0;
    load_case("formation_mask16");
    reset_all();
    program_power_counts(pgood_cycles, timeout_cycles, off_wait_cycles);
    wait_tiles_back(20000);
    expect_state(SEQ_JOIN_WAIT, 1'b1, "before the formation");
    apply_registers(1'b0);
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FORMED);

    // CTRL.MUTE clear, so only head mode can give the mask
    apb_write(REG_CTRL, CTRL_FORM_EN);
    stream_estimates(20000);
    wait_status(STATUS_FORMING, 1'b1, 2000, "formation start in JOIN_WAIT");
    wait_irq(200000, "formation in JOIN_WAIT");
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_FORMED);
    apb_expect(REG_STATUS, 32'h0000_0FF1, (32'h1 << STATUS_FORMED) | (32'(SEQ_JOIN_WAIT) << 4) | (32'h1 << STATUS_MUTED));
    apb_write(REG_CTRL, 32'h0);
    wait_status(STATUS_ENGINES_IDLE, 1'b1, 20000, "idle before readback");
    check_weight_rows(1);
  endtask

  // DR-26: a formation B that completes in the symbol after a marked one, before that
  // symbol's last subband. The switch is decided once, in the marked symbol, so A stays in
  // use until the next marked symbol has been combined, and B only comes in after it.
  logic [35:0] formed_layers [2][0:LYR_DEPTH-1];

  // Layers of symbol 1 on the rows of wexp_file, one subband at a time
  task automatic compute_formed_layers(int which);
    int first = symbol_first_layer(1);
    int subbands = int'(case_carrier() & 32'hF) + 1;
    for (int subband = 0; subband < subbands; subband++) begin
      int stop = first + 8 * 216 * (subband + 1);
      for (int n = 1; n <= wexp_count; n++)
        if (int'(wexp_file[n][391:388]) == subband)
          load_row(wexp_file[n]);
      for (int index = first + 8 * 216 * subband; index < lyr_count && index < stop; index++)
        formed_layers[which][index] = {lyr_file[index + 1][35:32], combined_layer(index / 8, index % 8, 0)};
    end
  endtask

  // Last-of-slot mark on every subcarrier of one symbol, set or cleared
  task automatic set_slot_end(int symbol, bit value);
    for (int t = 0; t < TILES; t++) begin
      int index = -1;
      for (int n = 0; n < ant_count[t]; n += 2) begin
        if (ant_beats[t][n][65])
          index++;
        if (index == symbol)
          ant_beats[t][n][66] = value;
      end
    end
  endtask

  task automatic run_second_symbol(string what);
    int first_layer = symbol_first_layer(1);
    $display("%s: symbol 1 with the last-of-slot mark %b", what, ant_beats[4][symbol_first_beat(4, 1)][66]);
    expect_layers(first_layer, lyr_count);
    restart_antennas(symbol_first_beat(4, 1), ant_count[0]);
    wait_layers(20000);
    clk_cycles(100);
  endtask

  task automatic test_slot_switch_once();
    localparam logic [31:0] SLOT_BITS = (32'h1 << STATUS_FORMING) | (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT);
    int second_symbol;
    int last_subband_beat;
    int differ = 0;
    logic [31:0] ctrl;
    watchdog_ns = 600000.0;
    start_case("formation_flat", 1'b0);
    ctrl = case_ctrl();
    second_symbol = symbol_first_layer(1);

    // Layers of symbol 1 on A's rows, which must be the model's, and on B's rows
    compute_formed_layers(0);
    for (int index = second_symbol; index < lyr_count; index++)
      differ += formed_layers[0][index] !== lyr_file[index + 1];
    $display("reference on A's rows: %0d of %0d layers of symbol 1 differ from the model", differ, lyr_count - second_symbol);
    if (differ > 0 || second_symbol >= lyr_count)
      fail("reference differs from the model on A's rows");
    load_rows("formation_2sb");
    compute_formed_layers(1);
    differ = 0;
    for (int index = second_symbol; index < lyr_count; index++)
      differ += formed_layers[1][index] !== formed_layers[0][index];
    $display("%0d of %0d layers of symbol 1 change from A's rows to B's", differ, lyr_count - second_symbol);
    if (differ < (lyr_count - second_symbol) / 2)
      fail("A's and B's rows give too few different layers for the case to tell them apart");
    apb_write(REG_IRQ_ENABLE, (32'h1 << IRQ_FORMED) | (32'h1 << IRQ_SWITCHED));

    // Formation A into slot 1, then estimate set B complete and held
    apb_write(REG_CTRL, ctrl);
    stream_estimates(40000);
    wait_irq(200000, "formation A");
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_FORMED);
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED);
    load_estimates("formation_2sb");
    stream_estimates(40000);
    clk_cycles(4000);
    apb_expect(REG_STATUS, SLOT_BITS, 32'h1 << STATUS_FORMED);

    // The marked symbol on slot 0, then symbol 1 on A up to its last subband
    last_subband_beat = symbol_first_beat(4, 1) + 2 * 216;
    expect_layers(0, lyr_count);
    restart_antennas(0, last_subband_beat);
    for (int waited = 0; lyr_index < second_symbol + 8 * 216 && waited < 20000; waited++)
      clk_cycles(1);
    clk_cycles(40);
    if (lyr_index != second_symbol + 8 * 216)
      fail($sformatf("%0d layers before the last subband of symbol 1, expected %0d", lyr_index, second_symbol + 8 * 216));
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_SWITCHED);
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_SWITCHED);

    // B forms into slot 0 while the streams wait before the last subband
    wait_irq(300000, "formation B before the last subband of symbol 1");
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_FORMED);
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED);
    apb_expect(REG_STATUS, SLOT_BITS, (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT));

    // The last subband of the unmarked symbol decides no switch
    for (int t = 0; t < TILES; t++)
      ant_stop[t] = ant_count[t];
    wait_layers(20000);
    clk_cycles(100);
    apb_expect(REG_STATUS, SLOT_BITS, (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT));
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h0);

    // Unmarked symbols stay on A
    for (int round = 0; round < 2; round++) begin
      run_second_symbol("unmarked after the formation");
      apb_expect(REG_STATUS, SLOT_BITS, (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT));
      apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h0);
    end

    // The next marked symbol still runs on A and switches B in
    set_slot_end(1, 1'b1);
    run_second_symbol("next marked");
    apb_expect(REG_STATUS, SLOT_BITS, 32'h0);
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_SWITCHED);
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_SWITCHED);

    // From there on B
    set_slot_end(1, 1'b0);
    for (int index = second_symbol; index < lyr_count; index++)
      lyr_file[index + 1] = formed_layers[1][index];
    run_second_symbol("unmarked after the switch to B");
    apb_expect(REG_STATUS, SLOT_BITS, 32'h0);

    // A's rows in slot 1 and B's in slot 0
    apb_write(REG_CTRL, 32'h0);
    wait_status(STATUS_ENGINES_IDLE, 1'b1, 20000, "idle before readback");
    check_weight_rows(0);
    load_rows("formation_flat");
    check_weight_rows(1);
  endtask

  // Streams on one symbol timeline
  // Subcarrier n sits at beats 2n and 2n + 1 of every stream, so a layer shows which
  // subcarrier each tile combined. Beat k of stream t may be sent from cycle
  // timeline_start + stream_lag[t] + k * beat_half_cycles / 2, or with burst_cycles set,
  // every beat of symbol s from timeline_start + stream_lag[t] + s * burst_cycles. A held
  // source keeps its beats and sends them at one a cycle once its port is ready.
  int symbol_subcarriers = 36;
  bit timeline_on = 1'b0;
  longint timeline_start = 0;
  int stream_lag [TILES];
  int beat_half_cycles = 8;
  int burst_cycles = 0;

  // Streams 0 to 3 start when their tiles leave isolation, at the position of stream 4 or
  // at their own live one if that is earlier, since the front end discards their beats
  // while the clamps are on.
  bit [TILES-1:0] stream_waits = '0;
  int release_beat [TILES];
  longint release_cycle [TILES];

  // Beats that each of streams 0 to 3 starts past stream 4 at the release
  int release_shift [4] = '{0, 0, 0, 0};

  // With release_by_seven set, each of streams 0 to 3 starts release_offset beats past
  // stream 7's next beat instead, and a stream placed ahead of its own timeline waits for it
  bit release_by_seven = 1'b0;
  int release_offset [4] = '{0, 0, 0, 0};
  int release_seven [TILES];

  // Clk edge on which each tile took the watched beats
  int watched_beat [2] = '{-1, -1};
  longint watched_at [2][TILES];

  function automatic int beats_available(int t);
    longint elapsed = cycle - timeline_start - longint'(stream_lag[t]);
    longint count;
    if (elapsed < 0)
      return 0;
    if (burst_cycles > 0)
      count = (elapsed / burst_cycles + 1) * 2 * symbol_subcarriers;
    else
      count = 2 * elapsed / beat_half_cycles + 1;
    return count > ant_count[t] ? ant_count[t] : int'(count);
  endfunction

  function automatic int symbol_cycles();
    return burst_cycles > 0 ? burst_cycles : symbol_subcarriers * beat_half_cycles;
  endfunction

  // The harness counts the transfer at the edge, and offers the next beat 0.2 of a cycle
  // later, so this block runs in between.
  always @(posedge clk) begin : stream_timeline
    bit [TILES-1:0] moved;
    int live;
    for (int t = 0; t < TILES; t++)
      moved[t] = rst_n === 1'b1 && ant_tvalid[t] === 1'b1 && ant_tready[t] === 1'b1;
    #(clk_period * 0.1);
    for (int t = 0; t < TILES; t++) begin
      for (int w = 0; w < 2; w++)
        if (moved[t] && ant_sent[t] - 1 == watched_beat[w] && watched_at[w][t] < 0)
          watched_at[w][t] = cycle;
      if (timeline_on && stream_waits[t] && ant_tready[t] === 1'b1 && !ant_tvalid[t]) begin
        live = beats_available(t);
        if (release_by_seven && t < 4)
          ant_sent[t] = ant_sent[7] + release_offset[t];
        else
          ant_sent[t] = ant_sent[4] + release_shift[t] < live ? ant_sent[4] + release_shift[t] : live;
        stream_waits[t] = 1'b0;
        release_seven[t] = ant_sent[7];
        release_beat[t] = ant_sent[t];
        release_cycle[t] = cycle;
      end
      if (timeline_on)
        ant_stop[t] = stream_waits[t] ? ant_sent[t] : beats_available(t);
    end
  end

  task automatic watch_beats(int first, int second);
    watched_beat[0] = first;
    watched_beat[1] = second;
    for (int t = 0; t < TILES; t++) begin
      watched_at[0][t] = -1;
      watched_at[1][t] = -1;
    end
  endtask

  // Samples of up to 2^13 keep every layer far from saturation, so that each subcarrier
  // gives layers of its own
  task automatic build_streams(int subcarriers);
    int symbols = ANT_DEPTH / (2 * subcarriers);
    symbol_subcarriers = subcarriers;
    for (int t = 0; t < TILES; t++) begin
      ant_count[t] = 2 * subcarriers * symbols;
      for (int n = 0; n < subcarriers * symbols; n++)
        for (int half = 0; half < 2; half++) begin
          logic [63:0] data;
          bit first = half == 0 && n % subcarriers == 0;
          bit last = half == 1 && n % subcarriers == subcarriers - 1;
          for (int part = 0; part < 4; part++)
            data[16 * part +: 16] = 16'(random_below(16384) - 8192);
          ant_beats[t][2 * n + half] = {1'b0, first, last, data};
        end
    end
    build_subcarrier_table();
    $display("streams: %0d symbols of %0d subcarriers", symbols, subcarriers);
  endtask

  // Layers of subcarrier n on 16 and on 32 antennas, found by their first two layers
  int subcarrier_table [longint];

  task automatic build_subcarrier_table();
    int collisions = 0;
    subcarrier_table.delete();
    for (int n = 0; n < ant_count[4] / 2; n++)
      for (int joined = 0; joined < 2; joined++) begin
        int head_tile = joined ? 0 : 4;
        longint key = {combined_layer(n, 0, head_tile), combined_layer(n, 1, head_tile)};
        if (subcarrier_table.exists(key))
          collisions++;
        else
          subcarrier_table[key] = 2 * n + joined;
      end
    if (collisions > 0)
      fail($sformatf("%0d subcarriers of the streams share their first two layers", collisions));
  endtask

  function automatic logic [35:0] expected_word(int n, int layer, int head_tile);
    bit last = layer == 7 && n % symbol_subcarriers == symbol_subcarriers - 1;
    return {3'(layer), last, combined_layer(n, layer, head_tile)};
  endfunction

  // Layer with tile t on subcarrier tile_subcarrier[t], tiles below head_tile off
  int tile_subcarrier [TILES];

  function automatic logic [31:0] mixed_layer(int layer, int head_tile);
    return chain_layer(tile_subcarrier, layer, head_tile);
  endfunction

  function automatic string describe_tiles(int head_tile);
    string text = "";
    int t = head_tile;
    while (t < TILES) begin
      int last = t;
      string tiles;
      while (last + 1 < TILES && tile_subcarrier[last + 1] == tile_subcarrier[t])
        last++;
      tiles = last == t ? $sformatf("tile %0d", t) : $sformatf("tiles %0d to %0d", t, last);
      if (text != "")
        text = {text, ", "};
      text = {text, tiles, $sformatf(" on symbol %0d subcarrier %0d", tile_subcarrier[t] / symbol_subcarriers,
                                     tile_subcarrier[t] % symbol_subcarriers)};
      t = last + 1;
    end
    return text;
  endfunction

  // Looks for the subcarrier among mixes in which tiles 0 to 3, 4, 5 and 6 each sit up to
  // one symbol away from tile 7, around tile 7's expected subcarrier or, if unknown,
  // anywhere in the streams. With split_lower_tiles each of tiles 0 to 3 moves on its own.
  // The reference is tile 7's subcarrier, else -1.
  bit split_lower_tiles = 1'b0;

  task automatic explain_subcarrier(input int position, input int around, output string text, output int reference);
    int first = around >= 0 ? around : 0;
    int last = around >= 0 ? around : ant_count[7] / 2 - 1;
    int groups = split_lower_tiles ? 7 : 4;
    int codes = split_lower_tiles ? 2187 : 81;
    text = "matches no subcarrier of the streams, on one symbol or with tiles up to a symbol apart";
    reference = -1;
    for (int n = first; n <= last; n++)
      for (int head_tile = 0; head_tile <= 4; head_tile += 4)
        for (int code = 0; code < codes; code++) begin
          int offset [7];
          int value = code;
          bit usable = 1'b1;
          bit same = 1'b1;
          bit lower_moved = 1'b0;
          for (int g = 0; g < groups; g++) begin
            offset[g] = value % 3 - 1;
            value /= 3;
            lower_moved |= offset[g] != 0 && (split_lower_tiles ? g < 4 : g == 0);
          end
          if (head_tile == 4 && lower_moved)
            continue;
          for (int t = 0; t < TILES; t++) begin
            int g = split_lower_tiles ? t : (t < 4 ? 0 : t - 3);
            tile_subcarrier[t] = n + (t < 7 ? offset[g] * symbol_subcarriers : 0);
            if (t >= head_tile && (tile_subcarrier[t] < 0 || tile_subcarrier[t] >= ant_count[t] / 2))
              usable = 1'b0;
            if (t >= head_tile && tile_subcarrier[t] != n)
              same = 1'b0;
          end
          if (!usable || same || mixed_layer(0, head_tile) !== recorded[position][31:0])
            continue;
          for (int layer = 1; layer < 8; layer++)
            if (mixed_layer(layer, head_tile) !== recorded[position + layer][31:0])
              usable = 1'b0;
          if (usable) begin
            text = {"combines ", describe_tiles(head_tile)};
            reference = n;
            return;
          end
        end
  endtask

  // Every subcarrier on the layer stream must be one subcarrier of the streams on every
  // active tile, in order. After a restart bit it starts a symbol, and 32 antennas may
  // follow only at a start of symbol. Only the first restart, that of the round's rst_n,
  // may find tiles 0 to 3 joined at once.
  int joins_seen;
  int joined_subcarriers;
  int restart_subcarriers;
  int restart_joined;
  int restart_join;
  int wrong_subcarriers;

  task automatic check_symbols(string what);
    int position = 0;
    bit known = 1'b0;
    int previous = 0;
    int head_tile = 4;
    int wrong = 0;
    int searches = 0;
    int checked = 0;
    int restarts = 0;
    joins_seen = 0;
    joined_subcarriers = 0;
    restart_subcarriers = 0;
    restart_joined = 0;
    restart_join = -1;
    while (position < recorded.size()) begin
      int length = 8;
      int found = -1;
      int n;
      int group_head;
      longint key;
      if (recorded[position][36]) begin
        known = 1'b0;
        restarts++;
        restart_subcarriers = 0;
        restart_joined = 0;
        restart_join = -1;
      end
      for (int layer = 1; layer < 8 && position + layer < recorded.size(); layer++)
        if (recorded[position + layer][36]) begin
          length = layer;
          break;
        end
      if (position + length > recorded.size())
        length = recorded.size() - position;

      // The subcarrier that a flush cut
      if (length < 8) begin
        if (position + length == recorded.size())
          fail($sformatf("%s: the layer stream ends inside a subcarrier", what));
        for (int layer = 0; layer < length && known; layer++)
          if (recorded[position + layer][35:0] !== expected_word(previous + 1, layer, head_tile))
            fail($sformatf("%s: cut subcarrier %0d layer %0d: expected %h, seen %h", what, previous + 1, layer,
                           expected_word(previous + 1, layer, head_tile), recorded[position + layer][35:0]));
        position += length;
        continue;
      end

      key = {recorded[position][31:0], recorded[position + 1][31:0]};
      if (subcarrier_table.exists(key))
        found = subcarrier_table[key];
      n = found / 2;
      group_head = found % 2 ? 0 : 4;
      for (int layer = 0; layer < 8 && found >= 0; layer++)
        if (recorded[position + layer][31:0] !== combined_layer(n, layer, group_head))
          found = -1;

      if (found >= 0) begin
        for (int layer = 0; layer < 8; layer++) begin
          logic [35:0] wanted = expected_word(n, layer, group_head);
          if (recorded[position + layer][35:32] !== wanted[35:32])
            fail($sformatf("%s: subcarrier %0d layer %0d: tag and last bit %b, expected %b", what, n, layer,
                           recorded[position + layer][35:32], wanted[35:32]));
        end
        if (!known && (n % symbol_subcarriers != 0 || (group_head != 4 && restarts > 1)))
          fail($sformatf("%s: the first subcarrier after a restart is symbol %0d subcarrier %0d on %0d antennas",
                         what, n / symbol_subcarriers, n % symbol_subcarriers, 32 - 4 * group_head));
        else if (known && n != previous + 1)
          fail($sformatf("%s: symbol %0d subcarrier %0d follows symbol %0d subcarrier %0d", what,
                         n / symbol_subcarriers, n % symbol_subcarriers, previous / symbol_subcarriers, previous % symbol_subcarriers));
        else if (known && group_head != head_tile && !(head_tile == 4 && group_head == 0 && n % symbol_subcarriers == 0))
          fail($sformatf("%s: %0d antennas from symbol %0d subcarrier %0d on", what, 32 - 4 * group_head,
                         n / symbol_subcarriers, n % symbol_subcarriers));
        if (known ? group_head != head_tile : group_head == 0)
          joins_seen++;
        previous = n;
        head_tile = group_head;
        known = 1'b1;
        checked++;
        restart_subcarriers++;
        if (group_head == 0) begin
          if (restart_joined == 0)
            restart_join = n;
          joined_subcarriers++;
          restart_joined++;
        end
      end else begin
        string text = "matches no subcarrier of the streams (search skipped)";
        int reference = -1;
        wrong++;
        if (known || searches < 3) begin
          searches += !known;
          explain_subcarrier(position, known ? previous + 1 : -1, text, reference);
        end
        if (wrong <= 3)
          fail($sformatf("%s: subcarrier of layers %0d to %0d after rst_n %s", what, position, position + 7, text));
        known = reference >= 0;
        previous = reference;
      end
      position += 8;
    end
    layers_checked += 8 * checked;
    wrong_subcarriers = wrong;
    $display("%s: %0d layers, %0d restarts, %0d subcarriers right, %0d wrong, %0d on 32 antennas, %0d since the last restart",
             what, recorded.size(), restarts, checked, wrong, joined_subcarriers, restart_subcarriers);
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d subcarriers combine different symbols or no subcarrier of the streams",
                     what, wrong, wrong + checked));
  endtask

  // Runs on the timeline
  // Weights of data_basic in slot 0, checked against the model's layers of that case
  task automatic prepare_timeline();
    load_case("data_basic");
    for (int n = 1; n <= wpre_count; n++)
      load_row(wpre_file[n]);
    check_reference(0);
    reset_all();
    apb_write(REG_PM_OFF_WAIT, 32'h00FF_FFFF);
    write_weight_rows(-1);
    lyr_ignore = 1'b1;
  endtask

  // rst_n with the sources stopped, then the registers and the timeline from its start
  task automatic begin_round(int prbs, int off_wait);
    begin_round_ctrl(prbs, off_wait, CTRL_ENABLE);
  endtask

  task automatic begin_round_ctrl(int prbs, int off_wait, logic [31:0] ctrl);
    timeline_on = 1'b0;
    ant_hold = 1'b1;
    clk_cycles(2);
    assert_resets(1'b1, 1'b0);
    recording = 1'b0;
    power_manager.restore_supply();
    lyr_stall = 0;
    for (int t = 0; t < TILES; t++) begin
      ant_sent[t] = 0;
      ant_stop[t] = 0;
    end
    watch_beats(-1, -1);
    release_resets(1'b1, 1'b0);
    recorded.delete();
    recorded_at.delete();
    first_restart = -1;
    recording = 1'b1;
    ant_hold = 1'b0;
    apb_write_after_reset(REG_PM_OFF_WAIT, off_wait);
    apb_write(REG_PM_PGOOD, 64);
    apb_write(REG_PM_TIMEOUT, 4000);
    apb_write(REG_CARRIER, 32'(prbs) << 8);
    apb_write(REG_CTRL, ctrl);
    stream_waits = 8'h0F;
    timeline_start = cycle + 8;
    timeline_on = 1'b1;
  endtask

  task automatic stop_streams();
    int size = -1;
    int still = 0;
    timeline_on = 1'b0;
    for (int t = 0; t < TILES; t++)
      ant_stop[t] = ant_sent[t];
    for (int waited = 0; waited < 40000 && still < 400; waited++) begin
      clk_cycles(1);
      if (recorded.size() == size) begin
        still++;
      end else begin
        still = 0;
        size = recorded.size();
      end
    end
  endtask

  function automatic string rate_text();
    if (burst_cycles > 0)
      return $sformatf("each symbol at once every %0d cycles", burst_cycles);
    return $sformatf("a beat every %0.1f cycles", real'(beat_half_cycles) / 2.0);
  endfunction

  // Joining job after the power-up, with streams 0 to 3 behind streams 4 to 7
  task automatic join_round(int round, int half_cycles, int lag);
    string what;
    beat_half_cycles = half_cycles > 0 ? half_cycles : 2;
    burst_cycles = half_cycles > 0 ? 0 : 320;
    for (int t = 0; t < TILES; t++)
      stream_lag[t] = t < 4 ? lag : 0;
    what = $sformatf("round %0d (%s, streams 0 to 3 %0d cycles behind)", round, rate_text(), lag);
    $display("%s", what);
    begin_round(3, 1500);
    wait_sequencer(SEQ_RUN, 40000, what);
    clk_cycles(4 * symbol_cycles());
    stop_streams();
    check_symbols(what);
    if (joins_seen != 1 || joined_subcarriers < 3 * symbol_subcarriers)
      fail($sformatf("%s: %0d joins, %0d subcarriers on all eight tiles, expected one join and three symbols",
                     what, joins_seen, joined_subcarriers));
  endtask

  // Verdict of each round, since the error lines stop after the fortieth
  int round_errors = 0;
  string round_verdicts [$];

  task automatic close_round(string what);
    round_verdicts.push_back($sformatf("%s %s", errors > round_errors ? "FAIL" : "pass", what));
    round_errors = errors;
  endtask

  task automatic report_rounds();
    foreach (round_verdicts[index])
      $display("round verdict: %s", round_verdicts[index]);
  endtask

  task automatic test_join_lag();
    int half_cycles [14] = '{8, 8, 8, 8, 8, 8, 8, 11, 11, 12, 0, 0, 0, 0};
    int lags [14] = '{0, 8, 16, 20, 24, 28, 32, 26, 32, 28, 8, 16, 24, 32};
    watchdog_ns = 2000000.0;
    prepare_timeline();
    build_streams(36);
    foreach (lags[round]) begin
      join_round(round, half_cycles[round], lags[round]);
      close_round($sformatf("%0d, %s, lag %0d", round, rate_text(), lags[round]));
    end
    report_rounds();
  endtask

  // Loss of VDD_SW or rst_n while the start of symbol m is at the antenna ports. The
  // watched beats are the first of the subcarrier before m and that of m.
  int splits_reached = 0;

  task automatic report_split(string what, longint event_edge, int symbol, bit [7:4] expected_early);
    bit [7:4] early = '0;
    bit [7:4] late = '0;
    string edges = "";
    for (int t = 4; t < TILES; t++) begin
      longint edge_count = watched_at[1][t] - event_edge;
      edges = {edges, $sformatf(" %0d", edge_count)};
      early[t] = watched_at[1][t] >= 0 && edge_count <= 6;
      late[t] = watched_at[1][t] >= 0 && edge_count >= 20;
    end
    $display("%s: tiles 4 to 7 took the start of symbol %0d on edges%s after it, %b before the ports closed, %b after",
             what, symbol, edges, early, late);
    if (early == expected_early && late == ~expected_early)
      splits_reached++;
  endtask

  task automatic split_round(string what, int prbs, int stall_cycles, int offset, bit by_reset, bit [7:4] expected_early);
    int beats = 2 * 12 * prbs;
    int symbol;
    longint event_edge;
    int backlog = 0;
    string action = "pgood falls";
    $display("%s", what);
    begin_round(prbs, 256);
    wait_sequencer(SEQ_RUN, 40000, what);
    clk_cycles(2 * symbol_cycles());

    // Backlog after a stall of lyr_tready
    if (stall_cycles > 0) begin
      lyr_stall = 100;
      clk_cycles(stall_cycles);
      lyr_stall = 0;
      clk_cycles(300);
    end

    // The trigger is the subcarrier before m at tile 4
    symbol = ant_sent[4] / beats + 2;
    watch_beats(symbol * beats - 2, symbol * beats);
    for (int waited = 0; watched_at[0][4] < 0 && waited < 20000; waited++)
      clk_cycles(1);
    if (by_reset)
      for (int waited = 0; watched_at[1][4] < 0 && waited < 200; waited++)
        clk_cycles(1);
    else
      clk_cycles(offset);
    for (int t = 4; t < TILES; t++)
      backlog += beats_available(t) - ant_sent[t];
    event_edge = cycle;
    if (by_reset)
      action = "rst_n";
    $display("%s: %s on edge %0d, streams 4 to 7 hold %0d beats", what, action, event_edge, backlog);

    if (by_reset) begin
      ant_hold = 1'b1;
      assert_resets(1'b1, 1'b0);
      release_resets(1'b1, 1'b0);
      ant_hold = 1'b0;
      apb_write_after_reset(REG_PM_OFF_WAIT, 32'h00FF_FFFF);
      apb_write(REG_CARRIER, 32'(prbs) << 8);
      apb_write(REG_CTRL, CTRL_ENABLE);
    end else begin
      power_manager.drop_supply();
      expect_flush_restart(12);
    end

    // A realignment if needed, then symbols on tiles 4 to 7
    clk_cycles(1000 + 6 * symbol_cycles());
    stop_streams();
    report_split(what, event_edge, symbol, expected_early);
    check_symbols(what);
    if (restart_subcarriers < 3 * symbol_subcarriers)
      fail($sformatf("%s: %0d subcarriers after the last restart, expected three symbols", what, restart_subcarriers));
    close_round(what);
  endtask

  // Backlogged sources, with tiles 4 to 6 taking the start of symbol before the flush and
  // tile 7 after it
  task automatic test_realign_backlog();
    watchdog_ns = 6000000.0;
    prepare_timeline();
    for (int t = 0; t < TILES; t++)
      stream_lag[t] = 0;
    stream_lag[5] = 3;
    stream_lag[6] = 5;
    stream_lag[7] = 8;
    burst_cycles = 0;

    // Full-rate sources with the backlog of a short stall, one beat a cycle into every free entry
    build_streams(48);
    beat_half_cycles = 8;
    splits_reached = 0;
    for (int offset = 0; offset <= 12; offset++)
      split_round($sformatf("full rate, 4 PRBs, fall %0d cycles after the trigger", offset), 4, 1200, offset, 1'b0, 4'b0111);
    if (splits_reached == 0)
      fail("full rate: no fall split tiles 4 to 6 from tile 7");

    // Air-rate sources backlogged by a stall of 4,000 cycles
    build_streams(72);
    beat_half_cycles = 11;
    splits_reached = 0;
    for (int offset = 0; offset <= 12; offset++)
      split_round($sformatf("air rate, 6 PRBs, fall %0d cycles after the trigger", offset), 6, 4000, offset, 1'b0, 4'b0111);
    if (splits_reached == 0)
      fail("air rate: no fall split tiles 4 to 6 from tile 7");

    // rst_n just after tile 4 took the start of symbol, tiles 0 to 3 kept off after it
    build_streams(48);
    beat_half_cycles = 8;
    splits_reached = 0;
    split_round("rst_n, full rate, 4 PRBs", 4, 1200, 0, 1'b1, 4'b0001);
    build_streams(96);
    beat_half_cycles = 11;
    split_round("rst_n, air rate, 8 PRBs", 8, 3000, 0, 1'b1, 4'b0001);
    if (splits_reached != 2)
      fail($sformatf("rst_n split tile 4 from tiles 5 to 7 in %0d of 2 rounds", splits_reached));
    report_rounds();
  endtask

  // Short symbols at full rate, tile 4's stream 26 cycles ahead of the others
  task automatic test_realign_short();
    watchdog_ns = 2000000.0;
    prepare_timeline();
    build_streams(36);
    beat_half_cycles = 8;
    burst_cycles = 0;
    for (int t = 0; t < TILES; t++)
      stream_lag[t] = t > 4 ? 26 : 0;
    splits_reached = 0;
    for (int offset = 2; offset <= 10; offset++)
      split_round($sformatf("tile 4 26 cycles ahead, fall %0d cycles after the trigger", offset), 3, 0, offset, 1'b0, 4'b0001);
    if (splits_reached == 0)
      fail("no fall split tile 4 from tiles 5 to 7");
    report_rounds();
  endtask

  // Joins after a stall or with a backlog
  // Streams 0 to 3 start at the beat that stream 4 offers when the clamps release, and
  // every layer must then combine one symbol on every active tile.
  localparam logic [3:0] SEQ_CLOCK_START = 4'd2;

  function automatic int job_spacing();
    return (32 + lanes - 1) / lanes;
  endfunction

  function automatic string beat_text(int beat);
    return $sformatf("symbol %0d subcarrier %0d", beat / (2 * symbol_subcarriers), (beat / 2) % symbol_subcarriers);
  endfunction

  task automatic set_lags(int lower, int upper [4]);
    for (int t = 0; t < 4; t++)
      stream_lag[t] = lower;
    for (int t = 4; t < TILES; t++)
      stream_lag[t] = upper[t - 4];
  endtask

  function automatic string lag_text();
    return $sformatf("streams 0 to 3 %0d late, 4 to 7 %0d %0d %0d %0d", stream_lag[0], stream_lag[4], stream_lag[5],
                     stream_lag[6], stream_lag[7]);
  endfunction

  task automatic report_release(string what);
    $display("%s: tiles 0 to 3 released on cycle %0d, streams 0 to 3 from %s, stream 4 at %s, ant_tready[7:4] %b",
             what, release_cycle[0], beat_text(release_beat[0]), beat_text(ant_sent[4]), ant_tready[7:4]);
  endtask

  // lyr_tready low from layer subcarrier stall_subcarrier of symbol 0, through the join
  // wait and for 290 cycles after tiles 0 to 3 leave isolation
  task automatic stall_round(string what, int stall_subcarrier);
    logic [31:0] status;
    $display("%s", what);
    beat_half_cycles = 8;
    burst_cycles = 0;
    begin_round(3, 1800);
    for (int waited = 0; recorded.size() < 8 * stall_subcarrier && waited < 8000; waited++)
      clk_cycles(1);
    if (recorded.size() < 8 * stall_subcarrier)
      fail($sformatf("%s: %0d layers before the stall, expected %0d", what, recorded.size(), 8 * stall_subcarrier));
    lyr_stall = 100;
    read_status(status);
    if (status[7:4] !== SEQ_OFF_WAIT)
      fail($sformatf("%s: sequencer state %0d at the stall, expected OFF_WAIT", what, status[7:4]));

    // Tiles 0 to 3 come up with the FIFOs of tiles 4 to 7 full
    wait_tiles_back(8000);
    clk_cycles(2);
    report_release(what);
    if (ant_tready[7:4] !== 4'h0)
      fail($sformatf("%s: ant_tready[7:4] %b when tiles 0 to 3 came up, the FIFOs of tiles 4 to 7 are not full",
                     what, ant_tready[7:4]));
    clk_cycles(290);
    read_status(status);
    if (status[7:4] !== SEQ_JOIN_WAIT)
      fail($sformatf("%s: sequencer state %0d before lyr_tready rose, expected JOIN_WAIT", what, status[7:4]));
    lyr_stall = 0;

    clk_cycles(12 * symbol_cycles());
    stop_streams();
    check_symbols(what);
    if (joins_seen != 1 || joined_subcarriers < 3 * symbol_subcarriers)
      fail($sformatf("%s: %0d joins, %0d subcarriers on all eight tiles, expected one join and three symbols",
                     what, joins_seen, joined_subcarriers));
    close_round(what);
  endtask

  task automatic test_join_stall();
    int stalls [4] = '{21, 20, 24, 30};
    int uppers [3][4] = '{'{1, 31, 17, 24}, '{30, 3, 0, 21}, '{12, 1, 31, 6}};
    int lowers [3] = '{8, 8, 0};
    watchdog_ns = 3000000.0;
    prepare_timeline();
    build_streams(36);
    foreach (uppers[index])
      foreach (stalls[round]) begin
        set_lags(lowers[index], uppers[index]);
        stall_round($sformatf("lyr_tready low from layer subcarrier %0d, %s", stalls[round], lag_text()), stalls[round]);
      end
    report_rounds();
  endtask

  // Loss of VDD_SW while the sources have a backlog, then CTRL.MUTE set and cleared.
  // The supply returns release_delay cycles before tile 4 is due to take subcarrier
  // offer of a symbol, so that streams 0 to 3 start near that subcarrier. The delay is
  // the synchronizer, PM_PGOOD of 64, CLOCK_START and the clamp stages.
  int release_delay = 86;
  int early_releases;

  task automatic backlog_round(string what, int offer);
    longint seen;
    longint period;
    longint restored;
    longint target;
    $display("%s", what);
    beat_half_cycles = 8;
    burst_cycles = 0;
    begin_round(3, 1500);
    wait_sequencer(SEQ_RUN, 40000, what);
    apb_write(REG_PM_OFF_WAIT, 256);

    // A beat every 1.5 cycles from here on, so the FIFOs of tiles 4 to 7 stay full
    beat_half_cycles = 3;
    clk_cycles(600);
    if (beats_available(4) - ant_sent[4] < 32)
      fail($sformatf("%s: stream 4 holds %0d beats before the fall, no backlog", what, beats_available(4) - ant_sent[4]));

    // The fall, and streams 0 to 3 discarded while the clamps are on
    // A beat that a source held at the fall is withdrawn as well, since its tile is off
    // and would otherwise take a stale beat at the release.
    power_manager.drop_supply();
    expect_flush_restart(12);
    clk_cycles(6);
    stream_waits[3:0] = 4'hF;
    for (int t = 0; t < 4; t++)
      ant_tvalid[t] = 1'b0;
    wait_sequencer(SEQ_FAULT, 4000, what);
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_MUTE);
    wait_sequencer(SEQ_MUTED, 8000, what);
    apb_write(REG_CTRL, CTRL_ENABLE);
    wait_port(1'b1, 1'b0, 4000, {what, ": pm_sw_off_req after the unmute"});
    clk_cycles(450);

    // Power-good timed from the starts of symbol that tile 4 takes, one symbol apart
    for (int index = 0; index < 2; index++) begin
      seen = start_taken[4];
      for (int waited = 0; start_taken[4] == seen && waited < 1000; waited++)
        clk_cycles(1);
      if (start_taken[4] == seen)
        fail($sformatf("%s: tile 4 took no start of symbol in 1,000 cycles", what));
    end
    period = start_taken[4] - seen;
    target = start_taken[4] + offer * period / symbol_subcarriers - release_delay;
    while (target <= cycle)
      target += period;
    while (cycle < target)
      clk_cycles(1);
    power_manager.restore_supply();
    restored = cycle;
    wait_tiles_back(2000);
    clk_cycles(2);
    $display("%s: symbols %0d cycles apart at tile 4, pgood released %0d cycles before tiles 0 to 3 came up",
             what, period, release_cycle[0] - restored);
    report_release(what);
    if ((release_beat[0] / 2) % symbol_subcarriers inside {[1:4]})
      early_releases++;

    clk_cycles(8 * symbol_subcarriers * job_spacing());
    stop_streams();
    check_symbols(what);
    if (joins_seen != 2 || restart_joined < 3 * symbol_subcarriers)
      fail($sformatf("%s: %0d joins, %0d subcarriers on all eight tiles after the fall, expected two joins and three symbols",
                     what, joins_seen, restart_joined));
    close_round(what);
  endtask

  task automatic test_join_backlog();
    int offers [5] = '{2, 1, 3, 0, 6};
    int uppers [4][4] = '{'{30, 3, 0, 21}, '{0, 0, 0, 0}, '{5, 31, 12, 0}, '{17, 9, 28, 2}};
    int lowers [4] = '{9, 0, 20, 32};
    watchdog_ns = 6000000.0;
    prepare_timeline();
    build_streams(36);
    early_releases = 0;
    foreach (uppers[index])
      foreach (offers[round]) begin
        set_lags(lowers[index], uppers[index]);
        backlog_round($sformatf("backlog, release near subcarrier %0d, %s", offers[round], lag_text()), offers[round]);
      end
    $display("%0d rounds released streams 0 to 3 at subcarrier 1 to 4 of a symbol", early_releases);
    if (early_releases == 0)
      fail("no round released streams 0 to 3 at subcarrier 1 to 4 of a symbol, so the case was not reached");
    report_rounds();
  endtask

  // Tiles 4 to 7 wait at a start of symbol with CTRL.ENABLE clear and all four of tiles 0
  // to 3 take the next start, so none of them may be reset again
  int lower_starts [4];
  bit count_starts = 1'b0;

  always @(posedge clk) begin : lower_start_count
    for (int t = 0; t < 4; t++)
      if (count_starts && rst_n && ant_tvalid[t] && ant_tready[t] === 1'b1 && ant_tuser[t][0])
        lower_starts[t]++;
  end

  task automatic enable_wait_round(string what);
    logic [31:0] status;
    longint released;
    int polls = 0;
    int clock_starts = 0;
    longint first_clock_start = -1;
    $display("%s", what);
    beat_half_cycles = 8;
    burst_cycles = 0;

    // Traffic on all tiles, then rst_n with CTRL.ENABLE left clear
    begin_round(5, 1500);
    wait_sequencer(SEQ_RUN, 40000, what);
    clk_cycles(2 * symbol_cycles());
    count_starts = 1'b0;
    for (int t = 0; t < 4; t++)
      lower_starts[t] = 0;
    begin_round_ctrl(5, 1500, 32'h0);
    count_starts = 1'b1;

    // JOIN_WAIT, then tiles 0 to 3 on the next start while tiles 4 to 7 wait
    wait_tiles_back(8000);
    released = cycle;
    clk_cycles(2);
    report_release(what);
    if (ant_tready[7:4] !== 4'h0)
      fail($sformatf("%s: ant_tready[7:4] %b when tiles 0 to 3 came up, tiles 4 to 7 are not waiting", what, ant_tready[7:4]));
    while (cycle < released + 3000) begin
      read_status(status);
      polls++;
      if (status[7:4] === SEQ_CLOCK_START) begin
        clock_starts++;
        if (first_clock_start < 0)
          first_clock_start = cycle;
      end else if (status[7:4] !== SEQ_JOIN_WAIT) begin
        fail($sformatf("%s: sequencer state %0d with CTRL.ENABLE clear, expected JOIN_WAIT", what, status[7:4]));
      end
    end
    $display("%s: starts of symbol taken by tiles 0 to 3: %0d %0d %0d %0d, CLOCK_START in %0d of %0d reads of STATUS",
             what, lower_starts[0], lower_starts[1], lower_starts[2], lower_starts[3], clock_starts, polls);
    if (clock_starts > 0)
      fail($sformatf("%s: sequencer back in CLOCK_START %0d cycles after tiles 0 to 3 came up", what, first_clock_start - released));
    for (int t = 0; t < 4; t++)
      if (lower_starts[t] != 1)
        fail($sformatf("%s: tile %0d took %0d starts of symbol while tiles 4 to 7 waited, so tiles 0 to 3 were reset again",
                       what, t, lower_starts[t]));
    count_starts = 1'b0;

    // CTRL.ENABLE, then one join and every symbol on one timeline
    apb_write(REG_CTRL, CTRL_ENABLE);
    clk_cycles(10 * symbol_cycles());
    stop_streams();
    check_symbols(what);
    if (joins_seen != 1 || joined_subcarriers < 3 * symbol_subcarriers)
      fail($sformatf("%s: %0d joins, %0d subcarriers on all eight tiles, expected one join and three symbols",
                     what, joins_seen, joined_subcarriers));
    close_round(what);
  endtask

  task automatic test_join_enable_wait();
    int uppers [2][4] = '{'{0, 13, 26, 31}, '{31, 0, 7, 19}};
    int lowers [2] = '{8, 24};
    watchdog_ns = 2000000.0;
    prepare_timeline();
    build_streams(60);
    foreach (uppers[index]) begin
      set_lags(lowers[index], uppers[index]);
      enable_wait_round($sformatf("CTRL.ENABLE clear after rst_n, 5 PRBs, %s", lag_text()));
    end
    report_rounds();
  endtask

  // Tiles 0 to 3 released while lyr_tready holds tiles 4 to 7 at a start of symbol, with
  // stream 3 on that start and streams 0 to 2 one to three beats into the symbol. Tile 3
  // stores the start and tiles 0 to 2 the next one, so a rejoin follows, and the front end
  // keeps every stream contiguous through it.
  longint reset_rose = 0;
  always @(posedge rst_n) reset_rose = cycle;

  bit lower_start_watch = 1'b0;
  int lower_start_beats [4][$];

  always @(posedge clk) begin : lower_start_beat
    bit moved [4];
    for (int t = 0; t < 4; t++)
      moved[t] = lower_start_watch && rst_n === 1'b1 && ant_tvalid[t] === 1'b1 && ant_tready[t] === 1'b1
                 && ant_tuser[t][0] === 1'b1;
    #(clk_period * 0.05);
    for (int t = 0; t < 4; t++)
      if (moved[t])
        lower_start_beats[t].push_back(ant_sent[t] - 1);
  end

  function automatic string start_symbols(int t);
    string text = "";
    foreach (lower_start_beats[t][index])
      if (index < 8)
        text = {text, $sformatf(" %0d", lower_start_beats[t][index] / (2 * symbol_subcarriers))};
    if (lower_start_beats[t].size() > 8)
      text = {text, " ..."};
    return text == "" ? " none" : text;
  endfunction

  task automatic rejoin_split_round(string what, int shifts [4]);
    localparam int OFF_WAIT = 2173;
    localparam int STALL_MARGIN = 300;
    int uppers [4] = '{31, 20, 2, 6};
    int stall_subcarrier = symbol_subcarriers - 16;
    longint release_after_reset;
    longint predicted;
    longint released;
    longint stalled;
    int held;
    bit placed = 1'b1;
    $display("%s", what);
    beat_half_cycles = 8;
    burst_cycles = 0;
    set_lags(14, uppers);
    release_shift = '{0, 0, 0, 0};

    // Traffic on all tiles, which also times the release after rst_n
    begin_round(3, OFF_WAIT);
    wait_tiles_back(8000);
    release_after_reset = cycle - reset_rose;
    clk_cycles(400);

    // rst_n in traffic
    release_shift = shifts;
    foreach (lower_start_beats[t])
      lower_start_beats[t].delete();
    lower_start_watch = 1'b1;
    begin_round(3, OFF_WAIT);
    predicted = reset_rose + release_after_reset;

    // lyr_tready low once 16 subcarriers short of a start of symbol have left, the last such
    // point at least STALL_MARGIN cycles before the release. The eight jobs that the output
    // credits still allow and the eight subcarriers of each FIFO then leave tiles 4 to 7
    // holding that start at their ports.
    forever begin
      for (int waited = 0; recorded.size() < 8 * stall_subcarrier && waited < 4000; waited++)
        clk_cycles(1);
      if (recorded.size() < 8 * stall_subcarrier) begin
        fail($sformatf("%s: %0d layers, expected %0d before the stall", what, recorded.size(), 8 * stall_subcarrier));
        break;
      end
      if (cycle + symbol_cycles() + STALL_MARGIN > predicted)
        break;
      stall_subcarrier += symbol_subcarriers;
    end
    lyr_stall = 100;
    stalled = cycle;

    // The release: streams 4 to 7 held at the start, stream 3 on it and streams 0 to 2 after it
    wait_tiles_back(4000);
    released = cycle;
    clk_cycles(2);
    held = ant_sent[7];
    $display("%s: lyr_tready low from cycle %0d after layer subcarrier %0d, tiles 0 to 3 released on cycle %0d (%0d predicted)",
             what, stalled, stall_subcarrier, released, predicted);
    $display("%s: streams 4 to 7 at beats %0d %0d %0d %0d, ant_tready[7:4] %b, streams 0 to 3 released at beats %0d %0d %0d %0d",
             what, ant_sent[4], ant_sent[5], ant_sent[6], ant_sent[7], ant_tready[7:4],
             release_beat[0], release_beat[1], release_beat[2], release_beat[3]);
    for (int t = 4; t < TILES; t++)
      placed &= ant_sent[t] == held && ant_tvalid[t] === 1'b1 && ant_tready[t] === 1'b0;
    for (int t = 0; t < 4; t++)
      placed &= release_beat[t] == held + shifts[t] && release_cycle[t] >= released - 1;
    if (held % (2 * symbol_subcarriers) != 0 || !placed)
      fail($sformatf("%s: case not reached, streams 4 to 7 not all held at one start of symbol (stream 7 at beat %0d) with streams 0 to 3 %0d %0d %0d %0d beats past it",
                     what, held, shifts[0], shifts[1], shifts[2], shifts[3]));

    // lyr_tready high once tiles 0 to 2 have dropped to the next start, then no more placing
    while (cycle < released + 600)
      clk_cycles(1);
    lyr_stall = 0;
    $display("%s: lyr_tready low for %0d cycles", what, cycle - stalled);
    clk_cycles(16 * symbol_cycles());
    stop_streams();
    lower_start_watch = 1'b0;
    for (int t = 0; t < 4; t++)
      $display("%s: tile %0d took the starts of symbols%s", what, t, start_symbols(t));

    split_lower_tiles = 1'b1;
    check_symbols(what);
    split_lower_tiles = 1'b0;
    if (joins_seen == 0)
      fail($sformatf("%s: no join on one symbol in 16 symbols after lyr_tready rose", what));
    else if (joins_seen != 1 || joined_subcarriers < 3 * symbol_subcarriers)
      fail($sformatf("%s: %0d joins, %0d subcarriers on all eight tiles, expected one join and three symbols",
                     what, joins_seen, joined_subcarriers));
    close_round(what);
  endtask

  task automatic test_join_rejoin_split();
    int shifts [3][4] = '{'{1, 2, 3, 0}, '{3, 1, 2, 0}, '{2, 3, 1, 0}};
    watchdog_ns = 2000000.0;
    prepare_timeline();
    build_streams(36);
    foreach (shifts[index])
      rejoin_split_round($sformatf("rejoin split, streams 0 to 3 released %0d %0d %0d %0d beats past the start of symbol",
                                   shifts[index][0], shifts[index][1], shifts[index][2], shifts[index][3]), shifts[index]);
    release_shift = '{0, 0, 0, 0};
    report_rounds();
  endtask

  // Joins after a loss of VDD_SW, with streams 0 to 3 placed against stream 7
  // Every round takes the pgood path (a fall in RUN, CTRL.MUTE set in FAULT, then cleared
  // in MUTED), because a CTRL.MUTE mute in RUN only arms at the switch to a slot formed
  // with the 16-antenna mask. The supply returns so that the clamps release phase beats
  // after a start of symbol of stream 7, and stream t then starts offsets[t] beats from
  // stream 7's next beat, behind it when negative.

  // Join bound, in symbols after the one that holds stream 7's next beat at the release.
  // The Join rule's example joins two symbols after it and each rejoin moves the tiles on
  // by one symbol at most, so six leave room for a few rejoins more.
  localparam int JOIN_BOUND = 6;
  localparam int JOINED_SYMBOLS = 3;
  localparam int LONG_OFF_WAIT = 2420;
  localparam int UPPER_LAGS [4] = '{12, 19, 15, 1};

  // A beat every 4 cycles at every LANES, since the layer port takes a subcarrier's eight
  // layers in eight cycles whatever the job length
  localparam int FULL_RATE = 8;

  // Cycles from restore_supply to the release of the clamps: the synchronizer, PM_PGOOD of
  // 64, CLOCK_START and the clamp stages
  localparam int PGOOD_TO_RELEASE = 87;

  // Sequencer state as STATUS[7:4] holds it, every cycle, because the CLOCK_START of a
  // rejoin is shorter than an APB read
  bit rejoin_watch = 1'b0;
  int rejoins_seen = 0;
  logic [3:0] probed_state = 4'd0;

  always @(posedge clk) begin : sequencer_probe
    logic [3:0] state;
    state = dut.u_apb.u_registers.status[7:4];
    if (rejoin_watch && rst_n && probed_state == SEQ_JOIN_WAIT && state == SEQ_CLOCK_START)
      rejoins_seen++;
    probed_state = state;
  end

  function automatic longint offer_cycle(int t, int beat);
    return timeline_start + stream_lag[t] + (longint'(beat) * beat_half_cycles + 1) / 2;
  endfunction

  function automatic string offset_text(int offsets [4]);
    return $sformatf("%0d %0d %0d %0d", offsets[0], offsets[1], offsets[2], offsets[3]);
  endfunction

  task automatic mute_round(string what, int half_cycles, int phase, int offsets [4], int off_wait);
    int beats = 2 * symbol_subcarriers;
    int start;
    int release_symbol;
    int join_symbol;
    longint target;
    longint restored;
    longint watch_end;
    logic [31:0] status;
    logic [3:0] final_state;
    bit placed = 1'b1;
    string result;
    $display("%s", what);
    beat_half_cycles = half_cycles;
    burst_cycles = 0;
    release_by_seven = 1'b0;
    release_shift = '{0, 0, 0, 0};
    rejoin_watch = 1'b0;

    // Tiles 0 to 3 joined once, then two symbols on 32 antennas
    begin_round(3, off_wait);
    wait_sequencer(SEQ_RUN, 40000, what);
    clk_cycles(2 * symbol_cycles());

    // Unrequested fall, and streams 0 to 3 discarded while the clamps are on
    power_manager.drop_supply();
    expect_flush_restart(12);
    clk_cycles(6);
    release_offset = offsets;
    release_by_seven = 1'b1;
    stream_waits[3:0] = 4'hF;
    for (int t = 0; t < 4; t++)
      ant_tvalid[t] = 1'b0;
    wait_sequencer(SEQ_FAULT, 4000, what);
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_MUTE);
    wait_sequencer(SEQ_MUTED, off_wait + 4000, what);
    apb_write(REG_CTRL, CTRL_ENABLE);
    wait_port(1'b1, 1'b0, 4000, {what, ": pm_sw_off_req after the unmute"});
    clk_cycles(450);

    // pgood timed from stream 7's timeline, to release half a beat before the beat at phase
    start = (ant_sent[7] / beats + 1) * beats;
    target = offer_cycle(7, start + phase) - half_cycles / 4 - PGOOD_TO_RELEASE;
    while (target <= cycle + 2) begin
      start += beats;
      target = offer_cycle(7, start + phase) - half_cycles / 4 - PGOOD_TO_RELEASE;
    end
    while (cycle < target)
      clk_cycles(1);
    rejoins_seen = 0;
    rejoin_watch = 1'b1;
    power_manager.restore_supply();
    restored = cycle;
    wait_tiles_back(2000);
    release_by_seven = 1'b0;
    release_symbol = release_seven[0] / beats;
    for (int t = 0; t < 4; t++)
      placed &= release_cycle[t] == release_cycle[0] && release_seven[t] == release_seven[0]
                && release_beat[t] == release_seven[t] + offsets[t];
    $display("%s: pgood restored on cycle %0d, clamps released on cycle %0d, stream 7 at %s, %0d beats past its start; streams 0 to 3 from beats %0d %0d %0d %0d",
             what, restored, release_cycle[0], beat_text(release_seven[0]), release_seven[0] - start,
             release_beat[0], release_beat[1], release_beat[2], release_beat[3]);
    if (!placed || release_seven[0] - start != phase)
      fail($sformatf("%s: case not reached, streams 0 to 3 released apart or stream 7 %0d beats past its start, planned %0d",
                     what, release_seven[0] - start, phase));

    // The bound and three joined symbols after it, then every layer since rst_n. STATUS is
    // read until RUN, because that read ends the hold check, which holds only before the join.
    watch_end = cycle + (JOIN_BOUND + JOINED_SYMBOLS + 1) * symbol_cycles();
    do
      read_status(status);
    while (status[7:4] !== SEQ_RUN && cycle < watch_end);
    while (cycle < watch_end)
      clk_cycles(1);
    final_state = probed_state;
    rejoin_watch = 1'b0;
    stop_streams();
    check_symbols(what);
    join_symbol = restart_join / symbol_subcarriers;
    if (restart_join < 0)
      result = $sformatf("no join up to symbol %0d: rejoins %0d, sequencer state %0d",
                         release_symbol + JOIN_BOUND + JOINED_SYMBOLS, rejoins_seen, final_state);
    else if (join_symbol > release_symbol + JOIN_BOUND)
      result = $sformatf("join at symbol %0d, %0d after the release: rejoins %0d",
                         join_symbol, join_symbol - release_symbol, rejoins_seen);
    else if (restart_joined < JOINED_SYMBOLS * symbol_subcarriers)
      result = $sformatf("join at symbol %0d with %0d subcarriers on all eight tiles: rejoins %0d",
                         join_symbol, restart_joined, rejoins_seen);
    else
      result = $sformatf("join at symbol %0d, %0d after the release, rejoins %0d", join_symbol,
                         join_symbol - release_symbol, rejoins_seen);
    if (restart_join < 0 || join_symbol > release_symbol + JOIN_BOUND || restart_joined < JOINED_SYMBOLS * symbol_subcarriers)
      fail($sformatf("%s: %s", what, result));
    if (wrong_subcarriers > 0)
      result = $sformatf("%s, %0d subcarriers that mix symbols or match none", result, wrong_subcarriers);
    $display("round result: %s %s, released in symbol %0d: %s", errors > round_errors ? "FAIL" : "pass", what,
             release_symbol, result);
    close_round(what);
  endtask

  // Tiles 4 to 7 start a symbol alone in CLOCK_START, and streams 0 to 3 come in 9, 15, 3
  // and 3 beats before its start
  task automatic test_join_after_alone();
    watchdog_ns = 1000000.0;
    prepare_timeline();
    build_streams(36);
    set_lags(14, UPPER_LAGS);
    mute_round("full rate, release 9 beats after a start of stream 7, streams 0 to 3 at -18 -24 -12 -12 beats from it",
               FULL_RATE, 9, '{-18, -24, -12, -12}, LONG_OFF_WAIT);
    report_rounds();
  endtask

  // Placements drawn before the first clock edge, so the rounds stay the same whatever the
  // design does. Rounds 0 to 5 are corners and 6 to 21 move all four streams together at
  // full rate. Behind rounds release soon after a start of stream 7, where the streams most
  // often lie before a start that tiles 4 to 7 have already issued.
  task automatic test_join_placement_sweep();
    localparam int ROUNDS = 56;
    int corner_offsets [6][4] = '{'{-32, -32, -32, -32}, '{-1, -1, -1, -1}, '{-1, -32, -16, -8},
                                  '{-24, -18, -12, -6}, '{32, 32, 32, 32}, '{32, -32, 1, -1}};
    int corner_phases [6] = '{9, 2, 20, 30, 9, 33};
    int round_offsets [ROUNDS][4];
    int round_phase [ROUNDS];
    int round_half [ROUNDS];
    watchdog_ns = 6000000.0;

    // Full rate: corners, all four together, independent behind, either side
    for (int round = 0; round < 6; round++) begin
      round_phase[round] = corner_phases[round];
      round_offsets[round] = corner_offsets[round];
    end
    for (int round = 6; round < 22; round++) begin
      round_phase[round] = 9;
      round_offsets[round] = '{4{-2 * (round - 5)}};
    end
    for (int round = 22; round < 46; round++) begin
      bit behind = round < 38;
      round_phase[round] = behind ? random_below(17) : random_below(72);
      for (int t = 0; t < 4; t++)
        round_offsets[round][t] = behind ? -1 - random_below(32) : random_below(65) - 32;
    end
    for (int round = 0; round < 46; round++)
      round_half[round] = FULL_RATE;

    // Half rate, behind and either side
    for (int round = 46; round < ROUNDS; round++) begin
      bit behind = round < 51;
      round_half[round] = 2 * FULL_RATE;
      round_phase[round] = behind ? random_below(17) : random_below(72);
      for (int t = 0; t < 4; t++)
        round_offsets[round][t] = behind ? -1 - random_below(32) : random_below(65) - 32;
    end

    prepare_timeline();
    build_streams(36);
    set_lags(14, UPPER_LAGS);
    for (int round = 0; round < ROUNDS; round++)
      mute_round($sformatf("round %0d, %s rate, a beat every %0.1f cycles, release %0d beats after a start of stream 7, streams 0 to 3 at %s beats from it",
                           round, round_half[round] == FULL_RATE ? "full" : "half", real'(round_half[round]) / 2.0,
                           round_phase[round], offset_text(round_offsets[round])),
                 round_half[round], round_phase[round], round_offsets[round], LONG_OFF_WAIT);
    report_rounds();
  endtask

  // Memory window writes between the beats of a slot's estimates
  // The estimate port shows each granted access to an estimate memory as a cycle of
  // est_tready low, which inside a slot has no other cause.
  bit estimate_watch = 1'b0;
  longint beat_cycles [$];
  longint closed_cycles [$];

  always @(posedge clk) begin : estimate_port
    if (estimate_watch && rst_n) begin
      if (est_tvalid && est_tready === 1'b1)
        beat_cycles.push_back(cycle);
      if (est_tready === 1'b0)
        closed_cycles.push_back(cycle);
    end
  end

  int window_attempts = 0;
  int window_refusals = 0;

  task automatic window_command(input logic [31:0] command, output bit granted);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, REG_MEM_CMD, command, 4'hF, unused, error);
    window_attempts++;
    granted = error === 1'b0;
    if (!granted)
      window_refusals++;
  endtask

  // A refused read is retried
  task automatic window_read_retried(input int memory, input int address, output logic [127:0] word);
    bit granted = 1'b0;
    apb_write(REG_MEM_ADDR, 32'((memory << 8) | address));
    for (int attempt = 0; attempt < 20 && !granted; attempt++)
      window_command(32'h1, granted);
    if (!granted)
      fail($sformatf("window read of estimate memory %0d word %h refused 20 times with ENGINES_IDLE set", memory, address));
    for (int k = 0; k < 4; k++)
      apb_read(REG_MEM_DATA0 + 12'(4 * k), word[32 * k +: 32]);
  endtask

  // One slot of random estimates for subband 0, the last beat with est_tlast
  task automatic build_estimate_slot(int prbs);
    est_count = 64 * prbs;
    for (int n = 0; n < est_count; n++) begin
      logic [127:0] data;
      logic [7:0] user = {3'b000, n < 64, 4'h0};
      for (int k = 0; k < 4; k++)
        data[32 * k +: 32] = random_word();
      est_file[n + 1] = {user, n == est_count - 1, data};
    end
    build_estimate_reference(32'(prbs) << 8);
  endtask

  // est_tvalid low in runs of 4 to 12 cycles, about half of the time. Each run empties the
  // accumulator's pipeline and ends before a beat for estimate memory 0, the window's
  // memory, so that a grant can fall next to that beat.
  task automatic estimate_bursts();
    while (estimate_watch) begin
      est_gap = 0;
      clk_cycles(4 + random_below(9));
      while (estimate_watch && (est_sent + int'(est_tvalid)) % 4 != 0)
        clk_cycles(1);
      est_gap = 100;
      clk_cycles(4 + random_below(9));
    end
    est_gap = 50;
  endtask

  // Word 52 of estimate memory 0 belongs to subband 3, which a one-subband slot never writes
  localparam int WINDOW_WORD = 8'h34;
  logic [127:0] window_expected;
  int between_total = 0;
  int near_total = 0;

  task automatic window_round(int round);
    logic [127:0] written;
    logic [127:0] word;
    int grants = 0;
    int between = 0;
    int near = 0;
    int attempts = window_attempts;
    int mismatches = 0;
    int beat = 0;
    longint first_beat;
    longint last_beat;
    build_estimate_slot(9);
    for (int k = 0; k < 4; k++)
      written[32 * k +: 32] = random_word();

    // MEM_CMD = 2 over and over while the slot's beats come in
    apb_write(REG_MEM_ADDR, WINDOW_WORD);
    for (int k = 0; k < 4; k++)
      apb_write(REG_MEM_DATA0 + 12'(4 * k), written[32 * k +: 32]);
    beat_cycles.delete();
    closed_cycles.delete();
    estimate_watch = 1'b1;
    est_sent = 0;
    est_stop = est_count;
    fork
      estimate_bursts();
    join_none
    while (est_sent < est_count) begin
      bit granted;
      #(real'(random_below(40)) * 0.5);
      window_command(32'h2, granted);
      if (granted) begin
        grants++;
        window_expected = written;
      end
    end
    clk_cycles(20);
    estimate_watch = 1'b0;

    // Closings of est_tready inside the slot, and those in the cycle after an accepted beat
    first_beat = beat_cycles.size() > 0 ? beat_cycles[0] : 0;
    last_beat = beat_cycles.size() > 0 ? beat_cycles[beat_cycles.size() - 1] : 0;
    foreach (closed_cycles[index]) begin
      longint closed = closed_cycles[index];
      if (closed > first_beat && closed < last_beat) begin
        between++;
        while (beat + 1 < beat_cycles.size() && beat_cycles[beat + 1] < closed)
          beat++;
        if (closed - beat_cycles[beat] == 1)
          near++;
      end
    end
    between_total += between;
    near_total += near;
    $display("slot %0d: %0d beats in %0d cycles, %0d window writes, %0d granted, est_tready closed %0d times inside the slot, %0d of them in the cycle after a beat",
             round, beat_cycles.size(), last_beat - first_beat + 1, window_attempts - attempts, grants, between, near);

    // Every word of the slot is its mean, and the window's word what it wrote last
    wait_status(STATUS_ENGINES_IDLE, 1'b1, 20000, "idle after the slot");
    slow_clock(1'b1);
    for (int memory = 0; memory < 4; memory++)
      for (int address = 0; address < 16; address++) begin
        logic [127:0] mean = est_reference[0][address / 2][4 * (address % 2) + memory];
        window_read_retried(memory, address, word);
        if (word !== mean) begin
          mismatches++;
          fail($sformatf("slot %0d: estimate memory %0d word %h is %h, the mean of its PRBs is %h",
                         round, memory, address, word, mean));
        end
      end
    window_read_retried(0, WINDOW_WORD, word);
    slow_clock(1'b0);
    if (word !== window_expected) begin
      mismatches++;
      fail($sformatf("slot %0d: estimate memory 0 word %h is %h, the window wrote %h", round, WINDOW_WORD, word, window_expected));
    end
    close_round($sformatf("slot %0d, %0d words differ", round, mismatches));
  endtask

  task automatic test_window_estimate();
    watchdog_ns = 4000000.0;
    reset_all();
    apb_write(REG_CARRIER, 32'h0000_0900);
    for (int k = 0; k < 4; k++)
      window_expected[32 * k +: 32] = 32'hC0DE_0000 | k;
    window_write(0, WINDOW_WORD, window_expected);
    for (int round = 0; round < 32; round++)
      window_round(round);
    $display("window writes: %0d attempts, %0d refused, est_tready closed %0d times inside slots, %0d of them in the cycle after a beat",
             window_attempts, window_refusals, between_total, near_total);
    if (between_total == 0)
      fail("no window access was granted between the beats of a slot, so the case was not reached");
    report_rounds();
  endtask

  // STATUS as the register file returns it, sampled every cycle
  // BIST_BUSY comes from the BIST engine and FORMING from the status register, so APB reads
  // could miss a short overlap of the two.
  bit status_watch = 1'b0;
  bit due_watch = 1'b0;
  int busy_cycles = 0;
  int both_cycles = 0;
  int due_idle_cycles = 0;

  always @(posedge clk) begin : status_probe
    logic [31:0] value;
    value = dut.u_apb.u_registers.status;
    if (status_watch && rst_n) begin
      if (value[STATUS_BIST_BUSY] === 1'b1) begin
        if (busy_cycles == 0)
          fail($sformatf("STATUS %h: BIST_BUSY set, though the only BIST_CTRL.START came while a formation was due", value));
        busy_cycles++;
      end
      if (value[STATUS_BIST_BUSY] === 1'b1 && value[STATUS_FORMING] === 1'b1) begin
        if (both_cycles == 0)
          fail($sformatf("STATUS %h: BIST_BUSY and FORMING both set, BIST runs beside the formation", value));
        both_cycles++;
      end
      if (due_watch && value[STATUS_ENGINES_IDLE] !== 1'b0) begin
        if (due_idle_cycles == 0)
          fail($sformatf("STATUS %h: ENGINES_IDLE set while the formation of estimate set B is due", value));
        due_idle_cycles++;
      end
    end
  end

  // Estimate set B completes with CTRL = 0x4 after the switch has been decided in the
  // marked symbol, so its formation is due but waits for the symbol, which the cleared
  // CTRL.ENABLE keeps open. A due formation counts as starting, so BIST must be refused.
  task automatic test_bist_formation_due();
    localparam int PAUSE_SUBCARRIER = 224;
    logic [31:0] status;
    logic [31:0] unused;
    logic error;
    watchdog_ns = 400000.0;
    start_case("formation_flat", 1'b0);
    apb_write(REG_IRQ_ENABLE, (32'h1 << IRQ_FORMED) | (32'h1 << IRQ_SWITCHED) | (32'h1 << IRQ_PGOOD_LOST));
    status_watch = 1'b1;

    // Formation A into slot 1 with CTRL = 0x5
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_FORM_EN);
    stream_estimates(40000);
    wait_irq(200000, "formation A");
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_FORMED);
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED);

    // The marked symbol on 32 antennas, tile 7 stopped eight subcarriers into its last subband
    expect_layers(0, lyr_count);
    restart_antennas(0, ant_count[0]);
    ant_stop[7] = 2 * PAUSE_SUBCARRIER;
    for (int waited = 0; lyr_index < 8 * PAUSE_SUBCARRIER && waited < 8000; waited++)
      clk_cycles(1);
    clk_cycles(40);
    if (lyr_index != 8 * PAUSE_SUBCARRIER)
      fail($sformatf("%0d layers before the pause, expected %0d", lyr_index, 8 * PAUSE_SUBCARRIER));
    wait_status(STATUS_ACTIVE_SLOT, 1'b1, 4000, "switch in the last subband of the marked symbol");
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_SWITCHED);
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_SWITCHED);
    expect_state(SEQ_RUN, 1'b0, "before CTRL.ENABLE is cleared");

    // CTRL = 0x4 inside the marked symbol, then estimate set B
    apb_write(REG_CTRL, CTRL_FORM_EN);
    load_estimates("formation_2sb");
    stream_estimates(40000);
    clk_cycles(20);
    due_watch = 1'b1;

    // B stays due for longer than its Gram jobs would take
    clk_cycles(2000);
    read_status(status);
    $display("STATUS %h with estimate set B complete and CTRL = 0x4 inside the marked symbol", status);
    if (status[STATUS_FORMING])
      fail($sformatf("STATUS %h: formation B started before the scheduler left the marked symbol", status));
    if (status[STATUS_ENGINES_IDLE])
      fail($sformatf("STATUS %h: ENGINES_IDLE reads 1 while formation B is due", status));

    // BIST_CTRL.START is refused and starts nothing
    apb_access(1'b1, REG_BIST_CTRL, 32'h1, 4'hF, unused, error);
    if (error !== 1'b1)
      fail("BIST_CTRL.START completed without apb_pslverr while formation B is due");
    clk_cycles(200);
    read_status(status);
    if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE] || status[STATUS_ENGINES_IDLE])
      fail($sformatf("STATUS %h after the BIST_CTRL.START write: expected BIST_BUSY, BIST_DONE and ENGINES_IDLE clear", status));

    // A fall of pm_sw_pgood flushes the scheduler, and BIST must not run beside what follows
    due_watch = 1'b0;
    lyr_ignore = 1'b1;
    power_manager.drop_supply();
    wait_irq(2000, "pgood lost");
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_PGOOD_LOST);
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_PGOOD_LOST);
    for (int round = 0; round < 6; round++) begin
      clk_cycles(1000);
      read_status(status);
      $display("STATUS %h, %0d cycles after the fall", status, 1000 * (round + 1));
    end
    status_watch = 1'b0;
    $display("STATUS probe: BIST_BUSY in %0d cycles, BIST_BUSY with FORMING in %0d, ENGINES_IDLE while B was due in %0d",
             busy_cycles, both_cycles, due_idle_cycles);
  endtask

  // scan_mode after a power-up that timed out, so the clock of tiles 0 to 3 never ran.
  // The port rules and the layer scoreboard of function mode are off meanwhile, since
  // scan_mode lifts the clamps of tiles 0 to 3 while VDD_SW is off and their power-up
  // state runs down the chain.
  task automatic test_scan_mode_checks();
    watchdog_ns = 100000.0;
    power_manager.drop_supply();
    reset_all();
    apb_write(REG_PM_OFF_WAIT, 10);
    apb_write(REG_PM_TIMEOUT, 500);
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_PM_TIMEOUT);
    wait_irq(20000, "power-up timeout");
    expect_state(SEQ_FAULT, 1'b1, "after the power-up timeout");
    apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_PM_TIMEOUT);

    checks_armed = 1'b0;
    lyr_ignore = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b1;
    clk_cycles(800);
    scan_mode = 1'b0;
    clk_cycles(20);
    $display("scan_mode held for 800 clk cycles with scan_en low");
  endtask

  // Test selection
  initial begin
    int value;
    if ($value$plusargs("seed=%d", value))
      seed = 32'(value) * 32'h9E37_79B9 + 32'h1;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("lanes=%d", value) && value != 4) begin
      lanes = value;
      lanes_suffix = $sformatf(".lanes%0d", value);
    end
    $display("test %s, seed %0d, LANES %0d", test_name, seed, lanes);

    // Tests of other design review rows leave the restart bit to the top testbench
    lyr_restart_checked = test_name == "pgood_fault" || test_name == "pgood_stall" || test_name == "pgood_gram"
                          || test_name == "realign_reset" || test_name == "join_lag" || test_name == "realign_backlog"
                          || test_name == "realign_short" || test_name == "join_stall" || test_name == "join_backlog"
                          || test_name == "join_enable_wait" || test_name == "join_rejoin_split"
                          || test_name == "join_after_alone" || test_name == "join_placement_sweep";
    case (test_name)
      "gram_hold": test_gram_hold();
      "pgood_fault": test_pgood_fault(1'b0);
      "pgood_stall": test_pgood_fault(1'b1);
      "pgood_gram": test_pgood_gram();
      "mute_clear_drain": test_mute_clear(1'b1);
      "mute_clear_armed": test_mute_clear(1'b0);
      "reset_off_request": test_reset_off_request();
      "pause_after_switch": test_pause_after_switch();
      "pause_pending": test_pause_pending();
      "realign_reset": test_realign_reset();
      "join_wait_formation": test_join_wait_formation();
      "slot_switch_once": test_slot_switch_once();
      "join_lag": test_join_lag();
      "realign_backlog": test_realign_backlog();
      "realign_short": test_realign_short();
      "join_stall": test_join_stall();
      "join_backlog": test_join_backlog();
      "join_enable_wait": test_join_enable_wait();
      "window_estimate": test_window_estimate();
      "join_rejoin_split": test_join_rejoin_split();
      "join_after_alone": test_join_after_alone();
      "join_placement_sweep": test_join_placement_sweep();
      "bist_formation_due": test_bist_formation_due();
      "scan_mode_checks": test_scan_mode_checks();
      default: fail({"no test named ", test_name});
    endcase
    clk_cycles(20);
    finish_test();
  end

endmodule
