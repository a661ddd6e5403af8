// Tests of the ulbf testbench, chosen by +test=NAME

// Bring-up: reset, tiles 0 to 3 powered and joined, weights through the window, registers
task automatic start_case(string name, bit with_ctrl);
  load_case(name);
  reset_all();
  bring_up(with_ctrl);
endtask

task automatic bring_up(bit with_ctrl);
  program_power_counts(pgood_cycles, timeout_cycles, off_wait_cycles);
  wait_tiles_back(20000);
  join_tiles();
  write_weight_rows(-1);
  apply_registers(with_ctrl);
endtask

int pgood_cycles = 32;
int timeout_cycles = 4000;
int off_wait_cycles = 64;

// One zero subcarrier as a whole symbol, so that the joining job clears head mode
task automatic join_tiles();
  logic [31:0] ctrl;
  apb_read(REG_CTRL, ctrl);
  ant_join = 1'b1;
  lyr_zero = 1'b1;
  expect_layers(0, 8);
  join_layer = 0;
  apb_write(REG_CTRL, ctrl | CTRL_ENABLE);
  restart_antennas(0, 2);
  wait_layers(2000);
  apb_write(REG_CTRL, ctrl);
  apb_expect(REG_STATUS, 32'h1 << STATUS_MUTED, 32'h0);
  ant_join = 1'b0;
  lyr_zero = 1'b0;
  restart_antennas(0, 0);
endtask

task automatic stream_estimates(int limit);
  int waited = 0;
  est_sent = 0;
  est_stop = est_count;
  while (est_sent < est_count && waited < limit) begin
    clk_cycles(1);
    waited++;
  end
  if (est_sent < est_count)
    fail($sformatf("estimate stream stalled at beat %0d of %0d", est_sent, est_count));
endtask

