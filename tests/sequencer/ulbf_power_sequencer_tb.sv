// Unit testbench of ulbf_power_sequencer, driven through every reachable transition

`timescale 1ns/1ps

module ulbf_power_sequencer_tb;

  localparam logic [3:0] OFF_WAIT = 4'd0;
  localparam logic [3:0] POWER_UP = 4'd1;
  localparam logic [3:0] CLOCK_START = 4'd2;
  localparam logic [3:0] JOIN_WAIT = 4'd3;
  localparam logic [3:0] RUN = 4'd4;
  localparam logic [3:0] DRAIN = 4'd5;
  localparam logic [3:0] POWER_DOWN = 4'd6;
  localparam logic [3:0] MUTED = 4'd7;
  localparam logic [3:0] FAULT = 4'd8;

  localparam int OFF_WAIT_CYCLES = 6;
  localparam int PGOOD_CYCLES = 5;
  localparam int TIMEOUT_CYCLES = 40;
  localparam int TILE_RESET_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] pm_pgood_count = 16'(PGOOD_CYCLES);
  logic [23:0] pm_timeout = 24'(TIMEOUT_CYCLES);
  logic [23:0] pm_off_wait = 24'(OFF_WAIT_CYCLES);
  logic mute_go = 1'b0;
  logic unmute_req = 1'b0;
  logic drained = 1'b0;
  logic join_go = 1'b0;
  logic realign = 1'b0;
  logic rejoin = 1'b0;
  logic pm_sw_pgood = 1'b1;

  wire stop_issue;
  wire join_wait;
  wire flush;
  wire pm_sw_off_req;
  wire tiles_clk_en;
  wire tiles_rst_n;
  wire iso_chain;
  wire iso_io;
  wire head4;
  wire muted;
  wire [3:0] state;
  wire pgood_lost;
  wire pm_timeout_event;

  int errors = 0;

  always #0.5 clk = ~clk;

  ulbf_power_sequencer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .pm_pgood_count(pm_pgood_count),
    .pm_timeout(pm_timeout),
    .pm_off_wait(pm_off_wait),
    .mute_go(mute_go),
    .unmute_req(unmute_req),
    .drained(drained),
    .stop_issue(stop_issue),
    .join_go(join_go),
    .join_wait(join_wait),
    .realign(realign),
    .rejoin(rejoin),
    .flush(flush),
    .pm_sw_pgood(pm_sw_pgood),
    .pm_sw_off_req(pm_sw_off_req),
    .tiles_clk_en(tiles_clk_en),
    .tiles_rst_n(tiles_rst_n),
    .iso_chain(iso_chain),
    .iso_io(iso_io),
    .head4(head4),
    .muted(muted),
    .state(state),
    .pgood_lost(pgood_lost),
    .pm_timeout_event(pm_timeout_event)
  );

  task automatic fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  // State trace for the coverage script, one line a cycle
  logic [3:0] previous = OFF_WAIT;
  int state_cycles = 0;
  logic [3:0] left_state = OFF_WAIT;
  int left_after = 0;

  // Flush cycles still due: 16 from the first cycle in FAULT after a fall in RUN or DRAIN,
  // and 16 from the cycle after a realignment request
  localparam int FLUSH_CYCLES = 16;
  int flush_left = 0;
  bit realign_taken = 1'b0;
  int flushes = 0;

  // Length of the state just left, against the register that sets it
  // A register takes effect within two cycles, so the first wait after reset may run two longer.
  task automatic expect_length(logic [3:0] wanted, int cycles_in_state, int slack, string what);
    if (left_state !== wanted || left_after < cycles_in_state || left_after > cycles_in_state + slack)
      fail($sformatf("%s: left state %0d after %0d cycles, expected state %0d after %0d", what, left_state, left_after, wanted, cycles_in_state));
  endtask

  always @(posedge clk) begin
    $display("STATE %0d", state);

    // Outputs follow the state, and scan_mode overrides them
    if (!$isunknown(state) && rst_n) begin
      bit running;
      bit joined;
      bit isolate;
      bit off;
      running = state == RUN || state == DRAIN;
      joined = state == JOIN_WAIT || running;
      isolate = !running && !scan_mode;
      off = (state == POWER_DOWN || state == MUTED || state == FAULT) && !scan_mode;
      if (iso_chain !== isolate || head4 !== isolate || muted !== !running)
        fail($sformatf("state %0d: iso_chain %b head4 %b muted %b", state, iso_chain, head4, muted));
      if (iso_io !== (!joined && !scan_mode))
        fail($sformatf("state %0d: iso_io %b", state, iso_io));
      if (tiles_clk_en !== (state == CLOCK_START || joined))
        fail($sformatf("state %0d: tiles_clk_en %b", state, tiles_clk_en));
      if (tiles_rst_n !== (joined || scan_mode))
        fail($sformatf("state %0d: tiles_rst_n %b", state, tiles_rst_n));
      if (pm_sw_off_req !== off)
        fail($sformatf("state %0d: pm_sw_off_req %b", state, pm_sw_off_req));
      if (stop_issue !== (state == DRAIN) || join_wait !== (state == JOIN_WAIT))
        fail($sformatf("state %0d: stop_issue %b join_wait %b", state, stop_issue, join_wait));
    end

    // Flush beside the state, forced off in scan_mode
    if (!rst_n) begin
      flush_left = 0;
    end else begin
      if (state == FAULT && previous != FAULT && (previous == RUN || previous == DRAIN))
        flush_left = FLUSH_CYCLES;
      if (realign_taken)
        flush_left = FLUSH_CYCLES;
      if (flush !== (flush_left > 0 && !scan_mode))
        fail($sformatf("state %0d: flush %b, expected %b (%0d flush cycles left)", state, flush, flush_left > 0 && !scan_mode, flush_left));
      if (flush === 1'b1 && flush_left == FLUSH_CYCLES)
        flushes++;
      if (flush_left > 0)
        flush_left--;
    end
    realign_taken = rst_n && realign;

    // Interrupt events mark the entry into FAULT, by cause
    if (state == FAULT && previous != FAULT) begin
      bit handshake;
      handshake = previous == POWER_UP || previous == POWER_DOWN;
      if (pm_timeout_event !== handshake || pgood_lost !== !handshake)
        fail($sformatf("fault from %0d: pgood_lost %b pm_timeout_event %b", previous, pgood_lost, pm_timeout_event));
    end else if (pgood_lost !== 1'b0 || pm_timeout_event !== 1'b0) begin
      fail($sformatf("state %0d: pgood_lost %b pm_timeout_event %b outside a fault entry", state, pgood_lost, pm_timeout_event));
    end

    if (state != previous) begin
      left_state = previous;
      left_after = state_cycles;
    end
    if (!rst_n)
      state_cycles = 0;
    else
      state_cycles = state == previous ? state_cycles + 1 : 1;
    previous = state;
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  task automatic expect_state(logic [3:0] wanted, string what);
    if (state !== wanted)
      fail($sformatf("%s: state %0d, expected %0d", what, state, wanted));
  endtask

  task automatic wait_state(logic [3:0] wanted, int limit, string what);
    int waited = 0;
    while (state !== wanted && waited < limit) begin
      cycles(1);
      waited++;
    end
    expect_state(wanted, what);
  endtask

  // A reset of a few cycles, asserted between edges
  task automatic reset_pulse();
    #0.13;
    rst_n = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    expect_state(OFF_WAIT, "after reset");
  endtask

  task automatic power_up_to(logic [3:0] wanted);
    pm_sw_pgood = 1'b1;
    reset_pulse();
    if (wanted == OFF_WAIT)
      return;
    wait_state(POWER_UP, OFF_WAIT_CYCLES + 4, "power-up path after reset");
    cycles(1);
    expect_length(OFF_WAIT, OFF_WAIT_CYCLES, 2, "PM_OFF_WAIT after reset");
    if (wanted == POWER_UP)
      return;
    wait_state(CLOCK_START, PGOOD_CYCLES + 6, "clock start");
    cycles(1);
    expect_length(POWER_UP, PGOOD_CYCLES, 0, "PM_PGOOD with pgood already high");
    if (wanted == CLOCK_START)
      return;
    wait_state(JOIN_WAIT, TILE_RESET_CYCLES + 2, "join wait");
    cycles(1);
    expect_length(CLOCK_START, TILE_RESET_CYCLES, 0, "tile reset");
    if (wanted == JOIN_WAIT)
      return;
    cycles(3);
    pulse_join();
    expect_state(RUN, "run after join");
    if (wanted == RUN)
      return;
    pulse_mute();
    cycles(1);
    expect_state(DRAIN, "drain after mute");
    if (wanted == DRAIN)
      return;
    cycles(4);
    drained = 1'b1;
    cycles(1);
    drained = 1'b0;
    expect_state(POWER_DOWN, "power down after drain");
  endtask

  task automatic pulse_join();
    join_go = 1'b1;
    cycles(1);
    join_go = 1'b0;
  endtask

  task automatic pulse_realign();
    realign = 1'b1;
    cycles(1);
    realign = 1'b0;
  endtask

  task automatic pulse_rejoin();
    rejoin = 1'b1;
    cycles(1);
    rejoin = 1'b0;
  endtask

  task automatic pulse_mute();
    mute_go = 1'b1;
    cycles(1);
    mute_go = 1'b0;
  endtask

  initial begin
    cycles(4);
    rst_n = 1'b1;

    // Normal mute and unmute
    power_up_to(POWER_DOWN);
    cycles(5);
    pm_sw_pgood = 1'b0;
    wait_state(MUTED, 6, "muted after pgood fell");
    cycles(10);
    unmute_req = 1'b1;
    cycles(1);
    unmute_req = 1'b0;
    expect_state(POWER_UP, "power up after unmute");
    cycles(8);
    pm_sw_pgood = 1'b1;
    wait_state(CLOCK_START, PGOOD_CYCLES + 6, "clock start after unmute");
    wait_state(JOIN_WAIT, TILE_RESET_CYCLES + 2, "join wait after unmute");

    // Mute before the tiles have joined
    pulse_mute();
    cycles(1);
    expect_state(POWER_DOWN, "mute pending in join wait");
    pm_sw_pgood = 1'b0;
    wait_state(MUTED, 6, "muted from join wait");

    // rst_n alone while muted goes back to the isolated reset state
    cycles(3);
    pm_sw_pgood = 1'b0;
    reset_pulse();
    cycles(2);
    if (pm_sw_off_req !== 1'b0 || iso_chain !== 1'b1 || tiles_rst_n !== 1'b0)
      fail("rst_n while muted: tiles not held isolated in reset");

    // Power-up timeout with no power-good, CTRL.MUTE clear so that FAULT holds
    unmute_req = 1'b1;
    wait_state(POWER_UP, OFF_WAIT_CYCLES + 4, "power up with pgood low");
    wait_state(FAULT, TIMEOUT_CYCLES + 4, "power-up timeout");
    cycles(1);
    expect_length(POWER_UP, TIMEOUT_CYCLES, 0, "PM_TIMEOUT in power-up");
    cycles(OFF_WAIT_CYCLES + 10);
    expect_state(FAULT, "fault holds with CTRL.MUTE clear");

    // CTRL.MUTE set once FAULT has lasted PM_OFF_WAIT cycles moves it to MUTED at once
    unmute_req = 1'b0;
    cycles(1);
    expect_state(MUTED, "CTRL.MUTE set in FAULT after a timeout");

    // Power-down timeout with pgood stuck high
    power_up_to(POWER_DOWN);
    wait_state(FAULT, TIMEOUT_CYCLES + 4, "power-down timeout");
    cycles(1);
    expect_length(POWER_DOWN, TIMEOUT_CYCLES, 0, "PM_TIMEOUT in power-down");

    // An unmute in POWER_DOWN waits for pgood to fall, and one in DRAIN does not stop it
    power_up_to(DRAIN);
    unmute_req = 1'b1;
    cycles(5);
    expect_state(DRAIN, "unmute during the drain");
    drained = 1'b1;
    cycles(1);
    drained = 1'b0;
    expect_state(POWER_DOWN, "drain finished with unmute high");
    cycles(10);
    expect_state(POWER_DOWN, "unmute before pgood fell");
    pm_sw_pgood = 1'b0;
    wait_state(MUTED, 6, "muted after the late fall");
    cycles(1);
    expect_state(POWER_UP, "power up after the held unmute");
    unmute_req = 1'b0;

    // Unrequested fall of pgood in every powered state, with CTRL.MUTE set, so that FAULT
    // moves to MUTED after PM_OFF_WAIT cycles
    foreach (powered_states[index]) begin
      power_up_to(powered_states[index]);
      cycles(2);
      pm_sw_pgood = 1'b0;
      wait_state(FAULT, 6, "pgood lost");
      wait_state(MUTED, OFF_WAIT_CYCLES + 2, "CTRL.MUTE set at the fall");
      cycles(1);
      expect_length(FAULT, OFF_WAIT_CYCLES, 0, "PM_OFF_WAIT in FAULT");
    end

    // A fall in RUN with CTRL.MUTE clear: FAULT holds, scan_mode masks the flush, and a
    // realignment flushes again beside FAULT
    power_up_to(RUN);
    unmute_req = 1'b1;
    cycles(2);
    pm_sw_pgood = 1'b0;
    wait_state(FAULT, 6, "pgood lost in RUN");
    cycles(4);
    scan_mode = 1'b1;
    cycles(3);
    scan_mode = 1'b0;
    cycles(OFF_WAIT_CYCLES + 20);
    expect_state(FAULT, "fault holds with CTRL.MUTE clear");
    pulse_realign();
    cycles(FLUSH_CYCLES + 4);
    expect_state(FAULT, "realignment beside FAULT");
    unmute_req = 1'b0;
    cycles(1);
    expect_state(MUTED, "CTRL.MUTE set in FAULT");
    cycles(4);
    unmute_req = 1'b1;
    cycles(1);
    expect_state(POWER_UP, "power up after the fault");
    unmute_req = 1'b0;
    pm_sw_pgood = 1'b1;
    wait_state(JOIN_WAIT, PGOOD_CYCLES + TILE_RESET_CYCLES + 8, "join wait after the fault");

    // A realignment while tiles 0 to 3 wait to join resets them again
    cycles(3);
    pulse_realign();
    expect_state(CLOCK_START, "realignment in JOIN_WAIT");
    wait_state(JOIN_WAIT, TILE_RESET_CYCLES + 2, "join wait after the realignment");
    cycles(1);
    expect_length(CLOCK_START, TILE_RESET_CYCLES, 0, "tile reset after the realignment");
    pulse_join();
    expect_state(RUN, "run after the realignment");

    // A rejoin resets them again without a flush, and means nothing in RUN
    pulse_rejoin();
    expect_state(RUN, "rejoin in RUN");
    reset_pulse();
    power_up_to(JOIN_WAIT);
    cycles(3);
    pulse_rejoin();
    expect_state(CLOCK_START, "rejoin in JOIN_WAIT");
    wait_state(JOIN_WAIT, TILE_RESET_CYCLES + 2, "join wait after the rejoin");
    cycles(1);
    expect_length(CLOCK_START, TILE_RESET_CYCLES, 0, "tile reset after the rejoin");
    pulse_join();
    expect_state(RUN, "run after the rejoin");

    // rst_n alone in every state
    foreach (all_states[index]) begin
      if (all_states[index] == FAULT || all_states[index] == MUTED)
        continue;
      power_up_to(all_states[index]);
      cycles(1);
      reset_pulse();
    end

    // Fault and muted states reset too
    power_up_to(POWER_DOWN);
    pm_sw_pgood = 1'b0;
    wait_state(MUTED, 6, "muted");
    reset_pulse();
    pm_sw_pgood = 1'b1;
    power_up_to(POWER_DOWN);
    wait_state(FAULT, TIMEOUT_CYCLES + 4, "power-down timeout");
    reset_pulse();

    // scan_mode forces the tiles out of isolation and reset, and the request low
    power_up_to(POWER_DOWN);
    pm_sw_pgood = 1'b0;
    wait_state(MUTED, 6, "muted before scan");
    scan_mode = 1'b1;
    cycles(3);
    if (iso_chain || iso_io || head4 || !tiles_rst_n || pm_sw_off_req)
      fail("scan_mode does not override the sequencer outputs");
    scan_mode = 1'b0;
    cycles(2);

    // Three falls in RUN or DRAIN and two realignments each started a flush
    if (flushes != 5)
      fail($sformatf("%0d flushes seen, expected 5", flushes));
    $display("sequencer bench: %0d errors, %0d flushes", errors, flushes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  logic [3:0] powered_states [4] = '{CLOCK_START, JOIN_WAIT, RUN, DRAIN};
  logic [3:0] all_states [9] = '{OFF_WAIT, POWER_UP, CLOCK_START, JOIN_WAIT, RUN, DRAIN, POWER_DOWN, MUTED, FAULT};

  initial begin
    #200000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
