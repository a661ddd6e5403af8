// Register file in the clk domain and the clk side of the APB bridge.
// A request from the pclk side is copied when its synchronized request rises, decoded in
// the next cycle and performed in the one after. MEM_CMD drives the memory window for one
// cycle and a read takes the word one cycle later. The acknowledge then stays high,
// with the response words held, until the request falls.

module ulbf_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic         request_write,
  input  logic [11:0]  request_addr,
  input  logic [31:0]  request_wdata,
  input  logic [3:0]   request_strb,
  output logic         acknowledge,
  output logic [31:0]  response_rdata,
  output logic         response_error,
  output logic         ctrl_enable,
  output logic         ctrl_mute,
  output logic         ctrl_form_en,
  output logic [3:0]   carrier_subbands_m1,
  output logic [4:0]   carrier_last_prbs,
  output logic [4:0]   weight_shift,
  output logic [15:0]  pm_pgood_count,
  output logic [23:0]  pm_timeout,
  output logic [23:0]  pm_off_wait,
  input  logic [31:0]  status,
  input  logic [4:0]   irq_events,
  output logic         irq,
  output logic         bist_start,
  input  logic [11:0]  bist_result,
  input  logic         engines_idle,
  output logic         win_est_sel,
  output logic [3:0]   win_est_ce,
  output logic         win_est_we,
  output logic [7:0]   win_est_addr,
  output logic [127:0] win_est_wdata,
  input  logic [511:0] win_est_rdata,
  output logic         win_wgt_sel,
  output logic [5:0]   win_wgt_ce,
  output logic         win_wgt_we,
  output logic [7:0]   win_wgt_addr,
  output logic [127:0] win_wgt_wdata,
  input  logic [767:0] win_wgt_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h554C4246;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    MEM_ISSUE,
    MEM_CAPTURE,
    DONE
  } access_state_t;

  access_state_t state;
  logic          request_synced;
  logic          access_write;
  logic [11:0]   access_addr;
  logic [31:0]   access_wdata;
  logic [3:0]    access_strb;
  logic [23:0]   byte_mask;

  logic sel_id;
  logic sel_ctrl;
  logic sel_status;
  logic sel_irq_status;
  logic sel_irq_enable;
  logic sel_carrier;
  logic sel_weight_shift;
  logic sel_pm_pgood;
  logic sel_pm_timeout;
  logic sel_pm_off_wait;
  logic sel_bist_ctrl;
  logic sel_bist_result;
  logic sel_mem_addr;
  logic sel_mem_cmd;
  logic [3:0] sel_mem_data;
  logic sel_any;

  logic [4:0]   irq_status;
  logic [4:0]   irq_enable;
  logic [4:0]   irq_clear;
  logic [7:0]   mem_word;
  logic [3:0]   mem_select;
  logic [127:0] mem_data;
  logic         mem_read;
  logic         mem_command;
  logic         mem_command_bad;
  logic         bist_command;
  logic [31:0]  read_value;
  logic [127:0] window_word;

  ulbf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // Request copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= 12'd0;
      access_wdata <= 32'd0;
      access_strb <= 4'd0;
    end else if (state == IDLE && request_synced) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
      access_strb <= request_strb;
    end
  end

  // Address decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_id <= 1'b0;
      sel_ctrl <= 1'b0;
      sel_status <= 1'b0;
      sel_irq_status <= 1'b0;
      sel_irq_enable <= 1'b0;
      sel_carrier <= 1'b0;
      sel_weight_shift <= 1'b0;
      sel_pm_pgood <= 1'b0;
      sel_pm_timeout <= 1'b0;
      sel_pm_off_wait <= 1'b0;
      sel_bist_ctrl <= 1'b0;
      sel_bist_result <= 1'b0;
      sel_mem_addr <= 1'b0;
      sel_mem_cmd <= 1'b0;
      sel_mem_data <= 4'd0;
    end else if (state == DECODE) begin
      sel_id <= access_addr == 12'h000;
      sel_ctrl <= access_addr == 12'h004;
      sel_status <= access_addr == 12'h008;
      sel_irq_status <= access_addr == 12'h00C;
      sel_irq_enable <= access_addr == 12'h010;
      sel_carrier <= access_addr == 12'h014;
      sel_weight_shift <= access_addr == 12'h018;
      sel_pm_pgood <= access_addr == 12'h01C;
      sel_pm_timeout <= access_addr == 12'h020;
      sel_pm_off_wait <= access_addr == 12'h024;
      sel_bist_ctrl <= access_addr == 12'h028;
      sel_bist_result <= access_addr == 12'h02C;
      sel_mem_addr <= access_addr == 12'h040;
      sel_mem_cmd <= access_addr == 12'h044;
      sel_mem_data[0] <= access_addr == 12'h050;
      sel_mem_data[1] <= access_addr == 12'h054;
      sel_mem_data[2] <= access_addr == 12'h058;
      sel_mem_data[3] <= access_addr == 12'h05C;
    end
  end

  assign sel_any = sel_id | sel_ctrl | sel_status | sel_irq_status | sel_irq_enable | sel_carrier
                 | sel_weight_shift | sel_pm_pgood | sel_pm_timeout | sel_pm_off_wait | sel_bist_ctrl
                 | sel_bist_result | sel_mem_addr | sel_mem_cmd | (|sel_mem_data);

  assign byte_mask = {{8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};

  // Commands
  // A command needs its byte strobe. MEM_CMD with both bits, or naming a memory above 9,
  // is refused like one that arrives while the engines are busy.
  assign mem_command = access_write && sel_mem_cmd && access_strb[0] && (access_wdata[1:0] != 2'b00);
  assign mem_command_bad = !engines_idle || (access_wdata[1:0] == 2'b11) || (mem_select > 4'd9);
  assign bist_command = access_write && sel_bist_ctrl && access_strb[0] && access_wdata[0];

  // Read data
  // The selects are one-hot, so an AND-OR tree replaces a priority chain.
  assign read_value = ({32{sel_id}} & ID_VALUE)
                    | ({32{sel_ctrl}} & {29'd0, ctrl_form_en, ctrl_mute, ctrl_enable})
                    | ({32{sel_status}} & status)
                    | ({32{sel_irq_status}} & {27'd0, irq_status})
                    | ({32{sel_irq_enable}} & {27'd0, irq_enable})
                    | ({32{sel_carrier}} & {19'd0, carrier_last_prbs, 4'd0, carrier_subbands_m1})
                    | ({32{sel_weight_shift}} & {27'd0, weight_shift})
                    | ({32{sel_pm_pgood}} & {16'd0, pm_pgood_count})
                    | ({32{sel_pm_timeout}} & {8'd0, pm_timeout})
                    | ({32{sel_pm_off_wait}} & {8'd0, pm_off_wait})
                    | ({32{sel_bist_result}} & {20'd0, bist_result})
                    | ({32{sel_mem_addr}} & {20'd0, mem_select, mem_word})
                    | ({32{sel_mem_data[0]}} & mem_data[31:0])
                    | ({32{sel_mem_data[1]}} & mem_data[63:32])
                    | ({32{sel_mem_data[2]}} & mem_data[95:64])
                    | ({32{sel_mem_data[3]}} & mem_data[127:96]);

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      response_rdata <= 32'd0;
      response_error <= 1'b0;
      mem_read <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_synced) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= ACCESS;
        end

        ACCESS: begin
          response_rdata <= access_write ? 32'd0 : read_value;
          response_error <= !sel_any || (mem_command && mem_command_bad) || (bist_command && !engines_idle);
          mem_read <= !access_wdata[1];
          if (mem_command && !mem_command_bad) begin
            state <= MEM_ISSUE;
          end else begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end

        MEM_ISSUE: begin
          if (mem_read) begin
            state <= MEM_CAPTURE;
          end else begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end

        MEM_CAPTURE: begin
          acknowledge <= 1'b1;
          state <= DONE;
        end

        DONE: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign irq_clear = (state == ACCESS && access_write && sel_irq_status && access_strb[0]) ? access_wdata[4:0] : 5'd0;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_mute <= 1'b0;
      ctrl_form_en <= 1'b0;
      irq_enable <= 5'd0;
      carrier_subbands_m1 <= 4'd15;
      carrier_last_prbs <= 5'd3;
      weight_shift <= 5'd12;
      pm_pgood_count <= 16'd256;
      pm_timeout <= 24'd100000;
      pm_off_wait <= 24'd10000;
      mem_word <= 8'd0;
      mem_select <= 4'd0;
    end else if (state == ACCESS && access_write) begin
      if (sel_ctrl && access_strb[0]) begin
        ctrl_enable <= access_wdata[0];
        ctrl_mute <= access_wdata[1];
        ctrl_form_en <= access_wdata[2];
      end
      if (sel_irq_enable && access_strb[0]) begin
        irq_enable <= access_wdata[4:0];
      end
      if (sel_carrier && access_strb[0]) begin
        carrier_subbands_m1 <= access_wdata[3:0];
      end
      if (sel_carrier && access_strb[1]) begin
        carrier_last_prbs <= access_wdata[12:8];
      end
      if (sel_weight_shift && access_strb[0]) begin
        weight_shift <= access_wdata[4:0];
      end
      if (sel_pm_pgood) begin
        pm_pgood_count <= (pm_pgood_count & ~byte_mask[15:0]) | (access_wdata[15:0] & byte_mask[15:0]);
      end
      if (sel_pm_timeout) begin
        pm_timeout <= (pm_timeout & ~byte_mask[23:0]) | (access_wdata[23:0] & byte_mask[23:0]);
      end
      if (sel_pm_off_wait) begin
        pm_off_wait <= (pm_off_wait & ~byte_mask[23:0]) | (access_wdata[23:0] & byte_mask[23:0]);
      end
      if (sel_mem_addr && access_strb[0]) begin
        mem_word <= access_wdata[7:0];
      end
      if (sel_mem_addr && access_strb[1]) begin
        mem_select <= access_wdata[11:8];
      end
    end
  end

  // Interrupts
  // An event in the cycle of its clearing write wins, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

  // BIST start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= state == ACCESS && bist_command && engines_idle;
    end
  end

  // Memory window
  always_comb begin
    window_word = 128'd0;
    for (int m = 0; m < 4; m++) begin
      window_word = window_word | ({128{mem_select == 4'(m)}} & win_est_rdata[128*m +: 128]);
    end
    for (int m = 0; m < 6; m++) begin
      window_word = window_word | ({128{mem_select == 4'(m + 4)}} & win_wgt_rdata[128*m +: 128]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_est_sel <= 1'b0;
      win_est_ce <= 4'd0;
      win_est_we <= 1'b0;
      win_wgt_sel <= 1'b0;
      win_wgt_ce <= 6'd0;
    end else if (state == ACCESS && mem_command && !mem_command_bad) begin
      win_est_sel <= mem_select < 4'd4;
      win_wgt_sel <= mem_select >= 4'd4;
      for (int m = 0; m < 4; m++) begin
        win_est_ce[m] <= mem_select == 4'(m);
      end
      for (int m = 0; m < 6; m++) begin
        win_wgt_ce[m] <= mem_select == 4'(m + 4);
      end
      win_est_we <= access_wdata[1];
    end else begin
      win_est_sel <= 1'b0;
      win_est_ce <= 4'd0;
      win_est_we <= 1'b0;
      win_wgt_sel <= 1'b0;
      win_wgt_ce <= 6'd0;
    end
  end

  // Window ports, one write enable for both
  assign win_wgt_we = win_est_we;
  assign win_est_addr = mem_word;
  assign win_wgt_addr = mem_word;
  assign win_est_wdata = mem_data;
  assign win_wgt_wdata = mem_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_data <= 128'd0;
    end else if (state == MEM_CAPTURE) begin
      mem_data <= window_word;
    end else if (state == ACCESS && access_write) begin
      for (int w = 0; w < 4; w++) begin
        if (sel_mem_data[w]) begin
          for (int b = 0; b < 4; b++) begin
            if (access_strb[b]) begin
              mem_data[32*w + 8*b +: 8] <= access_wdata[8*b +: 8];
            end
          end
        end
      end
    end
  end

endmodule
