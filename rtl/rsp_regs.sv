// Control and status registers in the clk_l2 domain
module rsp_regs
  import rsp_pkg::*;
(
  input  logic                   clk_l2,
  input  logic                   rst_l2_n,

  // Register access from the AHB bridge
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [9:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // Configuration
  output logic                   cfg_enable,
  output logic [1:0]             cfg_chiplet_id,
  output logic [PEERS-1:0]       cfg_peer_mask,
  output logic                   cfg_preclean_en,
  output logic [5:0]             cfg_preclean_limit,
  output logic                   cfg_peer_power,
  output logic [15:0]            cfg_drain_timeout,
  output logic [15:0]            cfg_peer_timeout,

  // Status
  input  logic [PROMO_SLOTS-1:0] st_active_slots,
  input  logic [2:0]             st_peer_state,
  input  logic                   st_pwr_req,
  input  logic                   st_pwr_ack,
  input  logic                   st_link_en,
  input  logic [PEERS-1:0]       st_link_synced,

  // Event pulses
  input  logic                   ev_promotion_done,
  input  logic                   ev_local_only,
  input  logic                   ev_peer_lost,
  input  logic                   ev_fence_done,
  input  logic                   ev_inbound_done,
  input  logic                   err_unexpected_flit,
  input  logic                   err_drain_timeout,
  input  logic                   err_peer_timeout
);

  // Word offsets
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CTRL           = 10'h001;
  localparam logic [9:0] ADDR_PEER_CTRL      = 10'h002;
  localparam logic [9:0] ADDR_PEER_STATUS    = 10'h003;
  localparam logic [9:0] ADDR_PRECLEAN       = 10'h004;
  localparam logic [9:0] ADDR_PEER_TIMEOUT   = 10'h005;
  localparam logic [9:0] ADDR_ACTIVE_SLOTS   = 10'h006;
  localparam logic [9:0] ADDR_CNT_PROMOTIONS = 10'h008;
  localparam logic [9:0] ADDR_CNT_LOCAL_ONLY = 10'h009;
  localparam logic [9:0] ADDR_CNT_PEER_LOST  = 10'h00a;
  localparam logic [9:0] ADDR_CNT_FENCES     = 10'h00b;
  localparam logic [9:0] ADDR_CNT_INBOUND    = 10'h00c;
  localparam logic [9:0] ADDR_ERROR          = 10'h00f;

  localparam logic [31:0] ID_VALUE = 32'h5253_5001;

  // Write strobes
  logic write_ctrl;
  logic write_peer_ctrl;
  logic write_preclean;
  logic write_peer_timeout;
  logic write_error;

  assign write_ctrl = reg_valid && reg_write && (reg_addr == ADDR_CTRL);
  assign write_peer_ctrl = reg_valid && reg_write && (reg_addr == ADDR_PEER_CTRL);
  assign write_preclean = reg_valid && reg_write && (reg_addr == ADDR_PRECLEAN);
  assign write_peer_timeout = reg_valid && reg_write && (reg_addr == ADDR_PEER_TIMEOUT);
  assign write_error = reg_valid && reg_write && (reg_addr == ADDR_ERROR);

  // Configuration registers
  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      cfg_enable <= 1'b0;
      cfg_chiplet_id <= '0;
      cfg_peer_mask <= '0;
    end else if (write_ctrl) begin
      cfg_enable <= reg_wdata[0];
      cfg_chiplet_id <= reg_wdata[2:1];
      cfg_peer_mask <= reg_wdata[6:4];
    end
  end

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      cfg_peer_power <= 1'b0;
      cfg_drain_timeout <= 16'h0100;
    end else if (write_peer_ctrl) begin
      cfg_peer_power <= reg_wdata[0];
      cfg_drain_timeout <= reg_wdata[31:16];
    end
  end

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      cfg_preclean_en <= 1'b0;
      cfg_preclean_limit <= 6'd8;
    end else if (write_preclean) begin
      cfg_preclean_en <= reg_wdata[0];
      cfg_preclean_limit <= reg_wdata[13:8];
    end
  end

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      cfg_peer_timeout <= 16'h0400;
    end else if (write_peer_timeout) begin
      cfg_peer_timeout <= reg_wdata[15:0];
    end
  end

  // Event inputs
  // The pulses come from units across the die, so they are registered here
  // before they reach the 32-bit incrementers.
  logic promotion_done;
  logic local_only;
  logic peer_lost;
  logic fence_done;
  logic inbound_done;
  logic [2:0] error_set;

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      promotion_done <= 1'b0;
      local_only <= 1'b0;
      peer_lost <= 1'b0;
      fence_done <= 1'b0;
      inbound_done <= 1'b0;
      error_set <= '0;
    end else begin
      promotion_done <= ev_promotion_done;
      local_only <= ev_local_only;
      peer_lost <= ev_peer_lost;
      fence_done <= ev_fence_done;
      inbound_done <= ev_inbound_done;
      error_set <= {err_peer_timeout, err_drain_timeout, err_unexpected_flit};
    end
  end

  // Event counters
  logic [31:0] count_promotions;
  logic [31:0] count_local_only;
  logic [31:0] count_peer_lost;
  logic [31:0] count_fences;
  logic [31:0] count_inbound;

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      count_promotions <= '0;
    end else if (promotion_done) begin
      count_promotions <= count_promotions + 32'd1;
    end
  end

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      count_local_only <= '0;
    end else if (local_only) begin
      count_local_only <= count_local_only + 32'd1;
    end
  end

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      count_peer_lost <= '0;
    end else if (peer_lost) begin
      count_peer_lost <= count_peer_lost + 32'd1;
    end
  end

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      count_fences <= '0;
    end else if (fence_done) begin
      count_fences <= count_fences + 32'd1;
    end
  end

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      count_inbound <= '0;
    end else if (inbound_done) begin
      count_inbound <= count_inbound + 32'd1;
    end
  end

  // Error flags
  // A new error in the cycle of a write that clears it stays set.
  logic [2:0] error_flags;
  logic [2:0] error_clear;

  assign error_clear = write_error ? reg_wdata[2:0] : 3'b000;

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= error_set | (error_flags & ~error_clear);
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CTRL:           read_value = {25'd0, cfg_peer_mask, 1'b0, cfg_chiplet_id, cfg_enable};
      ADDR_PEER_CTRL:      read_value = {cfg_drain_timeout, 15'd0, cfg_peer_power};
      ADDR_PEER_STATUS:    read_value = {23'd0, st_link_synced, st_link_en, st_pwr_ack, st_pwr_req, st_peer_state};
      ADDR_PRECLEAN:       read_value = {18'd0, cfg_preclean_limit, 7'd0, cfg_preclean_en};
      ADDR_PEER_TIMEOUT:   read_value = {16'd0, cfg_peer_timeout};
      ADDR_ACTIVE_SLOTS:   read_value = {16'd0, st_active_slots};
      ADDR_CNT_PROMOTIONS: read_value = count_promotions;
      ADDR_CNT_LOCAL_ONLY: read_value = count_local_only;
      ADDR_CNT_PEER_LOST:  read_value = count_peer_lost;
      ADDR_CNT_FENCES:     read_value = count_fences;
      ADDR_CNT_INBOUND:    read_value = count_inbound;
      ADDR_ERROR:          read_value = {29'd0, error_flags};
      default:             read_value = '0;
    endcase
  end

  // Answer, with zero data for a write
  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_valid;
      if (reg_valid) begin
        reg_rdata <= reg_write ? 32'd0 : read_value;
      end
    end
  end

endmodule
