// One muted symbol on the gate netlists of ulbf, with tiles 0 to 3 unknown while off

`timescale 1ns / 1ps

// Netlists from before the restart bit have three bits of lyr_tuser
`ifndef LYR_TUSER_BITS
`define LYR_TUSER_BITS 4
`endif

module ulbf_muted_symbol_tb;
  localparam int TILES = 8;
  localparam int ANT_DEPTH = 512;
  localparam int EST_DEPTH = 512;
  localparam int LYR_DEPTH = 2048;
  localparam int ROW_DEPTH = 64;
  localparam int REG_DEPTH = 16;
  localparam real FAST_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_NS = 160.0;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_PM_PGOOD = 12'h01C;
  localparam logic [11:0] REG_PM_TIMEOUT = 12'h020;
  localparam logic [11:0] REG_PM_OFF_WAIT = 12'h024;
  localparam logic [11:0] REG_MEM_ADDR = 12'h040;
  localparam logic [11:0] REG_MEM_CMD = 12'h044;
  localparam logic [11:0] REG_MEM_DATA0 = 12'h050;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_MUTE = 32'h2;
  localparam logic [31:0] CTRL_FORM_EN = 32'h4;
  localparam int IRQ_FORMED = 2;

  // Clocks
  // clk runs ten times slower while weight rows go through the memory window, which
  // changes nothing that the window depends on and saves most of the simulation time.
  real clk_period = FAST_PERIOD;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #(clk_period / 2.0) clk = ~clk;

  initial begin
    #(3.3);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle = cycle + 1;

  // Ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [63:0] ant_tdata [0:TILES-1];
  logic [TILES-1:0] ant_tvalid = '0;
  logic [TILES-1:0] ant_tlast = '0;
  logic [1:0] ant_tuser [0:TILES-1];
  wire [TILES-1:0] ant_tready;
  logic [127:0] est_tdata = '0;
  logic est_tvalid = 1'b0;
  logic est_tlast = 1'b0;
  logic [7:0] est_tuser = '0;
  wire est_tready;
  wire [31:0] lyr_tdata;
  wire lyr_tvalid;
  wire lyr_tlast;
  wire [`LYR_TUSER_BITS-1:0] lyr_tuser;
  logic lyr_tready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire pm_sw_off_req;
  wire pm_sw_pgood;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  initial begin
    for (int t = 0; t < TILES; t++) begin
      ant_tdata[t] = '0;
      ant_tuser[t] = '0;
    end
  end

  `define ULBF_ANTENNA(t) \
    .ant``t``_tdata(ant_tdata[t]), .ant``t``_tvalid(ant_tvalid[t]), .ant``t``_tlast(ant_tlast[t]), \
    .ant``t``_tuser(ant_tuser[t]), .ant``t``_tready(ant_tready[t]),

  ulbf dut (
    .clk(clk),
    .rst_n(rst_n),
    `ULBF_ANTENNA(0)
    `ULBF_ANTENNA(1)
    `ULBF_ANTENNA(2)
    `ULBF_ANTENNA(3)
    `ULBF_ANTENNA(4)
    `ULBF_ANTENNA(5)
    `ULBF_ANTENNA(6)
    `ULBF_ANTENNA(7)
    .est_tdata(est_tdata),
    .est_tvalid(est_tvalid),
    .est_tlast(est_tlast),
    .est_tuser(est_tuser),
    .est_tready(est_tready),
    .lyr_tdata(lyr_tdata),
    .lyr_tvalid(lyr_tvalid),
    .lyr_tlast(lyr_tlast),
    .lyr_tuser(lyr_tuser),
    .lyr_tready(lyr_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .pm_sw_off_req(pm_sw_off_req),
    .pm_sw_pgood(pm_sw_pgood),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ulbf_tb_power_manager power_manager (
    .rst_n(rst_n),
    .off_req(pm_sw_off_req),
    .pgood(pm_sw_pgood)
  );

  // Verdict
  int errors = 0;
  int unknown_ports = 0;
  int unclamped_cycles = 0;
  int unknown_flops = 0;
  longint first_leak_cycle = -1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d, %0.1f ns: %s", cycle, $realtime, text);
    $fflush();
  endtask

  task automatic note(input string text);
    $display("cycle %0d, %0.1f ns: %s", cycle, $realtime, text);
    $fflush();
  endtask

  // Called by every flop and latch outside tiles 0 to 3 whose state turns unknown
  task automatic flop_unknown(input string path);
    unknown_flops++;
    if (first_leak_cycle < 0)
      first_leak_cycle = cycle;
    if (unknown_flops <= 30) begin
      $display("ERROR cycle %0d, %0.1f ns: unknown state in %s", cycle, $realtime, path);
      $fflush();
    end
  endtask

  // Case files
  string case_folder = "tests/cases/muted_symbol";
  logic [66:0] ant_file [0:ANT_DEPTH];
  logic [66:0] ant_beats [0:TILES-1][0:ANT_DEPTH-1];
  int ant_count [0:TILES-1];
  logic [136:0] est_file [0:EST_DEPTH];
  logic [35:0] lyr_file [0:LYR_DEPTH];
  logic [392:0] wpre_file [0:ROW_DEPTH];
  logic [392:0] wpost_file [0:ROW_DEPTH];
  logic [43:0] regs_file [0:REG_DEPTH];

  function automatic int count_of(input logic [63:0] first, input int depth, input string file);
    if ($isunknown(first) || first > depth) begin
      $display("ERROR: %s has no valid count", file);
      return -1;
    end
    return int'(first);
  endfunction

  task automatic load_case();
    string file;
    for (int t = 0; t < TILES; t++) begin
      file = $sformatf("%s/ant%0d.hex", case_folder, t);
      ant_file[0] = 'x;
      $readmemh(file, ant_file);
      ant_count[t] = count_of(64'(ant_file[0]), ANT_DEPTH, file);
      for (int n = 0; n < ant_count[t]; n++)
        ant_beats[t][n] = ant_file[n + 1];
    end
    est_file[0] = 'x;
    lyr_file[0] = 'x;
    wpre_file[0] = 'x;
    wpost_file[0] = 'x;
    regs_file[0] = 'x;
    $readmemh({case_folder, "/est.hex"}, est_file);
    $readmemh({case_folder, "/lyr.hex"}, lyr_file);
    $readmemh({case_folder, "/wpre.hex"}, wpre_file);
    $readmemh({case_folder, "/wpost.hex"}, wpost_file);
    $readmemh({case_folder, "/regs.hex"}, regs_file);
    if (count_of(64'(est_file[0]), EST_DEPTH, "est.hex") <= 0 || count_of(64'(lyr_file[0]), LYR_DEPTH, "lyr.hex") <= 0
        || count_of(64'(wpre_file[0]), ROW_DEPTH, "wpre.hex") <= 0 || count_of(64'(wpost_file[0]), ROW_DEPTH, "wpost.hex") <= 0
        || count_of(64'(regs_file[0]), REG_DEPTH, "regs.hex") <= 0 || ant_count[0] <= 0)
      fail({"cannot read the case in ", case_folder});
  endtask

  // First beat of symbol s in stream t, from the start-of-symbol marks on first beats
  function automatic int symbol_beat(input int t, input int symbol);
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
  // A beat once offered stays until it is taken.
  int ant_next [0:TILES-1];
  int ant_stop [0:TILES-1];

  initial begin
    for (int t = 0; t < TILES; t++) begin
      ant_next[t] = 0;
      ant_stop[t] = 0;
    end
  end

  always @(posedge clk) begin : antenna_sources
    for (int t = 0; t < TILES; t++)
      if (ant_tvalid[t] && ant_tready[t] === 1'b1)
        ant_next[t] = ant_next[t] + 1;
    #(clk_period * 0.2);
    for (int t = 0; t < TILES; t++) begin
      if (ant_next[t] < ant_stop[t]) begin
        {ant_tuser[t], ant_tlast[t], ant_tdata[t]} = ant_beats[t][ant_next[t]];
        ant_tvalid[t] = 1'b1;
      end else begin
        ant_tvalid[t] = 1'b0;
      end
    end
  end

  task automatic send_symbol(input int symbol, input int first_tile);
    for (int t = first_tile; t < TILES; t++) begin
      ant_next[t] = symbol_beat(t, symbol);
      ant_stop[t] = symbol_beat(t, symbol + 1);
    end
  endtask

  // Estimate source
  int est_next = 0;
  int est_stop = 0;

  always @(posedge clk) begin : estimate_source
    if (est_tvalid && est_tready === 1'b1)
      est_next = est_next + 1;
    #(clk_period * 0.2);
    if (est_next < est_stop) begin
      {est_tuser, est_tlast, est_tdata} = est_file[est_next + 1];
      est_tvalid = 1'b1;
    end else begin
      est_tvalid = 1'b0;
    end
  end

  // Layer sink, in order against the model
  int lyr_index = 0;
  int lyr_end = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin : layer_sink
    logic [35:0] word;
    word = {lyr_tuser[2:0], lyr_tlast, lyr_tdata};
    if (checking && lyr_tvalid === 1'b1) begin
      if (lyr_index >= lyr_end)
        fail($sformatf("unexpected layer %h", word));
      else if (word !== lyr_file[lyr_index + 1])
        fail($sformatf("layer %0d (subcarrier %0d layer %0d): expected %h, seen %h",
                       lyr_index, lyr_index / 8, lyr_index % 8, lyr_file[lyr_index + 1], word));
      // The run has no flush, so the restart bit is due on the first layer alone
      if (`LYR_TUSER_BITS > 3 && lyr_tuser[`LYR_TUSER_BITS-1] !== (lyr_index == 0))
        fail($sformatf("layer %0d: restart bit %b", lyr_index, lyr_tuser[`LYR_TUSER_BITS-1]));
      lyr_index++;
    end
  end

  task automatic wait_layers(input int stop, input int limit);
    int waited = 0;
    lyr_end = stop;
    while (lyr_index < stop && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #(clk_period * 0.5);
    if (lyr_index < stop)
      fail($sformatf("layers stopped at %0d of %0d", lyr_index, stop));
  endtask

  // Outputs known while valid
  // The ports of tiles 0 to 3 are clamped, so they are checked as well.
  task automatic expect_known(input string name, input logic [63:0] value, input int width);
    for (int b = 0; b < width; b++) begin
      if ($isunknown(value[b])) begin
        unknown_ports++;
        if (unknown_ports <= 10)
          $display("ERROR cycle %0d, %0.1f ns: %s bit %0d is %b", cycle, $realtime, name, b, value[b]);
      end
    end
  endtask

  always @(posedge clk) begin : clk_outputs
    if (checking) begin
      expect_known("ant_tready", 64'(ant_tready), TILES);
      expect_known("est_tready", 64'(est_tready), 1);
      expect_known("lyr_tvalid", 64'(lyr_tvalid), 1);
      if (lyr_tvalid === 1'b1)
        expect_known("layer word", {28'd0, lyr_tuser[2:0], lyr_tlast, lyr_tdata}, 36);
      if (lyr_tvalid === 1'b1 && `LYR_TUSER_BITS > 3)
        expect_known("restart bit", 64'(lyr_tuser[`LYR_TUSER_BITS-1]), 1);
      expect_known("irq", 64'(irq), 1);
      expect_known("pm_sw_off_req", 64'(pm_sw_off_req), 1);
      expect_known("scan_out", 64'(scan_out), 36);
    end
  end

  always @(posedge pclk) begin : apb_outputs
    if (checking && apb_psel) begin
      expect_known("apb_pready", 64'(apb_pready), 1);
      if (apb_penable && apb_pready === 1'b1) begin
        expect_known("apb_pslverr", 64'(apb_pslverr), 1);
        expect_known("apb_prdata", 64'(apb_prdata), 32);
      end
    end
  end

  // Supply of tiles 0 to 3
  // While it is off, every output of those tiles is forced unknown, and the cell models
  // hold every flop and latch inside them unknown. When power-good returns the forces go,
  // the flops stay unknown, and the tiles' own reset must clear them before they join.
  bit supply_off = 1'b0;
  longint isolated_cycle = -1;
  int switched_flops = 0;
  int switched_latches = 0;
  int switched_unknown [0:1];

  // Counted by the cell models, flops in entry 0 and clock-gate latches in entry 1. When
  // the supply returns, a latch whose clock is stopped is open and may take a known
  // enable at once, so only the flops must all be unknown then.
  task automatic count_switched(input bit returned);
    string text;
    #(0.1);
    text = $sformatf("%0d of %0d flops and %0d of %0d latches in tiles 0 to 3 unknown",
                     switched_unknown[0], switched_flops, switched_unknown[1], switched_latches);
    text = {text, returned ? " when VDD_SW returned" : " after the isolation"};
    if (switched_unknown[0] != switched_flops || (!returned && switched_unknown[1] != switched_latches))
      fail(text);
    else
      note(text);
    switched_unknown[0] = 0;
    switched_unknown[1] = 0;
  endtask

  task automatic tiles_unknown();
    force dut.u_tile0.ant_tready = 1'bx;
    force dut.u_tile0.bus_out = 'x;
    force dut.u_tile0.chain_out = 'x;
    force dut.u_tile0.status_out = 'x;
    force dut.u_tile0.scan_out = 'x;
    force dut.u_tile1.ant_tready = 1'bx;
    force dut.u_tile1.bus_out = 'x;
    force dut.u_tile1.chain_out = 'x;
    force dut.u_tile1.status_out = 'x;
    force dut.u_tile1.scan_out = 'x;
    force dut.u_tile2.ant_tready = 1'bx;
    force dut.u_tile2.bus_out = 'x;
    force dut.u_tile2.chain_out = 'x;
    force dut.u_tile2.status_out = 'x;
    force dut.u_tile2.scan_out = 'x;
    force dut.u_tile3.ant_tready = 1'bx;
    force dut.u_tile3.bus_out = 'x;
    force dut.u_tile3.chain_out = 'x;
    force dut.u_tile3.status_out = 'x;
    force dut.u_tile3.scan_out = 'x;
  endtask

  task automatic tiles_released();
    release dut.u_tile0.ant_tready;
    release dut.u_tile0.bus_out;
    release dut.u_tile0.chain_out;
    release dut.u_tile0.status_out;
    release dut.u_tile0.scan_out;
    release dut.u_tile1.ant_tready;
    release dut.u_tile1.bus_out;
    release dut.u_tile1.chain_out;
    release dut.u_tile1.status_out;
    release dut.u_tile1.scan_out;
    release dut.u_tile2.ant_tready;
    release dut.u_tile2.bus_out;
    release dut.u_tile2.chain_out;
    release dut.u_tile2.status_out;
    release dut.u_tile2.scan_out;
    release dut.u_tile3.ant_tready;
    release dut.u_tile3.bus_out;
    release dut.u_tile3.chain_out;
    release dut.u_tile3.status_out;
    release dut.u_tile3.scan_out;
  endtask

  // The clamps must hold tile 4's inputs from tile 3 at zero while the supply is off.
  // Tile 4 in head mode takes neither the token nor the partial sum from its chain input,
  // so a clamp bit that passed an unknown there would otherwise go unseen.
  always @(posedge clk) begin : clamped_inputs
    if (supply_off && (dut.u_tile4.chain_in !== '0 || dut.u_tile4.status_in !== '0)) begin
      unclamped_cycles++;
      if (unclamped_cycles <= 10)
        $display("ERROR cycle %0d, %0.1f ns: tile 4's clamped inputs while tiles 0 to 3 are off: chain_in %h, status_in %h",
                 cycle, $realtime, dut.u_tile4.chain_in, dut.u_tile4.status_in);
    end
  end

  // The request reaches the port in the same cycle as iso_io reaches the clamps, one
  // cycle after iso_chain, so tiles 0 to 3 are isolated from this edge on.
  always @(posedge pm_sw_off_req) begin
    #(0.1);
    if (checking && !supply_off) begin
      if (dut.iso_io !== 1'b1 || dut.iso_chain !== 1'b1)
        fail($sformatf("pm_sw_off_req rose with iso_io %b and iso_chain %b", dut.iso_io, dut.iso_chain));
      tiles_unknown();
      supply_off = 1'b1;
      isolated_cycle = cycle;
      note("tiles 0 to 3 isolated, their outputs forced unknown");
      count_switched(1'b0);
    end
  end

  always @(posedge pm_sw_pgood) begin
    if (supply_off) begin
      supply_off = 1'b0;
      tiles_released();
      note("VDD_SW good again, forces released");
      count_switched(1'b1);
      if (!$isunknown(dut.u_tile3.status_out))
        fail("tile 3's status output is known before its reset");
    end
  end

  // APB master
  int apb_wait_limit = 400;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > apb_wait_limit) begin
        fail($sformatf("APB access to %h: no pready in %0d pclk cycles", address, apb_wait_limit));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h: pslverr %b", data, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h: pslverr %b", address, error));
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, expected, mask));
  endtask

  task automatic wait_engines_idle(input int limit);
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[15] !== 1'b1 && polls < limit);
    if (status[15] !== 1'b1)
      fail($sformatf("ENGINES_IDLE not set (STATUS %h)", status));
  endtask

  // Weight rows through the memory window: memory 4 + 3 slot + part, word {subband, row}
  task automatic write_rows(input string name, input int slot);
    logic [392:0] entry;
    int count;
    count = name == "wpre" ? int'(wpre_file[0]) : int'(wpost_file[0]);
    clk_period = 10.0 * FAST_PERIOD;
    for (int n = 1; n <= count; n++) begin
      entry = name == "wpre" ? wpre_file[n] : wpost_file[n];
      if (int'(entry[392]) != slot)
        fail($sformatf("%s row %0d is for slot %0d", name, n, entry[392]));
      for (int part = 0; part < 3; part++) begin
        apb_write(REG_MEM_ADDR, 32'(((4 + 3 * slot + part) << 8) | entry[391:384]));
        for (int k = 0; k < 4; k++)
          apb_write(REG_MEM_DATA0 + 12'(4 * k), entry[128 * part + 32 * k +: 32]);
        apb_write(REG_MEM_CMD, 32'h2);
      end
    end
    clk_period = FAST_PERIOD;
    note($sformatf("%0d weight rows of %s written into slot %0d", count, name, slot));
  endtask

  task automatic wait_tiles_back(input int limit);
    int waited = 0;
    while (ant_tready[3:0] !== 4'hF && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (ant_tready[3:0] !== 4'hF)
      fail($sformatf("tiles 0 to 3 not back after %0d cycles", limit));
  endtask

  task automatic wait_signal(input bit request, input logic value, input int limit, input string what);
    int waited = 0;
    while ((request ? pm_sw_off_req : pm_sw_pgood) !== value && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if ((request ? pm_sw_off_req : pm_sw_pgood) !== value)
      fail($sformatf("%s: not %b after %0d cycles", what, value, limit));
  endtask

  // The run
  // Layers of symbol s start at index 4 times its first beat, eight for every two beats.
  function automatic int first_layer(input int symbol);
    return 4 * symbol_beat(4, symbol);
  endfunction

  task automatic send_all(input int symbol);
    send_symbol(symbol, 0);
    for (int t = 4; t < TILES; t++)
      ant_stop[t] = ant_next[t];
    repeat (20) @(posedge clk);
    send_symbol(symbol, 4);
  endtask

  initial begin
    int waited;
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("case=%s", case_folder)) begin end
    switched_unknown[0] = 0;
    switched_unknown[1] = 0;
    if (!$value$plusargs("switched_flops=%d", switched_flops) || !$value$plusargs("switched_latches=%d", switched_latches))
      fail("no +switched_flops or +switched_latches");
    load_case();

    // Both resets at their minimum, then the checks
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    repeat (3) @(posedge pclk);
    checking = 1'b1;
    note("resets released, checks armed");

    // Tiles 0 to 3 power up, and a zero subcarrier joins them on slot 0's weights.
    // Streams 0 to 3 go first, so that their tiles hold the start of each symbol in time.
    apb_write(REG_PM_PGOOD, 32);
    apb_write(REG_PM_TIMEOUT, 4000);
    apb_write(REG_PM_OFF_WAIT, 64);
    wait_tiles_back(4000);
    write_rows("wpre", 0);
    for (int n = 1; n <= int'(regs_file[0]); n++)
      apb_write(regs_file[n][43:32], regs_file[n][31:0]);
    apb_write(REG_CTRL, CTRL_ENABLE);
    send_all(0);
    wait_layers(first_layer(1), 4000);
    expect_status(32'h0000_00F1, 32'h0000_0040, "joined");
    note("tiles 0 to 3 joined");

    // Slot 1 formed with the 16-antenna mask
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FORMED);
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_MUTE | CTRL_FORM_EN);
    est_next = 0;
    est_stop = int'(est_file[0]);
    waited = 0;
    while (irq !== 1'b1 && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (irq !== 1'b1)
      fail("formation did not finish");
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_FORMED);
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_MUTE);
    expect_status(32'h0000_0E00, 32'h0000_0200, "slot 1 formed, slot 0 active");
    note($sformatf("slot 1 formed with the 16-antenna mask in %0d cycles", waited));

    // Symbol 1 closes the slot on 32 antennas, so the switch arms the mute
    send_all(1);
    wait_layers(first_layer(2), 4000);
    note($sformatf("symbol 1 on 32 antennas: %0d layers checked", first_layer(2) - first_layer(1)));

    // Tiles 0 to 3 off
    wait_signal(1'b1, 1'b1, 4000, "pm_sw_off_req after the armed mute");
    wait_signal(1'b0, 1'b0, 4000, "pm_sw_pgood after the off request");
    expect_status(32'h0000_0CF1, 32'h0000_0C71, "muted with slot 1 active");
    note("VDD_SW off, sequencer MUTED");

    // The muted symbol on tiles 4 to 7
    send_symbol(2, 4);
    wait_layers(first_layer(3), 4000);
    note($sformatf("symbol 2 on 16 antennas: %0d layers checked, tiles 0 to 3 unknown since cycle %0d",
                   first_layer(3) - first_layer(2), isolated_cycle));
    if (!supply_off)
      fail("the forces were released before the muted symbol ended");

    // Power-up through the handshake, then the 32-antenna weights in slot 1
    apb_write(REG_CTRL, 32'h0);
    wait_signal(1'b1, 1'b0, 4000, "pm_sw_off_req after the unmute");
    wait_tiles_back(8000);
    note("tiles 0 to 3 back, waiting to join");
    wait_engines_idle(40);
    write_rows("wpost", 1);

    // Symbol 3 joins tiles 0 to 3 again and runs on all tiles
    apb_write(REG_CTRL, CTRL_ENABLE);
    send_all(3);
    wait_layers(int'(lyr_file[0]), 4000);
    note($sformatf("symbol 3 on 32 antennas: %0d layers checked", int'(lyr_file[0]) - first_layer(3)));
    expect_status(32'h0000_00F1, 32'h0000_0040, "sequencer in RUN");

    // Verdict
    repeat (20) @(posedge clk);
    errors += power_manager.protocol_errors;
    $display("%0d layers checked, %0d unknown port bits, %0d cycles with tile 4's clamped inputs not zero, %0d unknown flop states outside tiles 0 to 3, %0d clk cycles",
             lyr_index, unknown_ports, unclamped_cycles, unknown_flops, cycle);
    if (first_leak_cycle >= 0)
      $display("first unknown flop state in cycle %0d, tiles 0 to 3 isolated in cycle %0d", first_leak_cycle, isolated_cycle);
    if (errors == 0 && unknown_ports == 0 && unclamped_cycles == 0 && unknown_flops == 0 && lyr_index == int'(lyr_file[0]))
      $display("MUTED SYMBOL PASS");
    else
      $display("MUTED SYMBOL FAIL: %0d errors, %0d unknown port bits, %0d unclamped cycles, %0d unknown flop states",
               errors, unknown_ports, unclamped_cycles, unknown_flops);
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog");
    $display("MUTED SYMBOL FAIL: watchdog after %0d cycles", cycle);
    $finish;
  end
endmodule
