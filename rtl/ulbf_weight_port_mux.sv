// Functional ports of the six weight memories: the slot that the weight loader names to
// the loader, the slot that is not active to the Gram store and the weight former

module ulbf_weight_port_mux (
  input  logic         active_slot,

  input  logic [5:0]   window_ce,
  input  logic         window_we,
  input  logic [7:0]   window_addr,
  input  logic [127:0] window_wdata,

  input  logic         loader_ce,
  input  logic         loader_slot,
  input  logic [7:0]   loader_addr,
  output logic [383:0] loader_rdata,

  input  logic         form_ce,
  input  logic         form_we,
  input  logic [7:0]   form_addr,
  input  logic [383:0] form_wdata,
  output logic [383:0] form_rdata,

  input  logic         gram_we,
  input  logic [7:0]   gram_addr,
  input  logic [383:0] gram_wdata,

  output logic [5:0]   mem_ce,
  output logic [5:0]   mem_we,
  output logic [47:0]  mem_addr,
  output logic [767:0] mem_wdata,
  input  logic [767:0] mem_rdata
);

  always_comb begin
    for (int w = 0; w < 6; w++) begin
      if (window_ce[w]) begin
        mem_ce[w] = 1'b1;
        mem_we[w] = window_we;
        mem_addr[8 * w +: 8] = window_addr;
        mem_wdata[128 * w +: 128] = window_wdata;
      end else if ((w / 3) == int'(loader_slot) && loader_ce) begin
        mem_ce[w] = 1'b1;
        mem_we[w] = 1'b0;
        mem_addr[8 * w +: 8] = loader_addr;
        mem_wdata[128 * w +: 128] = form_wdata[128 * (w % 3) +: 128];
      end else if ((w / 3) == int'(active_slot)) begin
        mem_ce[w] = 1'b0;
        mem_we[w] = 1'b0;
        mem_addr[8 * w +: 8] = loader_addr;
        mem_wdata[128 * w +: 128] = form_wdata[128 * (w % 3) +: 128];
      end else if (form_ce) begin
        mem_ce[w] = 1'b1;
        mem_we[w] = form_we;
        mem_addr[8 * w +: 8] = form_addr;
        mem_wdata[128 * w +: 128] = form_wdata[128 * (w % 3) +: 128];
      end else begin
        mem_ce[w] = gram_we;
        mem_we[w] = gram_we;
        mem_addr[8 * w +: 8] = gram_addr;
        mem_wdata[128 * w +: 128] = gram_wdata[128 * (w % 3) +: 128];
      end
    end
  end

  // The loader's slot holds still from its read to the capture of the data
  assign loader_rdata = loader_slot ? mem_rdata[767:384] : mem_rdata[383:0];
  assign form_rdata = active_slot ? mem_rdata[383:0] : mem_rdata[767:384];

endmodule
