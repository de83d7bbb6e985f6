// AHB-Lite register slave and its crossing into clk_l2
//
// Each AHB word access is held in fabric-side registers and announced to the
// L2 side by flipping a request toggle, which crosses through a two-flop
// synchronizer. The L2 side performs the access in rsp_regs, holds the read
// data and flips an answer toggle back. Each side also sees the other side's
// reset, clears its toggles while either domain is in reset, and the fabric
// side ends an access with an ERROR response while either domain is in reset.
module rsp_ahb_bridge (
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        clk_l2,
  input  logic        rst_l2_n,
  input  logic        rst_fab_async_n,
  input  logic        rst_l2_async_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Register access in clk_l2
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Other domain's reset
  // The reset pin of the other domain goes through a reset synchronizer, so
  // its assertion is seen at once and before any toggle that it clears can
  // arrive through a two-flop synchronizer.
  logic l2_up_fab;
  logic fab_up_l2;
  logic fab_link_rst_n;
  logic l2_link_rst_n;
  logic ack_toggle;
  logic [31:0] answer_rdata;

  rsp_reset_sync u_l2_reset_fab (
    .clk         (clk_fab),
    .async_rst_n (rst_l2_async_n),
    .sync_rst_n  (l2_up_fab)
  );

  rsp_reset_sync u_fab_reset_l2 (
    .clk         (clk_l2),
    .async_rst_n (rst_fab_async_n),
    .sync_rst_n  (fab_up_l2)
  );

  assign fab_link_rst_n = rst_fab_n && l2_up_fab;
  assign l2_link_rst_n = rst_l2_n && fab_up_l2;

  // The bus state machine reads the L2 reset only through this flop, which
  // clears in the same cycle as the toggles. A toggle pair cleared by the L2
  // reset is then never taken for an answer.
  logic link_up;

  always_ff @(posedge clk_fab) begin
    if (!fab_link_rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
  end

  // Fabric side

  // Burst type, protection, the byte lanes of the address and the difference
  // between sequential and non-sequential transfers are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  burst_unused;
  logic [3:0]  prot_unused;
  logic [1:0]  trans;
  logic [11:0] address;
  /* verilator lint_on UNUSEDSIGNAL */
  assign burst_unused = ahb_hburst;
  assign prot_unused = ahb_hprot;
  assign trans = ahb_htrans;
  assign address = ahb_haddr;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WRITE,
    BUS_WAIT,
    BUS_ERROR,
    BUS_ERROR_END
  } bus_state_t;

  bus_state_t  bus_state;
  bus_state_t  bus_next;
  logic        transfer;
  logic        req_toggle;
  logic        ack_sync;
  logic        ack_seen;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;

  // A new address phase is taken only while this slave's own data phase ends.
  assign transfer = ahb_hsel && ahb_hready && trans[1] && ahb_hreadyout;
  assign ack_seen = (ack_sync == req_toggle);

  always_comb begin
    bus_next = bus_state;
    case (bus_state)
      BUS_IDLE, BUS_ERROR_END: begin
        if (!transfer) begin
          bus_next = BUS_IDLE;
        end else if (!link_up || (ahb_hsize != SIZE_WORD)) begin
          bus_next = BUS_ERROR;
        end else if (ahb_hwrite) begin
          bus_next = BUS_WRITE;
        end else begin
          bus_next = BUS_WAIT;
        end
      end
      BUS_WRITE: begin
        bus_next = link_up ? BUS_WAIT : BUS_ERROR;
      end
      BUS_WAIT: begin
        if (!link_up) begin
          bus_next = BUS_ERROR;
        end else if (ack_seen) begin
          bus_next = BUS_IDLE;
        end
      end
      BUS_ERROR: begin
        bus_next = BUS_ERROR_END;
      end
      default: begin
        bus_next = BUS_IDLE;
      end
    endcase
  end

  // Answer in reset
  // The synchronized reset holds this slave for two edges after rst_fab_n
  // rises, while a master released by the pin may already start a transfer.
  // Such a transfer gets the two-cycle ERROR response, so that it is never
  // completed without being performed. With the master itself in reset no
  // transfer arrives, and HREADYOUT stays high.
  logic reset_error_end;

  assign reset_error_end = ahb_hresp && !ahb_hreadyout;

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      if (reset_error_end) begin
        bus_state <= BUS_ERROR_END;
      end else if (transfer) begin
        bus_state <= BUS_ERROR;
      end else begin
        bus_state <= BUS_IDLE;
      end
      ahb_hreadyout <= reset_error_end || !transfer;
      ahb_hresp <= reset_error_end || transfer;
    end else begin
      bus_state <= bus_next;
      ahb_hreadyout <= (bus_next == BUS_IDLE) || (bus_next == BUS_ERROR_END);
      ahb_hresp <= (bus_next == BUS_ERROR) || (bus_next == BUS_ERROR_END);
    end
  end

  // Held access
  logic start_read;
  logic start_write;
  logic take_address;

  assign take_address = transfer && link_up && (ahb_hsize == SIZE_WORD);
  assign start_read = take_address && !ahb_hwrite;
  assign start_write = (bus_state == BUS_WRITE) && link_up;

  always_ff @(posedge clk_fab) begin
    if (take_address) begin
      hold_write <= ahb_hwrite;
      hold_addr <= address[11:2];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (bus_state == BUS_WRITE) begin
      hold_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_link_rst_n) begin
      req_toggle <= 1'b0;
    end else if (start_read || start_write) begin
      req_toggle <= !req_toggle;
    end
  end

  rsp_sync2 u_ack_sync (
    .clk      (clk_fab),
    .rst_n    (fab_link_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  // Read data
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      ahb_hrdata <= '0;
    end else if ((bus_state == BUS_WAIT) && link_up && ack_seen && !hold_write) begin
      ahb_hrdata <= answer_rdata;
    end
  end

  // L2 side
  logic req_sync;
  logic req_taken;
  logic new_request;

  rsp_sync2 u_req_sync (
    .clk      (clk_l2),
    .rst_n    (l2_link_rst_n),
    .async_in (req_toggle),
    .sync_out (req_sync)
  );

  assign new_request = (req_sync != req_taken);

  always_ff @(posedge clk_l2) begin
    if (!l2_link_rst_n) begin
      req_taken <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      req_taken <= req_sync;
      reg_valid <= new_request;
    end
  end

  // The held fields have been stable since before the toggle flipped.
  always_ff @(posedge clk_l2) begin
    if (new_request) begin
      reg_write <= hold_write;
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_l2) begin
    if (!l2_link_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (reg_ack) begin
      ack_toggle <= !ack_toggle;
    end
  end

  // The read data has no reset. An L2 reset can arrive while its toggle is
  // still crossing, and the fabric side must then take the held value.
  always_ff @(posedge clk_l2) begin
    if (reg_ack) begin
      answer_rdata <= reg_rdata;
    end
  end

endmodule
