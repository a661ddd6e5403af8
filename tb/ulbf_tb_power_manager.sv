// Power manager of VDD_SW with programmable delays and fault modes

`timescale 1ns/1ps

module ulbf_tb_power_manager (
  input  wire  rst_n,
  input  wire  off_req,
  output logic pgood
);

  // Delays in ns from a request edge to the pgood edge
  real fall_delay_ns = 300.0;
  real rise_delay_ns = 400.0;

  // Fault modes set by the testbench
  bit ignore_requests = 0;
  bit held_off = 0;
  int protocol_errors = 0;
  bit powered = 1;

  initial pgood = 1'b1;

  // Supply follows the request once it has been steady for the delay
  realtime changed_at = 0.0;
  always @(posedge off_req or negedge off_req) changed_at = $realtime;

  initial begin
    forever begin
      #(1.0);
      if (off_req === 1'b1 && pgood && !ignore_requests && $realtime - changed_at >= fall_delay_ns) begin
        pgood = 1'b0;
        powered = 0;
      end else if (off_req === 1'b0 && !pgood && !held_off && $realtime - changed_at >= rise_delay_ns) begin
        pgood = 1'b1;
        powered = 1;
      end
    end
  end

  // Supply drops without a request, as a brown-out would
  // A fall of the request not yet answered by pgood, so a new request would come too early
  bit awaiting_rise = 0;
  always @(negedge off_req) awaiting_rise = !pgood || awaiting_rise;
  always @(posedge off_req) $display("pm: pm_sw_off_req rises at %0.1f ns", $realtime);
  always @(negedge off_req) $display("pm: pm_sw_off_req falls at %0.1f ns", $realtime);
  always @(posedge pgood) begin
    awaiting_rise = 0;
    $display("pm: pm_sw_pgood rises at %0.1f ns", $realtime);
  end
  always @(negedge pgood) $display("pm: pm_sw_pgood falls at %0.1f ns", $realtime);

  task automatic drop_supply();
    held_off = 1;
    pgood = 1'b0;
    powered = 0;
  endtask

  task automatic restore_supply();
    held_off = 0;
  endtask

  // Four-phase rule: a raised request stays up until pgood has fallen, unless rst_n
  // withdraws it, and it is not raised again before pgood has answered its fall.
  bit request_open = 0;
  always @(posedge off_req or negedge off_req) begin
    if (off_req === 1'b1) begin
      request_open = 1;
      if (awaiting_rise && !held_off) begin
        protocol_errors++;
        $display("ERROR %0.3f ns: pm_sw_off_req rose before pm_sw_pgood had answered its fall", $realtime);
      end
    end else if (off_req === 1'b0 && request_open) begin
      request_open = 0;
      if (pgood === 1'b1 && !ignore_requests && rst_n === 1'b1) begin
        protocol_errors++;
        $display("ERROR %0.3f ns: pm_sw_off_req fell before pm_sw_pgood had fallen", $realtime);
      end
    end else if (off_req !== 1'b0) begin
      protocol_errors++;
      $display("ERROR %0.3f ns: pm_sw_off_req is %b", $realtime, off_req);
    end
  end

endmodule