task automatic wait_irq(int timeout_ns, string what);
  realtime limit = $realtime + timeout_ns;
  while (irq !== 1'b1 && $realtime < limit)
    clk_cycles(16);
  if (irq !== 1'b1)
    fail($sformatf("%s: no interrupt in %0d ns", what, timeout_ns));
endtask

// Pauses before the last subcarrier of every subband, where Gram jobs take the idle chain
task automatic mark_subband_ends();
  int symbol_first = 0;
  for (int n = 0; n < ant_count[4]; n += 2) begin
    int subcarrier;
    if (ant_beats[4][n][65])
      symbol_first = n;
    subcarrier = (n - symbol_first) / 2;
    ant_pause_before[n] = (subcarrier % 216 == 215) || (n + 2 >= ant_count[4]) || ant_beats[4][n + 2][65];
  end
endtask

// Sustained workload at full rate with the weight formation running behind it
task automatic test_workload(bit gaps);
  string name = "workload";
  logic [31:0] status;
  real subcarrier_cycles;
  longint window_start;
  int subcarriers;
  watchdog_ns = 200000.0;
  if ($value$plusargs("case=%s", name)) begin end
  start_case(name, 1'b1);
  apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FORMED);

  // Estimates, then a sounding symbol for the Gram jobs
  stream_estimates(20000);
  if (gaps) begin
    mark_subband_ends();
    ant_pause_cycles = 40;
  end else begin
    clk_cycles(sounding_cycles);
  end

  // Power window: data at full rate while the engines work
  window_start = cycle;
  $display("FIGURE window_start_ns %0.1f", $realtime);
  for (int t = 0; t < TILES; t++)
    ant_gap[t] = 0;
  lyr_stall = 0;
  expect_layers(0, lyr_count);
  restart_antennas(0, ant_count[0]);
  read_status(status);
  if (!status[STATUS_FORMING])
    fail($sformatf("formation idle at the window start (STATUS %h)", status));

  // The next slot's estimates wait until the former has read the present ones
  est_sent = 0;
  est_stop = est_count;
  wait_layers(40000);
  $display("FIGURE window_end_ns %0.1f", $realtime);
  read_status(status);
  $display("STATUS %h at the window end, %0d of %0d estimate beats of the next slot taken", status, est_sent, est_count);

  subcarriers = lyr_count / 8;
  subcarrier_cycles = real'(lyr_last_cycle - lyr_first_cycle + 1) / real'(subcarriers);
  if (!gaps) begin
    $display("FIGURE subcarrier_cycles %0.3f", subcarrier_cycles);
    if (subcarrier_cycles > 8.0)
      fail($sformatf("%0.3f cycles a subcarrier, above 8", subcarrier_cycles));
  end
  $display("%0d subcarriers in %0d cycles, %0.3f a subcarrier, first layer %0d cycles into the window",
           subcarriers, lyr_last_cycle - lyr_first_cycle + 1, subcarrier_cycles, lyr_first_cycle - window_start);

  // The formed slot, read back once the data has stopped
  wait_irq(100000, "formation");
  apb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED, 32'h1 << IRQ_FORMED);
  apb_write(REG_CTRL, 32'h0);
  wait_estimates(20000);
  wait_status(STATUS_ENGINES_IDLE, 1'b1, 20000, "idle before readback");
  read_status(status);
  if (!status[STATUS_FORMED] || status[STATUS_ACTIVE_SLOT])
    fail($sformatf("STATUS %h after the workload: expected FORMED with slot 0 active", status));
  check_weight_rows(1);
endtask

int sounding_cycles = 1200;

task automatic wait_estimates(int limit);
  int waited = 0;
  while (est_sent < est_stop && waited < limit) begin
    clk_cycles(1);
    waited++;
  end
  if (est_sent < est_stop)
    fail($sformatf("estimates of the next slot stalled at beat %0d of %0d", est_sent, est_stop));
endtask

// Back-pressure, skewed streams, subband swaps and the short last subband
task automatic test_streams();
  string names [$];
  watchdog_ns = 300000.0;
  split_cases("data_basic,data_subband_swap", names);
  foreach (names[index]) begin
    string name = names[index];
    if (index == 0) begin
      start_case(name, 1'b1);
    end else begin
      apb_write(REG_CTRL, 32'h0);
      wait_status(STATUS_ENGINES_IDLE, 1'b1, 10000, "idle before the next case");
      load_case(name);
      write_weight_rows(-1);
      apply_registers(1'b1);
    end
    for (int t = 0; t < TILES; t++)
      ant_gap[t] = random_below(60);
    lyr_stall = 10 + random_below(50);
    $display("%s: gaps %0d %0d %0d %0d %0d %0d %0d %0d percent, lyr_tready low %0d percent", name,
             ant_gap[0], ant_gap[1], ant_gap[2], ant_gap[3], ant_gap[4], ant_gap[5], ant_gap[6], ant_gap[7], lyr_stall);
    expect_layers(0, lyr_count);
    restart_antennas(0, 0);
    for (int t = 0; t < TILES; t++) begin
      clk_cycles(random_below(12));
      ant_stop[t] = ant_count[t];
    end
    wait_layers(60000);
  end
endtask

// Cases named by +case=A,B,... else the given list
task automatic split_cases(string list, output string names [$]);
  int start = 0;
  if ($value$plusargs("case=%s", list)) begin end
  for (int n = 0; n <= list.len(); n++)
    if (n == list.len() || list[n] == ",") begin
      names.push_back(list.substr(start, n - 1));
      start = n + 1;
    end
endtask

// Estimates, their mean in the estimate memory, formation and the formed slot
task automatic test_formation();
  string names [$];
  split_cases("formation_2sb", names);
  watchdog_ns = 300000.0 * names.size();
  foreach (names[index])
    form_case(names[index]);
endtask

task automatic form_case(string name);
  $display("formation case %s", name);
  start_case(name, 1'b0);
  form_loaded_case(name);
endtask

// A running formation keeps ENGINES_IDLE low, so window commands and BIST_CTRL.START fail
// and do nothing. The write aims at an estimate word that the formation still reads.
task automatic check_refused_while_forming();
  logic [31:0] data;
  logic error;
  apb_expect(REG_STATUS, (32'h1 << STATUS_FORMING) | (32'h1 << STATUS_ENGINES_IDLE), 32'h1 << STATUS_FORMING);
  apb_write(REG_MEM_ADDR, 32'h0);
  for (int k = 0; k < 4; k++)
    apb_write(REG_MEM_DATA0 + 12'(4 * k), 32'h5A5A_0000 | k);
  apb_access(1'b1, REG_MEM_CMD, 32'h2, 4'hF, data, error);
  if (error !== 1'b1)
    fail("window write accepted while a formation runs");
  apb_access(1'b1, REG_MEM_CMD, 32'h1, 4'hF, data, error);
  if (error !== 1'b1)
    fail("window read accepted while a formation runs");
  apb_expect(REG_MEM_DATA0, 32'hFFFF_FFFF, 32'h5A5A_0000);
  apb_access(1'b1, REG_BIST_CTRL, 32'h1, 4'hF, data, error);
  if (error !== 1'b1)
    fail("BIST start accepted while a formation runs");
  apb_expect(REG_STATUS, (32'h1 << STATUS_FORMING) | (32'h1 << STATUS_BIST_BUSY) | (32'h1 << STATUS_BIST_DONE),
             32'h1 << STATUS_FORMING);
endtask

task automatic form_loaded_case(string name);
  bit with_data;
  with_data = ant_count[0] > 0 && lyr_count > 0;
  build_estimate_reference(case_carrier());
  apb_write(REG_IRQ_ENABLE, (32'h1 << IRQ_FORMED) | (32'h1 << IRQ_SWITCHED));

  // Complete estimates with FORM_EN set start the formation
  apb_write(REG_CTRL, case_ctrl());
  stream_estimates(40000);
  wait_status(STATUS_FORMING, 1'b1, 2000, "formation start");
  check_refused_while_forming();
  wait_irq(200000, "formation");
  apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_FORMED);
  apb_expect(REG_STATUS, (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT), 32'h1 << STATUS_FORMED);
  apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED);
  clk_cycles(40);
  if (irq !== 1'b0)
    fail("irq still high after IRQ_STATUS.FORMED was cleared");

  // Data across the slot switch where the case has it
  if (with_data) begin
    real subcarrier_cycles;
    expect_layers(0, lyr_count);
    restart_antennas(0, ant_count[0]);
    wait_layers(100000);
    subcarrier_cycles = real'(lyr_last_cycle - lyr_first_cycle + 1) / real'(lyr_count / 8);
    $display("FIGURE switch_subcarrier_cycles %0.3f", subcarrier_cycles);
    if (subcarrier_cycles > 8.0)
      fail($sformatf("%0.3f cycles a subcarrier across the slot switch, above 8", subcarrier_cycles));
    apb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_SWITCHED, 32'h1 << IRQ_SWITCHED);
    apb_expect(REG_STATUS, (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT), 32'h1 << STATUS_ACTIVE_SLOT);
  end

  // Estimate means and formed rows of slot 1 through the window while the engines are idle
  apb_write(REG_CTRL, 32'h0);
  wait_status(STATUS_ENGINES_IDLE, 1'b1, 10000, "idle before readback");
  check_estimate_model(name);
  check_weight_rows(1);
endtask

// CTRL.ENABLE cleared and set again twice in a last-of-slot symbol while the next estimates
// wait for their formation: in subband 0 while tile 7's FIFO is empty and the formed slot
// waits for its switch, and in the last subband after the switch
task automatic test_enable_pause();
  localparam int LATE_SUBCARRIER = 224;
  logic [31:0] ctrl;
  logic [31:0] status;
  watchdog_ns = 400000.0;
  start_case("formation_flat", 1'b0);
  ctrl = case_ctrl();
  apb_write(REG_IRQ_ENABLE, (32'h1 << IRQ_FORMED) | (32'h1 << IRQ_SWITCHED));

  // Slot 1 formed while slot 0 is active
  apb_write(REG_CTRL, ctrl);
  stream_estimates(40000);
  wait_irq(200000, "formation");
  apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_FORMED);
  apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED);

  // The next estimates are complete and held until slot 1 has switched in
  load_estimates("formation_2sb");
  stream_estimates(40000);
  clk_cycles(4000);
  apb_expect(REG_STATUS, (32'h1 << STATUS_FORMING) | (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT),
             32'h1 << STATUS_FORMED);

  // Eight subcarriers of the marked symbol, then tile 7 stops
  expect_layers(0, lyr_count);
  restart_antennas(0, ant_count[0]);
  ant_stop[7] = 16;
  for (int waited = 0; lyr_index < 64 && waited < 4000; waited++)
    clk_cycles(1);
  clk_cycles(40);
  if (lyr_index != 64)
    fail($sformatf("%0d layers before the pause, expected 64", lyr_index));

  // Pause while tile 7 is empty, then give the loader time to act on the restart
  apb_write(REG_CTRL, ctrl & ~CTRL_ENABLE);
  apb_write(REG_CTRL, ctrl);
  clk_cycles(400);
  apb_expect(REG_STATUS, 32'h1 << STATUS_ACTIVE_SLOT, 32'h0);
  apb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_SWITCHED, 32'h0);

  // Tile 7 goes on to eight subcarriers into the last subband, where the switch is decided
  ant_stop[7] = 2 * LATE_SUBCARRIER;
  for (int waited = 0; lyr_index < 8 * LATE_SUBCARRIER && waited < 8000; waited++)
    clk_cycles(1);
  clk_cycles(40);
  if (lyr_index != 8 * LATE_SUBCARRIER)
    fail($sformatf("%0d layers before the second pause, expected %0d", lyr_index, 8 * LATE_SUBCARRIER));
  wait_status(STATUS_ACTIVE_SLOT, 1'b1, 4000, "switch in the last subband");

  // The held estimates must not form into slot 0 while the marked symbol still reads it,
  // even after longer than their Gram jobs would take
  clk_cycles(2000);
  read_status(status);
  if (status[STATUS_FORMING] || status[STATUS_FORMED] || !status[STATUS_ACTIVE_SLOT])
    fail($sformatf("STATUS %h after the switch: expected slot 1 active and the next formation held", status));
  apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_SWITCHED);
  apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_SWITCHED);

  // A pause after the switch makes the loader read the last subband from slot 0 again
  apb_write(REG_CTRL, ctrl & ~CTRL_ENABLE);
  apb_write(REG_CTRL, ctrl);
  clk_cycles(400);
  apb_expect(REG_STATUS, (32'h1 << STATUS_FORMING) | (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT),
             32'h1 << STATUS_ACTIVE_SLOT);
  apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h0);

  // The marked symbol ends on slot 0 and the next one runs on slot 1
  ant_stop[7] = ant_count[7];
  wait_layers(40000);

  // Only then do the held estimates form into slot 0, and slot 1 keeps its weights
  wait_irq(300000, "formation after the marked symbol");
  apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_FORMED);
  apb_write(REG_CTRL, 32'h0);
  wait_status(STATUS_ENGINES_IDLE, 1'b1, 20000, "idle before readback");
  apb_expect(REG_STATUS, (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT),
             (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT));
  check_weight_rows(1);
  load_rows("formation_2sb");
  check_weight_rows(0);
endtask

// Every register, byte strobes, undefined addresses and the memory window
task automatic test_apb();
  logic [31:0] data;
  logic error;
  logic [127:0] word;
  logic [127:0] pattern;
  longint with_zero;
  longint with_one;
  longint with_two;
  watchdog_ns = 100000.0;
  reset_all();

  // Reset values
  apb_expect(REG_ID, 32'hFFFF_FFFF, 32'h554C_4246);
  apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
  apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0);
  apb_expect(REG_CARRIER, 32'h0000_1F0F, 32'h0000_030F);
  apb_expect(REG_WEIGHT_SHIFT, 32'hFFFF_FFFF, 32'd12);
  apb_expect(REG_PM_PGOOD, 32'h0000_FFFF, 32'd256);
  apb_expect(REG_PM_TIMEOUT, 32'h00FF_FFFF, 32'd100000);
  apb_expect(REG_PM_OFF_WAIT, 32'h00FF_FFFF, 32'd10000);
  apb_expect(REG_BIST_RESULT, 32'h0000_0FFF, 32'h0);
  apb_expect(REG_STATUS, 32'h1 << STATUS_ENGINES_IDLE, 32'h1 << STATUS_ENGINES_IDLE);
  apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);

  // Read and write of every RW field
  check_rw(REG_CARRIER, 32'h0000_0C05, 32'h0000_120A, 32'h0000_1F0F);
  check_rw(REG_WEIGHT_SHIFT, 32'd13, 32'd18, 32'h0000_001F);
  check_rw(REG_PM_PGOOD, 32'h0000_A5C3, 32'h0000_5A3C, 32'h0000_FFFF);
  check_rw(REG_PM_TIMEOUT, 32'h005A_3C96, 32'h00A5_C369, 32'h00FF_FFFF);
  check_rw(REG_PM_OFF_WAIT, 32'h00C3_5A01, 32'h003C_A5FE, 32'h00FF_FFFF);
  check_rw(REG_IRQ_ENABLE, 32'h0000_0015, 32'h0000_000A, 32'h0000_001F);
  check_rw(REG_MEM_ADDR, 32'h0000_09A5, 32'h0000_065A, 32'h0000_0FFF);
  for (int k = 0; k < 4; k++)
    check_rw(REG_MEM_DATA0 + 12'(4 * k), 32'h1357_9BDF ^ (32'h1111_1111 << k), 32'hECA8_6420 ^ (32'h1111_1111 << k), 32'hFFFF_FFFF);
  apb_write(REG_IRQ_ENABLE, 32'h0);

  // Byte strobes: each lane alone, then none
  apb_write(REG_MEM_DATA0, 32'h0000_0000);
  for (int lane = 0; lane < 4; lane++) begin
    apb_access(1'b1, REG_MEM_DATA0, 32'hA1B2_C3D4, 4'(1 << lane), data, error);
    if (error)
      fail("pslverr on a strobed write");
  end
  apb_expect(REG_MEM_DATA0, 32'hFFFF_FFFF, 32'hA1B2_C3D4);
  apb_access(1'b1, REG_MEM_DATA0, 32'h0000_0000, 4'b0000, data, error);
  apb_expect(REG_MEM_DATA0, 32'hFFFF_FFFF, 32'hA1B2_C3D4);
  apb_write(REG_MEM_DATA1, 32'h0);
  apb_access(1'b1, REG_MEM_DATA1, 32'hFFFF_FFFF, 4'b0101, data, error);
  apb_expect(REG_MEM_DATA1, 32'hFFFF_FFFF, 32'h00FF_00FF);
  apb_write(REG_MEM_DATA1, 32'h0);
  apb_access(1'b1, REG_MEM_DATA1, 32'h8765_4321, 4'b1010, data, error);
  apb_expect(REG_MEM_DATA1, 32'hFFFF_FFFF, 32'h8700_4300);
  apb_access(1'b1, REG_CARRIER, 32'h0000_0507, 4'b0001, data, error);
  apb_expect(REG_CARRIER, 32'h0000_1F0F, 32'h0000_0307);

  // Read-only and write-only registers keep their meaning
  apb_access(1'b1, REG_ID, 32'h0, 4'hF, data, error);
  apb_expect(REG_ID, 32'hFFFF_FFFF, 32'h554C_4246);
  apb_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, 4'hF, data, error);
  apb_expect(REG_STATUS, 32'h1 << STATUS_ENGINES_IDLE, 32'h1 << STATUS_ENGINES_IDLE);
  apb_access(1'b1, REG_BIST_RESULT, 32'hFFFF_FFFF, 4'hF, data, error);
  apb_expect(REG_BIST_RESULT, 32'h0000_0FFF, 32'h0);

  // Undefined addresses complete with pslverr and read zero
  foreach (undefined[index]) begin
    apb_access(1'b0, undefined[index], 32'h0, 4'h0, data, error);
    if (error !== 1'b1 || data !== 32'h0)
      fail($sformatf("read of undefined %h: pslverr %b, data %h", undefined[index], error, data));
    apb_access(1'b1, undefined[index], 32'hFFFF_FFFF, 4'hF, data, error);
    if (error !== 1'b1)
      fail($sformatf("write of undefined %h: no pslverr", undefined[index]));
  end
  apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);

  // Window: write and read back a word of every memory
  for (int memory = 0; memory < 10; memory++) begin
    pattern = {4{32'h0F1E_2D3C ^ (32'h0101_0101 * memory)}} ^ {32'h0, 32'hFFFF_0000, 32'h0, 32'h0000_FFFF};
    window_write(memory, 8'h5A ^ 8'(memory), pattern);
  end
  for (int memory = 0; memory < 10; memory++) begin
    pattern = {4{32'h0F1E_2D3C ^ (32'h0101_0101 * memory)}} ^ {32'h0, 32'hFFFF_0000, 32'h0, 32'h0000_FFFF};
    window_read(memory, 8'h5A ^ 8'(memory), word);
    if (word !== pattern)
      fail($sformatf("window memory %0d: wrote %h, read %h", memory, pattern, word));
  end

  // Estimate memories share the window address and data, so one word in all four
  // catches a write that reaches more than the memory that MEM_ADDR names.
  slow_clock(1'b1);
  for (int memory = 0; memory < 4; memory++)
    window_write(memory, 8'hC3, {4{32'h6B00_0000 | (32'h0011_0000 << memory)}});
  for (int memory = 0; memory < 4; memory++) begin
    window_read(memory, 8'hC3, word);
    if (word !== {4{32'h6B00_0000 | (32'h0011_0000 << memory)}})
      fail($sformatf("estimate memory %0d word c3 after writes to all four: read %h", memory, word));
  end
  slow_clock(1'b0);

  // Write-only registers read zero, and malformed window commands fail without effect
  apb_expect(REG_BIST_CTRL, 32'hFFFF_FFFF, 32'h0);
  apb_expect(REG_MEM_CMD, 32'hFFFF_FFFF, 32'h0);
  apb_write(REG_MEM_ADDR, 32'h0000_0A5A);
  apb_access(1'b1, REG_MEM_CMD, 32'h1, 4'hF, data, error);
  if (error !== 1'b1)
    fail("window read of memory 10 completed without pslverr");
  window_read(4, 8'h5A ^ 8'd4, word);
  apb_access(1'b1, REG_MEM_CMD, 32'h3, 4'hF, data, error);
  if (error !== 1'b1)
    fail("MEM_CMD with READ and WRITE completed without pslverr");
  apb_write(REG_MEM_ADDR, 32'h0000_0000 | (4 << 8) | (8'h5A ^ 8'd4));
  apb_write(REG_MEM_DATA0, 32'hDEAD_BEEF);
  apb_access(1'b1, REG_MEM_CMD, 32'h2, 4'h0, data, error);
  apb_write(REG_MEM_CMD, 32'h0);
  pattern = {4{32'h0F1E_2D3C ^ (32'h0101_0101 * 4)}} ^ {32'h0, 32'hFFFF_0000, 32'h0, 32'h0000_FFFF};
  window_read(4, 8'h5A ^ 8'd4, word);
  if (word !== pattern)
    fail($sformatf("window memory 4 after commands that must do nothing: expected %h, read %h", pattern, word));

  // Window and BIST refused while the scheduler is enabled
  apb_write(REG_CTRL, CTRL_ENABLE);
  apb_expect(REG_STATUS, 32'h1 << STATUS_ENGINES_IDLE, 32'h0);
  apb_write(REG_MEM_ADDR, 32'h0000_055A);
  apb_access(1'b1, REG_MEM_CMD, 32'h2, 4'hF, data, error);
  if (error !== 1'b1)
    fail("window write accepted while CTRL.ENABLE is set");
  apb_access(1'b1, REG_MEM_CMD, 32'h1, 4'hF, data, error);
  if (error !== 1'b1)
    fail("window read accepted while CTRL.ENABLE is set");
  apb_access(1'b1, REG_BIST_CTRL, 32'h1, 4'hF, data, error);
  if (error !== 1'b1)
    fail("BIST start accepted while CTRL.ENABLE is set");
  apb_expect(REG_STATUS, 32'h1 << STATUS_BIST_BUSY, 32'h0);
  apb_write(REG_CTRL, 32'h0);
  wait_status(STATUS_ENGINES_IDLE, 1'b1, 2000, "idle after ENABLE cleared");
  window_read(5, 8'h5A ^ 8'd5, word);
  pattern = {4{32'h0F1E_2D3C ^ (32'h0101_0101 * 5)}} ^ {32'h0, 32'hFFFF_0000, 32'h0, 32'h0000_FFFF};
  if (word !== pattern)
    fail($sformatf("window memory 5 after a refused write: expected %h, read %h", pattern, word));

  // Interrupt enable and W1C with nothing pending
  apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
  apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
  if (irq !== 1'b0)
    fail("irq high with nothing pending");

  // PM_PGOOD of 0 acts as 1, and every further count adds one cycle to the power-up
  power_up_time(1, with_one);
  power_up_time(0, with_zero);
  power_up_time(2, with_two);
  $display("tiles 0 to 3 back %0d, %0d and %0d cycles after rst_n with PM_PGOOD 0, 1 and 2",
           with_zero, with_one, with_two);
  if (with_zero != with_one)
    fail($sformatf("power-up with PM_PGOOD 0 took %0d cycles, with 1 it took %0d", with_zero, with_one));
  if (with_two != with_one + 1)
    fail($sformatf("power-up with PM_PGOOD 2 took %0d cycles, with 1 it took %0d", with_two, with_one));
endtask

// Cycles from the rise of rst_n to ant_tready of tiles 0 to 3, with pm_sw_pgood high throughout.
// PM_OFF_WAIT is written after PM_PGOOD and must still lie ahead when its write lands, or
// OFF_WAIT would end with the write and the time would follow the APB instead.
task automatic power_up_time(int pgood_count, output longint cycles);
  longint released;
  assert_resets(1'b1, 1'b0);
  release_resets(1'b1, 1'b0);
  released = cycle;
  apb_write_after_reset(REG_PM_PGOOD, pgood_count);
  apb_write(REG_PM_OFF_WAIT, 500);
  if (cycle - released >= 500)
    fail("PM_OFF_WAIT written after its count had run out");
  wait_tiles_back(2000);
  cycles = cycle - released;
endtask

logic [11:0] undefined [6] = '{12'h030, 12'h034, 12'h048, 12'h04C, 12'h060, 12'hFFC};

task automatic check_rw(logic [11:0] address, logic [31:0] first, logic [31:0] second, logic [31:0] mask);
  logic [31:0] old;
  apb_read(address, old);
  apb_write(address, first);
  apb_expect(address, mask, first);
  apb_write(address, second);
  apb_expect(address, mask, second);
  apb_write(address, old);
endtask

// March C- on all twelve memories
task automatic test_bist();
  logic [31:0] status;
  longint started;
  watchdog_ns = 300000.0;
  reset_all();
  apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_BIST_DONE);
  started = cycle;
  apb_write(REG_BIST_CTRL, 32'h1);
  read_status(status);
  if (!status[STATUS_BIST_BUSY] && !status[STATUS_BIST_DONE])
    fail($sformatf("BIST neither busy nor done after START (STATUS %h)", status));
  if (status[STATUS_ENGINES_IDLE])
    fail("ENGINES_IDLE set while BIST runs");
  wait_irq(250000, "BIST");
  $display("BIST done %0d cycles after the START write began", cycle - started);

  // March C- makes ten accesses to each of 256 words of a single-port memory
  if (cycle - started < 2560)
    fail($sformatf("BIST done after %0d cycles, March C- on 256 words needs 2560", cycle - started));
  read_status(status);
  if (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL])
    fail($sformatf("BIST ended with STATUS %h", status));
  apb_expect(REG_BIST_RESULT, 32'h0000_0FFF, 32'h0);
  apb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE, 32'h1 << IRQ_BIST_DONE);
  apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE);
  clk_cycles(40);
  if (irq !== 1'b0)
    fail("irq still high after IRQ_STATUS.BIST_DONE was cleared");
  wait_status(STATUS_ENGINES_IDLE, 1'b1, 2000, "idle after BIST");
endtask

// Sequencer state in STATUS[7:4]
localparam logic [3:0] SEQ_JOIN_WAIT = 4'd3;
localparam logic [3:0] SEQ_RUN = 4'd4;
localparam logic [3:0] SEQ_POWER_DOWN = 4'd6;
localparam logic [3:0] SEQ_MUTED = 4'd7;
localparam logic [3:0] SEQ_FAULT = 4'd8;

task automatic expect_state(logic [3:0] state, bit muted, string what);
  logic [31:0] status;
  read_status(status);
  if (status[7:4] !== state || status[STATUS_MUTED] !== muted)
    fail($sformatf("%s: sequencer state %0d MUTED %b, expected %0d and %b", what, status[7:4], status[STATUS_MUTED], state, muted));
endtask

function automatic logic handshake_port(bit request);
  return request ? pm_sw_off_req : pm_sw_pgood;
endfunction

task automatic wait_port(bit request, logic value, int limit, string what);
  int waited = 0;
  while (handshake_port(request) !== value && waited < limit) begin
    clk_cycles(1);
    waited++;
  end
  if (handshake_port(request) !== value)
    fail($sformatf("%s: not %b after %0d cycles", what, value, limit));
endtask

task automatic wait_tiles_back(int limit);
  int waited = 0;
  while (ant_tready[3:0] !== 4'hF && waited < limit) begin
    clk_cycles(1);
    waited++;
  end
  if (ant_tready[3:0] !== 4'hF)
    fail($sformatf("tiles 0 to 3 not back %0d cycles after the power-up began", limit));
endtask

// Tiles 0 to 3 power up from MUTED while symbol 0 of the case runs on tiles 4 to 7 alone.
// The streams wait 96 to 294 beats short of symbol 1 until the clamps have released, and
// streams 0 to 3 then come in up to 24 beats either side of stream 7, so their tiles drop
// more than 64 beats before the start that the join must take. Symbol 0 misses antennas 0
// to 15 of the model's layers, so only its layer numbers are checked.
// One lower stream, chosen at random, comes in exactly 24 beats behind stream 7. Its tile
// then stores the start of symbol 1 while stream 7 is still in symbol 0, and its FIFO
// would take 16 beats more, past the hold one symbol and 33 beats after stream 7's start.
task automatic join_mid_symbol(string name);
  int held_at;
  int waited;
  int late;
  load_case(name);
  write_weight_rows(1);
  apply_registers(1'b0);
  held_at = symbol_first_beat(4, 1) - 2 * (48 + random_below(100));
  expect_layers(0, lyr_count);
  lyr_data_from = symbol_first_layer(1);
  join_layer = lyr_data_from;
  restart_antennas(0, held_at);
  for (int t = 0; t < 4; t++)
    ant_stop[t] = 0;
  apb_write(REG_CTRL, CTRL_MUTE | CTRL_ENABLE);

  // Streams 4 to 7 held mid-symbol, then the unmute
  waited = 0;
  while ((ant_sent[4] < held_at || ant_sent[5] < held_at || ant_sent[6] < held_at || ant_sent[7] < held_at) && waited < 8000) begin
    clk_cycles(1);
    waited++;
  end
  if (ant_sent[7] != held_at)
    fail($sformatf("stream 7 at beat %0d before the unmute, expected %0d", ant_sent[7], held_at));
  apb_write(REG_CTRL, CTRL_ENABLE);
  wait_tiles_back(20000);
  expect_state(SEQ_JOIN_WAIT, 1'b1, "after the power-up from MUTED");

  // Streams 0 to 3 placed around stream 7, then all of them go on
  for (int t = 0; t < 4; t++)
    ant_sent[t] = held_at + 2 * (random_below(25) - 12);
  late = random_below(4);
  ant_sent[late] = held_at - 24;
  $display("join: streams at beats %0d %0d %0d %0d and %0d at the release, symbol 1 at beat %0d, stream %0d late",
           ant_sent[0], ant_sent[1], ant_sent[2], ant_sent[3], held_at, symbol_first_beat(4, 1), late);
  for (int t = 0; t < TILES; t++)
    ant_stop[t] = ant_count[t];
  wait_layers(20000);

  // The late stream reaches the hold long before stream 7 comes near symbol 1, and it
  // must then stand no more than two beats short of the bound
  if (!join_reached[late])
    fail($sformatf("stream %0d held more than two beats short of the bound before the join: %0d cycles held, closest beat %0d from it",
                   late, join_held[late], join_margin[late]));
endtask

// Mute, unmute and supply faults
task automatic test_mute();
  logic [31:0] status;
  logic [31:0] mute_carrier;
  int held;
  watchdog_ns = 400000.0;
  start_case("mute16", 1'b0);
  mute_carrier = case_carrier();
  apb_write(REG_IRQ_ENABLE, 32'h1F);

  // A formation with CTRL.MUTE set latches the 16-antenna mask
  load_estimates("formation_mask16");
  load_rows("formation_mask16");
  load_registers("formation_mask16");
  apply_registers(1'b0);
  apb_write(REG_CTRL, case_ctrl());
  stream_estimates(20000);
  wait_irq(100000, "16-antenna formation");
  apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED);
  apb_write(REG_CTRL, CTRL_MUTE);
  wait_status(STATUS_ENGINES_IDLE, 1'b1, 10000, "idle after the formation");
  check_weight_rows(1);

  // The formed slot gets the case's 16-antenna weights, so the layers are known
  load_case("mute16");
  write_weight_rows(1);
  apply_registers(1'b0);
  mark_slot_end(0);

  // The switch arms the mute after symbol 0, and symbol 1 runs on tiles 4 to 7
  power_manager.fall_delay_ns = 1500.0;
  power_manager.rise_delay_ns = 200.0;
  ant_follow[3:0] = 4'hF;
  apb_write(REG_CTRL, CTRL_MUTE | CTRL_ENABLE);
  expect_layers(0, lyr_count);

  // The switch is decided while the last subband of the marked symbol runs, so slot 1
  // is active before the symbol's last two subcarriers arrive.
  restart_antennas(0, symbol_first_beat(4, 1) - 4);
  wait_status(STATUS_ACTIVE_SLOT, 1'b1, 20000, "switch decided within the marked symbol");
  for (int t = 0; t < TILES; t++)
    ant_stop[t] = ant_count[t];
  wait_port(1'b1, 1'b1, 20000, "pm_sw_off_req after the armed mute");
  held = 0;
  for (int t = 0; t < 4; t++)
    held += ant_tvalid[t] && !ant_tready[t];
  $display("supply off requested with %0d of streams 0 to 3 holding a beat, ant0 at beat %0d of %0d",
           held, ant_sent[0], ant_count[0]);

  // Unmute before pgood has fallen: the sequencer waits for the fall, then powers up
  read_status(status);
  if (!status[STATUS_MUTED] || !status[STATUS_ACTIVE_MASK16] || !status[STATUS_ACTIVE_SLOT])
    fail($sformatf("STATUS %h after the armed mute: expected MUTED, slot 1 active with the 16-antenna mask", status));
  if (pm_sw_pgood !== 1'b1)
    fail("pgood fell before the unmute, the case does not test an early unmute");
  apb_write(REG_CTRL, CTRL_ENABLE);
  wait_layers(20000);
  wait_port(1'b0, 1'b0, 4000, "pgood after the off request");
  wait_tiles_back(20000);
  if (pm_sw_off_req !== 1'b0)
    fail("pm_sw_off_req high after the unmute");
  apb_expect(REG_IRQ_STATUS, 32'h3, 32'h0);

  // 32 antennas again: full-range weights of all tiles in the active slot
  apb_write(REG_CTRL, 32'h0);
  wait_status(STATUS_ENGINES_IDLE, 1'b1, 10000, "idle before the 32-antenna case");
  load_case("data_basic");
  write_weight_rows(1);
  apply_registers(1'b1);
  expect_layers(0, lyr_count);
  restart_antennas(0, ant_count[0]);
  wait_layers(20000);
  expect_state(SEQ_RUN, 1'b0, "after the 32-antenna case");

  // A formation with the 32-antenna mask, its Gram jobs under way and FORM_EN cleared
  apb_write(REG_CTRL, 32'h0);
  wait_status(STATUS_ENGINES_IDLE, 1'b1, 10000, "idle before the formation");
  load_estimates("formation_mask16");
  load_rows("formation_mask16");
  load_registers("formation_mask16");
  apply_registers(1'b0);
  apb_write(REG_IRQ_STATUS, 32'h1F);
  apb_write(REG_CTRL, CTRL_FORM_EN);
  stream_estimates(20000);
  apb_write(REG_CTRL, 32'h0);
  if (cycle > est_last_cycle + gram_fall_cycles)
    fail($sformatf("FORM_EN cleared %0d cycles after the last estimate beat, later than the fall", cycle - est_last_cycle));
  while (cycle < est_last_cycle + gram_fall_cycles)
    clk_cycles(1);

  // Unrequested loss of VDD_SW isolates at once, raises PGOOD_LOST and flushes the data path
  power_manager.drop_supply();
  expect_flush_restart(0);
  clk_cycles(6);
  if (ant_tready[3:0] !== 4'h0)
    fail($sformatf("ant_tready[3:0] %b six cycles after pgood fell", ant_tready[3:0]));
  wait_irq(2000, "pgood lost");
  apb_expect(REG_IRQ_STATUS, 32'h7, 32'h1 << IRQ_PGOOD_LOST);
  expect_state(SEQ_FAULT, 1'b1, "after pgood was lost");
  if (pm_sw_off_req !== 1'b1)
    fail("pm_sw_off_req low in FAULT");
  apb_expect(REG_STATUS, (32'h1 << STATUS_FORMING) | (32'h1 << STATUS_ENGINES_IDLE), 32'h1 << STATUS_FORMING);
  apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_PGOOD_LOST);

  // The formation starts again on tiles 4 to 7 and forms slot 0 with the 16-antenna mask
  wait_irq(200000, "formation after the restart");
  apb_expect(REG_IRQ_STATUS, 32'h1F, 32'h1 << IRQ_FORMED);
  apb_expect(REG_STATUS, (32'h1 << STATUS_FORMING) | (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT),
             (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT));
  apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED);
  wait_status(STATUS_ENGINES_IDLE, 1'b1, 20000, "idle after the restarted formation");
  check_weight_rows(0);

  // Way back without rst_n: CTRL.MUTE moves FAULT to MUTED, and clearing it powers up.
  // The first layer of the case is the first since the flush, so it carries the restart bit.
  apb_write(REG_CTRL, CTRL_MUTE);
  wait_sequencer(SEQ_MUTED, 4000, "CTRL.MUTE set in FAULT");
  expect_state(SEQ_MUTED, 1'b1, "after CTRL.MUTE in FAULT");
  power_manager.restore_supply();

  // 32 antennas again on slot 1, while slot 0 waits for its switch
  join_mid_symbol("data_subband_swap");
  expect_state(SEQ_RUN, 1'b0, "after the way back");
  apb_expect(REG_STATUS, (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT),
             (32'h1 << STATUS_FORMED) | (32'h1 << STATUS_ACTIVE_SLOT));
  apb_expect(REG_IRQ_STATUS, 32'h3, 32'h0);

  // A second loss in RUN, with the data path idle
  power_manager.drop_supply();
  expect_flush_restart(0);
  wait_irq(2000, "second pgood loss");
  apb_expect(REG_IRQ_STATUS, 32'h3, 32'h1 << IRQ_PGOOD_LOST);
  expect_state(SEQ_FAULT, 1'b1, "after the second loss");

  // rst_n alone while the supply is off, and a power-up that times out
  assert_resets(1'b1, 1'b0);
  release_resets(1'b1, 1'b0);
  apb_write_after_reset(REG_PM_OFF_WAIT, off_wait_cycles);
  apb_write(REG_PM_PGOOD, pgood_cycles);
  apb_write(REG_PM_TIMEOUT, 600);
  apb_write(REG_IRQ_ENABLE, 32'h1F);
  wait_irq(20000, "power-up timeout");
  apb_expect(REG_IRQ_STATUS, 32'h3, 32'h1 << IRQ_PM_TIMEOUT);
  expect_state(SEQ_FAULT, 1'b1, "after the power-up timeout");

  // rst_n with the supply back: the power-up path waits for a stable pgood
  power_manager.restore_supply();
  assert_resets(1'b1, 1'b0);
  release_resets(1'b1, 1'b0);
  apb_write_after_reset(REG_PM_OFF_WAIT, off_wait_cycles);
  apb_write(REG_PM_PGOOD, pgood_cycles);
  apb_write(REG_PM_TIMEOUT, timeout_cycles);
  wait_tiles_back(20000);
  expect_state(SEQ_JOIN_WAIT, 1'b1, "after power-up");
endtask

// Cycles from the last estimate beat to the fall, while the formation's Gram columns are in flight
int gram_fall_cycles = 150;

task automatic wait_sequencer(logic [3:0] state, int timeout_ns, string what);
  logic [31:0] status;
  realtime limit = $realtime + timeout_ns;
  do begin
    read_status(status);
  end while (status[7:4] !== state && $realtime < limit);
  if (status[7:4] !== state)
    fail($sformatf("%s: sequencer state %0d, expected %0d", what, status[7:4], state));
endtask

// Resets alone and together, at their shortest length
task automatic test_resets();
  logic [31:0] data;
  logic error;
  watchdog_ns = 400000.0;
  start_case("mute16", 1'b1);
  ant_follow[3:0] = 4'hF;

  for (int round = 0; round < 3; round++) begin
    bit core = round != 1;
    bit apb = round != 0;
    int first_beat;
    $display("round %0d: %s%s in mid-traffic", round, core ? "rst_n " : "", apb ? "presetn" : "");

    // Traffic and an access in flight when the reset falls
    expect_layers(0, lyr_count);
    restart_antennas(0, ant_count[0]);
    clk_cycles(50 + random_below(100));
    fork
      apb_access(1'b0, REG_ID, 32'h0, 4'h0, data, error);
      begin
        #(random_below(40) + 0.1 * random_below(10) + 0.05);
        assert_resets(core, apb);
      end
    join
    if (!error && data !== 32'h554C_4246)
      fail($sformatf("read of ID meeting the reset returned %h", data));
    if (error && data !== 32'h0)
      fail($sformatf("failed read of ID meeting the reset returned %h", data));

    // While in reset every access fails at once
    apb_access(1'b0, REG_ID, 32'h0, 4'h0, data, error);
    if (error !== 1'b1 || data !== 32'h0)
      fail($sformatf("access during reset: pslverr %b, prdata %h", error, data));

    // A new symbol and an APB access right after the release
    first_beat = core ? 0 : ant_sent[4];
    if (core) begin
      ant_hold = 1'b1;
      clk_cycles(1);
      restart_antennas(0, ant_count[0]);
      expect_layers(0, lyr_count);
    end
    release_resets(core, apb);
    ant_hold = 1'b0;
    apb_access(1'b0, REG_ID, 32'h0, 4'h0, data, error);
    if (!error && data !== 32'h554C_4246)
      fail($sformatf("first read after the reset returned %h", data));
    // Its access phase ends after the second pclk edge of the release, so it completes normally
    if (apb && !core && error)
      fail("access set up in the first pclk cycle after presetn completed with pslverr");

    // The registers behind rst_n are back at their reset values, the others kept theirs
    if (core) begin
      apb_write_after_reset(REG_PM_OFF_WAIT, off_wait_cycles);
      apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
      program_power_counts(pgood_cycles, timeout_cycles, off_wait_cycles);
      apply_registers(1'b1);
    end else begin
      apb_expect(REG_CTRL, 32'hFFFF_FFFF, case_ctrl());
      apb_expect(REG_CARRIER, 32'hFFFF_FFFF, case_carrier());
    end
    wait_layers(40000);
    if (core)
      wait_tiles_back(20000);
  end

  // rst_n in every clk cycle of a read: it fails or returns the value from before the reset
  apb_write(REG_CARRIER, 32'h0000_0C05);
  for (int offset = 0; offset < 100; offset++)
    reset_in_access(1'b1, offset);

  // presetn in every pclk cycle of a write: done completely or not at all
  for (int offset = 0; offset < 100; offset += 10)
    reset_in_access(1'b0, offset + random_below(10));

  // In scan_mode the synchronizer and the unit registers pass rst_n through, so the
  // units leave reset three clk edges earlier than in func, and the registers still take
  // their reset values. Edge 0 is the release itself.
  reset_release_edges(1'b0, func_tready, func_est);
  apb_write_after_reset(REG_CARRIER, 32'h0000_0C05);
  reset_release_edges(1'b1, scan_tready, scan_est);
  apb_write_after_reset(REG_IRQ_ENABLE, 32'h0);
  apb_expect(REG_CARRIER, 32'h0000_1F0F, 32'h0000_030F);
  $display("ant_tready[7:4] back on clk edge %0d after rst_n rose in func, %0d in scan; est_tready on %0d and %0d",
           func_tready, scan_tready, func_est, scan_est);
  if (scan_tready < 0 || func_tready - scan_tready != 3)
    fail($sformatf("ant_tready[7:4] back on edge %0d in scan and %0d in func, expected three edges apart", scan_tready, func_tready));
  if (scan_est < 0 || func_est - scan_est != 3)
    fail($sformatf("est_tready back on edge %0d in scan and %0d in func, expected three edges apart", scan_est, func_est));
endtask

int func_tready;
int func_est;
int scan_tready;
int scan_est;

// Counts clk edges from the rise of rst_n until the stream ports open, with the streams idle
task automatic reset_release_edges(input bit scan, output int tready_edge, output int est_edge);
  restart_antennas(0, 0);
  est_stop = est_sent;
  clk_cycles(4);
  #(0.2 * clk_period);
  scan_mode = scan;
  assert_resets(1'b1, 1'b0);
  release_resets(1'b1, 1'b0);
  tready_edge = -1;
  est_edge = -1;
  for (int edge_count = 0; edge_count <= 12; edge_count++) begin
    if (edge_count > 0)
      @(posedge clk);
    #(0.1 * clk_period);
    if (tready_edge < 0 && ant_tready[7:4] === 4'hF)
      tready_edge = edge_count;
    if (est_edge < 0 && est_tready === 1'b1)
      est_edge = edge_count;
  end
  scan_mode = 1'b0;
endtask

task automatic reset_in_access(bit core, int offset);
  logic [31:0] data;
  logic [31:0] old_word;
  logic error;
  logic [31:0] value = 32'(random_word());
  apb_read(REG_MEM_DATA0, old_word);
  fork
    if (core)
      apb_access(1'b0, REG_CARRIER, 32'h0, 4'h0, data, error);
    else
      apb_access(1'b1, REG_MEM_DATA0, value, 4'hF, data, error);
    begin
      #(offset + 0.37);
      assert_resets(core, !core);
    end
  join
  if (core && !error && data !== 32'h0000_0C05)
    fail($sformatf("read meeting rst_n %0d ns into the access returned %h", offset, data));
  if (core && error && data !== 32'h0)
    fail($sformatf("failed read meeting rst_n returned %h", data));
  release_resets(core, !core);
  if (core) begin
    apb_write_after_reset(REG_CARRIER, 32'h0000_0C05);
  end else begin
    pclk_cycles(2);
    apb_read(REG_MEM_DATA0, data);
    if (data !== old_word && data !== value)
      fail($sformatf("write meeting presetn %0d ns into the access left %h (before %h, written %h)", offset, data, old_word, value));
  end
  apb_expect(REG_ID, 32'hFFFF_FFFF, 32'h554C_4246);
  apb_expect(REG_CARRIER, 32'hFFFF_FFFF, 32'h0000_0C05);
endtask

// rst_n in scan_mode while a formation's Gram jobs run, then a whole formation
task automatic test_scan_reset();
  watchdog_ns = 400000.0;
  foreach (scan_reset_offsets[round]) begin
    int offset = scan_reset_offsets[round];
    $display("round %0d: rst_n in scan_mode %0d cycles after the last estimate beat", round, offset);

    // Gram jobs of formation_singular under way
    load_case("formation_singular");
    reset_all();
    bring_up(1'b0);
    apb_write(REG_CTRL, case_ctrl());
    stream_estimates(20000);
    if (cycle > est_last_cycle + offset)
      fail($sformatf("round %0d: already %0d cycles past the last estimate beat", round, cycle - est_last_cycle));
    while (cycle < est_last_cycle + offset)
      clk_cycles(1);
    scan_reset();

    // Reset state: nothing forming or formed, engines idle, no interrupt and no layer
    apb_write_after_reset(REG_PM_OFF_WAIT, off_wait_cycles);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
    apb_expect(REG_CARRIER, 32'h0000_1F0F, 32'h0000_030F);
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
    apb_expect(REG_STATUS, 32'h0001_FF00, 32'h1 << STATUS_ENGINES_IDLE);

    // The next formation starts clean and forms bit-exact weights
    load_case("formation_1sb");
    bring_up(1'b0);
    form_loaded_case("formation_1sb");
  end
endtask

// Cycles after the last estimate beat: during the load of the Gram weights, and while
// columns are in flight with the next column's samples leaving the feeder
int scan_reset_offsets [2] = '{40, 133};

// rst_n at its shortest with scan_mode high, so that every unit takes the pin directly.
// scan_mode falls only once the synchronizers and unit registers have seen the release.
task automatic scan_reset();
  #(0.2 * clk_period);
  scan_mode = 1'b1;
  assert_resets(1'b1, 1'b0);
  release_resets(1'b1, 1'b0);
  clk_cycles(4);
  scan_mode = 1'b0;
endtask
