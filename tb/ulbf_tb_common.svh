// Stimulus, monitors and access tasks of the ulbf testbench

// Verdict
int errors = 0;
string test_name = "workload";
real watchdog_ns = 100000.0;

task automatic fail(string text);
  errors++;
  if (errors <= 40)
    $display("ERROR %0.3f ns: %s", $realtime, text);
endtask

task automatic finish_test();
  errors += power_manager.protocol_errors;
  if (reset_transfers > 0)
    $display("ERROR: %0d clk edges with a stream transfer while rst_n was low", reset_transfers);
  $display("test %s: %0d errors, %0d layers checked, %0d restart bits, %0d clk cycles, %0d APB accesses with %0d wait cycles",
           test_name, errors, layers_checked, restarts_seen, cycle, apb_accesses, apb_wait_cycles);
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %0d errors in test %s", errors, test_name);
  $finish;
endtask

initial begin
  forever begin
    #1000;
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
      finish_test();
    end
  end
end

// Random numbers
// An own xorshift keeps runs repeatable across simulators and gate-level starts.
int unsigned seed = 32'h1234_5678;

function automatic int unsigned random_word();
  seed ^= seed << 13;
  seed ^= seed >> 17;
  seed ^= seed << 5;
  return seed;
endfunction

function automatic int random_below(int limit);
  return (limit <= 1) ? 0 : int'(random_word() % limit);
endfunction

// Cycle count and sampling point
longint cycle = 0;
always @(posedge clk) cycle++;

task automatic clk_cycles(int count);
  repeat (count) @(posedge clk);
  #(clk_period * 0.5);
endtask

task automatic pclk_cycles(int count);
  repeat (count) @(posedge pclk);
  #(pclk_period * 0.3);
endtask

// Case files
string case_name = "";

logic [66:0] ant_file [0:ANT_DEPTH];
logic [66:0] ant_beats [TILES][0:ANT_DEPTH-1];
int ant_count [TILES];

logic [136:0] est_file [0:EST_DEPTH];
int est_count = 0;

logic [35:0] lyr_file [0:LYR_DEPTH];
int lyr_count = 0;

logic [392:0] wpre_file [0:ROW_DEPTH];
int wpre_count = 0;
logic [392:0] wexp_file [0:ROW_DEPTH];
int wexp_count = 0;

logic [137:0] emem_file [0:512];
int emem_count = 0;

logic [43:0] regs_file [0:REG_DEPTH];
int regs_count = 0;

function automatic int count_of(logic [63:0] first, int depth, string file);
  if ($isunknown(first) || first > depth) begin
    $display("ERROR: %s has no valid count", file);
    return -1;
  end
  return int'(first);
endfunction

function automatic string case_file(string name, string file);
  return $sformatf("tests/cases/%s/%s", name, file);
endfunction

