// Self-checking testbench of ulbf

`timescale 1ns/1ps

module ulbf_tb;

  `include "ulbf_tb_harness.svh"
  `include "ulbf_tb_common.svh"
  `include "ulbf_tb_tests.svh"

  // Test selection
  initial begin
    int value;
    if ($value$plusargs("seed=%d", value))
      seed = 32'(value) * 32'h9E37_79B9 + 32'h1;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("lanes=%d", value) && value != 4)
      lanes_suffix = $sformatf(".lanes%0d", value);
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload(1'b0);
      "gram_gaps": test_workload(1'b1);
      "streams": test_streams();
      "formation": test_formation();
      "enable_pause": test_enable_pause();
      "mute": test_mute();
      "resets": test_resets();
      "scan_reset": test_scan_reset();
      "apb": test_apb();
      "bist": test_bist();
      default: fail({"no test named ", test_name});
    endcase
    clk_cycles(20);
    finish_test();
  end

endmodule
