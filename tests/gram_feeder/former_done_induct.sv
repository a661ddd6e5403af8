// Weight former's done flag only while it is busy
module former_done_induct (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [3:0]   subband,
  input logic         mask16,
  input logic [4:0]   weight_shift,
  input logic [63:0]  ws_rdata,
  input logic [511:0] em_rdata
);
  wire busy, done;
  wire [11:0] valid;
  wire [10:0] count;
  former_probed u_former (
    .probe_valid(valid), .probe_count(count),
    .clk(clk), .rst_n(rst_n), .start(start), .subband(subband), .mask16(mask16),
    .weight_shift(weight_shift), .busy(busy), .done(done), .estimates_done(),
    .ws_ren(), .ws_raddr(), .ws_rdata(ws_rdata), .em_ce(), .em_addr(), .em_rdata(em_rdata),
    .wm_write(), .wm_addr(), .wm_wdata()
  );

  // Reset in the first cycle, every input free afterwards
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb if (first) assume (!rst_n);

  always_comb if (!first) begin
    // Property
    assert (!done || busy);

    // Invariants
    // Nothing is in flight once the last row is written, and the count rests at zero.
    assert (valid == '0 || busy);
    if (done) assert (valid[11:2] == '0);
    if (!valid[11]) assert (count == '0);
  end
endmodule
