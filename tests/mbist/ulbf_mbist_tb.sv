// March C- BIST of the twelve memories, started and read through APB on the gate netlists

`timescale 1ns / 1ps

// Netlists from before the restart bit have three bits of lyr_tuser
`ifndef LYR_TUSER_BITS
`define LYR_TUSER_BITS 4
`endif

module ulbf_mbist_tb;
  localparam int TILES = 8;
  localparam int MEMORIES = 12;
  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_NS = 160.0;
  localparam int IDLE_POLLS = 50;
  localparam int BIST_LIMIT = 10000;
  localparam int APB_WAIT_LIMIT = 400;
  localparam real WATCHDOG_NS = 200000.0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_BIST_CTRL = 12'h028;
  localparam logic [11:0] REG_BIST_RESULT = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h554C4246;

  localparam int STATUS_BIST_BUSY = 12;
  localparam int STATUS_BIST_DONE = 13;
  localparam int STATUS_BIST_FAIL = 14;
  localparam int STATUS_ENGINES_IDLE = 15;
  localparam int IRQ_BIST_DONE = 4;

  // March C- has five read elements and five write elements over every word
  localparam int MARCH_ACCESSES = 5;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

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
  logic pm_sw_pgood = 1'b1;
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

  // Memory pins
  // The run script writes this file from the netlist: each memory's name, its bit in
  // BIST_RESULT, its word count, and its read and write strobes and addresses.
  string memory_name [MEMORIES];
  int memory_bit [MEMORIES];
  int memory_words [MEMORIES];
  wire [MEMORIES-1:0] memory_read;
  wire [MEMORIES-1:0] memory_write;
  wire [7:0] memory_read_address [MEMORIES];
  wire [7:0] memory_write_address [MEMORIES];

  `include "mbist_memories.svh"

  // Icarus 13 can report a known concatenation of net bits as unknown in $isunknown, so
  // unknowns are found by reduction instead.
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // Verdict
  int errors = 0;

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

  // Sequence state
  logic [31:0] status;
  logic [31:0] result;
  logic [31:0] value;
  longint started;
  longint finished;
  int polls;
  int flagged;
  string problem;
  string pins;
  string verdict;

  // Accesses at the memory pins while BIST runs
  bit counting = 1'b0;
  int reads [MEMORIES];
  int writes [MEMORIES];
  int unknown_strobes [MEMORIES];
  longint first_unknown [MEMORIES];
  longint first_access [MEMORIES];
  longint last_access [MEMORIES];
  int word_reads [MEMORIES][256];
  int word_writes [MEMORIES][256];

  initial begin
    for (int m = 0; m < MEMORIES; m++) begin
      reads[m] = 0;
      writes[m] = 0;
      unknown_strobes[m] = 0;
      first_unknown[m] = -1;
      first_access[m] = -1;
      last_access[m] = -1;
      for (int w = 0; w < 256; w++) begin
        word_reads[m][w] = 0;
        word_writes[m][w] = 0;
      end
    end
  end

  task automatic bad_strobe(input int m);
    unknown_strobes[m]++;
    if (first_unknown[m] < 0)
      first_unknown[m] = cycle;
  endtask

  // The strobes are sampled mid-cycle, where they have settled for the next edge. At the
  // edge itself they may still be passing through the cells' zero-delay events.
  always @(negedge clk) begin : access_counts
    if (counting) begin
      for (int m = 0; m < MEMORIES; m++) begin
        if (unknown({memory_read[m], memory_write[m]})) begin
          bad_strobe(m);
        end else if (memory_read[m] || memory_write[m]) begin
          if (first_access[m] < 0)
            first_access[m] = cycle;
          last_access[m] = cycle;
          if (memory_read[m]) begin
            reads[m]++;
            if (unknown(memory_read_address[m]) || memory_read_address[m] >= memory_words[m])
              bad_strobe(m);
            else
              word_reads[m][memory_read_address[m]]++;
          end
          if (memory_write[m]) begin
            writes[m]++;
            if (unknown(memory_write_address[m]) || memory_write_address[m] >= memory_words[m])
              bad_strobe(m);
            else
              word_writes[m][memory_write_address[m]]++;
          end
        end
      end
    end
  end

  // APB master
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
      if (unknown(apb_pready))
        fail($sformatf("APB access to %h: apb_pready unknown", address));
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h: no apb_pready in %0d pclk cycles", address, APB_WAIT_LIMIT));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (unknown(error) || (!write && unknown(read_data)))
      fail($sformatf("APB access to %h: unknown response, prdata %h, pslverr %b", address, read_data, error));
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

  // Each memory must see every word read and written five times
  function automatic string march_problem(input int m);
    int expected;
    expected = MARCH_ACCESSES * memory_words[m];
    if (unknown_strobes[m] != 0)
      return $sformatf("%0d cycles with an unknown or out-of-range strobe or address, the first %0d cycles after START",
                       unknown_strobes[m], first_unknown[m] - started);
    if (reads[m] != expected || writes[m] != expected)
      return $sformatf("%0d reads and %0d writes, March C- needs %0d of each", reads[m], writes[m], expected);
    for (int w = 0; w < memory_words[m]; w++) begin
      if (word_reads[m][w] != MARCH_ACCESSES || word_writes[m][w] != MARCH_ACCESSES)
        return $sformatf("word %0d read %0d and written %0d times", w, word_reads[m][w], word_writes[m][w]);
    end
    return "";
  endfunction

  // Sequence
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.0f ns", WATCHDOG_NS));
    $display("MBIST FAIL: time-out");
    $finish;
  end

  initial begin
    // Reset at its specified minimum length
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    apb_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));

    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[STATUS_ENGINES_IDLE] !== 1'b1 && polls < IDLE_POLLS);
    if (status[STATUS_ENGINES_IDLE] !== 1'b1)
      fail($sformatf("ENGINES_IDLE not set after reset (STATUS %h)", status));
    if (status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_DONE] !== 1'b0)
      fail($sformatf("BIST busy or done before START (STATUS %h)", status));
    if (irq !== 1'b0)
      fail($sformatf("irq is %b before BIST", irq));

    // Start
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_BIST_DONE);
    counting = 1'b1;
    started = cycle;
    apb_write(REG_BIST_CTRL, 32'h1);
    note("BIST_CTRL.START written");

    while (irq !== 1'b1 && cycle - started < BIST_LIMIT) begin
      @(posedge clk);
      if (unknown(irq))
        fail("irq unknown while BIST runs");
    end
    finished = cycle;
    if (irq !== 1'b1) begin
      fail($sformatf("no irq within %0d clk cycles of the START write", BIST_LIMIT));
    end else begin
      note($sformatf("irq after %0d clk cycles", finished - started));
    end
    repeat (4) @(posedge pclk);
    counting = 1'b0;

    // Results
    apb_read(REG_STATUS, status);
    apb_read(REG_BIST_RESULT, result);
    apb_read(REG_IRQ_STATUS, value);
    if (status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_DONE] !== 1'b1)
      fail($sformatf("STATUS %h after BIST, expected BIST_BUSY clear and BIST_DONE set", status));
    if (unknown(result) || result[31:MEMORIES] !== '0)
      fail($sformatf("BIST_RESULT %h is unknown or has bits above memory %0d", result, MEMORIES - 1));
    if (status[STATUS_BIST_FAIL] !== (|result[MEMORIES-1:0]))
      fail($sformatf("STATUS.BIST_FAIL %b does not match BIST_RESULT %h", status[STATUS_BIST_FAIL], result));
    if (value[IRQ_BIST_DONE] !== 1'b1)
      fail($sformatf("IRQ_STATUS %h without BIST_DONE", value));
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS.BIST_DONE was cleared");

    // Table
    flagged = 0;
    $display("MEMORY  BIT  RESULT  READS  WRITES  FIRST  LAST  CYCLES  PINS");
    for (int m = 0; m < MEMORIES; m++) begin
      problem = march_problem(m);
      pins = problem;
      if (problem == "")
        pins = "March C-";
      else
        fail($sformatf("%s: %s", memory_name[m], problem));
      verdict = "x";
      if (result[memory_bit[m]] === 1'b0)
        verdict = "pass";
      else if (result[memory_bit[m]] === 1'b1)
        verdict = "fail";
      if (verdict != "pass")
        flagged++;
      $display("%-6s  %3d  %-6s  %5d  %6d  %5d  %4d  %6d  %s", memory_name[m], memory_bit[m], verdict,
               reads[m], writes[m], first_access[m] - started, last_access[m] - started,
               last_access[m] - first_access[m] + 1, pins);
    end
    $display("BIST %0d clk cycles from the START write to irq, BIST_RESULT %h", finished - started, result);

    if (errors == 0 && flagged == 0)
      $display("MBIST PASS");
    else
      $display("MBIST FAIL: %0d memories flagged, %0d errors", flagged, errors);
    $finish;
  end

endmodule
