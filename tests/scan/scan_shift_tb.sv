// Scan shift of every chain at 100 MHz against the lengths traced from the netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int Chains = `CHAINS;
  localparam real HalfPeriod = 5.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  `include "scan_dut.svh"

  always #(HalfPeriod) clk = ~clk;

  int length[Chains];
  bit invert[Chains];
  int mismatches[Chains];
  int checked[Chains];
  int longest;
  int half;

  // 0011 repeated, then its inverse. The seam holds four equal bits, which a chain
  // whose length is off by a multiple of four still fails on.
  function automatic bit pattern(int n);
    return ((n % 4) >= 2) ^ (n >= half);
  endfunction

  initial begin
    int failures;
    int given_length;
    int given_invert;

    longest = 0;
    for (int c = 0; c < Chains; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", c), given_invert)) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", c);
        $finish;
      end
      length[c] = given_length;
      invert[c] = given_invert[0];
      if (length[c] > longest) longest = length[c];
    end
    half = longest + 16;

    // Shift
    for (int n = 0; n < 2 * half; n++) begin
      @(negedge clk);
      for (int c = 0; c < Chains; c++) begin
        if (n >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern(n - length[c]) ^ invert[c])) begin
            if (mismatches[c] < 3)
              $display("chain %0d: bit %0d left as %b, expected %b", c, n - length[c], scan_out[c],
                       pattern(n - length[c]) ^ invert[c]);
            mismatches[c]++;
          end
        end
      end
      scan_in = {Chains{pattern(n)}};
    end

    // Results
    failures = 0;
    for (int c = 0; c < Chains; c++) begin
      $display("chain %0d: %0d flops, inverting %0d, %0d bits checked, %0d wrong", c, length[c],
               invert[c], checked[c], mismatches[c]);
      if (mismatches[c] != 0 || checked[c] == 0) failures++;
    end
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end
endmodule
