// Peer port registers and link credits
module rsp_flit_stage
  import rsp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              link_en,

  // TX queue head
  input  logic              tx_head_valid,
  input  logic [FLIT_W-1:0] tx_head_flit,
  output logic              tx_pop,

  // TX port
  output logic              peer_tx_valid,
  output logic [FLIT_W-1:0] peer_tx_flit,
  input  logic              peer_tx_credit,

  // RX port
  input  logic              peer_rx_valid,
  input  logic [FLIT_W-1:0] peer_rx_flit,
  output logic              peer_rx_credit,

  // RX queue
  output logic              rx_push_valid,
  output logic [FLIT_W-1:0] rx_push_flit,
  input  logic              rx_freed,

  output logic              idle
);

  // TX credits
  // The count restarts at zero whenever the link is down, as the adapter's own count does.
  logic       tx_credit_in;
  logic [7:0] tx_credits;

  assign tx_pop = link_en && tx_head_valid && (tx_credits != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_credit_in <= 1'b0;
      tx_credits <= '0;
      peer_tx_valid <= 1'b0;
      peer_tx_flit <= '0;
    end else begin
      tx_credit_in <= link_en && peer_tx_credit;
      if (!link_en) begin
        tx_credits <= '0;
      end else begin
        tx_credits <= tx_credits + 8'(tx_credit_in) - 8'(tx_pop);
      end
      peer_tx_valid <= tx_pop;
      if (tx_pop) begin
        peer_tx_flit <= tx_head_flit;
      end
    end
  end

  // RX port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_push_valid <= 1'b0;
    end else begin
      rx_push_valid <= link_en && peer_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (peer_rx_valid) begin
      rx_push_flit <= peer_rx_flit;
    end
  end

  // RX credits
  // The whole queue is offered once when the link comes up, then one credit for each flit freed.
  logic       link_seen;
  logic [7:0] rx_credits_owed;
  logic       rx_credit_send;

  assign rx_credit_send = link_en && (rx_credits_owed != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_seen <= 1'b0;
      rx_credits_owed <= '0;
      peer_rx_credit <= 1'b0;
    end else begin
      link_seen <= link_en;
      if (!link_en) begin
        rx_credits_owed <= '0;
      end else if (!link_seen) begin
        rx_credits_owed <= 8'(QUEUE_DEPTH) + 8'(rx_freed);
      end else begin
        rx_credits_owed <= rx_credits_owed + 8'(rx_freed) - 8'(rx_credit_send);
      end
      peer_rx_credit <= rx_credit_send;
    end
  end

  assign idle = !peer_tx_valid && !rx_push_valid;

endmodule
