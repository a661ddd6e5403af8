// APB slave on pclk and its side of the request and acknowledge bridge.
// A transfer is held in the request registers while request is high, and the clk side
// answers with acknowledge once the access is done. The clk-domain reset is watched
// through a synchronizer, so a transfer that meets it completes with pslverr instead of
// waiting for an acknowledge that never comes.

module ulbf_apb_slave (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk_rst_n,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK,
    CHECK,
    RESPOND
  } slave_state_t;

  slave_state_t state;
  logic         acknowledge_synced;
  logic         clk_ready;
  logic [1:0]   check_count;
  logic         check_error;
  logic         pready_q;
  logic         pslverr_q;
  logic [31:0]  prdata_q;

  ulbf_sync #(.WIDTH(2)) u_sync (
    .clk (pclk),
    .d   ({acknowledge, clk_rst_n}),
    .q   ({acknowledge_synced, clk_ready})
  );

  // Request words
  // They have no reset, so a presetn in the middle of a transfer never changes what
  // the clk side may still be reading. They load only as request rises.
  always_ff @(posedge pclk) begin
    if (presetn_sync && state == IDLE && apb_psel && clk_ready && !acknowledge_synced) begin
      request_write <= apb_pwrite;
      request_addr <= apb_paddr;
      request_wdata <= apb_pwdata;
      request_strb <= apb_pstrb;
    end
  end

  // Transfer control
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      state <= IDLE;
      request <= 1'b0;
      check_count <= 2'd0;
      check_error <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && clk_ready && !acknowledge_synced) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end else if (apb_psel && apb_penable && !clk_ready) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state <= RESPOND;
          end
        end

        WAIT_ACK: begin
          if (!clk_ready) begin
            request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state <= RESPOND;
          end else if (acknowledge_synced) begin
            request <= 1'b0;
            prdata_q <= response_rdata;
            pslverr_q <= response_error;
            check_count <= 2'd0;
            check_error <= 1'b0;
            state <= CHECK;
          end
        end

        // A clk-domain reset can change the response words while the acknowledge is
        // still high in its synchronizer. We wait three pclk cycles after taking the
        // response, longer than the reset needs to pass its own synchronizer, and turn
        // the transfer into an error if the reset showed up.
        CHECK: begin
          check_count <= check_count + 2'd1;
          if (!clk_ready) begin
            check_error <= 1'b1;
          end
          if (check_count == 2'd2) begin
            pready_q <= 1'b1;
            if (check_error || !clk_ready) begin
              pslverr_q <= 1'b1;
              prdata_q <= 32'd0;
            end
            state <= RESPOND;
          end
        end

        RESPOND: begin
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
          prdata_q <= 32'd0;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // APB outputs
  // While presetn holds this side in reset every access completes at once with an error.
  assign apb_pready = pready_q | ~presetn_sync;
  assign apb_pslverr = pslverr_q | ~presetn_sync;
  assign apb_prdata = prdata_q & {32{presetn_sync}};

endmodule
