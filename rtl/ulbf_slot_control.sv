// Weight slot control: formation start, the formed slot and the slot switch
//
// A formation starts once a slot's estimates are complete, FORM_EN is set, the
// previous formed slot has switched in and the weight loader no longer needs the old
// slot. It writes the slot that is not active, first the Gram rows from the chain and
// then the weights. The switch is decided once per last-of-slot symbol, when the weight
// loader asks for it.

module ulbf_slot_control (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  input  logic ctrl_form_en,
  input  logic ctrl_mute,
  input  logic head4,

  input  logic est_complete,
  input  logic est_beat,
  input  logic gram_all_stored,
  input  logic form_done,
  input  logic est_released,
  input  logic decide,
  input  logic slot_end,
  input  logic forming_slot_busy,

  output logic active_slot,
  output logic active_mask16,
  output logic form_mask16,
  output logic est_hold,
  output logic est_complete_flag,
  output logic gram_start,
  output logic form_start,
  output logic forming,
  output logic form_due,
  output logic formed,
  output logic slot_end_pending,
  output logic switched,
  output logic mute_arm
);

  // Estimate memory held for the formation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_hold <= 1'b0;
      est_complete_flag <= 1'b0;
    end else begin
      if (est_complete && ctrl_form_en) begin
        est_hold <= 1'b1;
      end else if (est_released || (!ctrl_form_en && !forming)) begin
        est_hold <= 1'b0;
      end
      if (est_complete) begin
        est_complete_flag <= 1'b1;
      end else if (est_released || est_beat) begin
        est_complete_flag <= 1'b0;
      end
    end
  end

  // Formation
  // A flush in the Gram phase loses the Gram columns in flight and the tiles' Gram sets,
  // so the formation starts again from the held estimates, whatever FORM_EN, and forming
  // stays set. We hold the start high through the flush, which holds the feeder in reset
  // up to the same edge, so the feeder takes it in its first cycle out of reset. A
  // gram_all_stored in the flush's first cycle ends the Gram phase as well, because the
  // formation unit starts on it.
  logic gram_stored;
  logic form_starting;

  // A formation is due from the cycle its estimates are held with FORM_EN set, also while
  // it waits for the previous slot's switch or for the slot it writes to be free.
  assign form_due = est_hold && ctrl_form_en && !forming;
  assign form_starting = form_due && !formed && !gram_start && !forming_slot_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_start <= 1'b0;
      form_start <= 1'b0;
      forming <= 1'b0;
      formed <= 1'b0;
      form_mask16 <= 1'b0;
      gram_stored <= 1'b0;
    end else begin
      gram_start <= 1'b0;
      form_start <= gram_all_stored;
      if (flush && forming && !gram_stored && !gram_all_stored) begin
        gram_start <= 1'b1;
        form_mask16 <= ctrl_mute | head4;
      end else if (form_starting) begin
        gram_start <= 1'b1;
        forming <= 1'b1;
        form_mask16 <= ctrl_mute | head4;
        gram_stored <= 1'b0;
      end else if (form_done) begin
        forming <= 1'b0;
      end
      if (gram_all_stored) begin
        gram_stored <= 1'b1;
      end
      if (form_done) begin
        formed <= 1'b1;
      end else if (decide && slot_end_pending) begin
        formed <= 1'b0;
      end
    end
  end

  // Slot switch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_slot <= 1'b0;
      active_mask16 <= 1'b0;
      slot_end_pending <= 1'b0;
      switched <= 1'b0;
      mute_arm <= 1'b0;
    end else begin
      switched <= 1'b0;
      mute_arm <= 1'b0;
      if (slot_end) begin
        slot_end_pending <= 1'b1;
      end else if (decide) begin
        slot_end_pending <= 1'b0;
      end
      if (decide && slot_end_pending && formed) begin
        active_slot <= !active_slot;
        active_mask16 <= form_mask16;
        switched <= 1'b1;
        mute_arm <= form_mask16 & ctrl_mute;
      end
    end
  end

endmodule
