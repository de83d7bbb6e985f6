// Package regulator of VDD_PEER
// Each change of the rail is finished before the request is looked at again.
module rail_model (
  input  logic clk,
  input  logic pwr_peer_req,
  output logic pwr_peer_ack,
  output logic rail_on
);

  int rise_cycles;
  int fall_cycles;
  // A regulator that never brings the rail up again after this many rises, 0 for none
  int rises_allowed;

  bit moving;
  bit target;
  int left;
  int rises;

  initial begin
    rise_cycles = 24;
    fall_cycles = 24;
    rises_allowed = 0;
    moving = 1'b0;
    target = 1'b0;
    left = 0;
    rises = 0;
    rail_on = 1'b0;
    pwr_peer_ack = 1'b0;
  end

  always @(posedge clk) begin
    if (moving) begin
      left--;
      if (left <= 0) begin
        moving = 1'b0;
        rail_on = target;
        pwr_peer_ack <= target;
        if (target)
          rises++;
      end
    end else if ((pwr_peer_req === 1'b1) != rail_on) begin
      if (pwr_peer_req === 1'b1 && rises_allowed > 0 && rises >= rises_allowed) begin
        // the rail stays off
      end else begin
        moving = 1'b1;
        target = pwr_peer_req === 1'b1;
        left = target ? rise_cycles : fall_cycles;
      end
    end
  end

endmodule
