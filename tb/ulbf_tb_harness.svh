// Ports, clocks and instances shared by the ulbf testbenches

localparam int TILES = 8;
localparam int ANT_DEPTH = 8192;
localparam int EST_DEPTH = 20000;
localparam int LYR_DEPTH = 32768;
localparam int ROW_DEPTH = 1024;
localparam int REG_DEPTH = 64;

// Register map
localparam logic [11:0] REG_ID = 12'h000;
localparam logic [11:0] REG_CTRL = 12'h004;
localparam logic [11:0] REG_STATUS = 12'h008;
localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
localparam logic [11:0] REG_CARRIER = 12'h014;
localparam logic [11:0] REG_WEIGHT_SHIFT = 12'h018;
localparam logic [11:0] REG_PM_PGOOD = 12'h01C;
localparam logic [11:0] REG_PM_TIMEOUT = 12'h020;
localparam logic [11:0] REG_PM_OFF_WAIT = 12'h024;
localparam logic [11:0] REG_BIST_CTRL = 12'h028;
localparam logic [11:0] REG_BIST_RESULT = 12'h02C;
localparam logic [11:0] REG_MEM_ADDR = 12'h040;
localparam logic [11:0] REG_MEM_CMD = 12'h044;
localparam logic [11:0] REG_MEM_DATA0 = 12'h050;
localparam logic [11:0] REG_MEM_DATA1 = 12'h054;

localparam logic [31:0] CTRL_ENABLE = 32'h1;
localparam logic [31:0] CTRL_MUTE = 32'h2;
localparam logic [31:0] CTRL_FORM_EN = 32'h4;

localparam int STATUS_MUTED = 0;
localparam int STATUS_FORMING = 8;
localparam int STATUS_FORMED = 9;
localparam int STATUS_ACTIVE_SLOT = 10;
localparam int STATUS_ACTIVE_MASK16 = 11;
localparam int STATUS_BIST_BUSY = 12;
localparam int STATUS_BIST_DONE = 13;
localparam int STATUS_BIST_FAIL = 14;
localparam int STATUS_ENGINES_IDLE = 15;
localparam int STATUS_EST_COMPLETE = 16;

localparam int IRQ_PGOOD_LOST = 0;
localparam int IRQ_PM_TIMEOUT = 1;
localparam int IRQ_FORMED = 2;
localparam int IRQ_SWITCHED = 3;
localparam int IRQ_BIST_DONE = 4;

// Clocks
real clk_period = 1.0;
real fast_period = 1.0;
real pclk_period = 10.0;
real pclk_phase = 3.3;
logic clk = 1'b0;
logic pclk = 1'b0;

initial begin
  if ($value$plusargs("period_ns=%f", clk_period)) begin end
  fast_period = clk_period;
  forever #(clk_period / 2.0) clk = ~clk;
end

initial begin
  #(pclk_phase);
  forever #(pclk_period / 2.0) pclk = ~pclk;
end

// Ports of the design
logic rst_n = 1'b0;
logic presetn = 1'b0;

logic [63:0] ant_tdata [TILES];
logic [TILES-1:0] ant_tvalid = '0;
logic [TILES-1:0] ant_tlast = '0;
logic [1:0] ant_tuser [TILES];
wire [TILES-1:0] ant_tready;

logic [127:0] est_tdata = '0;
logic est_tvalid = 1'b0;
logic est_tlast = 1'b0;
logic [7:0] est_tuser = '0;
wire est_tready;

wire [31:0] lyr_tdata;
wire lyr_tvalid;
wire lyr_tlast;
wire [3:0] lyr_tuser;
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
wire pm_sw_pgood;

logic scan_en = 1'b0;
logic scan_mode = 1'b0;
logic [35:0] scan_in = '0;
wire [35:0] scan_out;

initial begin
  for (int t = 0; t < TILES; t++) begin
    ant_tdata[t] = '0;
    ant_tuser[t] = '0;
  end
end

ulbf dut (
  .clk(clk),
  .rst_n(rst_n),
  .ant0_tdata(ant_tdata[0]), .ant0_tvalid(ant_tvalid[0]), .ant0_tlast(ant_tlast[0]), .ant0_tuser(ant_tuser[0]), .ant0_tready(ant_tready[0]),
  .ant1_tdata(ant_tdata[1]), .ant1_tvalid(ant_tvalid[1]), .ant1_tlast(ant_tlast[1]), .ant1_tuser(ant_tuser[1]), .ant1_tready(ant_tready[1]),
  .ant2_tdata(ant_tdata[2]), .ant2_tvalid(ant_tvalid[2]), .ant2_tlast(ant_tlast[2]), .ant2_tuser(ant_tuser[2]), .ant2_tready(ant_tready[2]),
  .ant3_tdata(ant_tdata[3]), .ant3_tvalid(ant_tvalid[3]), .ant3_tlast(ant_tlast[3]), .ant3_tuser(ant_tuser[3]), .ant3_tready(ant_tready[3]),
  .ant4_tdata(ant_tdata[4]), .ant4_tvalid(ant_tvalid[4]), .ant4_tlast(ant_tlast[4]), .ant4_tuser(ant_tuser[4]), .ant4_tready(ant_tready[4]),
  .ant5_tdata(ant_tdata[5]), .ant5_tvalid(ant_tvalid[5]), .ant5_tlast(ant_tlast[5]), .ant5_tuser(ant_tuser[5]), .ant5_tready(ant_tready[5]),
  .ant6_tdata(ant_tdata[6]), .ant6_tvalid(ant_tvalid[6]), .ant6_tlast(ant_tlast[6]), .ant6_tuser(ant_tuser[6]), .ant6_tready(ant_tready[6]),
  .ant7_tdata(ant_tdata[7]), .ant7_tvalid(ant_tvalid[7]), .ant7_tlast(ant_tlast[7]), .ant7_tuser(ant_tuser[7]), .ant7_tready(ant_tready[7]),
  .est_tdata(est_tdata),
  .est_tvalid(est_tvalid),
  .est_tlast(est_tlast),
  .est_tuser(est_tuser),
  .est_tready(est_tready),
  .lyr_tdata(lyr_tdata),
  .lyr_tvalid(lyr_tvalid),
  .lyr_tlast(lyr_tlast),
  .lyr_tuser(lyr_tuser),
  .lyr_tready(lyr_tready),
  .pclk(pclk),
  .presetn(presetn),
  .apb_psel(apb_psel),
  .apb_penable(apb_penable),
  .apb_pwrite(apb_pwrite),
  .apb_paddr(apb_paddr),
  .apb_pwdata(apb_pwdata),
  .apb_pstrb(apb_pstrb),
  .apb_prdata(apb_prdata),
  .apb_pready(apb_pready),
  .apb_pslverr(apb_pslverr),
  .irq(irq),
  .pm_sw_off_req(pm_sw_off_req),
  .pm_sw_pgood(pm_sw_pgood),
  .scan_en(scan_en),
  .scan_mode(scan_mode),
  .scan_in(scan_in),
  .scan_out(scan_out)
);

ulbf_tb_power_manager power_manager (
  .rst_n(rst_n),
  .off_req(pm_sw_off_req),
  .pgood(pm_sw_pgood)
);
