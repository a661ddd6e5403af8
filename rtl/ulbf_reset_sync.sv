// Reset synchronizer, asserted asynchronously and released after two flops

module ulbf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // In scan the reset port drives the domain directly, so the tester controls it.
  assign rst_sync_n = scan_mode ? rst_async_n : sync_stage2;

endmodule
