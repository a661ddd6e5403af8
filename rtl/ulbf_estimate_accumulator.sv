// Estimate accumulator: subband means of the channel estimates in the estimate memory
//
// Every beat is scaled by the reciprocal of its subband's PRB count and, except in the
// subband's first PRB, added to the stored word by read, add and write. Beat b goes to
// memory b % 4, which we read two cycles after the beat enters and write three cycles
// after the read, so one beat a cycle never meets another access of the same memory.

module ulbf_estimate_accumulator (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] est_tdata,
  input  logic         est_tvalid,
  input  logic         est_tlast,
  input  logic [7:0]   est_tuser,
  output logic         est_tready,

  input  logic [3:0]   subbands_m1,
  input  logic [4:0]   last_prbs,
  input  logic         hold,
  input  logic         window_busy,
  input  logic         bist_busy,

  output logic [3:0]   mem_ce,
  output logic [3:0]   mem_we,
  output logic [31:0]  mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [511:0] mem_rdata,

  output logic         beat_accepted,
  output logic         complete,
  output logic         idle
);

  function automatic logic [14:0] reciprocal(input logic [4:0] prbs);
    case (prbs)
      5'd3: return 15'd21845;
      5'd4: return 15'd16384;
      5'd5: return 15'd13107;
      5'd6: return 15'd10923;
      5'd7: return 15'd9362;
      5'd8: return 15'd8192;
      5'd9: return 15'd7282;
      5'd10: return 15'd6554;
      5'd11: return 15'd5958;
      5'd12: return 15'd5461;
      5'd13: return 15'd5041;
      5'd14: return 15'd4681;
      5'd15: return 15'd4369;
      5'd16: return 15'd4096;
      5'd17: return 15'd3855;
      default: return (prbs < 5'd3) ? 15'd21845 : 15'd3641;
    endcase
  endfunction

  function automatic logic [15:0] add_saturate16(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] sum;
    sum = 17'(signed'(a)) + 17'(signed'(b));
    if (sum > 17'sd32767) begin
      return 16'h7fff;
    end else if (sum < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return sum[15:0];
    end
  endfunction

  // Stream acceptance
  logic       tready_q;
  logic       accept;
  logic       draining;
  logic       complete_delayed;
  logic [5:0] beat;

  assign accept = est_tvalid & tready_q;
  assign est_tready = tready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
      draining <= 1'b0;
      complete_delayed <= 1'b0;
      beat <= 6'd0;
    end else begin
      complete_delayed <= complete;
      if (accept && est_tlast) begin
        draining <= 1'b1;
      end else if (complete_delayed) begin
        draining <= 1'b0;
      end
      tready_q <= !hold & !window_busy & !bist_busy & !(accept & est_tlast)
                & !(draining & !complete_delayed);
      if (accept) begin
        beat <= est_tlast ? 6'd0 : beat + 6'd1;
      end
    end
  end

  // Beat position: layer beat[5:3], group beat[2:0], memory group % 4
  // The output beat_accepted is stage 1's valid flag, and stage1_addr[7:4] its subband.
  logic [127:0] stage1_data;
  logic         stage1_first;
  logic         stage1_last;
  logic [1:0]   stage1_memory;
  logic [7:0]   stage1_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_accepted <= 1'b0;
      stage1_data <= '0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      stage1_memory <= 2'd0;
      stage1_addr <= 8'd0;
    end else begin
      beat_accepted <= accept;
      if (accept) begin
        stage1_data <= est_tdata;
        stage1_first <= est_tuser[4];
        stage1_last <= est_tlast;
        stage1_memory <= beat[1:0];
        stage1_addr <= {est_tuser[3:0], beat[5:3], beat[2]};
      end
    end
  end

  // Reciprocal of the PRB count
  logic         stage2_valid;
  logic [127:0] stage2_data;
  logic         stage2_first;
  logic         stage2_last;
  logic [1:0]   stage2_memory;
  logic [7:0]   stage2_addr;
  logic [14:0]  stage2_factor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_data <= '0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_memory <= 2'd0;
      stage2_addr <= 8'd0;
      stage2_factor <= 15'd0;
    end else begin
      stage2_valid <= beat_accepted;
      stage2_data <= stage1_data;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_memory <= stage1_memory;
      stage2_addr <= stage1_addr;
      stage2_factor <= reciprocal((stage1_addr[7:4] == subbands_m1) ? last_prbs : 5'd18);
    end
  end

  // Partial products, the factor split into three 5-bit pieces to keep each stage short
  logic         stage3_valid;
  logic         stage3_first;
  logic         stage3_last;
  logic [1:0]   stage3_memory;
  logic [7:0]   stage3_addr;
  logic signed [21:0] product_part [8][3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_first <= 1'b0;
      stage3_last <= 1'b0;
      stage3_memory <= 2'd0;
      stage3_addr <= 8'd0;
      for (int k = 0; k < 8; k++) begin
        for (int p = 0; p < 3; p++) begin
          product_part[k][p] <= '0;
        end
      end
    end else begin
      stage3_valid <= stage2_valid;
      stage3_first <= stage2_first;
      stage3_last <= stage2_last;
      stage3_memory <= stage2_memory;
      stage3_addr <= stage2_addr;
      for (int k = 0; k < 8; k++) begin
        for (int p = 0; p < 3; p++) begin
          product_part[k][p] <= 22'(signed'(stage2_data[16 * k +: 16]) * signed'({1'b0, stage2_factor[5 * p +: 5]}));
        end
      end
    end
  end

  // Scaled estimate and stored word
  logic         stage4_valid;
  logic         stage4_first;
  logic         stage4_last;
  logic [1:0]   stage4_memory;
  logic [7:0]   stage4_addr;
  logic [15:0]  scaled [8];
  logic [127:0] stored;
  logic signed [32:0] product [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      product[k] = 33'(product_part[k][0]) + (33'(product_part[k][1]) <<< 5) + (33'(product_part[k][2]) <<< 10)
                 + 33'sd32768;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_first <= 1'b0;
      stage4_last <= 1'b0;
      stage4_memory <= 2'd0;
      stage4_addr <= 8'd0;
      stored <= '0;
      for (int k = 0; k < 8; k++) begin
        scaled[k] <= 16'd0;
      end
    end else begin
      stage4_valid <= stage3_valid;
      stage4_first <= stage3_first;
      stage4_last <= stage3_last;
      stage4_memory <= stage3_memory;
      stage4_addr <= stage3_addr;
      if (stage3_valid && !stage3_first) begin
        stored <= mem_rdata[128 * stage3_memory +: 128];
      end
      for (int k = 0; k < 8; k++) begin
        scaled[k] <= product[k][31:16];
      end
    end
  end

  // Sum and write
  logic         stage5_valid;
  logic         stage5_last;
  logic [1:0]   stage5_memory;
  logic [7:0]   stage5_addr;
  logic [127:0] stage5_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
      stage5_last <= 1'b0;
      stage5_memory <= 2'd0;
      stage5_addr <= 8'd0;
      stage5_word <= '0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_last <= stage4_last;
      stage5_memory <= stage4_memory;
      stage5_addr <= stage4_addr;
      for (int k = 0; k < 8; k++) begin
        stage5_word[16 * k +: 16] <= stage4_first ? scaled[k] : add_saturate16(stored[16 * k +: 16], scaled[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= stage5_valid & stage5_last;
    end
  end

  // Memory ports
  logic read2;

  assign read2 = stage2_valid & !stage2_first;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mem_we[m] = stage5_valid & (stage5_memory == 2'(m));
      mem_ce[m] = mem_we[m] | (read2 & (stage2_memory == 2'(m)));
      mem_addr[8 * m +: 8] = mem_we[m] ? stage5_addr : stage2_addr;
    end
  end

  assign mem_wdata = stage5_word;
  assign idle = !beat_accepted & !stage2_valid & !stage3_valid & !stage4_valid & !stage5_valid & !draining;

endmodule
