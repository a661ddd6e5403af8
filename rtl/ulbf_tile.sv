// Combiner tile of four antennas
//
// The tile stores its antenna stream, takes weights and Gram samples off the westward
// bus, and runs a job when a token arrives, from the bus in head mode and from the
// chain otherwise. The lanes multiply the job's weights and samples, and the tile adds
// its part sums to the partial sums from the west, passing them east two cycles after
// they arrived.

module ulbf_tile #(
  parameter int LANES = ulbf_sizing_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_mode,
  input  logic [63:0]  ant_tdata,
  input  logic         ant_tvalid,
  input  logic         ant_tlast,
  input  logic [1:0]   ant_tuser,
  output logic         ant_tready,
  input  logic [142:0] bus_in,
  output logic [142:0] bus_out,
  input  logic [107:0] chain_in,
  output logic [107:0] chain_out,
  input  logic [31:0]  status_in,
  output logic [31:0]  status_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

  // Input FIFO and status
  logic         fifo_pop;
  logic [127:0] fifo_data;
  logic         fifo_empty;

  ulbf_tile_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .ant_tdata  (ant_tdata),
    .ant_tvalid (ant_tvalid),
    .ant_tlast  (ant_tlast),
    .ant_tuser  (ant_tuser),
    .ant_tready (ant_tready),
    .pop        (fifo_pop),
    .head_data  (fifo_data),
    .empty      (fifo_empty),
    .status_in  (status_in),
    .status_out (status_out)
  );

  // Bus, Gram samples and jobs
  logic         weight_write;
  logic [1:0]   weight_set;
  logic [2:0]   weight_layer;
  logic [95:0]  weight_data;
  logic         job_active;
  logic [2:0]   job_cycle;
  logic [1:0]   job_set;
  logic [127:0] samples;

  ulbf_tile_control #(
    .LANES (LANES)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .head_mode       (head_mode),
    .bus_in          (bus_in),
    .bus_out         (bus_out),
    .chain_token_in  (chain_in[3:0]),
    .chain_token_out (chain_out[3:0]),
    .fifo_pop        (fifo_pop),
    .fifo_data       (fifo_data),
    .fifo_empty      (fifo_empty),
    .weight_write    (weight_write),
    .weight_set      (weight_set),
    .weight_layer    (weight_layer),
    .weight_data     (weight_data),
    .job_active      (job_active),
    .job_cycle       (job_cycle),
    .job_set         (job_set),
    .samples         (samples)
  );

  // Weight sets
  logic [2:0][7:0][95:0] weights;

  ulbf_tile_weights u_weights (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .write_valid (weight_write),
    .write_set   (weight_set),
    .write_layer (weight_layer),
    .write_data  (weight_data),
    .weights     (weights)
  );

  // Lanes
  logic [LANES-1:0][28:0] product_i;
  logic [LANES-1:0][28:0] product_q;
  logic [LANES-1:0]       in_slot0;
  logic [LANES-1:0]       in_slot1;
  logic                   slot0_valid;
  logic [2:0]             slot0_layer;
  logic                   slot1_valid;
  logic [2:0]             slot1_layer;

  ulbf_tile_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_active  (job_active),
    .job_cycle   (job_cycle),
    .job_set     (job_set),
    .weights     (weights),
    .samples     (samples),
    .product_i   (product_i),
    .product_q   (product_q),
    .in_slot0    (in_slot0),
    .in_slot1    (in_slot1),
    .slot0_valid (slot0_valid),
    .slot0_layer (slot0_layer),
    .slot1_valid (slot1_valid),
    .slot1_layer (slot1_layer)
  );

  // Part sums and chain
  logic [1:0]       chain_out_valid;
  logic [1:0][2:0]  chain_out_layer;
  logic [1:0][23:0] chain_out_i;
  logic [1:0][23:0] chain_out_q;

  ulbf_tile_sum #(
    .LANES (LANES)
  ) u_sum (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_mode       (head_mode),
    .product_i       (product_i),
    .product_q       (product_q),
    .in_slot0        (in_slot0),
    .in_slot1        (in_slot1),
    .slot0_valid     (slot0_valid),
    .slot0_layer     (slot0_layer),
    .slot1_valid     (slot1_valid),
    .slot1_layer     (slot1_layer),
    .chain_in_i      ({chain_in[83:60], chain_in[31:8]}),
    .chain_in_q      ({chain_in[107:84], chain_in[55:32]}),
    .chain_out_valid (chain_out_valid),
    .chain_out_layer (chain_out_layer),
    .chain_out_i     (chain_out_i),
    .chain_out_q     (chain_out_q)
  );

  assign chain_out[4] = chain_out_valid[0];
  assign chain_out[7:5] = chain_out_layer[0];
  assign chain_out[31:8] = chain_out_i[0];
  assign chain_out[55:32] = chain_out_q[0];
  assign chain_out[56] = chain_out_valid[1];
  assign chain_out[59:57] = chain_out_layer[1];
  assign chain_out[83:60] = chain_out_i[1];
  assign chain_out[107:84] = chain_out_q[1];

  // Every partial sum from the west leaves east two cycles later with its layer,
  // within the three-cycle port-to-port limit. The check looks back rather than
  // ahead so that Verilator evaluates it.
  // The checks wait for a first reset, because the tile's reset comes from a register
  // of the top and may start released. Only these checks read reset_seen. They describe
  // function, so they are off in scan_mode.
  logic [1:0] west_valid;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign west_valid = {chain_in[56], chain_in[4]} & {2{!head_mode && rst_n}};

  slot0_latency: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode)
      !$past(west_valid[0], 2) || !$past(rst_n) || (chain_out[4] && chain_out[7:5] == $past(chain_in[7:5], 2))
  );

  slot1_latency: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode)
      !$past(west_valid[1], 2) || !$past(rst_n) || (chain_out[56] && chain_out[59:57] == $past(chain_in[59:57], 2))
  );

endmodule
