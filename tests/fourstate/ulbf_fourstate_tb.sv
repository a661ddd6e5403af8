// No unknown control output of ulbf after both resets of minimum length
`timescale 1ns / 1ps

`define ANTENNA(t) \
  logic [63:0] ant``t``_tdata = '0; \
  logic ant``t``_tvalid = 1'b0; \
  logic ant``t``_tlast = 1'b0; \
  logic [1:0] ant``t``_tuser = '0; \
  wire ant``t``_tready;

module ulbf_fourstate_tb;
  localparam real ClockHalf = 0.5;
  localparam real ApbHalf = 5.0;
  localparam real ResetLength = 160.0;
  localparam int RunCycles = 2000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  `ANTENNA(0)
  `ANTENNA(1)
  `ANTENNA(2)
  `ANTENNA(3)
  `ANTENNA(4)
  `ANTENNA(5)
  `ANTENNA(6)
  `ANTENNA(7)
  logic [127:0] est_tdata = '0;
  logic est_tvalid = 1'b0;
  logic est_tlast = 1'b0;
  logic [7:0] est_tuser = '0;
  wire est_tready;
  wire [31:0] lyr_tdata;
  wire lyr_tvalid;
  wire lyr_tlast;
  wire [2:0] lyr_tuser;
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

  ulbf dut (.*);

  always #(ClockHalf) clk = ~clk;
  always #(ApbHalf) pclk = ~pclk;

  // Power manager
  // The supply follows the request 20 ns later, and it is good from the start.
  // An unknown request takes the supply away.
  always @(pm_sw_off_req) begin
    pm_sw_pgood <= #20 (pm_sw_off_req === 1'b0);
  end

  // Input left unknown on request
  // It is set after time zero, so that the initial values above cannot override it.
  string unknown;
  initial begin
    #(ClockHalf / 4);
    if ($value$plusargs("unknown=%s", unknown)) begin
      if (unknown == "ant0_tvalid") ant0_tvalid = 'x;
      else if (unknown == "ant7_tvalid") ant7_tvalid = 'x;
      else if (unknown == "est_tvalid") est_tvalid = 'x;
      else if (unknown == "lyr_tready") lyr_tready = 'x;
      else if (unknown == "apb_psel") apb_psel = 'x;
      else if (unknown == "pm_sw_pgood") pm_sw_pgood = 'x;
      else begin
        $display("FOURSTATE FAIL: no input %s", unknown);
        $finish;
      end
      $display("input %s left unknown", unknown);
    end
  end

  // Output rules
  // Data is checked only while its valid or ready is high.
  int errors;
  int reported;
  wire [7:0] ant_tready = {ant7_tready, ant6_tready, ant5_tready, ant4_tready,
                           ant3_tready, ant2_tready, ant1_tready, ant0_tready};

  task automatic expect_known(string name, logic [63:0] value, int width);
    for (int b = 0; b < width; b++) begin
      if ($isunknown(value[b])) begin
        errors++;
        if (reported < 10) begin
          $display("%t: %s bit %0d is %b", $realtime, name, b, value[b]);
          reported++;
        end
      end
    end
  endtask

  task automatic check_outputs();
    expect_known("ant_tready", ant_tready, 8);
    expect_known("est_tready", est_tready, 1);
    expect_known("lyr_tvalid", lyr_tvalid, 1);
    expect_known("lyr_tlast", lyr_tlast, 1);
    expect_known("lyr_tuser", lyr_tuser, 3);
    if (lyr_tvalid === 1'b1) expect_known("lyr_tdata", lyr_tdata, 32);
    expect_known("apb_pready", apb_pready, 1);
    expect_known("apb_pslverr", apb_pslverr, 1);
    if (apb_pready === 1'b1 && apb_psel === 1'b1) expect_known("apb_prdata", apb_prdata, 32);
    expect_known("irq", irq, 1);
    expect_known("pm_sw_off_req", pm_sw_off_req, 1);
    expect_known("scan_out", scan_out[35:0], 36);
  endtask

  // One read of ID after the resets
  bit id_read;
  initial begin
    #(ResetLength + 100.0);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= 12'h000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    if (apb_prdata !== 32'h554C4246 || apb_pslverr !== 1'b0) begin
      $display("%t: ID read as %h, pslverr %b", $realtime, apb_prdata, apb_pslverr);
      errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    id_read = 1'b1;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(ResetLength);
    rst_n = 1'b1;
    presetn = 1'b1;

    repeat (RunCycles) begin
      @(negedge clk);
      check_outputs();
    end

    $display("%0d cycles checked after resets of %0.0f ns, %0d unknown control bits", RunCycles,
             ResetLength, errors);
    if (!id_read) $display("ID read did not complete");
    if (errors == 0 && id_read) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end
endmodule
