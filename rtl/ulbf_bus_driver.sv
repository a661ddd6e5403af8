// Westward bus word into tile 7: token field from the scheduler, one item a cycle

module ulbf_bus_driver (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tok_valid,
  input  logic         tok_gram,
  input  logic [1:0]   tok_set,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [127:0] load_data,
  input  logic [2:0]   load_index,
  input  logic [1:0]   load_set,
  input  logic [1:0]   load_kind,
  input  logic [2:0]   load_hop,

  input  logic         gram_valid,
  output logic         gram_ready,
  input  logic [127:0] gram_data,
  input  logic [2:0]   gram_index,
  input  logic [1:0]   gram_set,
  input  logic [1:0]   gram_kind,
  input  logic [2:0]   gram_hop,

  output logic [142:0] bus
);

  logic         item_valid;
  logic [127:0] item_data;
  logic [2:0]   item_index;
  logic [1:0]   item_set;
  logic [1:0]   item_kind;
  logic [2:0]   item_hop;

  // The weight loader keeps the data jobs going, so it wins
  assign load_ready = 1'b1;
  assign gram_ready = !load_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= load_valid | gram_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_data <= '0;
      item_index <= 3'd0;
      item_set <= 2'd0;
      item_kind <= 2'd0;
      item_hop <= 3'd0;
    end else if (load_valid) begin
      item_data <= load_data;
      item_index <= load_index;
      item_set <= load_set;
      item_kind <= load_kind;
      item_hop <= load_hop;
    end else if (gram_valid) begin
      item_data <= gram_data;
      item_index <= gram_index;
      item_set <= gram_set;
      item_kind <= gram_kind;
      item_hop <= gram_hop;
    end
  end

  assign bus = {tok_set, tok_gram, tok_valid, item_valid, item_hop, item_kind, item_set, item_index, item_data};

endmodule
