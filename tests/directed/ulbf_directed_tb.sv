// Directed tests of design review cases, run by tests/directed/run.sh

`timescale 1ns/1ps

module ulbf_directed_tb;

  `include "ulbf_tb_harness.svh"
  `include "ulbf_tb_common.svh"
  `include "ulbf_tb_tests.svh"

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

  // DR-18: power-good lost with jobs in the chain, then the next symbol on 16 antennas
  task automatic test_pgood_fault();
    int second_layer;
    int second_beat;
    watchdog_ns = 300000.0;
    start_case("mute16", 1'b1);
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_PGOOD_LOST);

    // Drop the supply once layers flow, so that tokens are between tile 4 and tile 7
    expect_layers(0, lyr_count);
    restart_antennas(0, symbol_first_beat(4, 1));
    while (lyr_index < 24)
      clk_cycles(1);
    lyr_ignore = 1'b1;
    power_manager.drop_supply();
    wait_irq(2000, "pgood lost");
    apb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_PGOOD_LOST, 32'h1 << IRQ_PGOOD_LOST);
    wait_streams(4, 5000, "symbol 0 after the fault");
    clk_cycles(500);

    // Symbol 1 on tiles 4 to 7 against the model
    second_layer = symbol_first_layer(1);
    lyr_ignore = 1'b0;
    expect_layers(second_layer, lyr_count);
    for (int t = 4; t < TILES; t++) begin
      second_beat = symbol_first_beat(t, 1);
      ant_sent[t] = second_beat;
      ant_stop[t] = ant_count[t];
    end
    wait_layers(20000);
    $display("%0d layers ignored around the fault, symbol 1 checked from layer %0d", layers_ignored, second_layer);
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
        rst_n = 1'b0;
        #(reset_ns());
        rst_n = 1'b1;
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

  // Test selection
  initial begin
    int value;
    if ($value$plusargs("seed=%d", value))
      seed = 32'(value) * 32'h9E37_79B9 + 32'h1;
    if ($value$plusargs("test=%s", test_name)) begin end
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "gram_hold": test_gram_hold();
      "pgood_fault": test_pgood_fault();
      "mute_clear_drain": test_mute_clear(1'b1);
      "mute_clear_armed": test_mute_clear(1'b0);
      "reset_off_request": test_reset_off_request();
      "pause_after_switch": test_pause_after_switch();
      default: fail({"no test named ", test_name});
    endcase
    clk_cycles(20);
    finish_test();
  end

endmodule
