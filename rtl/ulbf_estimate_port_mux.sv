// Functional ports of the four estimate memories, shared by their clients

module ulbf_estimate_port_mux (
  input  logic [3:0]   window_ce,
  input  logic         window_we,
  input  logic [7:0]   window_addr,
  input  logic [127:0] window_wdata,

  input  logic [3:0]   form_ce,
  input  logic [31:0]  form_addr,

  input  logic [3:0]   feeder_ce,
  input  logic [7:0]   feeder_addr,

  input  logic [3:0]   acc_ce,
  input  logic [3:0]   acc_we,
  input  logic [31:0]  acc_addr,
  input  logic [127:0] acc_wdata,

  output logic [3:0]   mem_ce,
  output logic [3:0]   mem_we,
  output logic [31:0]  mem_addr,
  output logic [511:0] mem_wdata
);

  // The clients take turns by design, so the order below only settles a fault.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mem_wdata[128 * m +: 128] = window_ce[m] ? window_wdata : acc_wdata;
      if (window_ce[m]) begin
        mem_ce[m] = 1'b1;
        mem_we[m] = window_we;
        mem_addr[8 * m +: 8] = window_addr;
      end else if (form_ce[m]) begin
        mem_ce[m] = 1'b1;
        mem_we[m] = 1'b0;
        mem_addr[8 * m +: 8] = form_addr[8 * m +: 8];
      end else if (feeder_ce[m]) begin
        mem_ce[m] = 1'b1;
        mem_we[m] = 1'b0;
        mem_addr[8 * m +: 8] = feeder_addr;
      end else begin
        mem_ce[m] = acc_ce[m];
        mem_we[m] = acc_we[m];
        mem_addr[8 * m +: 8] = acc_addr[8 * m +: 8];
      end
    end
  end

endmodule
