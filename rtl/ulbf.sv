// Uplink zero-forcing combiner, top level
//
// Eight tiles of four antennas are chained west to east, tile 0 at the west end. The
// top drives the westward bus into tile 7 (weights, Gram samples and job tokens) and
// takes the eastward chain out of tile 7 (partial sums), and it holds the estimate and
// weight memories, the weight formation, the registers and the power sequencer of
// tiles 0 to 3, whose outputs pass clamps before they reach always-on logic.

module ulbf
  import ulbf_sizing_pkg::LANES;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  ant0_tdata,
  input  logic         ant0_tvalid,
  input  logic         ant0_tlast,
  input  logic [1:0]   ant0_tuser,
  output logic         ant0_tready,

  input  logic [63:0]  ant1_tdata,
  input  logic         ant1_tvalid,
  input  logic         ant1_tlast,
  input  logic [1:0]   ant1_tuser,
  output logic         ant1_tready,

  input  logic [63:0]  ant2_tdata,
  input  logic         ant2_tvalid,
  input  logic         ant2_tlast,
  input  logic [1:0]   ant2_tuser,
  output logic         ant2_tready,

  input  logic [63:0]  ant3_tdata,
  input  logic         ant3_tvalid,
  input  logic         ant3_tlast,
  input  logic [1:0]   ant3_tuser,
  output logic         ant3_tready,

  input  logic [63:0]  ant4_tdata,
  input  logic         ant4_tvalid,
  input  logic         ant4_tlast,
  input  logic [1:0]   ant4_tuser,
  output logic         ant4_tready,

  input  logic [63:0]  ant5_tdata,
  input  logic         ant5_tvalid,
  input  logic         ant5_tlast,
  input  logic [1:0]   ant5_tuser,
  output logic         ant5_tready,

  input  logic [63:0]  ant6_tdata,
  input  logic         ant6_tvalid,
  input  logic         ant6_tlast,
  input  logic [1:0]   ant6_tuser,
  output logic         ant6_tready,

  input  logic [63:0]  ant7_tdata,
  input  logic         ant7_tvalid,
  input  logic         ant7_tlast,
  input  logic [1:0]   ant7_tuser,
  output logic         ant7_tready,

  input  logic [127:0] est_tdata,
  input  logic         est_tvalid,
  input  logic         est_tlast,
  input  logic [7:0]   est_tuser,
  output logic         est_tready,

  output logic [31:0]  lyr_tdata,
  output logic         lyr_tvalid,
  output logic         lyr_tlast,
  output logic [3:0]   lyr_tuser,
  input  logic         lyr_tready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  output logic         pm_sw_off_req,
  input  logic         pm_sw_pgood,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic presetn_sync;

  ulbf_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_n)
  );

  ulbf_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .scan_mode   (scan_mode),
    .rst_sync_n  (presetn_sync)
  );

  // Local reset copies
  // Every unit takes its reset from a register of its own placed beside it, so that a
  // synchronizer drives only these registers and the port gates. The units behind the
  // stream ports have a synchronizer of their own beside the port, because the core
  // synchronizer could not reach all of them in a cycle. Every unit leaves reset one
  // edge after its synchronizer. The flush after a loss of VDD_SW enters the same
  // registers of the units that it clears, so they all leave it in the same cycle.
  logic flush;
  logic data_path_rst_n;
  logic apb_rst_n;
  logic sequencer_rst_n;
  logic scheduler_rst_n;
  logic tracker_rst_n;
  logic bus_driver_rst_n;
  logic loader_rst_n;
  logic slot_control_rst_n;
  logic feeder_rst_n;
  logic receiver_rst_n;
  logic formation_rst_n;
  logic mbist_rst_n;
  logic tile4_rst_n;
  logic tile5_rst_n;
  logic tile6_rst_n;
  logic tile7_rst_n;
  logic accumulator_rst_n;
  logic output_rst_n;
  logic tile4_sync_rst_n;
  logic tile5_sync_rst_n;
  logic tile6_sync_rst_n;
  logic tile7_sync_rst_n;
  logic accumulator_sync_rst_n;
  logic output_sync_rst_n;
  logic output_flush_n;
  logic slot_control_flush_n;

  assign data_path_rst_n = core_rst_n & !flush;

  ulbf_reset_sync u_tile4_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (tile4_sync_rst_n)
  );

  ulbf_reset_sync u_tile5_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (tile5_sync_rst_n)
  );

  ulbf_reset_sync u_tile6_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (tile6_sync_rst_n)
  );

  ulbf_reset_sync u_tile7_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (tile7_sync_rst_n)
  );

  ulbf_reset_sync u_accumulator_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (accumulator_sync_rst_n)
  );

  ulbf_reset_sync u_output_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (output_sync_rst_n)
  );

  ulbf_reset_stage u_apb_reset_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .local_rst_n (apb_rst_n)
  );

  ulbf_reset_stage u_sequencer_reset_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .local_rst_n (sequencer_rst_n)
  );

  ulbf_reset_stage u_scheduler_reset_stage (
    .clk         (clk),
    .rst_n       (data_path_rst_n),
    .scan_mode   (scan_mode),
    .local_rst_n (scheduler_rst_n)
  );

  // The join tracker's positions must outlast a realignment, so it takes no flush
  ulbf_reset_stage u_tracker_reset_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .local_rst_n (tracker_rst_n)
  );

  ulbf_reset_stage u_bus_driver_reset_stage (
    .clk         (clk),
    .rst_n       (data_path_rst_n),
    .scan_mode   (scan_mode),
    .local_rst_n (bus_driver_rst_n)
  );

  ulbf_reset_stage u_loader_reset_stage (
    .clk         (clk),
    .rst_n       (data_path_rst_n),
    .scan_mode   (scan_mode),
    .local_rst_n (loader_rst_n)
  );

  ulbf_reset_stage u_slot_control_reset_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .local_rst_n (slot_control_rst_n)
  );

  ulbf_reset_stage u_feeder_reset_stage (
    .clk         (clk),
    .rst_n       (data_path_rst_n),
    .scan_mode   (scan_mode),
    .local_rst_n (feeder_rst_n)
  );

  ulbf_reset_stage u_receiver_reset_stage (
    .clk         (clk),
    .rst_n       (data_path_rst_n),
    .scan_mode   (scan_mode),
    .local_rst_n (receiver_rst_n)
  );

  ulbf_reset_stage u_formation_reset_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .local_rst_n (formation_rst_n)
  );

  ulbf_reset_stage u_mbist_reset_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .local_rst_n (mbist_rst_n)
  );

  ulbf_reset_stage u_tile4_reset_stage (
    .clk         (clk),
    .rst_n       (tile4_sync_rst_n & !flush),
    .scan_mode   (scan_mode),
    .local_rst_n (tile4_rst_n)
  );

  ulbf_reset_stage u_tile5_reset_stage (
    .clk         (clk),
    .rst_n       (tile5_sync_rst_n & !flush),
    .scan_mode   (scan_mode),
    .local_rst_n (tile5_rst_n)
  );

  ulbf_reset_stage u_tile6_reset_stage (
    .clk         (clk),
    .rst_n       (tile6_sync_rst_n & !flush),
    .scan_mode   (scan_mode),
    .local_rst_n (tile6_rst_n)
  );

  ulbf_reset_stage u_tile7_reset_stage (
    .clk         (clk),
    .rst_n       (tile7_sync_rst_n & !flush),
    .scan_mode   (scan_mode),
    .local_rst_n (tile7_rst_n)
  );

  ulbf_reset_stage u_accumulator_reset_stage (
    .clk         (clk),
    .rst_n       (accumulator_sync_rst_n),
    .scan_mode   (scan_mode),
    .local_rst_n (accumulator_rst_n)
  );

  ulbf_reset_stage u_output_reset_stage (
    .clk         (clk),
    .rst_n       (output_sync_rst_n),
    .scan_mode   (scan_mode),
    .local_rst_n (output_rst_n)
  );

  // The output stage and the slot control keep most of their state through a flush, so
  // each takes it as an input of its own, through a stage like a reset's.
  ulbf_reset_stage u_output_flush_stage (
    .clk         (clk),
    .rst_n       (!flush),
    .scan_mode   (scan_mode),
    .local_rst_n (output_flush_n)
  );

  ulbf_reset_stage u_slot_control_flush_stage (
    .clk         (clk),
    .rst_n       (!flush),
    .scan_mode   (scan_mode),
    .local_rst_n (slot_control_flush_n)
  );

  // Registers
  logic         ctrl_enable;
  logic         ctrl_mute;
  logic         ctrl_form_en;
  logic [3:0]   carrier_subbands_m1;
  logic [4:0]   carrier_last_prbs;
  logic [4:0]   weight_shift;
  logic [15:0]  pm_pgood_count;
  logic [23:0]  pm_timeout;
  logic [23:0]  pm_off_wait;
  logic [31:0]  status;
  logic [4:0]   irq_events;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_done_event;
  logic         bist_fail;
  logic [11:0]  bist_result;
  logic         engines_idle;
  logic         win_est_sel;
  logic [3:0]   win_est_ce;
  logic         win_est_we;
  logic [7:0]   win_est_addr;
  logic [127:0] win_est_wdata;
  logic         win_wgt_sel;
  logic [5:0]   win_wgt_ce;
  logic         win_wgt_we;
  logic [7:0]   win_wgt_addr;
  logic [127:0] win_wgt_wdata;
  logic [511:0] est_rdata;
  logic [767:0] wgt_rdata;

  ulbf_apb u_apb (
    .pclk                (pclk),
    .presetn_sync        (presetn_sync),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst_n               (apb_rst_n),
    .ctrl_enable         (ctrl_enable),
    .ctrl_mute           (ctrl_mute),
    .ctrl_form_en        (ctrl_form_en),
    .carrier_subbands_m1 (carrier_subbands_m1),
    .carrier_last_prbs   (carrier_last_prbs),
    .weight_shift        (weight_shift),
    .pm_pgood_count      (pm_pgood_count),
    .pm_timeout          (pm_timeout),
    .pm_off_wait         (pm_off_wait),
    .status              (status),
    .irq_events          (irq_events),
    .irq                 (irq),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_result         (bist_result),
    .engines_idle        (engines_idle),
    .win_est_sel         (win_est_sel),
    .win_est_ce          (win_est_ce),
    .win_est_we          (win_est_we),
    .win_est_addr        (win_est_addr),
    .win_est_wdata       (win_est_wdata),
    .win_est_rdata       (est_rdata),
    .win_wgt_sel         (win_wgt_sel),
    .win_wgt_ce          (win_wgt_ce),
    .win_wgt_we          (win_wgt_we),
    .win_wgt_addr        (win_wgt_addr),
    .win_wgt_wdata       (win_wgt_wdata),
    .win_wgt_rdata       (wgt_rdata)
  );

  // Power sequencer of tiles 0 to 3
  logic       mute_go;
  logic       drained;
  logic       stop_issue;
  logic       join_go;
  logic       join_wait;
  logic       realign;
  logic       rejoin;
  logic       sequencer_flush;
  logic       align_check;
  logic       sequencer_tiles_clk_en;
  logic       sequencer_tiles_rst_n;
  logic       sequencer_iso_chain;
  logic       sequencer_iso_io;
  logic       sequencer_head4;
  logic       sequencer_off_req;
  logic       muted;
  logic [3:0] sequencer_state;
  logic       pgood_lost;
  logic       pm_timeout_event;

  ulbf_power_sequencer u_power_sequencer (
    .clk              (clk),
    .rst_n            (sequencer_rst_n),
    .scan_mode        (scan_mode),
    .pm_pgood_count   (pm_pgood_count),
    .pm_timeout       (pm_timeout),
    .pm_off_wait      (pm_off_wait),
    .mute_go          (mute_go),
    .unmute_req       (!ctrl_mute),
    .drained          (drained),
    .stop_issue       (stop_issue),
    .join_go          (join_go),
    .join_wait        (join_wait),
    .realign          (realign),
    .rejoin           (rejoin),
    .flush            (sequencer_flush),
    .align_check      (align_check),
    .pm_sw_pgood      (pm_sw_pgood),
    .pm_sw_off_req    (sequencer_off_req),
    .tiles_clk_en     (sequencer_tiles_clk_en),
    .tiles_rst_n      (sequencer_tiles_rst_n),
    .iso_chain        (sequencer_iso_chain),
    .iso_io           (sequencer_iso_io),
    .head4            (sequencer_head4),
    .muted            (muted),
    .state            (sequencer_state),
    .pgood_lost       (pgood_lost),
    .pm_timeout_event (pm_timeout_event)
  );

  // Sequencer outputs at the tiles
  // The sequencer sits at the east end, up to 1000 um from its loads, so its outputs
  // reach the clock gate, the reset pins and the I/O clamps of tiles 0 to 3 through three
  // register stages, and head mode of tile 4, the chain clamps and the flush through two.
  // The stages have no reset and are flushed within the shortest rst_n, except those of
  // the off request, which are reset with the sequencer. The off request is
  // delayed by three as well, so isolation, clock stop, reset and the supply request
  // arrive in the same order and cycles as the sequencer sets them. Head mode of tile 4
  // falls three cycles after join_go, one cycle ahead of the joining token.
  localparam int TILE_STAGES = 3;
  localparam int HEAD_STAGES = 2;

  logic [TILE_STAGES-1:0] tiles_clk_en_stage;
  logic [TILE_STAGES-1:0] tiles_rst_n_stage;
  logic [TILE_STAGES-1:0] iso_io_stage;
  logic [TILE_STAGES-1:0] off_req_stage;
  logic [HEAD_STAGES-1:0] iso_chain_stage;
  logic [HEAD_STAGES-1:0] head4_stage;
  logic [HEAD_STAGES-1:0] flush_stage;
  logic                   tiles_rst_n;
  logic                   iso_chain;
  logic                   iso_io;
  logic                   head4;

  always_ff @(posedge clk) begin
    tiles_clk_en_stage <= {tiles_clk_en_stage[TILE_STAGES-2:0], sequencer_tiles_clk_en};
    tiles_rst_n_stage <= {tiles_rst_n_stage[TILE_STAGES-2:0], sequencer_tiles_rst_n};
    iso_io_stage <= {iso_io_stage[TILE_STAGES-2:0], sequencer_iso_io};
    iso_chain_stage <= {iso_chain_stage[HEAD_STAGES-2:0], sequencer_iso_chain};
    head4_stage <= {head4_stage[HEAD_STAGES-2:0], sequencer_head4};
    flush_stage <= {flush_stage[HEAD_STAGES-2:0], sequencer_flush};
  end

  always_ff @(posedge clk) begin
    if (!sequencer_rst_n) begin
      off_req_stage <= '0;
    end else begin
      off_req_stage <= {off_req_stage[TILE_STAGES-2:0], sequencer_off_req};
    end
  end

  // A fall of pm_sw_pgood that nobody requested would reach the I/O clamps through the
  // sequencer and the stages too late, so a synchronizer of its own beside the clamps
  // closes them at once. In every requested sequence iso_io is already set by then.
  logic lower_pgood;

  ulbf_sync u_lower_pgood_sync (
    .clk (clk),
    .d   (pm_sw_pgood),
    .q   (lower_pgood)
  );

  // The stages and the second synchronizer are scan flops, so scan_mode overrides them
  // again at the far end, the flush and the clamp that the synchronizer sets included.
  ulbf_sequencer_override u_tiles_override (
    .scan_mode        (scan_mode),
    .iso_chain_in     (iso_chain_stage[HEAD_STAGES-1]),
    .iso_io_in        (iso_io_stage[TILE_STAGES-1] | !lower_pgood),
    .head4_in         (head4_stage[HEAD_STAGES-1]),
    .tiles_rst_n_in   (tiles_rst_n_stage[TILE_STAGES-1]),
    .pm_sw_off_req_in (off_req_stage[TILE_STAGES-1]),
    .flush_in         (flush_stage[HEAD_STAGES-1]),
    .iso_chain        (iso_chain),
    .iso_io           (iso_io),
    .head4            (head4),
    .tiles_rst_n      (tiles_rst_n),
    .pm_sw_off_req    (pm_sw_off_req),
    .flush            (flush)
  );

  logic tiles_clk;

  ulbf_clock_gate u_tiles_clock_gate (
    .clk         (clk),
    .enable      (tiles_clk_en_stage[TILE_STAGES-1]),
    .test_enable (scan_mode),
    .gated_clk   (tiles_clk)
  );

  // Tiles
  logic [142:0] bus_word;
  logic [142:0] tile0_bus_out;
  logic [107:0] tile0_chain_out;
  logic [31:0]  tile0_status_out;
  logic [142:0] tile1_bus_out;
  logic [107:0] tile1_chain_out;
  logic [31:0]  tile1_status_out;
  logic [142:0] tile2_bus_out;
  logic [107:0] tile2_chain_out;
  logic [31:0]  tile2_status_out;
  logic [142:0] tile3_bus_out;
  logic [107:0] tile3_chain_out;
  logic [31:0]  tile3_status_out;
  logic [142:0] tile4_bus_out;
  logic [107:0] tile4_chain_out;
  logic [31:0]  tile4_status_out;
  logic [142:0] tile5_bus_out;
  logic [107:0] tile5_chain_out;
  logic [31:0]  tile5_status_out;
  logic [142:0] tile6_bus_out;
  logic [107:0] tile6_chain_out;
  logic [31:0]  tile6_status_out;
  logic [142:0] tile7_bus_out;
  logic [107:0] tile7_chain_out;
  logic [31:0]  tile7_status_out;
  logic [142:0] tile3_bus_in;
  logic [107:0] tile3_chain_clamped;
  logic [31:0]  tile3_status_clamped;
  logic [3:0]   lower_tready;
  logic [3:0]   lower_tready_clamped;
  logic [15:0]  lower_scan_out;
  logic [15:0]  lower_scan_out_clamped;

  // Tokens that tile 4 takes as head never travel on into tiles 0 to 3
  assign tile3_bus_in = {tile4_bus_out[142:140], tile4_bus_out[139] & !head4, tile4_bus_out[138:0]};

  ulbf_isolation u_isolation (
    .iso_chain             (iso_chain),
    .iso_io                (iso_io),
    .iso_scan              (iso_io),
    .tile3_chain_out       (tile3_chain_out),
    .tile3_chain_clamped   (tile3_chain_clamped),
    .tile3_status_out      (tile3_status_out),
    .tile3_status_clamped  (tile3_status_clamped),
    .tile_tready           (lower_tready),
    .tile_tready_clamped   (lower_tready_clamped),
    .tile_scan_out         (lower_scan_out),
    .tile_scan_out_clamped (lower_scan_out_clamped)
  );

  // Stream handshakes in reset
  // Every stream port is gated by the synchronizer of the unit behind it, which closes
  // it as rst_n falls, and by the unit's own copy, which keeps it closed until the unit
  // has left reset. The ports of tiles 0 to 3 are held by iso_io from a few cycles into
  // the reset until the tiles join, so their synchronizer only has to close them as
  // rst_n falls.
  logic [3:0] upper_tready;
  logic       estimate_ready;
  logic       layer_valid;
  logic       lower_port_rst_n;

  ulbf_reset_sync u_lower_port_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (lower_port_rst_n)
  );

  // While tiles 0 to 3 wait to join, the join tracker may hold a stream back and hide a
  // start of symbol from its tile.
  logic [3:0] lower_throttle;
  logic [3:0] lower_skip;

  assign ant0_tready = lower_tready_clamped[0] & lower_port_rst_n & !lower_throttle[0];
  assign ant1_tready = lower_tready_clamped[1] & lower_port_rst_n & !lower_throttle[1];
  assign ant2_tready = lower_tready_clamped[2] & lower_port_rst_n & !lower_throttle[2];
  assign ant3_tready = lower_tready_clamped[3] & lower_port_rst_n & !lower_throttle[3];
  assign ant4_tready = upper_tready[0] & tile4_sync_rst_n & tile4_rst_n;
  assign ant5_tready = upper_tready[1] & tile5_sync_rst_n & tile5_rst_n;
  assign ant6_tready = upper_tready[2] & tile6_sync_rst_n & tile6_rst_n;
  assign ant7_tready = upper_tready[3] & tile7_sync_rst_n & tile7_rst_n;
  assign est_tready = estimate_ready & accumulator_sync_rst_n & accumulator_rst_n;
  assign lyr_tvalid = layer_valid & output_sync_rst_n & output_rst_n;
  // Chains end on flops without reset, so the outputs are held low outside scan
  // and never show an unknown value after reset.
  logic [15:0] upper_scan_out;

  assign scan_out[15:0] = lower_scan_out_clamped & {16{scan_mode}};
  assign scan_out[31:16] = upper_scan_out & {16{scan_mode}};
  assign scan_out[35:32] = 4'd0;

  ulbf_tile u_tile0 (
    .clk        (tiles_clk),
    .rst_n      (tiles_rst_n),
    .head_mode  (1'b1),
    .ant_tdata  (ant0_tdata),
    .ant_tvalid (ant0_tvalid & !lower_throttle[0]),
    .ant_tlast  (ant0_tlast),
    .ant_tuser  ({ant0_tuser[1], ant0_tuser[0] & !lower_skip[0]}),
    .ant_tready (lower_tready[0]),
    .bus_in     (tile1_bus_out),
    .bus_out    (tile0_bus_out),
    .chain_in   (108'd0),
    .chain_out  (tile0_chain_out),
    .status_in  (32'd0),
    .status_out (tile0_status_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (lower_scan_out[3:0])
  );

  ulbf_tile u_tile1 (
    .clk        (tiles_clk),
    .rst_n      (tiles_rst_n),
    .head_mode  (1'b0),
    .ant_tdata  (ant1_tdata),
    .ant_tvalid (ant1_tvalid & !lower_throttle[1]),
    .ant_tlast  (ant1_tlast),
    .ant_tuser  ({ant1_tuser[1], ant1_tuser[0] & !lower_skip[1]}),
    .ant_tready (lower_tready[1]),
    .bus_in     (tile2_bus_out),
    .bus_out    (tile1_bus_out),
    .chain_in   (tile0_chain_out),
    .chain_out  (tile1_chain_out),
    .status_in  (tile0_status_out),
    .status_out (tile1_status_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (lower_scan_out[7:4])
  );

  ulbf_tile u_tile2 (
    .clk        (tiles_clk),
    .rst_n      (tiles_rst_n),
    .head_mode  (1'b0),
    .ant_tdata  (ant2_tdata),
    .ant_tvalid (ant2_tvalid & !lower_throttle[2]),
    .ant_tlast  (ant2_tlast),
    .ant_tuser  ({ant2_tuser[1], ant2_tuser[0] & !lower_skip[2]}),
    .ant_tready (lower_tready[2]),
    .bus_in     (tile3_bus_out),
    .bus_out    (tile2_bus_out),
    .chain_in   (tile1_chain_out),
    .chain_out  (tile2_chain_out),
    .status_in  (tile1_status_out),
    .status_out (tile2_status_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (lower_scan_out[11:8])
  );

  ulbf_tile u_tile3 (
    .clk        (tiles_clk),
    .rst_n      (tiles_rst_n),
    .head_mode  (1'b0),
    .ant_tdata  (ant3_tdata),
    .ant_tvalid (ant3_tvalid & !lower_throttle[3]),
    .ant_tlast  (ant3_tlast),
    .ant_tuser  ({ant3_tuser[1], ant3_tuser[0] & !lower_skip[3]}),
    .ant_tready (lower_tready[3]),
    .bus_in     (tile3_bus_in),
    .bus_out    (tile3_bus_out),
    .chain_in   (tile2_chain_out),
    .chain_out  (tile3_chain_out),
    .status_in  (tile2_status_out),
    .status_out (tile3_status_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (lower_scan_out[15:12])
  );

  ulbf_tile u_tile4 (
    .clk        (clk),
    .rst_n      (tile4_rst_n),
    .head_mode  (head4),
    .ant_tdata  (ant4_tdata),
    .ant_tvalid (ant4_tvalid),
    .ant_tlast  (ant4_tlast),
    .ant_tuser  (ant4_tuser),
    .ant_tready (upper_tready[0]),
    .bus_in     (tile5_bus_out),
    .bus_out    (tile4_bus_out),
    .chain_in   (tile3_chain_clamped),
    .chain_out  (tile4_chain_out),
    .status_in  (tile3_status_clamped),
    .status_out (tile4_status_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (upper_scan_out[3:0])
  );

  ulbf_tile u_tile5 (
    .clk        (clk),
    .rst_n      (tile5_rst_n),
    .head_mode  (1'b0),
    .ant_tdata  (ant5_tdata),
    .ant_tvalid (ant5_tvalid),
    .ant_tlast  (ant5_tlast),
    .ant_tuser  (ant5_tuser),
    .ant_tready (upper_tready[1]),
    .bus_in     (tile6_bus_out),
    .bus_out    (tile5_bus_out),
    .chain_in   (tile4_chain_out),
    .chain_out  (tile5_chain_out),
    .status_in  (tile4_status_out),
    .status_out (tile5_status_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (upper_scan_out[7:4])
  );

  ulbf_tile u_tile6 (
    .clk        (clk),
    .rst_n      (tile6_rst_n),
    .head_mode  (1'b0),
    .ant_tdata  (ant6_tdata),
    .ant_tvalid (ant6_tvalid),
    .ant_tlast  (ant6_tlast),
    .ant_tuser  (ant6_tuser),
    .ant_tready (upper_tready[2]),
    .bus_in     (tile7_bus_out),
    .bus_out    (tile6_bus_out),
    .chain_in   (tile5_chain_out),
    .chain_out  (tile6_chain_out),
    .status_in  (tile5_status_out),
    .status_out (tile6_status_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (upper_scan_out[11:8])
  );

  ulbf_tile u_tile7 (
    .clk        (clk),
    .rst_n      (tile7_rst_n),
    .head_mode  (1'b0),
    .ant_tdata  (ant7_tdata),
    .ant_tvalid (ant7_tvalid),
    .ant_tlast  (ant7_tlast),
    .ant_tuser  (ant7_tuser),
    .ant_tready (upper_tready[3]),
    .bus_in     (bus_word),
    .bus_out    (tile7_bus_out),
    .chain_in   (tile6_chain_out),
    .chain_out  (tile7_chain_out),
    .status_in  (tile6_status_out),
    .status_out (tile7_status_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (upper_scan_out[15:12])
  );

  // Scheduler and bus
  logic         mute_arm;
  logic         lower_on;
  logic [1:0]   set_ready;
  logic [1:0]   set_slot;
  logic [7:0]   set_subband;
  logic [1:0]   set_stale;
  logic         refresh_need;
  logic         active_slot;
  logic         need_slot;
  logic [3:0]   need_subband;
  logic         need_new_symbol;
  logic         need_started;
  logic         last_set;
  logic         slot_end;
  logic         gram_request;
  logic [3:0]   gram_subband;
  logic [2:0]   gram_column;
  logic         gram_open;
  logic         gram_ack;
  logic         job_done;
  logic [1:0]   job_done_set;
  logic         gram_job_done;
  logic [2:0]   set_busy;
  logic         layer_sent;
  logic         output_empty;
  logic         tok_valid;
  logic         tok_gram;
  logic [1:0]   tok_set;
  logic         job_push;
  logic         job_push_gram;
  logic [1:0]   job_push_set;
  logic         job_push_eos;
  logic [3:0]   job_push_subband;
  logic [2:0]   job_push_column;
  logic [3:0]   lower_same;
  logic [3:0]   lower_ahead;
  logic [3:0]   lower_behind;
  logic         start7_passed;
  logic         tracking;

  assign tracking = sequencer_state == 4'd2 || sequencer_state == 4'd3;

  // Stream positions for the join
  ulbf_join_tracker u_join_tracker (
    .clk            (clk),
    .rst_n          (tracker_rst_n),
    .track          (tracking),
    .subbands_m1    (carrier_subbands_m1),
    .last_prbs      (carrier_last_prbs),
    .waiting        (tracking & !lower_on),
    .lower_open     (!iso_io & lower_port_rst_n),
    .lower_beat     ({ant3_tvalid & ant3_tready, ant2_tvalid & ant2_tready,
                      ant1_tvalid & ant1_tready, ant0_tvalid & ant0_tready}),
    .lower_start    ({ant3_tuser[0], ant2_tuser[0], ant1_tuser[0], ant0_tuser[0]}),
    .beat7          (ant7_tvalid & ant7_tready),
    .start7         (ant7_tuser[0]),
    .start7_passed  (start7_passed),
    .upper_flush    (flush),
    .lower_throttle (lower_throttle),
    .lower_skip     (lower_skip),
    .lower_same     (lower_same),
    .lower_ahead    (lower_ahead),
    .lower_behind   (lower_behind)
  );

  ulbf_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk              (clk),
    .rst_n            (scheduler_rst_n),
    .ctrl_enable      (ctrl_enable),
    .subbands_m1      (carrier_subbands_m1),
    .status_vector    (tile7_status_out),
    .tiles_rst_n      (sequencer_tiles_rst_n),
    .head4            (sequencer_head4),
    .join_wait        (join_wait),
    .lower_same       (lower_same),
    .lower_ahead      (lower_ahead),
    .lower_behind     (lower_behind),
    .start7_passed    (start7_passed),
    .stop_issue       (stop_issue),
    .align_check      (align_check),
    .realign          (realign),
    .rejoin           (rejoin),
    .mute_arm         (mute_arm),
    .mute_go          (mute_go),
    .join_go          (join_go),
    .lower_on         (lower_on),
    .set_ready        (set_ready),
    .set_slot         (set_slot),
    .set_subband      (set_subband),
    .set_stale        (set_stale),
    .active_slot      (active_slot),
    .need_slot        (need_slot),
    .need_subband     (need_subband),
    .need_new_symbol  (need_new_symbol),
    .need_started     (need_started),
    .last_set         (last_set),
    .slot_end         (slot_end),
    .refresh_need     (refresh_need),
    .gram_request     (gram_request),
    .gram_subband     (gram_subband),
    .gram_column      (gram_column),
    .gram_open        (gram_open),
    .gram_ack         (gram_ack),
    .job_done         (job_done),
    .job_done_set     (job_done_set),
    .set_busy         (set_busy),
    .layer_sent       (layer_sent),
    .output_empty     (output_empty),
    .tok_valid        (tok_valid),
    .tok_gram         (tok_gram),
    .tok_set          (tok_set),
    .job_push         (job_push),
    .job_push_gram    (job_push_gram),
    .job_push_set     (job_push_set),
    .job_push_eos     (job_push_eos),
    .job_push_subband (job_push_subband),
    .job_push_column  (job_push_column),
    .drained          (drained)
  );

  logic         load_valid;
  logic         load_ready;
  logic [127:0] load_data;
  logic [2:0]   load_index;
  logic [1:0]   load_set;
  logic [2:0]   load_hop;
  logic         feed_valid;
  logic         feed_ready;
  logic [127:0] feed_data;
  logic [2:0]   feed_index;
  logic [1:0]   feed_kind;
  logic [2:0]   feed_hop;

  ulbf_bus_driver u_bus_driver (
    .clk        (clk),
    .rst_n      (bus_driver_rst_n),
    .tok_valid  (tok_valid),
    .tok_gram   (tok_gram),
    .tok_set    (tok_set),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_data  (load_data),
    .load_index (load_index),
    .load_set   (load_set),
    .load_kind  (2'd0),
    .load_hop   (load_hop),
    .gram_valid (feed_valid),
    .gram_ready (feed_ready),
    .gram_data  (feed_data),
    .gram_index (feed_index),
    .gram_set   (2'd2),
    .gram_kind  (feed_kind),
    .gram_hop   (feed_hop),
    .bus        (bus_word)
  );

  // Weight loader and slot control
  logic         decide;
  logic         slot_end_pending;
  logic         forming_slot_busy;
  logic         loader_ce;
  logic         loader_slot;
  logic [7:0]   loader_addr;
  logic [383:0] loader_rdata;
  logic         loader_idle;
  logic         active_mask16;
  logic         form_mask16;
  logic         est_hold;
  logic         est_complete;
  logic         est_complete_flag;
  logic         est_beat;
  logic         gram_start;
  logic         gram_all_stored;
  logic         form_start;
  logic         form_busy;
  logic         form_done;
  logic         est_released;
  logic         forming;
  logic         form_due;
  logic         formed;
  logic         switched;

  ulbf_weight_loader u_weight_loader (
    .clk                 (clk),
    .rst_n               (loader_rst_n),
    .ctrl_enable         (ctrl_enable),
    .subbands_m1         (carrier_subbands_m1),
    .need_slot_in        (need_slot),
    .need_subband_in     (need_subband),
    .need_new_symbol_in  (need_new_symbol),
    .need_started_in     (need_started),
    .last_set_in         (last_set),
    .set_busy            (set_busy[1:0]),
    .lower_rst_n         (sequencer_tiles_rst_n),
    .refresh_need_in     (refresh_need),
    .active_slot         (active_slot),
    .slot_end_pending    (slot_end_pending),
    .decide              (decide),
    .other_slot_busy     (forming_slot_busy),
    .read_ce             (loader_ce),
    .read_slot           (loader_slot),
    .read_addr           (loader_addr),
    .read_data           (loader_rdata),
    .item_valid          (load_valid),
    .item_ready          (load_ready),
    .item_data           (load_data),
    .item_index          (load_index),
    .item_set            (load_set),
    .item_hop            (load_hop),
    .set_ready           (set_ready),
    .set_slot            (set_slot),
    .set_subband         (set_subband),
    .set_stale           (set_stale),
    .idle                (loader_idle)
  );

  ulbf_slot_control u_slot_control (
    .clk               (clk),
    .rst_n             (slot_control_rst_n),
    .flush             (!slot_control_flush_n),
    .ctrl_form_en      (ctrl_form_en),
    .ctrl_mute         (ctrl_mute),
    .head4             (sequencer_head4),
    .est_complete      (est_complete),
    .est_beat          (est_beat),
    .gram_all_stored   (gram_all_stored),
    .form_done         (form_done),
    .est_released      (est_released),
    .decide            (decide),
    .slot_end          (slot_end),
    .forming_slot_busy (forming_slot_busy),
    .active_slot       (active_slot),
    .active_mask16     (active_mask16),
    .form_mask16       (form_mask16),
    .est_hold          (est_hold),
    .est_complete_flag (est_complete_flag),
    .gram_start        (gram_start),
    .form_start        (form_start),
    .forming           (forming),
    .form_due          (form_due),
    .formed            (formed),
    .slot_end_pending  (slot_end_pending),
    .switched          (switched),
    .mute_arm          (mute_arm)
  );

  // Gram feeder
  logic [3:0] feeder_ce;
  logic [7:0] feeder_addr;
  logic       feeder_busy;
  logic       row_stored;

  ulbf_gram_feeder u_gram_feeder (
    .clk           (clk),
    .rst_n         (feeder_rst_n),
    .scan_mode     (scan_mode),
    .start         (gram_start),
    .mask16        (form_mask16),
    .subbands_m1   (carrier_subbands_m1),
    .lower_on      (lower_on),
    .gram_set_busy (set_busy[2]),
    .gram_ack      (gram_ack),
    .gram_job_done (gram_job_done),
    .row_stored    (row_stored),
    .read_ce       (feeder_ce),
    .read_addr     (feeder_addr),
    .read_data     (est_rdata),
    .item_valid    (feed_valid),
    .item_ready    (feed_ready),
    .item_data     (feed_data),
    .item_index    (feed_index),
    .item_kind     (feed_kind),
    .item_hop      (feed_hop),
    .gram_request  (gram_request),
    .gram_subband  (gram_subband),
    .gram_column   (gram_column),
    .gram_open     (gram_open),
    .busy          (feeder_busy),
    .all_stored    (gram_all_stored)
  );

  // Chain receiver and output stage
  logic         queue_empty;
  logic         layer0_valid;
  logic [2:0]   layer0_index;
  logic [47:0]  layer0_value;
  logic         layer0_last;
  logic         layer1_valid;
  logic [2:0]   layer1_index;
  logic [47:0]  layer1_value;
  logic         layer1_last;
  logic         row_write;
  logic [7:0]   row_address;
  logic [383:0] row_data;

  ulbf_chain_receiver #(
    .LANES (LANES)
  ) u_chain_receiver (
    .clk              (clk),
    .rst_n            (receiver_rst_n),
    .scan_mode        (scan_mode),
    .chain            (tile7_chain_out),
    .job_push         (job_push),
    .job_push_gram    (job_push_gram),
    .job_push_set     (job_push_set),
    .job_push_eos     (job_push_eos),
    .job_push_subband (job_push_subband),
    .job_push_column  (job_push_column),
    .job_done         (job_done),
    .job_done_set     (job_done_set),
    .gram_job_done    (gram_job_done),
    .queue_empty      (queue_empty),
    .layer0_valid     (layer0_valid),
    .layer0_index     (layer0_index),
    .layer0_value     (layer0_value),
    .layer0_last      (layer0_last),
    .layer1_valid     (layer1_valid),
    .layer1_index     (layer1_index),
    .layer1_value     (layer1_value),
    .layer1_last      (layer1_last),
    .row_write        (row_write),
    .row_address      (row_address),
    .row_data         (row_data),
    .row_stored       (row_stored)
  );

  ulbf_output_stage #(
    .LANES (LANES)
  ) u_output_stage (
    .clk          (clk),
    .rst_n        (output_rst_n),
    .flush        (!output_flush_n),
    .layer0_valid (layer0_valid),
    .layer0_index (layer0_index),
    .layer0_value (layer0_value),
    .layer0_last  (layer0_last),
    .layer1_valid (layer1_valid),
    .layer1_index (layer1_index),
    .layer1_value (layer1_value),
    .layer1_last  (layer1_last),
    .lyr_tdata    (lyr_tdata),
    .lyr_tvalid   (layer_valid),
    .lyr_tlast    (lyr_tlast),
    .lyr_tuser    (lyr_tuser),
    .lyr_tready   (lyr_tready),
    .layer_sent   (layer_sent),
    .empty        (output_empty)
  );

  // Estimate accumulator
  logic [3:0]   acc_ce;
  logic [3:0]   acc_we;
  logic [31:0]  acc_addr;
  logic [127:0] acc_wdata;
  logic         acc_idle;

  ulbf_estimate_accumulator u_estimate_accumulator (
    .clk           (clk),
    .rst_n         (accumulator_rst_n),
    .est_tdata     (est_tdata),
    .est_tvalid    (est_tvalid),
    .est_tlast     (est_tlast),
    .est_tuser     (est_tuser),
    .est_tready    (estimate_ready),
    .subbands_m1   (carrier_subbands_m1),
    .last_prbs     (carrier_last_prbs),
    .hold          (est_hold),
    .window_busy   (win_est_sel),
    .bist_busy     (bist_busy),
    .mem_ce        (acc_ce),
    .mem_we        (acc_we),
    .mem_addr      (acc_addr),
    .mem_wdata     (acc_wdata),
    .mem_rdata     (est_rdata),
    .beat_accepted (est_beat),
    .complete      (est_complete),
    .idle          (acc_idle)
  );

  // Weight formation
  logic         wm_ce;
  logic         wm_we;
  logic [7:0]   wm_addr;
  logic [383:0] wm_wdata;
  logic [383:0] wm_rdata;
  logic [3:0]   em_ce;
  logic [31:0]  em_addr;
  logic         ws0_ren;
  logic [6:0]   ws0_raddr;
  logic [63:0]  ws0_rdata;
  logic         ws0_wen;
  logic [6:0]   ws0_waddr;
  logic [63:0]  ws0_wdata;
  logic         ws1_ren;
  logic [6:0]   ws1_raddr;
  logic [63:0]  ws1_rdata;
  logic         ws1_wen;
  logic [6:0]   ws1_waddr;
  logic [63:0]  ws1_wdata;

  ulbf_formation u_formation (
    .clk          (clk),
    .rst_n        (formation_rst_n),
    .scan_mode    (scan_mode),
    .start        (form_start),
    .mask16       (form_mask16),
    .num_subbands ({1'b0, carrier_subbands_m1} + 5'd1),
    .weight_shift (weight_shift),
    .busy         (form_busy),
    .done         (form_done),
    .est_released (est_released),
    .wm_ce        (wm_ce),
    .wm_we        (wm_we),
    .wm_addr      (wm_addr),
    .wm_wdata     (wm_wdata),
    .wm_rdata     (wm_rdata),
    .em_ce        (em_ce),
    .em_addr      (em_addr),
    .em_rdata     (est_rdata),
    .ws0_ren      (ws0_ren),
    .ws0_raddr    (ws0_raddr),
    .ws0_rdata    (ws0_rdata),
    .ws0_wen      (ws0_wen),
    .ws0_waddr    (ws0_waddr),
    .ws0_wdata    (ws0_wdata),
    .ws1_ren      (ws1_ren),
    .ws1_raddr    (ws1_raddr),
    .ws1_rdata    (ws1_rdata),
    .ws1_wen      (ws1_wen),
    .ws1_waddr    (ws1_waddr),
    .ws1_wdata    (ws1_wdata)
  );

  // Memory ports
  logic [3:0]   est_ce;
  logic [3:0]   est_we;
  logic [31:0]  est_addr;
  logic [511:0] est_wdata;
  logic [5:0]   wgt_ce;
  logic [5:0]   wgt_we;
  logic [47:0]  wgt_addr;
  logic [767:0] wgt_wdata;

  ulbf_estimate_port_mux u_estimate_port_mux (
    .window_ce    (win_est_ce & {4{win_est_sel}}),
    .window_we    (win_est_we),
    .window_addr  (win_est_addr),
    .window_wdata (win_est_wdata),
    .form_ce      (em_ce),
    .form_addr    (em_addr),
    .feeder_ce    (feeder_ce),
    .feeder_addr  (feeder_addr),
    .acc_ce       (acc_ce),
    .acc_we       (acc_we),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .mem_ce       (est_ce),
    .mem_we       (est_we),
    .mem_addr     (est_addr),
    .mem_wdata    (est_wdata)
  );

  ulbf_weight_port_mux u_weight_port_mux (
    .active_slot  (active_slot),
    .window_ce    (win_wgt_ce & {6{win_wgt_sel}}),
    .window_we    (win_wgt_we),
    .window_addr  (win_wgt_addr),
    .window_wdata (win_wgt_wdata),
    .loader_ce    (loader_ce),
    .loader_slot  (loader_slot),
    .loader_addr  (loader_addr),
    .loader_rdata (loader_rdata),
    .form_ce      (wm_ce),
    .form_we      (wm_we),
    .form_addr    (wm_addr),
    .form_wdata   (wm_wdata),
    .form_rdata   (wm_rdata),
    .gram_we      (row_write),
    .gram_addr    (row_address),
    .gram_wdata   (row_data),
    .mem_ce       (wgt_ce),
    .mem_we       (wgt_we),
    .mem_addr     (wgt_addr),
    .mem_wdata    (wgt_wdata),
    .mem_rdata    (wgt_rdata)
  );

  // Memory BIST
  logic [11:0] bist_sel;
  logic         est0_bist_ce;
  logic         est0_bist_we;
  logic [7:0]   est0_bist_addr;
  logic [127:0] est0_bist_wdata;
  logic         est1_bist_ce;
  logic         est1_bist_we;
  logic [7:0]   est1_bist_addr;
  logic [127:0] est1_bist_wdata;
  logic         est2_bist_ce;
  logic         est2_bist_we;
  logic [7:0]   est2_bist_addr;
  logic [127:0] est2_bist_wdata;
  logic         est3_bist_ce;
  logic         est3_bist_we;
  logic [7:0]   est3_bist_addr;
  logic [127:0] est3_bist_wdata;
  logic         wgt0_bist_ce;
  logic         wgt0_bist_we;
  logic [7:0]   wgt0_bist_addr;
  logic [127:0] wgt0_bist_wdata;
  logic         wgt1_bist_ce;
  logic         wgt1_bist_we;
  logic [7:0]   wgt1_bist_addr;
  logic [127:0] wgt1_bist_wdata;
  logic         wgt2_bist_ce;
  logic         wgt2_bist_we;
  logic [7:0]   wgt2_bist_addr;
  logic [127:0] wgt2_bist_wdata;
  logic         wgt3_bist_ce;
  logic         wgt3_bist_we;
  logic [7:0]   wgt3_bist_addr;
  logic [127:0] wgt3_bist_wdata;
  logic         wgt4_bist_ce;
  logic         wgt4_bist_we;
  logic [7:0]   wgt4_bist_addr;
  logic [127:0] wgt4_bist_wdata;
  logic         wgt5_bist_ce;
  logic         wgt5_bist_we;
  logic [7:0]   wgt5_bist_addr;
  logic [127:0] wgt5_bist_wdata;
  logic         ws0_bist_ren;
  logic [6:0]   ws0_bist_raddr;
  logic         ws0_bist_wen;
  logic [6:0]   ws0_bist_waddr;
  logic [63:0]  ws0_bist_wdata;
  logic         ws1_bist_ren;
  logic [6:0]   ws1_bist_raddr;
  logic         ws1_bist_wen;
  logic [6:0]   ws1_bist_waddr;
  logic [63:0]  ws1_bist_wdata;

  // The BIST gives every memory the same operation. It drives one copy, and each
  // memory's BIST port takes it here, so that synthesis keeps no replicated outputs:
  // with the copies made inside the BIST, its 1,526 output bits beyond the first of
  // each kind were left driven by tie cells and buffers that nothing read.
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;

  assign bist_sel = {12{bist_busy}};
  assign {est0_bist_ce, est1_bist_ce, est2_bist_ce, est3_bist_ce} = {4{bist_ce}};
  assign {est0_bist_we, est1_bist_we, est2_bist_we, est3_bist_we} = {4{bist_we}};
  assign {est0_bist_addr, est1_bist_addr, est2_bist_addr, est3_bist_addr} = {4{bist_addr}};
  assign {est0_bist_wdata, est1_bist_wdata, est2_bist_wdata, est3_bist_wdata} = {512{bist_data}};
  assign {wgt0_bist_ce, wgt1_bist_ce, wgt2_bist_ce, wgt3_bist_ce, wgt4_bist_ce, wgt5_bist_ce} = {6{bist_ce}};
  assign {wgt0_bist_we, wgt1_bist_we, wgt2_bist_we, wgt3_bist_we, wgt4_bist_we, wgt5_bist_we} = {6{bist_we}};
  assign {wgt0_bist_addr, wgt1_bist_addr, wgt2_bist_addr, wgt3_bist_addr, wgt4_bist_addr,
          wgt5_bist_addr} = {6{bist_addr}};
  assign {wgt0_bist_wdata, wgt1_bist_wdata, wgt2_bist_wdata, wgt3_bist_wdata, wgt4_bist_wdata,
          wgt5_bist_wdata} = {768{bist_data}};
  // The 128-word workspaces take part in the lower half of the address range only.
  assign ws0_bist_ren = bist_ce & ~bist_we & ~bist_addr[7];
  assign ws0_bist_raddr = bist_addr[6:0];
  assign ws0_bist_wen = bist_ce & bist_we & ~bist_addr[7];
  assign ws0_bist_waddr = bist_addr[6:0];
  assign ws0_bist_wdata = {64{bist_data}};
  assign ws1_bist_ren = ws0_bist_ren;
  assign ws1_bist_raddr = ws0_bist_raddr;
  assign ws1_bist_wen = ws0_bist_wen;
  assign ws1_bist_waddr = ws0_bist_waddr;
  assign ws1_bist_wdata = ws0_bist_wdata;

  ulbf_mbist u_mbist (
    .clk             (clk),
    .rst_n           (mbist_rst_n),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .done_event      (bist_done_event),
    .fail            (bist_fail),
    .result          (bist_result),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .est0_rdata     (est_rdata[127:0]),
    .est1_rdata     (est_rdata[255:128]),
    .est2_rdata     (est_rdata[383:256]),
    .est3_rdata     (est_rdata[511:384]),
    .wgt0_rdata     (wgt_rdata[127:0]),
    .wgt1_rdata     (wgt_rdata[255:128]),
    .wgt2_rdata     (wgt_rdata[383:256]),
    .wgt3_rdata     (wgt_rdata[511:384]),
    .wgt4_rdata     (wgt_rdata[639:512]),
    .wgt5_rdata     (wgt_rdata[767:640]),
    .ws0_rdata     (ws0_rdata),
    .ws1_rdata     (ws1_rdata)
  );

  // Memories

  ulbf_sram_256x128 u_est0 (
    .clk        (clk),
    .ce         (est_ce[0]),
    .we         (est_we[0]),
    .addr       (est_addr[7:0]),
    .wdata      (est_wdata[127:0]),
    .rdata      (est_rdata[127:0]),
    .bist_sel   (bist_sel[0]),
    .bist_ce    (est0_bist_ce),
    .bist_we    (est0_bist_we),
    .bist_addr  (est0_bist_addr),
    .bist_wdata (est0_bist_wdata)
  );

  ulbf_sram_256x128 u_est1 (
    .clk        (clk),
    .ce         (est_ce[1]),
    .we         (est_we[1]),
    .addr       (est_addr[15:8]),
    .wdata      (est_wdata[255:128]),
    .rdata      (est_rdata[255:128]),
    .bist_sel   (bist_sel[1]),
    .bist_ce    (est1_bist_ce),
    .bist_we    (est1_bist_we),
    .bist_addr  (est1_bist_addr),
    .bist_wdata (est1_bist_wdata)
  );

  ulbf_sram_256x128 u_est2 (
    .clk        (clk),
    .ce         (est_ce[2]),
    .we         (est_we[2]),
    .addr       (est_addr[23:16]),
    .wdata      (est_wdata[383:256]),
    .rdata      (est_rdata[383:256]),
    .bist_sel   (bist_sel[2]),
    .bist_ce    (est2_bist_ce),
    .bist_we    (est2_bist_we),
    .bist_addr  (est2_bist_addr),
    .bist_wdata (est2_bist_wdata)
  );

  ulbf_sram_256x128 u_est3 (
    .clk        (clk),
    .ce         (est_ce[3]),
    .we         (est_we[3]),
    .addr       (est_addr[31:24]),
    .wdata      (est_wdata[511:384]),
    .rdata      (est_rdata[511:384]),
    .bist_sel   (bist_sel[3]),
    .bist_ce    (est3_bist_ce),
    .bist_we    (est3_bist_we),
    .bist_addr  (est3_bist_addr),
    .bist_wdata (est3_bist_wdata)
  );

  ulbf_sram_256x128 u_wgt0 (
    .clk        (clk),
    .ce         (wgt_ce[0]),
    .we         (wgt_we[0]),
    .addr       (wgt_addr[7:0]),
    .wdata      (wgt_wdata[127:0]),
    .rdata      (wgt_rdata[127:0]),
    .bist_sel   (bist_sel[4]),
    .bist_ce    (wgt0_bist_ce),
    .bist_we    (wgt0_bist_we),
    .bist_addr  (wgt0_bist_addr),
    .bist_wdata (wgt0_bist_wdata)
  );

  ulbf_sram_256x128 u_wgt1 (
    .clk        (clk),
    .ce         (wgt_ce[1]),
    .we         (wgt_we[1]),
    .addr       (wgt_addr[15:8]),
    .wdata      (wgt_wdata[255:128]),
    .rdata      (wgt_rdata[255:128]),
    .bist_sel   (bist_sel[5]),
    .bist_ce    (wgt1_bist_ce),
    .bist_we    (wgt1_bist_we),
    .bist_addr  (wgt1_bist_addr),
    .bist_wdata (wgt1_bist_wdata)
  );

  ulbf_sram_256x128 u_wgt2 (
    .clk        (clk),
    .ce         (wgt_ce[2]),
    .we         (wgt_we[2]),
    .addr       (wgt_addr[23:16]),
    .wdata      (wgt_wdata[383:256]),
    .rdata      (wgt_rdata[383:256]),
    .bist_sel   (bist_sel[6]),
    .bist_ce    (wgt2_bist_ce),
    .bist_we    (wgt2_bist_we),
    .bist_addr  (wgt2_bist_addr),
    .bist_wdata (wgt2_bist_wdata)
  );

  ulbf_sram_256x128 u_wgt3 (
    .clk        (clk),
    .ce         (wgt_ce[3]),
    .we         (wgt_we[3]),
    .addr       (wgt_addr[31:24]),
    .wdata      (wgt_wdata[511:384]),
    .rdata      (wgt_rdata[511:384]),
    .bist_sel   (bist_sel[7]),
    .bist_ce    (wgt3_bist_ce),
    .bist_we    (wgt3_bist_we),
    .bist_addr  (wgt3_bist_addr),
    .bist_wdata (wgt3_bist_wdata)
  );

  ulbf_sram_256x128 u_wgt4 (
    .clk        (clk),
    .ce         (wgt_ce[4]),
    .we         (wgt_we[4]),
    .addr       (wgt_addr[39:32]),
    .wdata      (wgt_wdata[639:512]),
    .rdata      (wgt_rdata[639:512]),
    .bist_sel   (bist_sel[8]),
    .bist_ce    (wgt4_bist_ce),
    .bist_we    (wgt4_bist_we),
    .bist_addr  (wgt4_bist_addr),
    .bist_wdata (wgt4_bist_wdata)
  );

  ulbf_sram_256x128 u_wgt5 (
    .clk        (clk),
    .ce         (wgt_ce[5]),
    .we         (wgt_we[5]),
    .addr       (wgt_addr[47:40]),
    .wdata      (wgt_wdata[767:640]),
    .rdata      (wgt_rdata[767:640]),
    .bist_sel   (bist_sel[9]),
    .bist_ce    (wgt5_bist_ce),
    .bist_we    (wgt5_bist_we),
    .bist_addr  (wgt5_bist_addr),
    .bist_wdata (wgt5_bist_wdata)
  );

  ulbf_regfile_128x64 u_ws0 (
    .clk        (clk),
    .ren        (ws0_ren),
    .raddr      (ws0_raddr),
    .rdata      (ws0_rdata),
    .wen        (ws0_wen),
    .waddr      (ws0_waddr),
    .wdata      (ws0_wdata),
    .bist_sel   (bist_sel[10]),
    .bist_ren   (ws0_bist_ren),
    .bist_raddr (ws0_bist_raddr),
    .bist_wen   (ws0_bist_wen),
    .bist_waddr (ws0_bist_waddr),
    .bist_wdata (ws0_bist_wdata)
  );

  ulbf_regfile_128x64 u_ws1 (
    .clk        (clk),
    .ren        (ws1_ren),
    .raddr      (ws1_raddr),
    .rdata      (ws1_rdata),
    .wen        (ws1_wen),
    .waddr      (ws1_waddr),
    .wdata      (ws1_wdata),
    .bist_sel   (bist_sel[11]),
    .bist_ren   (ws1_bist_ren),
    .bist_raddr (ws1_bist_raddr),
    .bist_wen   (ws1_bist_wen),
    .bist_waddr (ws1_bist_waddr),
    .bist_wdata (ws1_bist_wdata)
  );

  // Status and interrupts
  // A formation that is due and an estimate beat accepted in this cycle count already,
  // since the registers grant an access from engines_idle in the next cycle. The beat
  // comes in through est_beat, the accumulator's register of it, to keep the port out of
  // this path.
  logic engines_idle_q;

  assign engines_idle = engines_idle_q & !est_beat;

  always_ff @(posedge clk) begin
    if (!apb_rst_n) begin
      engines_idle_q <= 1'b0;
      status <= 32'd0;
      irq_events <= 5'd0;
    end else begin
      engines_idle_q <= !ctrl_enable & !forming & !form_due & !feeder_busy & !form_busy & acc_idle
                      & loader_idle & queue_empty & !bist_busy;
      status <= {15'd0, est_complete_flag, engines_idle, bist_fail, bist_done, bist_busy,
                 active_mask16, active_slot, formed, forming, sequencer_state, 3'd0, muted};
      irq_events <= {bist_done_event, switched, form_done, pm_timeout_event, pgood_lost};
    end
  end

endmodule
