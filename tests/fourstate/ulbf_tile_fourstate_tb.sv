// No unknown control output of ulbf_tile after a reset of minimum length
`timescale 1ns / 1ps

module ulbf_tile_fourstate_tb;
  localparam real HalfPeriod = 0.5;
  localparam int ResetCycles = 160;
  localparam int RunCycles = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic head_mode = 1'b1;
  logic [63:0] ant_tdata = '0;
  logic ant_tvalid = 1'b0;
  logic ant_tlast = 1'b0;
  logic [1:0] ant_tuser = '0;
  wire ant_tready;
  logic [142:0] bus_in = '0;
  wire [142:0] bus_out;
  logic [107:0] chain_in = '0;
  wire [107:0] chain_out;
  logic [31:0] status_in = '0;
  wire [31:0] status_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  ulbf_tile dut (.*);

  always #(HalfPeriod) clk = ~clk;

  // Input left unknown on request
  // It is set after time zero, so that the initial values above cannot override it.
  string unknown;
  initial begin
    #(HalfPeriod / 4);
    if ($value$plusargs("unknown=%s", unknown)) begin
      if (unknown == "head_mode") head_mode = 'x;
      else if (unknown == "ant_tvalid") ant_tvalid = 'x;
      else if (unknown == "ant_tdata") ant_tdata = 'x;
      else if (unknown == "bus_in") bus_in = 'x;
      else if (unknown == "chain_in") chain_in = 'x;
      else if (unknown == "status_in") status_in = 'x;
      else if (unknown == "scan_in") scan_in = 'x;
      else begin
        $display("FOURSTATE FAIL: no input %s", unknown);
        $finish;
      end
      $display("input %s left unknown", unknown);
    end
  end

  // Output rules
  // Fields of the bus, chain and status words are checked only while their valid is high.
  int errors;
  int reported;

  task automatic expect_known(string name, logic [255:0] value, int width);
    for (int b = 0; b < width; b++) begin
      if ($isunknown(value[b])) begin
        errors++;
        if (reported < 10) begin
          $display("%t: %s[%0d] is %b", $realtime, name, b, value[b]);
          reported++;
        end
      end
    end
  endtask

  task automatic check_outputs();
    expect_known("ant_tready", ant_tready, 1);
    expect_known("scan_out", scan_out, 4);

    expect_known("bus_out valid", bus_out[138], 1);
    expect_known("bus_out tok_valid", bus_out[139], 1);
    if (bus_out[138] === 1'b1) expect_known("bus_out item", bus_out[137:0], 138);
    if (bus_out[139] === 1'b1) expect_known("bus_out token", bus_out[142:140], 3);

    expect_known("chain_out tok_valid", chain_out[0], 1);
    expect_known("chain_out s0_valid", chain_out[4], 1);
    expect_known("chain_out s1_valid", chain_out[56], 1);
    if (chain_out[0] === 1'b1) expect_known("chain_out token", chain_out[3:1], 3);
    if (chain_out[4] === 1'b1) expect_known("chain_out slot 0", chain_out[55:5], 51);
    if (chain_out[56] === 1'b1) expect_known("chain_out slot 1", chain_out[107:57], 51);

    for (int k = 0; k < 8; k++) begin
      expect_known($sformatf("status_out event %0d valid", k), status_out[4*k], 1);
      if (status_out[4*k] === 1'b1) expect_known($sformatf("status_out event %0d marks", k), status_out[4*k+1 +: 3], 3);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (ResetCycles) @(posedge clk);
    #(HalfPeriod / 2) rst_n = 1'b1;

    repeat (RunCycles) begin
      @(negedge clk);
      check_outputs();
    end

    $display("%0d cycles checked after a reset of %0d cycles, %0d unknown control bits", RunCycles,
             ResetCycles, errors);
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end
endmodule