task automatic load_antennas(string name);
  for (int t = 0; t < TILES; t++) begin
    string file = case_file(name, $sformatf("ant%0d.hex", t));
    ant_file[0] = 'x;
    $readmemh(file, ant_file);
    ant_count[t] = count_of(64'(ant_file[0]), ANT_DEPTH, file);
    if (ant_count[t] < 0) begin
      fail({"cannot read ", file});
      ant_count[t] = 0;
    end
    for (int n = 0; n < ant_count[t]; n++)
      ant_beats[t][n] = ant_file[n + 1];
  end
endtask

task automatic load_estimates(string name);
  string file = case_file(name, "est.hex");
  est_file[0] = 'x;
  $readmemh(file, est_file);
  est_count = count_of(64'(est_file[0]), EST_DEPTH, file);
  if (est_count < 0) begin
    fail({"cannot read ", file});
    est_count = 0;
  end
endtask

// Expected files of another LANES, for builds of the design with 5 or 6 lanes
string lanes_suffix = "";

task automatic load_layers(string name);
  string file = case_file(name, {"lyr", lanes_suffix, ".hex"});
  lyr_file[0] = 'x;
  $readmemh(file, lyr_file);
  lyr_count = count_of(64'(lyr_file[0]), LYR_DEPTH, file);
  if (lyr_count < 0) begin
    fail({"cannot read ", file});
    lyr_count = 0;
  end
endtask

task automatic load_rows(string name);
  string file = case_file(name, "wpre.hex");
  wpre_file[0] = 'x;
  $readmemh(file, wpre_file);
  wpre_count = count_of(64'(wpre_file[0]), ROW_DEPTH, file);
  file = case_file(name, "wexp.hex");
  wexp_file[0] = 'x;
  $readmemh(file, wexp_file);
  wexp_count = count_of(64'(wexp_file[0]), ROW_DEPTH, file);
  if (wexp_count > 0 && lanes_suffix != "") begin
    file = case_file(name, {"wexp", lanes_suffix, ".hex"});
    $readmemh(file, wexp_file);
    wexp_count = count_of(64'(wexp_file[0]), ROW_DEPTH, file);
  end
  if (wpre_count < 0 || wexp_count < 0) begin
    fail({"cannot read the weight rows of ", name});
    wpre_count = 0;
    wexp_count = 0;
  end
endtask

task automatic load_registers(string name);
  string file = case_file(name, "regs.hex");
  regs_file[0] = 'x;
  $readmemh(file, regs_file);
  regs_count = count_of(64'(regs_file[0]), REG_DEPTH, file);
  if (regs_count < 0) begin
    fail({"cannot read ", file});
    regs_count = 0;
  end
endtask

task automatic load_case(string name);
  case_name = name;
  load_antennas(name);
  load_estimates(name);
  load_layers(name);
  load_rows(name);
  load_registers(name);
  $display("case %s: %0d beats a stream, %0d estimate beats, %0d layers, %0d+%0d weight rows",
           name, ant_count[0], est_count, lyr_count, wpre_count, wexp_count);
endtask

// CARRIER value that the case writes, else the reset value
function automatic logic [31:0] case_carrier();
  for (int n = 1; n <= regs_count; n++)
    if (regs_file[n][43:32] == REG_CARRIER)
      return regs_file[n][31:0];
  return 32'h0000_030F;
endfunction

// Sets the last-of-slot mark on every subcarrier of one symbol, counted from 0
// Streams of the cases hold whole subcarriers, so even beats are first beats.
task automatic mark_slot_end(int symbol);
  for (int t = 0; t < TILES; t++) begin
    int index = -1;
    for (int n = 0; n < ant_count[t]; n += 2) begin
      if (ant_beats[t][n][65])
        index++;
      if (index == symbol)
        ant_beats[t][n][66] = 1'b1;
    end
  end
endtask

// First layer and first beat of a symbol, counted from 0
function automatic int symbol_first_layer(int symbol);
  int found = 0;
  if (symbol == 0)
    return 0;
  for (int n = 0; n < lyr_count; n++)
    if (lyr_file[n + 1][32]) begin
      found++;
      if (found == symbol)
        return n + 1;
    end
  return lyr_count;
endfunction

function automatic int symbol_first_beat(int t, int symbol);
  int index = -1;
  for (int n = 0; n < ant_count[t]; n += 2) begin
    if (ant_beats[t][n][65])
      index++;
    if (index == symbol)
      return n;
  end
  return ant_count[t];
endfunction

// Antenna sources
// A beat once offered stays until it is taken, as AXI4-Stream requires.
int ant_sent [TILES];
int ant_stop [TILES];
int ant_gap [TILES];
bit ant_hold = 1'b0;

// A stream that was held off for longer than its FIFO could cover catches up with
// stream 4, as a real-time front end would after sending the beat it held.
bit [TILES-1:0] ant_follow = '0;

// A zero subcarrier that is a whole symbol, which tiles 0 to 3 join on
bit ant_join = 1'b0;

// Idle cycles before marked beats, the same in every stream
bit ant_pause_before [0:ANT_DEPTH-1];
int ant_pause_cycles = 0;
int ant_pause_left [TILES];
int ant_paused_at [TILES];

function automatic logic [66:0] beat_of(int t, int n);
  if (ant_join)
    return n == 0 ? {2'b01, 1'b0, 64'h0} : {2'b00, 1'b1, 64'h0};
  return ant_beats[t][n];
endfunction

function automatic int stream_length(int t);
  return ant_join ? 2 : ant_count[t];
endfunction

initial begin
  for (int t = 0; t < TILES; t++) begin
    ant_sent[t] = 0;
    ant_stop[t] = 0;
    ant_gap[t] = 0;
    ant_count[t] = 0;
    ant_pause_left[t] = 0;
    ant_paused_at[t] = -1;
  end
  for (int n = 0; n < ANT_DEPTH; n++)
    ant_pause_before[n] = 1'b0;
end

task automatic restart_antennas(int first_beat, int stop_beat);
  for (int t = 0; t < TILES; t++) begin
    ant_sent[t] = first_beat;
    ant_stop[t] = stop_beat;
  end
endtask

always @(posedge clk) begin : antenna_sources
  bit [TILES-1:0] taken;
  for (int t = 0; t < TILES; t++) begin
    taken[t] = ant_tvalid[t] && ant_tready[t] === 1'b1;
    if (taken[t])
      ant_sent[t]++;
  end
  #(clk_period * 0.2);
  for (int t = 0; t < TILES; t++) begin
    bit pausing;
    if (ant_tvalid[t] && !taken[t] && !ant_hold)
      continue;
    pausing = 1'b0;
    if (ant_follow[t] && ant_sent[4] - ant_sent[t] > 24)
      ant_sent[t] = ant_sent[4];
    if (ant_pause_cycles > 0 && !ant_join && ant_sent[t] < ANT_DEPTH && ant_pause_before[ant_sent[t]] && ant_paused_at[t] != ant_sent[t]) begin
      ant_paused_at[t] = ant_sent[t];
      ant_pause_left[t] = ant_pause_cycles;
    end
    if (ant_pause_left[t] > 0) begin
      ant_pause_left[t]--;
      pausing = 1'b1;
    end
    if (!ant_hold && !pausing && ant_sent[t] < stream_length(t) && ant_sent[t] < ant_stop[t] && random_below(100) >= ant_gap[t]) begin
      {ant_tuser[t], ant_tlast[t], ant_tdata[t]} = beat_of(t, ant_sent[t]);
      ant_tvalid[t] = 1'b1;
    end else begin
      ant_tvalid[t] = 1'b0;
    end
  end
end

// Estimate source
int est_sent = 0;
int est_stop = 0;
int est_gap = 0;
longint est_last_cycle = 0;

always @(posedge clk) begin : estimate_source
  bit taken;
  taken = est_tvalid && est_tready === 1'b1;
  if (taken) begin
    est_sent++;
    est_last_cycle = cycle;
  end
  #(clk_period * 0.2);
  if (!(est_tvalid && !taken)) begin
    if (est_sent < est_count && est_sent < est_stop && random_below(100) >= est_gap) begin
      {est_tuser, est_tlast, est_tdata} = est_file[est_sent + 1];
      est_tvalid = 1'b1;
    end else begin
      est_tvalid = 1'b0;
    end
  end
end

// Layer sink and scoreboard
// Layers are compared in order against the model, never cycle by cycle.
int lyr_stall = 0;
int lyr_index = 0;
int lyr_expected_end = 0;
int layers_checked = 0;
int layers_ignored = 0;
longint lyr_first_cycle = -1;
longint lyr_last_cycle = -1;
bit lyr_waiting = 1'b0;
logic [36:0] lyr_offered;
bit lyr_zero = 1'b0;
bit lyr_ignore = 1'b0;

// Layers below lyr_data_from are held to their layer number and last flag only
int lyr_data_from = 0;

// Restart bit
// lyr_tuser[3] is due on the first layer after rst_n and on the first layer after a flush.
// After a flush, up to lyr_restart_grace layers of the cut symbol may still come first.
bit lyr_restart_checked = 1'b1;
bit lyr_restart_due = 1'b1;
int lyr_restart_grace = 0;
int restarts_seen = 0;

task automatic expect_flush_restart(int grace);
  lyr_restart_due = 1'b1;
  lyr_restart_grace = grace;
endtask

function automatic logic [35:0] expected_layer(int index);
  if (lyr_zero)
    return {3'(index % 8), index % 8 == 7, 32'h0};
  return lyr_file[index + 1];
endfunction

// Outputs are judged only once a clock edge has seen rst_n low, since the registers'
// start values stand until then.
bit reset_acted = 1'b0;

always @(posedge clk) begin
  if (!rst_n)
    reset_acted <= 1'b1;
end

always @(posedge clk) begin : layer_sink
  logic [35:0] word;
  word = {lyr_tuser[2:0], lyr_tlast, lyr_tdata};
  if (reset_acted && rst_n && lyr_waiting && (lyr_tvalid !== 1'b1 || {lyr_tuser[3], word} !== lyr_offered))
    fail("lyr changed while lyr_tready was low");

  // Restart bit on every transfer, ignored layers included
  if (!rst_n) begin
    lyr_restart_due = 1'b1;
    lyr_restart_grace = 0;
  end else if (reset_acted && lyr_tvalid === 1'b1 && lyr_tready) begin
    if (lyr_tuser[3] === 1'b1)
      restarts_seen++;
    if (lyr_restart_checked && lyr_tuser[3] !== lyr_restart_due && !(lyr_restart_due && lyr_restart_grace > 0))
      fail($sformatf("layer %h: restart bit lyr_tuser[3] is %b, expected %b", word, lyr_tuser[3], lyr_restart_due));
    if (lyr_restart_due && lyr_tuser[3] !== 1'b1 && lyr_restart_grace > 0) begin
      lyr_restart_grace--;
    end else begin
      lyr_restart_due = 1'b0;
      lyr_restart_grace = 0;
    end
  end

  if (!reset_acted) begin
  end else if (lyr_tvalid === 1'b1 && lyr_tready && lyr_ignore) begin
    layers_ignored++;
  end else if (lyr_tvalid === 1'b1 && lyr_tready) begin
    logic [35:0] expected;
    expected = expected_layer(lyr_index);
    if (lyr_index >= lyr_expected_end) begin
      fail($sformatf("unexpected layer %h", word));
    end else if (lyr_index < lyr_data_from) begin
      if (word[35:32] !== expected[35:32])
        fail($sformatf("layer %0d (subcarrier %0d layer %0d): expected layer number and last flag %h, seen %h",
                       lyr_index, lyr_index / 8, lyr_index % 8, expected[35:32], word[35:32]));
    end else if (word !== expected) begin
      fail($sformatf("layer %0d (subcarrier %0d layer %0d): expected %h, seen %h",
                     lyr_index, lyr_index / 8, lyr_index % 8, expected, word));
    end
    if (join_layer >= 0 && lyr_index >= join_layer)
      close_join_window("first layer of the joined symbol");
    lyr_index++;
    layers_checked++;
    if (lyr_first_cycle < 0)
      lyr_first_cycle = cycle;
    lyr_last_cycle = cycle;
  end
  lyr_waiting = rst_n && lyr_tvalid === 1'b1 && !lyr_tready;
  lyr_offered = {lyr_tuser[3], word};
  #(clk_period * 0.2);
  lyr_tready = random_below(100) >= lyr_stall;
end

task automatic expect_layers(int first, int stop);
  lyr_index = first;
  lyr_data_from = first;
  lyr_expected_end = stop;
  lyr_first_cycle = -1;
  lyr_last_cycle = -1;
endtask

task automatic wait_layers(int timeout_cycles);
  int waited = 0;
  while (lyr_index < lyr_expected_end && waited < timeout_cycles) begin
    clk_cycles(1);
    waited++;
  end
  if (lyr_index < lyr_expected_end)
    fail($sformatf("layers stopped at %0d of %0d", lyr_index, lyr_expected_end));
endtask

// Port rules while a domain is in reset
bit checks_armed = 1'b0;

int reset_transfers = 0;

// A reset asserted in a run is judged from its first edge, the power-on reset only after it
// has acted, because the outputs are unknown until then.
always @(posedge clk) begin : reset_rules
  if (!rst_n && checks_armed) begin
    if ((ant_tready & ant_tvalid) !== '0 || (est_tready && est_tvalid) || (lyr_tvalid && lyr_tready)) begin
      reset_transfers++;
      if (reset_transfers <= 3)
        fail($sformatf("transfer while rst_n is low: ant_tready %b ant_tvalid %b est_tready %b est_tvalid %b lyr_tvalid %b",
                       ant_tready, ant_tvalid, est_tready, est_tvalid, lyr_tvalid));
      else
        errors++;
    end
  end else if (rst_n && checks_armed) begin
    if ($isunknown({ant_tready, est_tready, lyr_tvalid, irq, pm_sw_off_req}))
      fail($sformatf("unknown control output: ant_tready %b est_tready %b lyr_tvalid %b irq %b pm_sw_off_req %b",
                     ant_tready, est_tready, lyr_tvalid, irq, pm_sw_off_req));
    if (lyr_tvalid === 1'b1 && $isunknown({lyr_tdata, lyr_tuser, lyr_tlast}))
      fail("unknown layer word");
  end
end

// Tiles 0 to 3 take no beat while their supply is off, and their scan outputs stay clamped.
// An unrequested fall passes the two-flop synchronizer before the sequencer isolates.
int supply_off_cycles = 0;

always @(posedge clk) begin : switched_rules
  supply_off_cycles = power_manager.powered ? 0 : supply_off_cycles + 1;
  if (checks_armed && rst_n && supply_off_cycles > 4) begin
    if (ant_tready[3:0] !== 4'b0)
      fail($sformatf("ant_tready[3:0] %b while VDD_SW is off", ant_tready[3:0]));
    if (scan_out[15:0] !== 16'h0)
      fail($sformatf("scan_out[15:0] %h while VDD_SW is off", scan_out[15:0]));
  end
end

// Tiles 0 to 3 come back only after pgood has been high for PM_PGOOD cycles and their reset
// has run for 16, so ant_tready[3:0] rises no earlier.
int pgood_high_cycles = 0;
bit tiles_out = 1'b1;
int pgood_rule_cycles = 32;

always @(posedge clk) begin : power_up_rules
  if (!rst_n || !pm_sw_pgood)
    tiles_out = 1'b1;
  else if (checks_armed && tiles_out && ant_tready[3:0] != 4'h0) begin
    tiles_out = 1'b0;
    $display("tiles 0 to 3 back %0d cycles after pgood rose", pgood_high_cycles);
    if (pgood_high_cycles < pgood_rule_cycles + 16)
      fail($sformatf("ant_tready[3:0] %b only %0d cycles after pgood rose", ant_tready[3:0], pgood_high_cycles));
  end
  pgood_high_cycles = pm_sw_pgood ? pgood_high_cycles + 1 : 0;
end

// Hold of streams 0 to 3 before the join
// Positions count the beats taken on streams 0 to 3 and 7 from the release of the clamps
// that follows a power-up path (rst_n, or pm_sw_off_req raised for a mute or a fault), the
// first beat being 64, and they run on through every rejoin. While the tiles wait to join,
// no beat of streams 0 to 3 may lie more than one symbol and 33 beats past stream 7's last
// start, or 33 beats past its next beat before it has shown a start since rst_n.
// The window closes at the first layer of the symbol that the test expects the join to
// take (join_layer), at a STATUS read outside CLOCK_START and JOIN_WAIT, or at the next
// power-down. A start of stream 7 in the same cycle as a lower beat does not yet count.
localparam int JOIN_OFFSET = 64;
localparam int JOIN_LEAD = 33;

logic [31:0] carrier_shadow = 32'h0000_030F;
bit join_armed = 1'b1;
bit join_open = 1'b0;
int join_layer = -1;
longint lower_next [4];
longint seven_next = 0;
longint seven_start = 0;
bit seven_started = 1'b0;

// Highest position less bound of every stream's beats, cycles held at the bound, and
// whether a beat within two of the bound was taken while stream 7 still lay more than 34
// beats short of its next start, where the bound cannot yet move
longint join_margin [4];
int join_held [4];
bit join_reached [4];

function automatic longint symbol_beats();
  return 2 * (216 * longint'(carrier_shadow[3:0]) + 12 * longint'(carrier_shadow[12:8]));
endfunction

function automatic longint join_bound();
  return seven_started ? seven_start + symbol_beats() + JOIN_LEAD : seven_next + JOIN_LEAD;
endfunction

task automatic close_join_window(string reason);
  string margins = "";
  if (!join_open)
    return;
  for (int u = 0; u < 4; u++)
    margins = {margins, $sformatf(" %0d:", u), lower_next[u] == JOIN_OFFSET ? "none" : $sformatf("%0d", join_margin[u]),
               $sformatf("/%0d", join_held[u])};
  $display("join window closed at %0.3f ns (%s), stream:last beat from the hold bound/cycles held at it%s",
           $realtime, reason, margins);
  join_open = 1'b0;
  join_layer = -1;
endtask

// Register writes and STATUS reads that the window depends on
task automatic note_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           logic [31:0] read_data, logic error);
  if (error !== 1'b0)
    return;
  if (write && address == REG_CARRIER) begin
    for (int k = 0; k < 4; k++)
      if (strobe[k])
        carrier_shadow[8 * k +: 8] = data[8 * k +: 8];
    carrier_shadow &= 32'h0000_1F0F;
  end
  if (!write && address == REG_STATUS && join_open && read_data[7:4] != 4'd2 && read_data[7:4] != 4'd3)
    close_join_window($sformatf("sequencer state %0d", read_data[7:4]));
endtask

always @(posedge clk) begin : join_hold_rules
  longint bound;
  if (!rst_n) begin
    close_join_window("rst_n");
    join_layer = -1;
    join_armed = 1'b1;
    seven_started = 1'b0;
    carrier_shadow = 32'h0000_030F;
  end else begin
    if (pm_sw_off_req === 1'b1) begin
      close_join_window("pm_sw_off_req");
      join_armed = 1'b1;
    end else if (join_armed && (|ant_tready[3:0]) === 1'b1) begin
      join_armed = 1'b0;
      join_open = 1'b1;
      seven_start += JOIN_OFFSET - seven_next;
      seven_next = JOIN_OFFSET;
      for (int u = 0; u < 4; u++) begin
        lower_next[u] = JOIN_OFFSET;
        join_margin[u] = -(longint'(1) << 40);
        join_held[u] = 0;
        join_reached[u] = 1'b0;
      end
    end

    // Lower beats against the bound of the cycle before
    if (join_open) begin
      bound = join_bound();
      for (int u = 0; u < 4; u++) begin
        if (ant_tvalid[u] && ant_tready[u] === 1'b1) begin
          if (lower_next[u] > bound)
            fail($sformatf("stream %0d took a beat at position %0d while waiting to join, past the hold bound %0d (stream 7 %s, symbol %0d beats)",
                           u, lower_next[u], bound,
                           seven_started ? $sformatf("last start at %0d", seven_start) : $sformatf("next beat at %0d, no start yet", seven_next),
                           symbol_beats()));
          if (lower_next[u] - bound > join_margin[u])
            join_margin[u] = lower_next[u] - bound;
          if (seven_started && lower_next[u] >= bound - 2 && seven_next + JOIN_LEAD + 1 < seven_start + symbol_beats())
            join_reached[u] = 1'b1;
          lower_next[u]++;
        end else if (ant_tvalid[u] && lower_next[u] >= bound - 1) begin
          join_held[u]++;
        end
      end
    end

    if (ant_tvalid[7] && ant_tready[7] === 1'b1) begin
      if (ant_tuser[7][0]) begin
        seven_start = seven_next;
        seven_started = 1'b1;
      end
      seven_next++;
    end
  end
end

// The APB side answers with pready and pslverr high until the second pclk edge after
// presetn rises, so they must still be high just after the first.
always @(posedge presetn) begin : presetn_release
  @(posedge pclk);
  #(0.5);
  if (checks_armed && (apb_pready !== 1'b1 || apb_pslverr !== 1'b1 || apb_prdata !== 32'h0))
    fail($sformatf("first pclk edge after presetn rose: pready %b pslverr %b prdata %h",
                   apb_pready, apb_pslverr, apb_prdata));
end

// Resets
// Shortest low time of either reset: 16 cycles of the slower clock
function automatic real reset_ns();
  return 16.0 * (clk_period > pclk_period ? clk_period : pclk_period);
endfunction

// Every pulse lasts exactly reset_ns() from its fall. A caller that wants the release off
// the clock edges places the fall off them, since the length is a whole number of cycles.
realtime core_reset_fell = 0.0;
realtime apb_reset_fell = 0.0;

task automatic assert_resets(bit core, bit apb);
  if (core) begin
    rst_n = 1'b0;
    core_reset_fell = $realtime;
  end
  if (apb) begin
    presetn = 1'b0;
    apb_reset_fell = $realtime;
  end
endtask

task automatic release_resets(bit core, bit apb);
  realtime fell = core ? core_reset_fell : apb_reset_fell;
  if (core && apb && core_reset_fell != apb_reset_fell)
    fail("rst_n and presetn released together after falling apart");
  if ($realtime > fell + reset_ns())
    fail($sformatf("reset released %0.3f ns after its fall, longer than %0.3f ns", $realtime - fell, reset_ns()));
  else
    #(fell + reset_ns() - $realtime);
  if (core) rst_n = 1'b1;
  if (apb) presetn = 1'b1;
endtask

// Both resets low from time zero or from now
task automatic reset_all();
  assert_resets(1'b1, 1'b1);
  release_resets(1'b1, 1'b1);
  clk_cycles(4);
  pclk_cycles(3);
  checks_armed = 1'b1;
endtask

// APB master
int apb_wait_limit = 400;
int apb_accesses = 0;
longint apb_wait_cycles = 0;

realtime apb_done_at = -1.0;

// A call straight after a completed access starts its setup phase in the next cycle
task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
  int waited = 0;
  if ($realtime != apb_done_at) begin
    @(posedge pclk);
    #(1.0);
  end
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = address;
  apb_pwdata = write ? data : 32'h0;
  apb_pstrb = write ? strobe : 4'h0;
  @(posedge pclk);
  #(1.0);
  apb_penable = 1'b1;
  forever begin
    @(posedge pclk);
    if (apb_pready === 1'b1)
      break;
    if (apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b", apb_pready));
    waited++;
    if (waited > apb_wait_limit) begin
      fail($sformatf("APB access to %h: no pready in %0d pclk cycles", address, apb_wait_limit));
      break;
    end
  end
  apb_accesses++;
  apb_wait_cycles += waited;
  read_data = apb_prdata;
  error = apb_pslverr;
  if ($isunknown(error))
    fail($sformatf("apb_pslverr is %b at %h", error, address));
  if (!write && !error && $isunknown(read_data))
    fail($sformatf("read of %h returned %h", address, read_data));
  note_access(write, address, data, strobe, read_data, error);
  #(1.0);
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
  apb_done_at = $realtime;
endtask

task automatic apb_write(logic [11:0] address, logic [31:0] data);
  logic [31:0] unused;
  logic error;
  apb_access(1'b1, address, data, 4'hF, unused, error);
  if (error !== 1'b0)
    fail($sformatf("write of %h to %h: pslverr", data, address));
endtask

// After rst_n the pclk side answers with pslverr until it has seen the release
task automatic apb_write_after_reset(logic [11:0] address, logic [31:0] data);
  logic [31:0] unused;
  logic error = 1'b1;
  for (int attempt = 0; attempt < 8 && error !== 1'b0; attempt++)
    apb_access(1'b1, address, data, 4'hF, unused, error);
  if (error !== 1'b0)
    fail($sformatf("write of %h to %h: pslverr long after the reset", data, address));
endtask

task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
  logic error;
  apb_access(1'b0, address, 32'h0, 4'h0, data, error);
  if (error !== 1'b0)
    fail($sformatf("read of %h: pslverr", address));
endtask

task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected);
  logic [31:0] data;
  apb_read(address, data);
  if ((data & mask) !== (expected & mask))
    fail($sformatf("register %h: expected %h under mask %h, seen %h", address, expected, mask, data));
endtask

task automatic apply_registers(bit with_ctrl);
  for (int n = 1; n <= regs_count; n++)
    if (with_ctrl || regs_file[n][43:32] != REG_CTRL)
      apb_write(regs_file[n][43:32], regs_file[n][31:0]);
endtask

function automatic logic [31:0] case_ctrl();
  logic [31:0] value = 0;
  for (int n = 1; n <= regs_count; n++)
    if (regs_file[n][43:32] == REG_CTRL)
      value = regs_file[n][31:0];
  return value;
endfunction

task automatic read_status(output logic [31:0] status);
  apb_read(REG_STATUS, status);
endtask

task automatic wait_status(int bit_index, bit value, int timeout_ns, string what);
  logic [31:0] status;
  realtime limit = $realtime + timeout_ns;
  do begin
    read_status(status);
  end while (status[bit_index] !== value && $realtime < limit);
  if (status[bit_index] !== value)
    fail($sformatf("%s: STATUS bit %0d not %0d after %0d ns (STATUS %h)", what, bit_index, value, timeout_ns, status));
endtask

// Memory window
// Bulk window traffic runs with clk ten times slower, which saves simulation time and
// changes nothing that the window depends on.

task automatic slow_clock(bit slow);
  clk_period = slow ? 10.0 * fast_period : fast_period;
endtask

task automatic window_write(int memory, int address, logic [127:0] word);
  apb_write(REG_MEM_ADDR, 32'((memory << 8) | address));
  for (int k = 0; k < 4; k++)
    apb_write(REG_MEM_DATA0 + 12'(4 * k), word[32 * k +: 32]);
  apb_write(REG_MEM_CMD, 32'h2);
endtask

task automatic window_read(input int memory, input int address, output logic [127:0] word);
  apb_write(REG_MEM_ADDR, 32'((memory << 8) | address));
  apb_write(REG_MEM_CMD, 32'h1);
  for (int k = 0; k < 4; k++)
    apb_read(REG_MEM_DATA0 + 12'(4 * k), word[32 * k +: 32]);
endtask

// Weight rows: memory 4 + 3 slot + part holds bits 128 part + 127 of row {subband, row}
task automatic write_weight_rows(int slot_override);
  slow_clock(1'b1);
  for (int n = 1; n <= wpre_count; n++) begin
    int slot = slot_override >= 0 ? slot_override : int'(wpre_file[n][392]);
    int address = int'(wpre_file[n][391:384]);
    for (int part = 0; part < 3; part++)
      window_write(4 + 3 * slot + part, address, wpre_file[n][128 * part +: 128]);
  end
  slow_clock(1'b0);
endtask

task automatic check_weight_rows(int slot_override);
  int mismatches = 0;
  slow_clock(1'b1);
  for (int n = 1; n <= wexp_count; n++) begin
    int slot = slot_override >= 0 ? slot_override : int'(wexp_file[n][392]);
    int address = int'(wexp_file[n][391:384]);
    for (int part = 0; part < 3; part++) begin
      logic [127:0] word;
      window_read(4 + 3 * slot + part, address, word);
      if (word !== wexp_file[n][128 * part +: 128]) begin
        mismatches++;
        fail($sformatf("weight slot %0d subband %0d row %0d part %0d: expected %h, seen %h", slot,
                       address >> 4, address % 16, part, wexp_file[n][128 * part +: 128], word));
      end
    end
  end
  slow_clock(1'b0);
  $display("weight rows checked: %0d rows, %0d parts differ", wexp_count, mismatches);
endtask

// Subband means of the estimate stream, kept to cross-check the model's memory file
logic [127:0] est_reference [16][8][8];
bit est_reference_valid [16];

function automatic logic signed [15:0] saturate16(longint value);
  if (value > 32767)
    return 16'sh7FFF;
  if (value < -32768)
    return -16'sh8000;
  return 16'(value);
endfunction

task automatic build_estimate_reference(logic [31:0] carrier);
  int subbands = int'(carrier[3:0]) + 1;
  int last_prbs = int'(carrier[12:8]);
  int position [16];
  for (int s = 0; s < 16; s++) begin
    position[s] = 0;
    est_reference_valid[s] = 0;
  end
  for (int n = 1; n <= est_count; n++) begin
    logic [127:0] data = est_file[n][127:0];
    logic [7:0] user = est_file[n][136:129];
    int subband = int'(user[3:0]);
    int prbs = subband == subbands - 1 ? last_prbs : 18;
    longint factor = (2 * 65536 + prbs) / (2 * prbs);
    int layer = (position[subband] / 8) % 8;
    int group = position[subband] % 8;
    position[subband]++;
    est_reference_valid[subband] = 1;
    for (int part = 0; part < 8; part++) begin
      longint value = longint'($signed(data[16 * part +: 16]));
      longint scaled = (value * factor + 32768) >>> 16;
      logic signed [15:0] old = $signed(est_reference[subband][layer][group][16 * part +: 16]);
      if (user[4])
        est_reference[subband][layer][group][16 * part +: 16] = saturate16(scaled);
      else
        est_reference[subband][layer][group][16 * part +: 16] = saturate16(longint'(old) + scaled);
    end
  end
endtask

// Estimate memory after the stream as the model gives it, {memory, address, word}
task automatic check_estimate_model(string name);
  string file = case_file(name, "emem.hex");
  int mismatches = 0;
  emem_file[0] = 'x;
  $readmemh(file, emem_file);
  emem_count = count_of(64'(emem_file[0]), 512, file);
  if (emem_count <= 0) begin
    fail({"cannot read ", file});
    return;
  end
  slow_clock(1'b1);
  for (int n = 1; n <= emem_count; n++) begin
    logic [127:0] word;
    int memory = int'(emem_file[n][137:136]);
    int address = int'(emem_file[n][135:128]);
    window_read(memory, address, word);
    if (word !== emem_file[n][127:0]) begin
      mismatches++;
      fail($sformatf("estimate memory %0d word %h: model %h, seen %h", memory, address, emem_file[n][127:0], word));
    end
    if (est_reference_valid[address >> 4] && emem_file[n][127:0] !== est_reference[address >> 4][(address >> 1) % 8][4 * (address % 2) + memory])
      fail($sformatf("estimate memory %0d word %h: the bench's own mean %h differs from the model",
                     memory, address, est_reference[address >> 4][(address >> 1) % 8][4 * (address % 2) + memory]));
  end
  slow_clock(1'b0);
  $display("estimate memory against the model: %0d words, %0d differ", emem_count, mismatches);
endtask

// Sequencer power-up after a reset, with short handshake counts
task automatic program_power_counts(int pgood_cycles, int timeout_cycles, int off_wait_cycles);
  apb_write(REG_PM_PGOOD, pgood_cycles);
  apb_write(REG_PM_TIMEOUT, timeout_cycles);
  apb_write(REG_PM_OFF_WAIT, off_wait_cycles);
endtask
