// Package regulator of the VDD_PEER rail and the checks that tie the peer
// outputs to the rail
module tb_regulator
  import rsp_tb_pkg::*;
(
  input  logic clk_l2,
  input  logic l2_live,
  input  logic l2_in_reset,
  input  logic shift_window,
  input  logic scan_mode,
  input  logic pwr_peer_req,
  output logic pwr_peer_ack,
  input  logic peer_link_en,
  input  logic peer_tx_valid,
  input  logic peer_rx_credit
);

  // The regulator finishes each change before it looks at the request again,
  // so a request that falls and rises quickly first removes the rail
  bit moving;
  bit target;
  longint done_at;
  bit req_last;
  bit link_last;
  longint ack_rose;
  int ack_rises;
  int ack_falls;
  int req_low_in_scan;

  function automatic void clear_all();
    moving = 1'b0;
    target = 1'b0;
    done_at = 0;
    req_last = 1'b0;
    link_last = 1'b0;
    ack_rose = -1;
    ack_rises = 0;
    ack_falls = 0;
    req_low_in_scan = 0;
  endfunction

  always @(posedge clk_l2) begin
    bit req;
    req = pwr_peer_req === 1'b1;
    if (l2_live) begin
      if (!l2_in_reset && $isunknown(pwr_peer_req))
        fail("pwr_peer_req unknown");
      if (scan_mode === 1'b1 && !req)
        req_low_in_scan++;
      if (req && !req_last && pwr_peer_ack)
        fail("pwr_peer_req rose while pwr_peer_ack was still high");

      // Rail checks: the region's outputs are clamped while the rail is off.
      // In the shift window they carry pattern data and only the request and
      // the rail are judged.
      if (!pwr_peer_ack && !shift_window) begin
        if (peer_link_en === 1'b1)
          fail("peer_link_en high while the peer rail is off");
        if (peer_tx_valid !== 1'b0 || peer_rx_credit !== 1'b0)
          fail("peer region output not clamped while the peer rail is off");
      end
      if (peer_link_en === 1'b1 && !link_last && ack_rose >= 0 && l2_cycle - ack_rose < REGION_RESET_CYCLES &&
          !shift_window)
        fail($sformatf("peer_link_en rose %0d cycles after the rail came up", l2_cycle - ack_rose));
      link_last = peer_link_en === 1'b1;
      req_last = req;

      // Rail
      if (moving && l2_cycle >= done_at) begin
        pwr_peer_ack <= target;
        moving = 1'b0;
        if (target) begin
          ack_rose = l2_cycle + 1;
          ack_rises++;
        end else begin
          ack_rose = -1;
          ack_falls++;
        end
      end else if (!moving && req != pwr_peer_ack) begin
        moving = 1'b1;
        target = req;
        done_at = l2_cycle + (req ? pwr_rise_cycles : pwr_fall_cycles);
      end
    end
  end

  initial begin
    pwr_peer_ack = 1'b0;
    clear_all();
  end
endmodule
