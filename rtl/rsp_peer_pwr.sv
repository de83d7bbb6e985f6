// Peer region power controller
// The region starts off: clamps on, reset held, clock gate closed, link and power request low.
// Power-up raises pwr_peer_req, waits for the acknowledge, runs the region's clock under reset for
// 16 cycles, opens the clamps, then releases the reset and raises peer_link_en. Power-down drains
// with the link up until the collector and region are idle or the drain time-out ends, then
// reverses the sequence and waits for the acknowledge to fall before the region counts as off.
module rsp_peer_pwr (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic        cfg_peer_power,
  input  logic [15:0] cfg_drain_timeout,

  // Package regulator
  output logic        pwr_peer_req,
  input  logic        pwr_peer_ack,
  input  logic        scan_mode,

  // Drain status
  input  logic        collector_idle,
  input  logic        region_idle,

  // Link epoch, advanced at each power-up and each resynchronization of a peer
  input  logic        link_resync,

  // Region control
  output logic        region_on,
  output logic        region_up,
  output logic        clamp_en,
  output logic        region_clk_en,
  output logic        region_rst_n,
  output logic        peer_link_en,
  output logic [7:0]  link_epoch,

  // Status
  output logic [2:0]  st_peer_state,
  output logic        st_pwr_req,
  output logic        st_pwr_ack,
  output logic        err_drain_timeout
);

  localparam logic [3:0] S_OFF = 4'd0;
  localparam logic [3:0] S_UP_ACK = 4'd1;
  localparam logic [3:0] S_UP_RESET = 4'd2;
  localparam logic [3:0] S_UP_RELEASE = 4'd3;
  localparam logic [3:0] S_UP_LINK = 4'd4;
  localparam logic [3:0] S_ON = 4'd5;
  localparam logic [3:0] S_DRAIN = 4'd6;
  localparam logic [3:0] S_DOWN_RESET = 4'd7;
  localparam logic [3:0] S_DOWN_GATE = 4'd8;
  localparam logic [3:0] S_DOWN_ACK = 4'd9;

  localparam int RESET_CYCLES = 16;

  logic       ack_sync;
  logic [1:0] ack_settle;
  logic [3:0] state;
  logic [4:0] step;
  logic       req_q;
  logic       clamp_q;
  logic       gate_q;
  logic       link_q;
  logic [3:0] drain_prescale;
  logic [15:0] drain_left;
  logic       drain_expired;
  logic       all_idle;

  rsp_sync2 u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pwr_peer_ack),
    .sync_out (ack_sync)
  );

  // The synchronizer reads low for two cycles after reset, so its output is not trusted before then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_settle <= '0;
    end else if (!ack_settle[1]) begin
      ack_settle <= ack_settle + 2'd1;
    end
  end

  // Drain time-out prescaler, one tick every 16 cycles
  // Both idle flags are sampled in the same cycle, so the snapshot is consistent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_prescale <= '0;
      all_idle <= 1'b0;
    end else begin
      drain_prescale <= drain_prescale + 4'd1;
      all_idle <= collector_idle && region_idle;
    end
  end

  assign drain_expired = (drain_left == 16'd0);

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_OFF;
      step <= '0;
      req_q <= 1'b0;
      clamp_q <= 1'b1;
      gate_q <= 1'b0;
      region_rst_n <= 1'b0;
      link_q <= 1'b0;
      link_epoch <= '0;
      drain_left <= '0;
      err_drain_timeout <= 1'b0;
    end else begin
      err_drain_timeout <= 1'b0;
      if (link_resync) begin
        link_epoch <= link_epoch + 8'd1;
      end
      case (state)
        S_OFF: begin
          if (cfg_peer_power && ack_settle[1] && !ack_sync) begin
            req_q <= 1'b1;
            state <= S_UP_ACK;
          end
        end
        S_UP_ACK: begin
          if (!cfg_peer_power) begin
            req_q <= 1'b0;
            state <= S_DOWN_ACK;
          end else if (ack_sync) begin
            gate_q <= 1'b1;
            step <= '0;
            state <= S_UP_RESET;
          end
        end
        S_UP_RESET: begin
          step <= step + 5'd1;
          if (step == 5'(RESET_CYCLES - 1)) begin
            clamp_q <= 1'b0;
            state <= S_UP_RELEASE;
          end
        end
        S_UP_RELEASE: begin
          region_rst_n <= 1'b1;
          link_epoch <= link_epoch + 8'd1;
          state <= S_UP_LINK;
        end
        S_UP_LINK: begin
          link_q <= 1'b1;
          state <= S_ON;
        end
        S_ON: begin
          if (!cfg_peer_power) begin
            drain_left <= cfg_drain_timeout;
            step <= '0;
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          // The idle snapshot of the first drain cycle was taken while REQs could still be issued.
          step <= 5'd1;
          if ((&drain_prescale) && (drain_left != 16'd0)) begin
            drain_left <= drain_left - 16'd1;
          end
          if (step[0] && (all_idle || drain_expired)) begin
            err_drain_timeout <= !all_idle;
            link_q <= 1'b0;
            clamp_q <= 1'b1;
            step <= '0;
            state <= S_DOWN_RESET;
          end
        end
        S_DOWN_RESET: begin
          region_rst_n <= 1'b0;
          step <= step + 5'd1;
          if (step == 5'd2) begin
            gate_q <= 1'b0;
            state <= S_DOWN_GATE;
          end
        end
        S_DOWN_GATE: begin
          req_q <= 1'b0;
          state <= S_DOWN_ACK;
        end
        default: begin
          if (!ack_sync) begin
            state <= S_OFF;
          end
        end
      endcase
    end
  end

  // Scan mode holds the rail up and the region clock running, straight from the pin. The clamps open
  // in scan mode only once the regulator acknowledges the rail, read from its pin as well, because the
  // controller's flops carry pattern data in shift and the region is unpowered until then.
  assign pwr_peer_req = req_q || scan_mode;
  assign clamp_en = scan_mode ? !pwr_peer_ack : clamp_q;
  assign region_clk_en = gate_q || scan_mode;
  assign peer_link_en = link_q;

  assign region_on = (state == S_ON);
  assign region_up = (state == S_ON) || (state == S_DRAIN);

  // Status
  always_comb begin
    case (state)
      S_OFF: st_peer_state = 3'd0;
      S_ON: st_peer_state = 3'd2;
      S_DRAIN: st_peer_state = 3'd3;
      S_DOWN_RESET, S_DOWN_GATE, S_DOWN_ACK: st_peer_state = 3'd4;
      default: st_peer_state = 3'd1;
    endcase
  end

  assign st_pwr_req = req_q;
  assign st_pwr_ack = ack_sync;

endmodule
