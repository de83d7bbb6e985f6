// Self-checking top-level testbench of hanley_rsp
`timescale 1ns / 1ps

module hanley_rsp_tb;
  import rsp_pkg::*;
  import rsp_tb_pkg::*;

  // Clocks
  real period_ns;
  logic clk_l2;
  logic clk_fab;

  initial begin
    period_ns = 0.892;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_l2 = 1'b0;
    forever #(period_ns / 2.0) clk_l2 = ~clk_l2;
  end

  // The fabric clock starts at an odd offset so that its edges slide across
  // those of clk_l2
  initial begin
    clk_fab = 1'b0;
    #0.377;
    forever #1.0 clk_fab = ~clk_fab;
  end

  always @(posedge clk_l2)
    l2_cycle <= l2_cycle + 1;

  // Resets and the phases in which outputs are judged
  logic rst_l2_n;
  logic rst_fab_n;
  logic l2_live;
  logic fab_live;
  logic l2_in_reset;
  logic check_closed;
  longint l2_reset_start;
  longint l2_reset_end;
  longint fab_reset_end;

  // Outputs other than pwr_peer_req carry no meaning from the first shift
  // cycle until both domains have been reset after it. Only scan_override
  // raises this flag: the checks on those outputs are off while it is high,
  // and the models hold their reset state so that they restart with the DUT.
  logic shift_window;

  // DUT ports
  logic [SLICES-1:0] slc_dirty_valid;
  logic [SLICES-1:0] slc_dirty_ready;
  logic [SLICES*EV_W-1:0] slc_dirty_event;
  logic [SLICES-1:0] slc_flush_valid;
  logic [SLICES-1:0] slc_flush_ready;
  logic [SLICES*FR_W-1:0] slc_flush_req;
  logic [SLICES-1:0] slc_wbc_valid;
  logic [SLICES-1:0] slc_wbc_ready;
  logic [SLICES*WBC_W-1:0] slc_wbc_data;
  logic sync_req_valid;
  logic sync_req_ready;
  logic [SYNC_W-1:0] sync_req_data;
  logic sync_rsp_valid;
  logic sync_rsp_ready;
  logic [SYNC_W-1:0] sync_rsp_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic peer_tx_valid;
  logic [FLIT_W-1:0] peer_tx_flit;
  logic peer_tx_credit;
  logic peer_rx_valid;
  logic [FLIT_W-1:0] peer_rx_flit;
  logic peer_rx_credit;
  logic peer_link_en;
  logic pwr_peer_req;
  logic pwr_peer_ack;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS_TOP-1:0] scan_in;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  hanley_rsp dut (
    .clk_l2          (clk_l2),
    .rst_l2_n        (rst_l2_n),
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_n),
    .slc_dirty_valid (slc_dirty_valid),
    .slc_dirty_ready (slc_dirty_ready),
    .slc_dirty_event (slc_dirty_event),
    .slc_flush_valid (slc_flush_valid),
    .slc_flush_ready (slc_flush_ready),
    .slc_flush_req   (slc_flush_req),
    .slc_wbc_valid   (slc_wbc_valid),
    .slc_wbc_ready   (slc_wbc_ready),
    .slc_wbc_data    (slc_wbc_data),
    .sync_req_valid  (sync_req_valid),
    .sync_req_ready  (sync_req_ready),
    .sync_req_data   (sync_req_data),
    .sync_rsp_valid  (sync_rsp_valid),
    .sync_rsp_ready  (sync_rsp_ready),
    .sync_rsp_data   (sync_rsp_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .peer_tx_valid   (peer_tx_valid),
    .peer_tx_flit    (peer_tx_flit),
    .peer_tx_credit  (peer_tx_credit),
    .peer_rx_valid   (peer_rx_valid),
    .peer_rx_flit    (peer_rx_flit),
    .peer_rx_credit  (peer_rx_credit),
    .peer_link_en    (peer_link_en),
    .pwr_peer_req    (pwr_peer_req),
    .pwr_peer_ack    (pwr_peer_ack),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  tb_l2_slices u_l2 (
    .clk_l2          (clk_l2),
    .l2_live         (l2_live),
    .l2_in_reset     (l2_in_reset),
    .check_closed    (check_closed),
    .shift_window    (shift_window),
    .slc_dirty_valid (slc_dirty_valid),
    .slc_dirty_ready (slc_dirty_ready),
    .slc_dirty_event (slc_dirty_event),
    .slc_flush_valid (slc_flush_valid),
    .slc_flush_ready (slc_flush_ready),
    .slc_flush_req   (slc_flush_req),
    .slc_wbc_valid   (slc_wbc_valid),
    .slc_wbc_ready   (slc_wbc_ready),
    .slc_wbc_data    (slc_wbc_data)
  );

  tb_peer_link u_peers (
    .clk_l2         (clk_l2),
    .l2_live        (l2_live),
    .l2_in_reset    (l2_in_reset),
    .shift_window   (shift_window),
    .peer_tx_valid  (peer_tx_valid),
    .peer_tx_flit   (peer_tx_flit),
    .peer_tx_credit (peer_tx_credit),
    .peer_rx_valid  (peer_rx_valid),
    .peer_rx_flit   (peer_rx_flit),
    .peer_rx_credit (peer_rx_credit),
    .peer_link_en   (peer_link_en)
  );

  tb_ahb_master u_ahb (
    .clk_fab       (clk_fab),
    .fab_live      (fab_live),
    .shift_window  (shift_window),
    .rst_fab_n     (rst_fab_n),
    .rst_l2_n      (rst_l2_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  logic power_moving;
  logic ready_checked;

  tb_sync_port u_sync (
    .clk_l2         (clk_l2),
    .l2_live        (l2_live),
    .l2_in_reset    (l2_in_reset),
    .check_closed   (check_closed),
    .shift_window   (shift_window),
    .ready_checked  (ready_checked),
    .peer_link_en   (peer_link_en),
    .power_moving   (power_moving),
    .sync_req_valid (sync_req_valid),
    .sync_req_ready (sync_req_ready),
    .sync_req_data  (sync_req_data),
    .sync_rsp_valid (sync_rsp_valid),
    .sync_rsp_ready (sync_rsp_ready),
    .sync_rsp_data  (sync_rsp_data)
  );

  tb_regulator u_reg (
    .clk_l2         (clk_l2),
    .l2_live        (l2_live),
    .l2_in_reset    (l2_in_reset),
    .shift_window   (shift_window),
    .scan_mode      (scan_mode),
    .pwr_peer_req   (pwr_peer_req),
    .pwr_peer_ack   (pwr_peer_ack),
    .peer_link_en   (peer_link_en),
    .peer_tx_valid  (peer_tx_valid),
    .peer_rx_credit (peer_rx_credit)
  );

  // Register values that the bench expects
  logic [31:0] reg_ctrl;
  logic [31:0] reg_peer_ctrl;
  logic [31:0] reg_preclean;
  logic [31:0] reg_peer_timeout;
  logic [31:0] error_bits;

  // The peers keep addressing us by the chiplet id that the runs program, so
  // own_id is left as it is
  function automatic void registers_at_reset();
    reg_ctrl = 32'h0;
    reg_peer_ctrl = PEER_CTRL_RESET;
    reg_preclean = PRECLEAN_RESET;
    reg_peer_timeout = PEER_TIMEOUT_RESET;
    peer_mask = 3'b000;
    ctrl_enable = 1'b0;
    peer_timeout_cycles = int'(PEER_TIMEOUT_RESET[15:0]) * 64;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_l2);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int cycles;
    bit cut;
    u_ahb.access(1'b1, address, data, rdata, error, cycles, cut);
    if (cut || error) begin
      fail($sformatf("register write to 0x%03x did not complete", address));
      return;
    end
    case (address)
      A_CTRL: begin
        reg_ctrl = data & 32'h77;
        ctrl_enable = data[0];
        own_id = data[2:1];
        peer_mask = data[6:4];
      end
      A_PEER_CTRL:
        reg_peer_ctrl = data & 32'hffff_0001;
      A_PRECLEAN:
        reg_preclean = data & 32'h3f01;
      A_PEER_TIMEOUT: begin
        reg_peer_timeout = data & 32'hffff;
        peer_timeout_cycles = int'(data[15:0]) * 64;
      end
      default: ;
    endcase
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    int cycles;
    bit cut;
    u_ahb.access(1'b0, address, 32'h0, value, error, cycles, cut);
    if (cut || error)
      fail($sformatf("register read of 0x%03x did not complete", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x", address, value & mask, expected & mask));
  endtask

  // Readable registers and unmapped offsets
  task automatic check_registers();
    reg_expect(A_ID, ID_VALUE);
    reg_expect(A_CTRL, reg_ctrl);
    reg_expect(A_PEER_CTRL, reg_peer_ctrl);
    reg_expect(A_PRECLEAN, reg_preclean);
    reg_expect(A_PEER_TIMEOUT, reg_peer_timeout);
    reg_expect(12'h01c, 32'h0);
    reg_expect(12'h034, 32'h0);
    reg_expect(12'h040, 32'h0);
    reg_expect(12'hffc, 32'h0);
  endtask

  // Counters, read while nothing is in flight
  task automatic check_counters();
    reg_expect(A_CNT_PROMOTIONS, 32'(model.cnt_promotions));
    reg_expect(A_CNT_LOCAL_ONLY, 32'(model.cnt_local_only));
    reg_expect(A_CNT_PEER_LOST, 32'(model.cnt_peer_lost));
    reg_expect(A_CNT_FENCES, 32'(model.cnt_fences));
    reg_expect(A_CNT_INBOUND, 32'(model.cnt_inbound));
    reg_expect(A_ACTIVE_SLOTS, 32'h0);
  endtask

  // The link state is compared once the bench's view of it has held for 64
  // cycles, which covers the RX queue and the register read
  task automatic check_peer_status(int state);
    logic [31:0] value;
    logic [2:0] synced;
    while (l2_cycle - model.synced_changed < 64)
      @(posedge clk_l2);
    reg_read(A_PEER_STATUS, value);
    for (int k = 0; k < PEERS; k++)
      synced[k] = model.synced[k];
    if (value[2:0] != 3'(state))
      fail($sformatf("PEER_STATUS state %0d, expected %0d", value[2:0], state));
    if (value[3] != pwr_peer_req || value[4] != pwr_peer_ack || value[5] != peer_link_en)
      fail($sformatf("PEER_STATUS 0x%03x does not match req %0b ack %0b link %0b", value, pwr_peer_req, pwr_peer_ack,
                     peer_link_en));
    if (state == ST_ON && value[8:6] != synced && l2_cycle - model.synced_changed > 64)
      fail($sformatf("PEER_STATUS link_synced %03b, expected %03b", value[8:6], synced));
    if (value[31:9] != '0)
      fail($sformatf("PEER_STATUS 0x%08x has nonzero reserved bits", value));
  endtask

  task automatic check_error(logic [2:0] expected, logic [2:0] care = 3'b111);
    logic [31:0] value;
    reg_read(A_ERROR, value);
    if ((value[2:0] & care) != (expected & care) || value[31:3] != '0)
      fail($sformatf("ERROR reads 0x%08x, expected bits %03b of %03b", value, expected, care));
    reg_write(A_ERROR, 32'h7);
    reg_expect(A_ERROR, 32'h0);
  endtask

  // L2 reset: asserted at an odd point inside a cycle, held for cycles
  // periods of clk_l2
  task automatic l2_reset_begin();
    rst_l2_n = 1'b0;
    l2_in_reset = 1'b1;
    l2_reset_start = l2_cycle;
    model.clear_state();
    model.clear_lines();
    u_l2.drop_in_flight();
    void'(u_peers.drop_inbound());
    u_peers.l2_reset();
    u_sync.l2_reset();
    registers_at_reset();
    ready_checked = 1'b0;
    fork
      begin
        longint start = l2_reset_start;
        repeat (RESET_CLOSE_CYCLES) @(posedge clk_l2);
        if (l2_in_reset && l2_reset_start == start)
          check_closed = 1'b1;
      end
    join_none
  endtask

  task automatic l2_reset_end_now();
    rst_l2_n = 1'b1;
    l2_in_reset = 1'b0;
    check_closed = 1'b0;
    l2_reset_end = l2_cycle;
    u_l2.arm_ready_watch();
    fork
      begin
        longint start = l2_reset_end;
        int waited = 0;
        while (sync_req_ready !== 1'b1 && waited <= SYNC_READY_CYCLES + 1) begin
          @(posedge clk_l2);
          waited++;
        end
        if (l2_reset_end == start && !l2_in_reset) begin
          if (waited > SYNC_READY_CYCLES + 1)
            fail($sformatf("sync_req_ready still low %0d cycles after the L2 reset", waited));
          ready_checked = 1'b1;
        end
        repeat (SLICE_READY_MAX + 4 - waited) @(posedge clk_l2);
        if (l2_reset_end == start && !l2_in_reset)
          for (int s = 0; s < SLICES; s++)
            if (u_l2.ready_rise[s] < start + SLICE_READY_MIN || u_l2.ready_rise[s] > start + SLICE_READY_MAX)
              fail($sformatf("slice %0d ready rose %0d cycles after the L2 reset", s, u_l2.ready_rise[s] - start));
      end
    join_none
  endtask

  task automatic l2_reset(int cycles = L2_RESET_CYCLES);
    #(period_ns * real'(rnd_range(5, 95)) / 100.0);
    l2_reset_begin();
    #(period_ns * real'(cycles));
    l2_reset_end_now();
  endtask

  task automatic fab_reset(int cycles = FAB_RESET_CYCLES);
    #(2.0 * real'(rnd_range(5, 95)) / 100.0);
    rst_fab_n = 1'b0;
    #(2.0 * real'(cycles));
    rst_fab_n = 1'b1;
    fab_reset_end = u_ahb.fab_cycle;
  endtask

  // Fabric reset values
  always @(posedge clk_fab) begin
    int low_cycles;
    if (rst_fab_n !== 1'b0)
      low_cycles = 0;
    else begin
      low_cycles++;
      if (fab_live && !shift_window && low_cycles > 3 &&
          (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0))
        fail("AHB outputs not at their reset values during the fabric reset");
    end
  end

  // Bring-up: CTRL, time-outs and peer power
  task automatic configure(bit enable, logic [1:0] id, logic [2:0] mask);
    reg_write(A_CTRL, {25'd0, mask, 1'b0, id, enable});
  endtask

  task automatic power_up(int timeout = 4000);
    int waited = 0;
    bit ready;
    power_moving = 1'b1;
    reg_write(A_PEER_CTRL, reg_peer_ctrl | 32'h1);
    do begin
      @(posedge clk_l2);
      waited++;
      ready = peer_link_en === 1'b1;
      for (int k = 0; k < PEERS; k++)
        if (peer_mode[k] != PEER_SILENT && !model.synced[k])
          ready = 1'b0;
    end while (!ready && waited < timeout);
    if (!ready)
      fail($sformatf("peer region not up: link_en %0b req %0b ack %0b, %0d MARKs, synced %0b%0b%0b, %0d flits out",
                     peer_link_en, pwr_peer_req, pwr_peer_ack, u_peers.marks_seen, model.synced[2], model.synced[1],
                     model.synced[0], u_peers.tx_flits));
    power_moving = 1'b0;
  endtask

  // Power-down. Peers go on sending REQs until the drain has begun, and then
  // stop, as software on the other chiplets clears us from their peer masks.
  // A drain that ends by its own conditions has answered every REQ that
  // reached us and freed the whole RX queue. One that sets ERROR bit 1 must
  // have lasted its time-out, counted in ticks of 16 cycles, less the few
  // cycles by which the register write reaches the L2 side before it ends.
  int lost_at_drain;
  int rx_credits_at_drain;

  task automatic power_down(int timeout = 12000);
    int waited = 0;
    longint drain_start;
    logic [31:0] value;
    power_moving = 1'b1;
    reg_write(A_PEER_CTRL, reg_peer_ctrl & ~32'h1);
    drain_start = l2_cycle;
    for (int p = 0; p < PEERS; p++)
      peer_req_pct[p] = 0;
    while (peer_link_en === 1'b1 && waited < timeout) begin
      @(posedge clk_l2);
      waited++;
    end
    @(negedge clk_l2);
    rx_credits_at_drain = u_peers.last_rx_credits;
    lost_at_drain = u_peers.drop_inbound();
    reg_read(A_ERROR, value);
    if (value[1]) begin
      $display("drain of cycles %0d to %0d ended by its time-out, %0d inbound REQs lost", drain_start, l2_cycle,
               lost_at_drain);
      if (l2_cycle - drain_start < 16 * longint'(reg_peer_ctrl[31:16]) - 48)
        fail($sformatf("drain ended by its time-out after %0d cycles", l2_cycle - drain_start));
    end else begin
      if (lost_at_drain > 0)
        fail($sformatf("%0d inbound REQs left without an ACK by a drain that did not time out", lost_at_drain));
      if (rx_credits_at_drain != RX_CREDITS)
        fail($sformatf("drain ended with %0d RX credits returned", rx_credits_at_drain));
    end
    while ((pwr_peer_req === 1'b1 || pwr_peer_ack === 1'b1) && waited < timeout) begin
      @(posedge clk_l2);
      waited++;
    end
    if (waited >= timeout)
      fail("peer region did not power down");
    wait_cycles(8);
    power_moving = 1'b0;
  endtask

  // Background promotions and fences
  bit issue_on;
  int issue_open;
  int fence_period;
  int requester_span;
  int kind_choice;

  initial begin
    issue_on = 1'b0;
    issue_open = 8;
    fence_period = 0;
    requester_span = 15;
    kind_choice = -1;
  end

  always @(posedge clk_l2) begin
    if (issue_on && !l2_in_reset && l2_live) begin
      if (u_sync.waiting.size() < 2 && model.promotions_open() + u_sync.waiting.size() < issue_open)
        u_sync.issue(1 + int'(rnd() % requester_span), (kind_choice < 0) ? 2'(rnd()) : 2'(kind_choice),
                     SCOPE_REMOTE);
      if (fence_period > 0 && l2_cycle % fence_period == 0)
        u_sync.issue(100 + int'(rnd() % 100), KIND_FENCE, SCOPE_LOCAL);
    end
  end

  task automatic wait_quiet(int timeout = 30000);
    int waited = 0;
    while ((u_sync.pending() > 0 || model.ops.size() > 0) && waited < timeout) begin
      @(posedge clk_l2);
      waited++;
    end
    if (waited >= timeout) begin
      foreach (model.ops[t])
        $display("open request: tag %0d requester %0d kind %0d scope %0d first valid %0d accepted %0d", t,
                 model.ops[t].requester, model.ops[t].kind, model.ops[t].scope, model.ops[t].first_valid,
                 model.ops[t].accepted);
      for (int p = 0; p < PEERS; p++)
        $display("peer %0d: %0d REQs sent, %0d ACKs back, %0d unanswered, %0d answers due, %0d flits queued, synced %0b",
                 p, u_peers.reqs_sent[p], u_peers.acks_received[p], model.unanswered[p], u_peers.answers[p].size(),
                 u_peers.out_queue[p].size(), model.synced[p]);
      $display("link %0b, RX credits %0d, TX credits %0d held %0d owed", peer_link_en, u_peers.rx_credits,
               u_peers.tx_credits_held, u_peers.tx_credits_owed);
      fail($sformatf("%0d sync requests still unanswered", u_sync.pending() + model.ops.size()));
    end
  endtask

  task automatic wait_inbound(int timeout = 20000);
    int waited = 0;
    while ((u_peers.inbound_open() > 0 || u_peers.peer_reqs_queued()) && waited < timeout) begin
      @(posedge clk_l2);
      waited++;
    end
    if (waited >= timeout) begin
      for (int p = 0; p < PEERS; p++)
        for (int slot = 0; slot < PROMO_SLOTS; slot++)
          if (u_peers.mine_out[p][slot])
            $display("peer %0d REQ of slot %0d generation %0d delivered in cycle %0d", p, slot,
                     u_peers.mine_gen[p][slot], u_peers.mine_delivered[p][slot]);
      $display("link %0b, %0d link rises, %0d flits queued for the DUT", peer_link_en, u_peers.link_rises,
               u_peers.out_queue[0].size() + u_peers.out_queue[1].size() + u_peers.out_queue[2].size());
      fail($sformatf("%0d peer REQs still without an ACK", u_peers.inbound_open()));
    end
  endtask

  task automatic wait_flushes(int timeout = 20000);
    int waited = 0;
    bit busy;
    do begin
      @(posedge clk_l2);
      waited++;
      busy = 1'b0;
      for (int s = 0; s < SLICES; s++)
        if (u_l2.flushes[s].size() > 0 || u_l2.events[s].size() > 0)
          busy = 1'b1;
    end while (busy && waited < timeout);
    if (busy)
      fail("flushes or events still outstanding");
  endtask

  // Standard start of a run: enable, chiplet id 1, every peer, region on
  task automatic bring_up(logic [1:0] id = 2'd1);
    configure(1'b1, id, 3'b111);
    power_up();
  endtask

  task automatic quiesce();
    issue_on = 1'b0;
    fence_period = 0;
    store_pct = 0;
    clean_pct = 0;
    for (int p = 0; p < PEERS; p++)
      peer_req_pct[p] = 0;
    wait_quiet();
    wait_inbound();
    wait_flushes();
    wait_quiet();
  endtask

  // Watchdog
  longint watchdog_cycles;

  always @(posedge clk_l2)
    if (l2_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $fatal(1, "BENCH FAIL watchdog");
    end

  // Runs

  // Lines of the measured promotion not yet written back. These are fixed
  // arrays rather than dynamic ones because the simulator indexes a dynamic
  // array through a deque, which made this scan most of the run's time.
  int open_keys[LINES];
  int open_slices[LINES];
  longint open_stored[LINES];

  // Sustained traffic: back-to-back promotions, every slice storing at the
  // rate its tracker takes and flushing with every entry busy, both peer
  // queues in use. The drain window opens once every slice has had its first
  // completion of the measured promotion and closes when one slice has no more
  // of its lines left than it has entries. A pass starts its flushes in a
  // burst, so completions come in bursts one round trip apart; each entry is
  // therefore counted over whole round trips inside the window. The peers
  // send their REQs only after the window, because the closing invalidate-all
  // of an inbound pass writes back every line at once and would end the
  // window early.
  task automatic run_workload();
    sync_op measured;
    int counts[SLICES];
    int open_count;
    longint window_start = -1;
    longint window_end = -1;
    longint done_start = 0;
    longint done_end = 0;
    int lowest;
    watchdog_cycles = 40000;
    bring_up();
    for (int p = 0; p < PEERS; p++) begin
      peer_delay_min[p] = 40;
      peer_delay_max[p] = 120;
    end
    store_pct = 100;
    working_rows = 64;
    working_cols = 4;
    clean_pct = 2;
    wait_cycles(400);

    u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE);
    while (u_sync.pending() > 0)
      @(posedge clk_l2);
    measured = model.ops[u_sync.last_tag];
    lowest = LINES_PER_SLICE;
    for (int s = 0; s < SLICES; s++)
      counts[s] = 0;
    foreach (measured.needs[i])
      counts[int'(measured.needs[i].key) / LINES_PER_SLICE]++;
    for (int s = 0; s < SLICES; s++)
      if (counts[s] < lowest)
        lowest = counts[s];
    $display("workload: measured promotion has at least %0d dirty lines in every slice", lowest);
    if (lowest <= 2 * FLUSH_ENTRIES)
      fail($sformatf("workload: only %0d dirty lines in some slice, too few for the drain window", lowest));

    open_count = measured.needs.size();
    foreach (measured.needs[i]) begin
      open_keys[i] = int'(measured.needs[i].key);
      open_slices[i] = int'(measured.needs[i].key) / LINES_PER_SLICE;
      open_stored[i] = longint'(measured.needs[i].stored);
    end

    issue_open = 14;
    requester_span = 15;
    fence_period = 37;
    issue_on = 1'b1;
    while (window_end < 0 && l2_cycle < measured.accepted + 8000) begin
      wait_cycles(2);
      if (window_start < 0) begin
        bit all = 1'b1;
        for (int s = 0; s < SLICES; s++)
          if (u_l2.last_completion[s] <= measured.accepted)
            all = 1'b0;
        if (all) begin
          window_start = l2_cycle;
          done_start = u_l2.completions;
          u_l2.start_measure();
        end
      end else begin
        // Lines only ever become covered, so those written back leave the list
        int kept = 0;
        for (int s = 0; s < SLICES; s++)
          counts[s] = 0;
        for (int i = 0; i < open_count; i++)
          if (open_stored[i] >= model.covered[open_keys[i]]) begin
            open_keys[kept] = open_keys[i];
            open_slices[kept] = open_slices[i];
            open_stored[kept] = open_stored[i];
            kept++;
            counts[open_slices[i]]++;
          end
        open_count = kept;
        for (int s = 0; s < SLICES; s++)
          if (counts[s] <= FLUSH_ENTRIES && window_end < 0) begin
            window_end = l2_cycle;
            done_end = u_l2.completions;
          end
      end
    end
    if (window_end < 0 || window_end - window_start < 500)
      fail("workload: no drain window of at least 500 cycles");
    else begin
      longint rate = u_l2.drain_rate();
      $display("workload: %0d completions in the window of cycles %0d to %0d", done_end - done_start, window_start,
               window_end);
      $display("FIGURE drain_lines_per_kcycle %0d", rate);
      if (rate < 97 * FLUSH_ENTRIES)
        fail($sformatf("workload: %0d lines drained per 1,000 cycles, below 97 per entry", rate));
    end
    $display("FIGURE flush_entries %0d", FLUSH_ENTRIES);
    for (int p = 0; p < PEERS; p++)
      peer_req_pct[p] = 20;
    wait_cycles(600);
    quiesce();
    $display("workload: %0d promotions, %0d fences without contention, %0d inbound REQs answered",
             model.cnt_promotions, model.fences_clean, model.cnt_inbound);
    if (model.fences_clean < 20)
      fail($sformatf("workload: only %0d fences without contention", model.fences_clean));
    $display("FIGURE fence_grant_cycles_max %0d", model.fence_max);
    check_registers();
    check_counters();
    check_peer_status(ST_ON);
    check_error(3'b000);
  endtask

  // Traffic that the reset runs interrupt
  task automatic start_traffic();
    store_pct = 4;
    clean_pct = 2;
    for (int p = 0; p < PEERS; p++) begin
      peer_delay_min[p] = 30;
      peer_delay_max[p] = 90;
      peer_req_pct[p] = 5;
    end
    issue_open = 6;
    fence_period = 23;
    peer_mark_pct = 1;
    issue_on = 1'b1;
  endtask

  task automatic stop_traffic();
    issue_on = 1'b0;
    fence_period = 0;
    peer_mark_pct = 0;
    store_pct = 0;
    clean_pct = 0;
    for (int p = 0; p < PEERS; p++)
      peer_req_pct[p] = 0;
  endtask

  // Register accesses that run beside a reset. Every outcome is judged by
  // the AHB model; reads of ID must return ID when they end OKAY.
  bit poll_on;
  int poll_count;

  initial begin
    poll_on = 1'b0;
    poll_count = 0;
  end

  always @(posedge clk_fab)
    if (poll_on && !u_ahb.busy)
      fork
        begin
          logic [31:0] value;
          bit error;
          int cycles;
          bit cut;
          u_ahb.access(1'b0, A_ID, 32'h0, value, error, cycles, cut);
          if (!cut && !error && value !== ID_VALUE)
            fail($sformatf("ID reads 0x%08x beside a reset", value));
          poll_count++;
        end
      join_none

  // An L2 reset of minimum length in the middle of traffic, with a sync
  // request, stores and a register read waiting in the first cycle after it
  task automatic l2_reset_in_traffic(bit with_fabric);
    start_traffic();
    wait_cycles(rnd_range(300, 700));
    poll_on = 1'b1;
    #(period_ns * real'(rnd_range(5, 95)) / 100.0);
    if (with_fabric) begin
      fork
        fab_reset();
      join_none
    end
    l2_reset_begin();
    issue_on = 1'b0;
    fence_period = 0;
    u_sync.issue(7, KIND_FENCE, SCOPE_LOCAL);
    u_sync.issue(8, KIND_RELEASE, SCOPE_REMOTE);
    #(period_ns * real'(L2_RESET_CYCLES));
    l2_reset_end_now();
    wait_cycles(SLICE_READY_MAX + 8);
    poll_on = 1'b0;
    wait (!u_ahb.busy);
    bring_up(2'd1);
    start_traffic();
    wait_cycles(600);
    stop_traffic();
    quiesce();
    check_registers();
    check_counters();
  endtask

  // A fabric reset of minimum length while promotions and peer traffic go on
  task automatic fab_reset_in_traffic();
    int answered;
    start_traffic();
    wait_cycles(rnd_range(200, 400));
    answered = u_sync.answered;
    poll_on = 1'b1;
    fab_reset();
    @(negedge clk_fab);
    poll_on = 1'b0;
    wait_cycles(400);
    stop_traffic();
    quiesce();
    if (u_sync.answered == answered)
      fail("no sync response during the fabric reset run");
    check_registers();
    check_counters();
  endtask

  // An L2 reset in each L2 cycle of a register write, and of some reads.
  // After the reset, CTRL must read its reset value: the write is either lost
  // with the reset or undone by it, and never performed again.
  task automatic l2_reset_sweep();
    for (int offset = 0; offset < 32; offset++) begin
      logic [31:0] value;
      bit error;
      int cycles;
      bit cut;
      bit write = (offset % 3) != 2;
      reg_write(A_CTRL, 32'h21);
      fork
        begin
          logic [31:0] rdata;
          bit aerror;
          int acycles;
          bit acut;
          u_ahb.access(write, write ? A_CTRL : A_PRECLEAN, 32'h53, rdata, aerror, acycles, acut);
          if (!write && !aerror && !acut && rdata !== PRECLEAN_RESET && rdata !== reg_preclean)
            fail($sformatf("PRECLEAN read 0x%08x beside an L2 reset", rdata));
        end
        begin
          @(negedge clk_fab);
          @(posedge clk_fab);
          repeat (offset) @(posedge clk_l2);
          l2_reset_begin();
          #(period_ns * real'(L2_RESET_CYCLES));
          l2_reset_end_now();
        end
      join

      // Access in the first fabric cycle after the reset ended
      u_ahb.access(1'b0, A_CTRL, 32'h0, value, error, cycles, cut);
      if (!error && value !== 32'h0)
        fail($sformatf("CTRL reads 0x%08x right after an L2 reset %0d cycles into a write", value, offset));
      wait_cycles(SLICE_READY_MAX + 8);
      reg_expect(A_CTRL, 32'h0);
      reg_write(A_CTRL, 32'h35);
      reg_expect(A_CTRL, 32'h35);
    end
    registers_at_reset();
    reg_write(A_CTRL, 32'h0);
  endtask

  // A fabric reset in each fabric cycle of a register write. The access in the
  // first cycle after the reset ends with ERROR, CTRL then holds the old or
  // the new value, and a later write is never overwritten by a replay of the
  // cut one.
  task automatic fab_reset_sweep();
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] value;
      logic [31:0] later;
      bit error;
      int cycles;
      bit cut;
      reg_write(A_CTRL, 32'h21);
      fork
        begin
          logic [31:0] rdata;
          bit aerror;
          int acycles;
          bit acut;
          u_ahb.access(1'b1, A_CTRL, 32'h53, rdata, aerror, acycles, acut);
        end
        begin
          @(negedge clk_fab);
          repeat (offset + 1) @(posedge clk_fab);
          fab_reset();
        end
      join

      u_ahb.access(1'b1, A_CTRL, 32'h77, value, error, cycles, cut);
      if (!error)
        fail("register write in the first cycle after a fabric reset ended with OKAY");
      u_ahb.access(1'b0, A_CTRL, 32'h0, value, error, cycles, cut);
      reg_read(A_CTRL, value);
      if (value !== 32'h21 && value !== 32'h53)
        fail($sformatf("CTRL reads 0x%08x after a fabric reset cut a write", value));
      later = (offset % 2) ? 32'h45 : 32'h63;
      reg_write(A_CTRL, later);
      repeat (40) @(posedge clk_fab);
      reg_expect(A_CTRL, later);
    end
    reg_write(A_CTRL, 32'h0);
  endtask

  // Both resets asserted together in a register write
  task automatic both_reset_sweep();
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] value;
      bit error;
      int cycles;
      bit cut;
      reg_write(A_CTRL, 32'h21);
      fork
        begin
          logic [31:0] rdata;
          bit aerror;
          int acycles;
          bit acut;
          u_ahb.access(1'b1, A_CTRL, 32'h53, rdata, aerror, acycles, acut);
        end
        begin
          @(negedge clk_fab);
          repeat (offset + 1) @(posedge clk_fab);
          fork
            fab_reset();
          join_none
          l2_reset_begin();
          #(period_ns * real'(L2_RESET_CYCLES));
          l2_reset_end_now();
          wait (rst_fab_n === 1'b1);
        end
      join
      wait_cycles(SLICE_READY_MAX + 8);
      reg_expect(A_CTRL, 32'h0);
    end
  endtask

  task automatic run_resets();
    watchdog_cycles = 60000;
    bring_up();
    l2_reset_in_traffic(1'b0);
    fab_reset_in_traffic();
    l2_reset_in_traffic(1'b1);
    l2_reset_sweep();
    fab_reset_sweep();
    both_reset_sweep();
    $display("resets: %0d register reads beside resets, %0d accesses in all", poll_count, u_ahb.accesses);
    bring_up();
    start_traffic();
    wait_cycles(400);
    stop_traffic();
    quiesce();
    check_registers();
    check_counters();
    check_error(3'b000, 3'b110);
  endtask

  // The peer region powered down mid-workload with each kind of traffic in
  // flight, promotions while it is off, power-up with link synchronization,
  // a drain that times out with a late ACK held at the peer, and a quick
  // re-request of power against a slow regulator
  task automatic run_power_cycle();
    int answered;
    watchdog_cycles = 60000;
    pwr_rise_cycles = 40;
    pwr_fall_cycles = 60;
    bring_up(2'd2);
    start_traffic();
    issue_open = 8;
    wait_cycles(800);

    // Power-down with a REQ waiting for a slow peer and inbound REQs in flight
    peer_delay_min[2] = 500;
    peer_delay_max[2] = 600;
    wait_cycles(300);
    while (model.unanswered[2] == 0 || u_peers.inbound_open() == 0)
      @(posedge clk_l2);
    power_down();
    check_peer_status(ST_OFF);
    check_error(3'b000, 3'b110);

    // Promotions while the region is off complete chiplet-local
    issue_on = 1'b0;
    fence_period = 0;
    wait_quiet();
    answered = model.cnt_local_only;
    for (int i = 0; i < 8; i++)
      u_sync.issue(20 + i, 2'(i), SCOPE_REMOTE, STATUS_LOCAL_ONLY);
    wait_quiet();
    if (model.cnt_local_only - answered != 8)
      fail("promotions while the region was off did not all complete local_only");
    check_counters();

    // Power-up, traffic resumes
    peer_delay_min[2] = 30;
    peer_delay_max[2] = 90;
    power_up();
    check_peer_status(ST_ON);
    start_traffic();
    wait_cycles(800);

    // Drain time-out: peer 2 holds an ACK past the drain, which it sends after
    // the next power-up, ahead of its MARK_ACK
    stop_traffic();
    issue_on = 1'b1;
    issue_open = 4;
    reg_write(A_PEER_CTRL, 32'h0010_0001);
    peer_delay_min[2] = 1500;
    peer_delay_max[2] = 1600;
    wait_cycles(200);
    while (model.unanswered[2] == 0)
      @(posedge clk_l2);
    issue_on = 1'b0;
    pwr_fall_cycles = 300;
    power_moving = 1'b1;
    for (int p = 0; p < PEERS; p++)
      peer_req_pct[p] = 0;
    reg_write(A_PEER_CTRL, 32'h0010_0000);
    while (peer_link_en === 1'b1)
      @(posedge clk_l2);
    void'(u_peers.drop_inbound());

    // Quick re-request: power asked for again while the regulator still holds
    // the rail from the last request
    while (pwr_peer_req === 1'b1)
      @(posedge clk_l2);
    wait_cycles(20);
    peer_delay_min[2] = 30;
    peer_delay_max[2] = 90;
    power_up(6000);
    if (u_reg.ack_falls < 2)
      fail("power-up did not wait for the regulator to remove the rail");
    check_error(3'b010, 3'b010);
    start_traffic();
    issue_open = 12;
    wait_cycles(1500);
    stop_traffic();
    quiesce();
    $display("power_cycle: %0d promotions, %0d local_only, %0d peer_lost, %0d link rises, %0d MARKs answered, %0d ACKs before a MARK_ACK",
             model.cnt_promotions, model.cnt_local_only, model.cnt_peer_lost, u_peers.link_rises,
             u_peers.peer_marks_answered, u_peers.acks_unsynced);
    if (u_peers.acks_unsynced == 0)
      fail("power_cycle: the ACK held past the drain did not arrive ahead of the MARK_ACK");
    check_registers();
    check_counters();
    check_peer_status(ST_ON);

    // A faulty peer: an ACK that no REQ waits for, and a REQ with a reserved
    // bit set, are dropped and set ERROR bit 0
    check_error(3'b000, 3'b001);
    u_peers.inject(1, FLIT_ACK, 4'd5, 1'b0, 1'b0);
    wait_cycles(60);
    check_error(3'b001, 3'b001);
    u_peers.inject(2, FLIT_REQ, 4'd6, 1'b1, 1'b1);
    wait_cycles(60);
    check_error(3'b001, 3'b001);
    u_sync.issue(30, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
    wait_quiet();
    check_counters();
    stray_flits();
    drain_behind_credits();
  endtask

  // One REQ for each reserved flit bit (bit 11 and bits 127:20), each with
  // only that bit set. Every one must be dropped with ERROR bit 0, so an ACK
  // to any of them fails the run.
  task automatic stray_flits();
    int count = 0;
    int waited = 0;
    for (int b = 11; b < FLIT_W; b++) begin
      if (b > 11 && b < 20)
        continue;
      u_peers.inject_stray(count % PEERS, FLIT_REQ, 4'(count % PROMO_SLOTS), 1'(count / PROMO_SLOTS), b);
      count++;
    end
    while (u_peers.strays_delivered < u_peers.strays_sent && waited < 4000) begin
      @(posedge clk_l2);
      waited++;
    end
    if (u_peers.strays_delivered < u_peers.strays_sent)
      fail($sformatf("power_cycle: only %0d of %0d flits with a reserved bit delivered", u_peers.strays_delivered,
                     u_peers.strays_sent));
    wait_cycles(600);
    check_error(3'b001, 3'b001);
    check_counters();
  endtask

  // The adapter stops forwarding, so its credits run out and ACKs to the
  // peers' REQs stay in the TX queue. The drain must wait for that queue and
  // end by its time-out with ERROR bit 1.
  task automatic drain_behind_credits();
    int waited = 0;
    adapter_forward_pct = 0;
    for (int p = 0; p < PEERS; p++) begin
      peer_delay_min[p] = 30;
      peer_delay_max[p] = 90;
      peer_req_pct[p] = 30;
    end
    while (u_peers.tx_credits_held > 0 && waited < 4000) begin
      @(posedge clk_l2);
      waited++;
    end
    if (u_peers.tx_credits_held > 0)
      fail("power_cycle: the DUT did not use up the adapter's credits");
    wait_cycles(100);
    for (int p = 0; p < PEERS; p++)
      peer_req_pct[p] = 0;
    wait_cycles(400);
    if (u_peers.inbound_open() == 0)
      fail("power_cycle: no ACK to a peer waits behind the used-up credits");
    reg_write(A_PEER_CTRL, 32'h0020_0001);
    power_down();
    check_error(3'b010, 3'b010);
    adapter_forward_pct = 100;
    power_up();
    check_peer_status(ST_ON);
  endtask

  // Every table full: promotion slots, parking queue, fence wait table,
  // inbound slots and flush tables, with stalls on the flush and response ports
  task automatic run_full_tables();
    logic [31:0] value;
    watchdog_cycles = 40000;
    bring_up();
    for (int p = 0; p < PEERS; p++) begin
      peer_delay_min[p] = 250;
      peer_delay_max[p] = 300;
      peer_req_pct[p] = 50;
    end
    store_pct = 60;
    flush_ready_pct = 70;
    wait_cycles(300);

    for (int i = 0; i < 20; i++)
      u_sync.issue(1 + i, 2'(i), SCOPE_REMOTE);
    wait_cycles(60);
    store_pct = 5;
    reg_read(A_ACTIVE_SLOTS, value);
    if (value != 32'h0000_ffff)
      fail($sformatf("ACTIVE_SLOTS reads 0x%08x with every slot taken", value));

    // Fences that wait for their requesters fill the fence wait table; the
    // ninth stalls the port, and fences of other requesters wait behind it
    for (int i = 0; i < 9; i++)
      u_sync.issue(1 + i, KIND_FENCE, SCOPE_LOCAL);
    for (int i = 0; i < 4; i++)
      u_sync.issue(200 + i, KIND_FENCE, SCOPE_LOCAL);
    wait_cycles(100);
    for (int i = 0; i < 14; i++)
      u_sync.issue(40 + i, 2'(i), SCOPE_REMOTE);
    sync_rsp_ready_pct = 30;
    wait_cycles(400);
    sync_rsp_ready_pct = 100;
    wait_quiet();
    $display("full_tables: sync_req_ready low for %0d cycles, %0d entries busy at most in slice 0",
             u_sync.ready_low_cycles, u_l2.busy_max[0]);
    if (u_sync.ready_low_cycles == 0)
      fail("full_tables: the parking queue and fence wait table never filled");
    for (int s = 0; s < SLICES; s++)
      if (u_l2.busy_max[s] != FLUSH_ENTRIES)
        fail($sformatf("full_tables: slice %0d never had all %0d entries busy", s, FLUSH_ENTRIES));
    if (u_peers.unanswered_max != 4)
      fail("full_tables: no peer had four REQs unanswered");
    flush_ready_pct = 100;
    stop_traffic();
    quiesce();
    check_counters();
  endtask

  // R1: stores and completions on distinct rows in every cycle, with a fast
  // L2 so that the completion port stays busy too. S1: the stores go on while
  // flush-and-invalidate passes run. R5: a store in each cycle around a
  // promotion start, one offset per slice. S2: a store while the L2 writes
  // the line back by itself. Then clean events against the walker's reads.
  task automatic run_store_storm();
    watchdog_cycles = 40000;
    bring_up();
    writeback_cycles = 6;
    u_l2.both_valid_cycles = 0;
    for (int round = 0; round < 4; round++) begin
      store_pattern = PAT_DISTINCT_ROWS;
      store_pct = 100;
      clean_pct = (round < 2) ? 0 : 25;
      wait_cycles(70);
      u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE);
      u_sync.issue(2, KIND_ACQUIRE, SCOPE_REMOTE);
      wait_cycles(rnd_range(300, 500));
      u_sync.issue(3, KIND_RELEASE, SCOPE_REMOTE);
      wait_cycles(200);
      store_pct = 0;
      clean_pct = 0;
      wait_quiet();
    end
    $display("store_storm: %0d slice cycles with stores and completions on different rows, %0d stores, %0d clean events",
             u_l2.both_valid_cycles, u_l2.store_count, u_l2.clean_count);
    if (u_l2.both_valid_cycles < 1000)
      fail("store_storm: stores and completions met on different rows in too few cycles");
    writeback_cycles = WRITEBACK_CYCLES;
    store_pattern = PAT_WORKING_SET;
    wait_flushes();

    for (int round = 0; round < 3; round++) begin
      longint start;
      if (round == 2)
        reg_write(A_PRECLEAN, 32'h0000_0801);
      for (int s = 0; s < SLICES; s++)
        u_l2.push_store(s, (round * 20 + 1) * 64 + s);
      wait_cycles(round == 2 ? 40 : 400);
      u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE);
      while (u_sync.pending() > 0)
        @(negedge clk_l2);
      start = model.ops[u_sync.last_tag].first_valid;
      for (int offset = -4; offset < 28; offset++) begin
        while (l2_cycle < start + offset)
          @(negedge clk_l2);
        u_l2.push_store(offset + 4, (round * 20 + 1 + (round == 2 ? 0 : 1)) * 64 + offset + 4);
      end
      wait_quiet();
      u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE);
      wait_quiet();
    end
    reg_write(A_PRECLEAN, 32'h0000_0800);

    // Stores and clean events on every column of four rows, against a fast
    // L2 and flush passes only, so that a set or clear lost in the write
    // buffer leaves a line unflushed or flushed while clean
    working_rows = 4;
    working_cols = 64;
    writeback_cycles = 12;
    store_pct = 60;
    clean_pct = 50;
    kind_choice = KIND_RELEASE;
    issue_open = 3;
    issue_on = 1'b1;
    wait_cycles(1500);
    issue_on = 1'b0;
    store_pct = 0;
    clean_pct = 0;
    wait_quiet();
    wait_flushes();
    kind_choice = -1;
    working_cols = 4;
    writeback_cycles = WRITEBACK_CYCLES;
    $display("store_storm: %0d stores and %0d clean events in all", u_l2.store_count, u_l2.clean_count);

    clean_burst(32);
    clean_at_row_read();

    // Line 40 of each row is stored, written back by the L2 and stored again
    // meanwhile, so no clean event may clear it; line 41 is written back with
    // no store and reported clean
    for (int s = 0; s < SLICES; s++) begin
      u_l2.push_store(s, s * 64 + 40);
      u_l2.push_store(s, s * 64 + 41);
    end
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++) begin
      u_l2.own_writeback(s, s * 64 + 40);
      u_l2.own_writeback(s, s * 64 + 41);
    end
    wait_cycles(100);
    for (int s = 0; s < SLICES; s++)
      u_l2.push_store(s, s * 64 + 40);
    wait_cycles(WRITEBACK_CYCLES + 50);
    for (int s = 0; s < SLICES; s++)
      if (!model.dirty(s * LINES_PER_SLICE + s * 64 + 40) || model.dirty(s * LINES_PER_SLICE + s * 64 + 41))
        fail($sformatf("store_storm: slice %0d lines 40 and 41 not as the L2 left them", s));
    u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE);
    quiesce();
    check_counters();
  endtask

  // Clean events and completions on distinct rows, transferred back to back
  // from an empty write buffer, so that the buffer fills to its deepest rows.
  // Each round flushes 16 lines of odd rows and holds their completions, then
  // stores 16 lines of even rows and has the L2 report them clean as the
  // completions are let go. The next pass must flush none of the clean lines.
  // The columns turn from round to round, so over 32 rounds each place in
  // the burst takes half the columns and every column takes a clear in each
  // buffer row.
  task automatic clean_burst(int rounds);
    logic [31:0] saved_ctrl = reg_ctrl;
    configure(1'b1, reg_ctrl[2:1], 3'b000);
    writeback_cycles = 6;
    u_l2.watch_cleans = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 16; i++)
          u_l2.push_store(s, (2 * i + 1) * 64 + (round + 4 * i + 32) % 64);
      wait_cycles(24);
      u_l2.hold_completions = 1'b1;
      u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
      wait_cycles(90);
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 16; i++)
          u_l2.push_store(s, 2 * i * 64 + (round + 4 * i) % 64);
      wait_cycles(24);

      @(posedge clk_l2);
      #(period_ns / 4.0);
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 16; i++)
          u_l2.clean_now(s, 2 * i * 64 + (round + 4 * i) % 64);
      u_l2.hold_completions = 1'b0;
      wait_quiet();
      u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
      wait_quiet();
      u_l2.unwatch_cleans();
    end
    u_l2.watch_cleans = 1'b0;
    writeback_cycles = WRITEBACK_CYCLES;
    reg_write(A_CTRL, saved_ctrl);
  endtask

  // B2: a clean event whose clear enters the write buffer in the cycle in
  // which the walker starts to read the line's row must still reach the
  // walker. Row 20 holds three dirty lines and row 21 only the line to be
  // cleaned, so the walker reads row 21 two cycles after row 20. A clear that
  // the read misses sends the clean line after the three lines of row 20,
  // which check_clean_flush rejects. Over the rounds every slice cleans each
  // column once.
  task automatic clean_at_row_read();
    logic [31:0] saved_ctrl = reg_ctrl;
    int clean_offset = 9;
    configure(1'b1, reg_ctrl[2:1], 3'b000);
    writeback_cycles = 6;
    for (int round = 0; round < 64; round++) begin
      longint accepted;
      longint first_flush;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 3; i++)
          u_l2.push_store(s, 20 * 64 + 7 + 19 * i);
        u_l2.push_store(s, 21 * 64 + (round + 2 * s) % 64);
      end
      wait_cycles(12);
      u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
      while (u_sync.pending() > 0)
        @(posedge clk_l2);
      accepted = model.ops[u_sync.last_tag].accepted;

      // The clean event is transferred as the walker reads row 20 and is in
      // E1 two cycles later, as row 21 is read. Row 20's first flush shows
      // five cycles after its read, which sets the offset for the next round.
      // The first round takes the 9 cycles that the RTL gives.
      while (l2_cycle < accepted + clean_offset)
        @(posedge clk_l2);
      #(period_ns / 4.0);
      for (int s = 0; s < SLICES; s++)
        u_l2.clean_now(s, 21 * 64 + (round + 2 * s) % 64);
      first_flush = -1;
      while (model.ops.size() > 0) begin
        @(posedge clk_l2);
        if (first_flush < 0 && slc_flush_valid[0] === 1'b1)
          first_flush = l2_cycle;
      end
      if (first_flush >= 0)
        clean_offset = int'(first_flush - accepted) - 6;
    end
    writeback_cycles = WRITEBACK_CYCLES;
    reg_write(A_CTRL, saved_ctrl);
  endtask

  // R2: pre-cleaning under back-to-back promotions and steady stores, then
  // the limit between passes and passes whose last completion comes late
  task automatic run_preclean();
    longint flushes;
    watchdog_cycles = 40000;
    bring_up();
    reg_write(A_PRECLEAN, 32'h0000_0801);
    store_pct = 40;
    clean_pct = 2;
    issue_open = 6;
    issue_on = 1'b1;
    for (int p = 0; p < PEERS; p++)
      peer_req_pct[p] = 3;
    wait_cycles(2500);
    issue_on = 1'b0;
    for (int p = 0; p < PEERS; p++)
      peer_req_pct[p] = 0;
    wait_quiet();
    wait_inbound();
    wait_cycles(400);

    // Every slice has dirty lines and no pass, so every one flushes in the
    // background, each within the limit
    u_l2.watch_background_start();
    wait_cycles(1500);
    u_l2.watch_background = 1'b0;
    $display("preclean: at most %0d background flushes in flight in one slice", u_l2.background_max);
    for (int s = 0; s < SLICES; s++)
      if (u_l2.background_peak[s] == 0 || u_l2.background_peak[s] > 8)
        fail($sformatf("preclean: slice %0d had %0d background flushes in flight with a limit of 8", s,
                       u_l2.background_peak[s]));

    // One acquire alone while stores go on: its flush-and-invalidate pass is
    // outstanding until its invalidate-all completes, so no slice may send a
    // background flush in that time. The L2 takes 200 cycles longer over the
    // invalidate-all than over its last line, so a pass that closed on its
    // lines alone would leave time for background flushes.
    store_pct = 3;
    reg_write(A_PRECLEAN, 32'h0000_1001);
    wait_cycles(1000);
    for (int s = 0; s < SLICES; s++)
      u_l2.background_banned[s] = 1'b1;
    inval_all_extra = 200;
    u_sync.issue(1, KIND_ACQUIRE, SCOPE_REMOTE, STATUS_DONE);
    wait_quiet();
    inval_all_extra = 0;
    for (int s = 0; s < SLICES; s++)
      u_l2.background_banned[s] = 1'b0;

    store_pct = 40;
    reg_write(A_PRECLEAN, 32'h0000_0001);
    wait_cycles(WRITEBACK_CYCLES + 50);
    flushes = u_l2.flush_count;
    wait_cycles(800);
    if (u_l2.flush_count != flushes)
      fail("preclean: background flushes with a limit of 0");
    reg_write(A_PRECLEAN, 32'h0000_0800);
    store_pct = 0;
    u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE);
    quiesce();
    late_entry_passes();
    check_registers();
    check_counters();
  endtask

  // A pass stays outstanding until its last flush has completed, whatever
  // the order of the completions, so background flushes wait for it. Each
  // slice flushes 20 lines of rows 0 to 7 in a pass, and the L2 answers one
  // entry of each slice 50 cycles after the others. Pre-cleaning is switched
  // on while the pass runs, with new lines stored in two rows that the pass
  // does not walk, and no slice may flush those before its late entry
  // completes. Over the rounds each entry of every slice is the late one.
  // A first pass clears the summary bits of rows left clean by the earlier
  // traffic, since a pass walks every row still marked there.
  task automatic late_entry_passes();
    logic [31:0] saved_ctrl = reg_ctrl;
    configure(1'b1, reg_ctrl[2:1], 3'b000);
    u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
    wait_quiet();
    writeback_cycles = 30;
    u_l2.any_order = 1'b1;
    u_l2.late_extra = 50;
    u_l2.pass_rows = 8;
    for (int round = 0; round < FLUSH_ENTRIES; round++) begin
      bit started;
      for (int s = 0; s < SLICES; s++) begin
        u_l2.late_entry[s] = (round + s) % FLUSH_ENTRIES;
        u_l2.pass_out[s] = 0;
        for (int i = 0; i < FLUSH_ENTRIES; i++)
          u_l2.push_store(s, (i % 8) * 64 + (5 * i + round + s) % 64);
      end
      wait_cycles(FLUSH_ENTRIES + 8);
      u_l2.watch_pass = 1'b1;
      u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
      do begin
        @(posedge clk_l2);
        started = 1'b1;
        for (int s = 0; s < SLICES; s++)
          if (u_l2.pass_out[s] == 0)
            started = 1'b0;
      end while (!started);
      reg_write(A_PRECLEAN, 32'h0000_0801);
      for (int s = 0; s < SLICES; s++) begin
        u_l2.push_store(s, (20 + 2 * round) * 64 + (round + s) % 64);
        u_l2.push_store(s, (21 + 2 * round) * 64 + (round + 3 * s) % 64);
      end
      wait_quiet();
      wait_flushes();
      reg_write(A_PRECLEAN, 32'h0000_0800);
      u_l2.watch_pass = 1'b0;
    end
    for (int s = 0; s < SLICES; s++)
      u_l2.late_entry[s] = -1;
    u_l2.any_order = 1'b0;
    u_l2.late_extra = 0;
    writeback_cycles = WRITEBACK_CYCLES;
    reg_write(A_CTRL, saved_ctrl);
  endtask

  // R3: sixteen remote requests back to back against slow peers, then
  // peer give-ups with REQs held back
  task automatic run_remote_burst();
    watchdog_cycles = 30000;
    bring_up();
    for (int p = 0; p < PEERS; p++) begin
      peer_delay_min[p] = 200;
      peer_delay_max[p] = 300;
    end
    store_pct = 3;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < PROMO_SLOTS; i++)
        u_sync.issue(1 + i, (round == 0) ? 2'(i) : KIND_ACQUIRE, SCOPE_REMOTE);
      wait_quiet();
    end
    $display("remote_burst: at most %0d REQs unanswered to one peer", u_peers.unanswered_max);
    if (u_peers.unanswered_max != 4)
      fail("remote_burst: no peer reached four unanswered REQs");

    // Sixteen acquires wait on a peer that takes REQs and never answers. The
    // first time-out gives that peer up in every slot, also in those whose
    // REQ was still held back, so all sixteen end peer_lost.
    wait_quiet();
    reg_write(A_PEER_TIMEOUT, 32'h0000_0008);
    for (int p = 0; p < PEERS; p++) begin
      peer_delay_min[p] = 10;
      peer_delay_max[p] = 40;
    end
    peer_mode[0] = PEER_DROP;
    for (int i = 0; i < PROMO_SLOTS; i++)
      u_sync.issue(1 + i, KIND_ACQUIRE, SCOPE_REMOTE, STATUS_PEER_LOST);
    wait_quiet();
    peer_mode[0] = PEER_NORMAL;
    check_error(3'b100);
    given_up_behind_acks();
    quiesce();
    check_counters();
  endtask

  // A peer given up while a REQ to it waits in the collector's output
  // register, because the broadcast engine's holding register cannot empty
  // into the TX queue, must lose that REQ as well. Twelve inbound REQs wait
  // on held completions, so that the ACKs of the last ten leave in a burst
  // that blocks the TX queue for ten cycles. The first acquire's wait on
  // peer 1, which drops REQs, expires inside that burst, while the second
  // acquire's REQ to peer 0 is in the holding register and its REQ to peer 1
  // in the output register. Peer 1 holds its MARK_ACK meanwhile, so a REQ
  // that survives the give-up reaches it before the link is synchronized.
  //
  // The collector's 64-cycle ticks start two cycles after rst_l2_n rises,
  // which gives the expiry cycle. Counted back from it, the completions are
  // let go 158 cycles ahead, which starts the burst five cycles before the
  // expiry, and the second acquire is issued 7 cycles ahead.
  task automatic given_up_behind_acks();
    longint accepted;
    longint expiry;
    longint tick_zero;
    sync_op second;
    quiesce();
    reg_write(A_PEER_TIMEOUT, 32'h0000_0004);
    writeback_cycles = 20;
    u_l2.hold_completions = 1'b1;
    for (int i = 0; i < INBOUND_PER_PEER; i++)
      for (int p = 0; p < PEERS; p++)
        u_peers.send_req(p);
    wait_cycles(100);

    peer_mode[1] = PEER_DROP;
    mark_answers[1] = 0;
    u_sync.issue(1, KIND_ACQUIRE, SCOPE_REMOTE, STATUS_PEER_LOST);
    while (u_sync.pending() > 0)
      @(posedge clk_l2);
    accepted = model.ops[u_sync.last_tag].accepted;
    tick_zero = l2_reset_end + 2;
    expiry = tick_zero + ((accepted + 2 - tick_zero) / 64 + 4) * 64;
    while (l2_cycle < expiry - 158)
      @(posedge clk_l2);
    u_l2.hold_completions = 1'b0;
    while (l2_cycle < expiry - 7)
      @(posedge clk_l2);
    u_sync.issue(2, KIND_ACQUIRE, SCOPE_REMOTE, STATUS_PEER_LOST);
    while (u_sync.pending() > 0)
      @(posedge clk_l2);
    second = model.ops[u_sync.last_tag];
    wait_quiet();
    wait_inbound();

    // The REQ to peer 0 waits behind the burst until the MARK to peer 1 has
    // gone only when the burst meets the expiry. From some start states of
    // the gate-level runs the flushes behind the ACKs end earlier and the
    // burst comes about 13 cycles ahead, so the case is not reached there.
    // The run says so; the REQ and MARK_ACK checks stay on either way.
    if (second.req_time[0] < u_peers.last_mark[1])
      $display("remote_burst: note: the ACK burst missed the expiry on peer 1 (REQ to peer 0 at cycle %0d, MARK to peer 1 at %0d), so the dropped REQ case was not reached",
               second.req_time[0], u_peers.last_mark[1]);
    else
      $display("remote_burst: the wait on peer 1 expired while REQs waited behind the ACKs");
    mark_answers[1] = -1;
    peer_mode[1] = PEER_NORMAL;
    writeback_cycles = WRITEBACK_CYCLES;
    wait_cycles(100);
    check_peer_status(ST_ON);
    check_error(3'b100);
  endtask

  // R4: one peer answers late while the others keep sending REQs, so that the
  // start numbers pass the waiting slot's by more than half their range. Then
  // the peer wait time-out.
  task automatic run_late_peer();
    int late_tag;
    int done_before;
    int inbound_before;
    int starts;
    logic [31:0] value;
    watchdog_cycles = 40000;
    bring_up();
    reg_write(A_PEER_TIMEOUT, 32'h0000_0080);
    store_pct = 2;
    for (int p = 1; p < PEERS; p++) begin
      peer_delay_min[p] = 10;
      peer_delay_max[p] = 40;
      peer_req_pct[p] = 40;
    end
    wait_cycles(200);

    peer_delay_min[0] = 5000;
    peer_delay_max[0] = 5100;
    u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
    while (u_sync.pending() > 0)
      @(posedge clk_l2);
    late_tag = u_sync.last_tag;
    while (u_peers.reqs_sent[0] == 0)
      @(posedge clk_l2);
    peer_delay_min[0] = 10;
    peer_delay_max[0] = 40;
    done_before = model.cnt_promotions;
    inbound_before = model.cnt_inbound;
    issue_open = 6;
    requester_span = 10;
    issue_on = 1'b1;
    while (model.ops.exists(late_tag))
      @(posedge clk_l2);
    issue_on = 1'b0;
    starts = model.cnt_promotions - done_before + model.cnt_inbound - inbound_before;
    $display("late_peer: %0d promotions and inbound REQs finished while one slot waited", starts);
    if (starts < 40)
      fail($sformatf("late_peer: only %0d starts passed the waiting slot", starts));
    wait_quiet();

    // Time-out: peer 0 answers after the wait has ended. A second acquire,
    // still waiting for peer 1 when the first times out, gives up peer 0
    // with it and ends peer_lost once peer 1 has answered.
    reg_write(A_PEER_TIMEOUT, 32'h0000_0030);
    peer_mode[0] = PEER_NORMAL;
    peer_delay_min[0] = 4000;
    peer_delay_max[0] = 4100;
    u_sync.issue(2, KIND_ACQUIRE, SCOPE_REMOTE, STATUS_PEER_LOST);
    wait_cycles(2500);
    peer_delay_min[0] = 900;
    peer_delay_max[0] = 950;
    peer_delay_min[1] = 800;
    peer_delay_max[1] = 850;
    u_sync.issue(6, KIND_ACQUIRE, SCOPE_REMOTE, STATUS_PEER_LOST);
    wait_quiet();
    peer_delay_min[1] = 10;
    peer_delay_max[1] = 40;
    u_sync.issue(2, KIND_FENCE, SCOPE_LOCAL);
    wait_quiet();
    check_error(3'b100);
    peer_delay_min[0] = 10;
    peer_delay_max[0] = 40;
    wait_cycles(1500);
    for (int p = 0; p < PEERS; p++)
      peer_req_pct[p] = 0;
    reg_read(A_ERROR, value);
    if (value[0])
      fail("late_peer: the late ACK of a held slot set ERROR bit 0");
    if (!model.synced[0])
      fail("late_peer: peer 0 not synchronized again after the late ACK");
    wait_quiet();
    check_peer_status(ST_ON);
    mark_lost_at_drain();
    quiesce();
    check_counters();
  endtask

  // Peer 0 drops a REQ, and the MARK sent at the time-out is lost as in a
  // drain that ends by its time-out. The next promotion's time-out must send a
  // new MARK of a new epoch. The MARK_ACK of the lost MARK then arrives first
  // and must be dropped, and only the newest one lets REQs go to peer 0.
  task automatic mark_lost_at_drain();
    int marks;
    int reqs;
    reg_write(A_PEER_TIMEOUT, 32'h0000_0010);
    reqs = u_peers.reqs_sent[0];
    peer_mode[0] = PEER_DROP;
    mark_answers[0] = 0;
    marks = u_peers.resync_marks;
    u_sync.issue(3, KIND_RELEASE, SCOPE_REMOTE, STATUS_PEER_LOST);
    wait_quiet();
    wait_marks(marks + 1);
    peer_mode[0] = PEER_NORMAL;
    wait_cycles(20);
    check_peer_status(ST_ON);

    u_sync.issue(4, KIND_ACQUIRE, SCOPE_REMOTE, STATUS_PEER_LOST);
    wait_quiet();
    wait_marks(marks + 2);
    wait_cycles(20);
    if (u_peers.reqs_sent[0] != reqs + 1)
      fail("late_peer: REQ sent to peer 0 while its link waited for a MARK_ACK");

    mark_answers[0] = 1;
    while (u_peers.marks_held[0].size() > 1)
      @(posedge clk_l2);
    wait_cycles(50);
    u_sync.issue(5, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
    wait_cycles(300);
    check_peer_status(ST_ON);
    mark_answers[0] = -1;
    wait_quiet();
    $display("late_peer: %0d MARKs after peer wait time-outs, %0d MARK_ACKs received", u_peers.resync_marks,
             u_peers.mark_acks_seen);
    check_error(3'b100);
    reg_write(A_PEER_TIMEOUT, 32'h0000_0030);
  endtask

  // A MARK follows a peer wait time-out within a few cycles of the answer
  task automatic wait_marks(int count);
    for (int waited = 0; u_peers.resync_marks < count; waited++) begin
      if (waited == 200) begin
        fail("late_peer: no new MARK after a peer wait time-out");
        return;
      end
      @(posedge clk_l2);
    end
  endtask

  // R7: clean, fast peers; one promotion of each kind at a time, so that
  // every REQ and ACK can be tied to its promotion
  task automatic run_fast_peer();
    watchdog_cycles = 30000;
    bring_up();
    for (int p = 0; p < PEERS; p++) begin
      peer_delay_min[p] = 1;
      peer_delay_max[p] = 3;
    end
    for (int round = 0; round < 4; round++) begin
      sync_op op;
      store_pct = 100;
      wait_cycles(60);
      store_pct = 2;
      u_sync.issue(1, 2'(round), SCOPE_REMOTE, STATUS_DONE);
      while (u_sync.pending() > 0)
        @(posedge clk_l2);
      op = model.ops[u_sync.last_tag];
      while (model.ops.exists(op.tag))
        @(posedge clk_l2);
      for (int k = 0; k < PEERS; k++)
        if (!op.req_seen[k] || op.ack_time[k] < 0)
          fail($sformatf("fast_peer: REQ or ACK of peer index %0d not tied to tag %0d", k, op.tag));
    end
    quiesce();
    check_counters();
  endtask

  // R6 and R10: every slot taken, parked promotions, fences of other
  // requesters, fences that must wait, and a stream of fences while
  // promotion answers compete for the response port
  task automatic run_fence_contention();
    int clean_before;
    watchdog_cycles = 30000;
    bring_up();
    for (int p = 0; p < PEERS; p++) begin
      peer_delay_min[p] = 400;
      peer_delay_max[p] = 500;
    end
    store_pct = 3;
    for (int i = 0; i < 22; i++)
      u_sync.issue(1 + i, 2'(i), SCOPE_REMOTE);
    wait_cycles(80);
    clean_before = model.fences_clean;
    for (int i = 0; i < 40; i++) begin
      u_sync.issue(100 + i, KIND_FENCE, SCOPE_LOCAL);
      wait_cycles(rnd_range(1, 4));
    end
    for (int i = 0; i < 6; i++) begin
      u_sync.issue(1 + i, KIND_FENCE, SCOPE_LOCAL);
      u_sync.issue(140 + i, KIND_FENCE, 1'b0);
      u_sync.issue(150 + i, KIND_ACQUIRE, SCOPE_LOCAL);
    end
    wait_cycles(40);
    if (model.fences_clean - clean_before < 40)
      fail($sformatf("fence_contention: only %0d fences without contention while the slots were full",
                     model.fences_clean - clean_before));

    // Fences in every cycle while promotions finish
    for (int i = 0; i < 600; i++) begin
      if (u_sync.waiting.size() < 2)
        u_sync.issue(160 + (i % 90), KIND_FENCE, SCOPE_LOCAL);
      @(posedge clk_l2);
      if (i == 300)
        sync_rsp_ready_pct = 70;
    end
    sync_rsp_ready_pct = 100;
    wait_quiet();
    $display("fence_contention: %0d fences without contention, longest %0d cycles", model.fences_clean,
             model.fence_max);
    quiesce();
    check_counters();
    inbound_one_by_one();
    check_counters();
    foreign_transfers();
  endtask

  // Each peer sends one to four REQs, 30 cycles apart, while the L2 holds
  // its completions, so that every REQ takes the next inbound slot and waits
  // there alone to start. Every REQ must be answered once the L2 lets go.
  task automatic inbound_one_by_one();
    for (int count = 1; count <= 4; count++) begin
      u_l2.hold_completions = 1'b1;
      for (int i = 0; i < count; i++) begin
        for (int p = 0; p < PEERS; p++)
          u_peers.send_req(p);
        wait_cycles(30);
      end
      wait_cycles(30);
      u_l2.hold_completions = 1'b0;
      wait_inbound(4000);
    end
  endtask

  // Transfers on the bus that are not this slave's own address phases
  task automatic foreign_transfers();
    logic [31:0] kept;
    bit error;
    kept = reg_peer_timeout;
    u_ahb.unselected_write(A_PEER_TIMEOUT, 32'h0000_5a5a);
    reg_expect(A_PEER_TIMEOUT, kept);
    u_ahb.stalled_write(A_PEER_TIMEOUT, 32'h0000_0c3c, 32'h0000_a5a5, 3, error);
    if (error)
      fail("write to PEER_TIMEOUT after a stall ended with ERROR");
    else
      reg_peer_timeout = 32'h0000_0c3c;
    reg_expect(A_PEER_TIMEOUT, reg_peer_timeout);
    reg_write(A_PEER_TIMEOUT, kept);
    reg_expect(A_PEER_TIMEOUT, kept);
  endtask

  // prm_done_num follows the slice that lies furthest behind. Each slice in
  // turn holds the only dirty lines while eight starts arrive, with an empty
  // pass between the first and the third, so that its distance behind the
  // newest start runs up to eight and its first pass is still waiting when
  // the third begins. Then two slices lag by two starts and by one, with
  // every other slice done. Only one partition has dirty lines at a time,
  // because a done number reported too early is hidden while another
  // partition still lags as far.
  task automatic one_slice_behind(int part, int slice, int line);
    for (int i = 0; i < 2; i++)
      u_l2.push_store(part * SLICES_PER_PART + slice, line + i * 64);
    wait_cycles(20);
    u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
    wait_cycles(60);
    u_sync.issue(2, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
    wait_cycles(40);
    for (int i = 0; i < 6; i++)
      u_sync.issue(3 + i, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
    wait_quiet();
  endtask

  task automatic two_slices_behind(int part, int further, int behind, int line);
    u_l2.push_store(part * SLICES_PER_PART + further, line);
    wait_cycles(20);
    u_sync.issue(1, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
    wait_cycles(30);
    u_l2.push_store(part * SLICES_PER_PART + behind, line + 1);
    wait_cycles(10);
    u_sync.issue(2, KIND_RELEASE, SCOPE_REMOTE, STATUS_DONE);
    wait_quiet();
  endtask

  task automatic run_slow_slices();
    int further[7] = '{0, 2, 4, 6, 0, 4, 0};
    int behind[7] = '{1, 3, 5, 7, 2, 6, 4};
    watchdog_cycles = 30000;
    bring_up();
    for (int p = 0; p < PEERS; p++) begin
      peer_delay_min[p] = 5;
      peer_delay_max[p] = 20;
    end
    // Every partition lags once in each pair of slices
    for (int slice = 0; slice < SLICES_PER_PART; slice++)
      for (int round = 0; round < 2; round++)
        one_slice_behind((slice / 2 + 2 * (slice % 2) + round) % PARTS, slice, (round * 8 + slice) * 64 + 3 * slice + 1);
    for (int i = 0; i < 7; i++)
      two_slices_behind(i % PARTS, further[i], behind[i], (32 + i) * 64 + 5 * i);
    $display("slow_slices: %0d promotions", model.cnt_promotions);
    quiesce();
    check_counters();
  endtask

  // scan_mode forces the power request high, and the region stays powered
  task automatic run_scan_override();
    watchdog_cycles = 20000;
    configure(1'b1, 2'd1, 3'b111);
    wait_cycles(20);
    if (pwr_peer_req !== 1'b0)
      fail("pwr_peer_req high before power was asked for");
    @(negedge clk_l2);
    scan_mode = 1'b1;
    @(posedge clk_l2);
    #0.01;
    if (pwr_peer_req !== 1'b1)
      fail("pwr_peer_req not forced high by scan_mode");
    while (pwr_peer_ack !== 1'b1)
      @(posedge clk_l2);
    wait_cycles(4);

    // Shift, then both resets at their minimum lengths
    @(negedge clk_l2);
    scan_en = 1'b1;
    shift_window = 1'b1;
    wait_cycles(40);
    @(negedge clk_l2);
    scan_en = 1'b0;
    fab_reset();
    l2_reset();
    shift_window = 1'b0;

    wait_cycles(30);
    wait (!u_ahb.busy);
    reg_write(A_PEER_CTRL, 32'h0100_0000);
    wait_cycles(200);
    if (u_reg.req_low_in_scan != 0)
      fail($sformatf("pwr_peer_req low in %0d cycles of scan_mode", u_reg.req_low_in_scan));
    if (u_reg.ack_falls != 0)
      fail("the peer rail was removed during scan_mode");
    @(negedge clk_l2);
    scan_mode = 1'b0;

    // Out of scan mode, both domains start again from reset
    fork
      fab_reset();
    join_none
    l2_reset();
    wait (rst_fab_n === 1'b1);
    wait_cycles(SLICE_READY_MAX + 8);
    while (pwr_peer_ack === 1'b1)
      @(posedge clk_l2);
    bring_up();
    store_pct = 30;
    for (int i = 0; i < 4; i++)
      u_sync.issue(1 + i, 2'(i), SCOPE_REMOTE, STATUS_DONE);
    wait_quiet();
    quiesce();
    check_registers();
    check_counters();
  endtask

  task automatic finish_run();
    wait_cycles(20);
    if (u_sync.pending() != 0 || model.ops.size() != 0)
      fail($sformatf("%0d sync requests unanswered at the end", u_sync.pending() + model.ops.size()));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else
      $fatal(1, "BENCH FAIL: %0d errors", errors);
  endtask

  // Every bench variable gets its value here, since gate-level runs start
  // with the rest random
  string test;
  int seed;

  initial begin
    rst_l2_n = 1'b0;
    rst_fab_n = 1'b0;
    l2_live = 1'b0;
    fab_live = 1'b0;
    l2_in_reset = 1'b1;
    check_closed = 1'b0;
    shift_window = 1'b0;
    ready_checked = 1'b0;
    power_moving = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    l2_cycle = 0;
    errors = 0;
    l2_reset_start = 0;
    l2_reset_end = 0;
    fab_reset_end = 0;
    watchdog_cycles = 100000;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    max_errors = 1;
    void'($value$plusargs("max_errors=%d", max_errors));
    seed_random(seed);
    test = "workload";
    void'($value$plusargs("test=%s", test));
    reset_settings();
    new_model();
    registers_at_reset();

    // First reset: both domains at their minimum lengths, outputs judged once
    // the reset has acted
    fork
      begin
        #(2.0 * real'(FAB_RESET_CYCLES));
        rst_fab_n = 1'b1;
      end
      begin
        repeat (3) @(posedge clk_fab);
        fab_live = 1'b1;
      end
      begin
        repeat (RESET_CLOSE_CYCLES) @(posedge clk_l2);
        l2_live = 1'b1;
        check_closed = 1'b1;
      end
    join_none
    #(period_ns * real'(L2_RESET_CYCLES) + 0.1);
    l2_reset_end_now();
    wait (rst_fab_n === 1'b1);
    wait_cycles(SLICE_READY_MAX + 8);

    $display("run %s, seed %0d, clk_l2 period %0.3f ns, FLUSH_ENTRIES %0d", test, seed, period_ns, FLUSH_ENTRIES);
    case (test)
      "workload": run_workload();
      "resets": run_resets();
      "power_cycle": run_power_cycle();
      "full_tables": run_full_tables();
      "store_storm": run_store_storm();
      "preclean": run_preclean();
      "remote_burst": run_remote_burst();
      "late_peer": run_late_peer();
      "fast_peer": run_fast_peer();
      "fence_contention": run_fence_contention();
      "scan_override": run_scan_override();
      "slow_slices": run_slow_slices();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end
endmodule
