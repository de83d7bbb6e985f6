// Four-state run of the top RTL with the peer rail removed and restored in mid-workload
`timescale 1ps / 1ps

module hanley_rsp_region_tb;
  import rsp_pkg::*;

  parameter int L2_PERIOD_PS = 892;
  localparam int FAB_PERIOD_PS = 2000;
  localparam int L2_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 3000;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_PEER_CTRL = 12'h008;
  localparam logic [11:0] REG_PEER_STATUS = 12'h00c;

  // CTRL: enabled, chiplet 1, all three peers expected
  localparam logic [31:0] CTRL_VALUE = 32'h0000_0073;
  // PEER_CTRL: drain time-out of 256 x 16 cycles, power on or off
  localparam logic [31:0] PEER_ON = 32'h0100_0001;
  localparam logic [31:0] PEER_OFF = 32'h0100_0000;

  logic clk_l2;
  logic clk_fab;
  logic rst_l2_n;
  logic rst_fab_n;

  initial clk_l2 = 1'b0;
  always #(L2_PERIOD_PS / 2) clk_l2 = !clk_l2;
  initial clk_fab = 1'b0;
  always #(FAB_PERIOD_PS / 2) clk_fab = !clk_fab;

  `include "hanley_rsp_ports.svh"
  `include "region_state.svh"

  // Bad inputs, to see each check fail: clamp_x forces the clamp enable unknown while the rail is
  // off, stay_on leaves the region powered through the off phase, no_rail never brings the rail back
  string fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
  end

  // Rail off: the region's outputs and flops are forced unknown and its queue words overwritten.
  // When the rail returns the forces are released, so each flop stays unknown until the region
  // reset clocks it.
  bit rail_was_on;
  int rail_offs;

  initial begin
    rail_was_on = 1'b0;
    rail_offs = 0;
    region_state_unknown();
    region_memories_unknown();
  end

  always @(rail_on) begin
    if (rail_on === 1'b1) begin
      rail_was_on = 1'b1;
      region_memories_unknown();
      region_state_release();
      if (fault == "clamp_x")
        release dut.clamp_en;
    end else if (rail_was_on) begin
      rail_offs++;
      region_state_unknown();
      region_memories_unknown();
      if (fault == "clamp_x")
        force dut.clamp_en = 1'bx;
    end
  end

  // Checks on every edge of clk_l2 once the reset has ended: the clamp outputs, which are also the
  // always-on inputs fed from the region, and the control outputs of the top
  bit checking;
  int clamp_misses;
  int control_misses;
  longint cycle;

  initial begin
    checking = 1'b0;
    clamp_misses = 0;
    control_misses = 0;
    cycle = 0;
  end

  always @(posedge clk_l2) cycle++;

  always @(clk_l2) begin
    if (checking) begin
      if ($isunknown(dut.u_clamp_port.data_out) || $isunknown(dut.u_clamp_core.data_out)) begin
        clamp_misses++;
        if (clamp_misses <= 5)
          $display("cycle %0d: unknown passed a clamp (port %b, core %b, clamp_en %b, rail %b)", cycle,
                   $isunknown(dut.u_clamp_port.data_out), $isunknown(dut.u_clamp_core.data_out), dut.clamp_en,
                   rail_on);
      end
      if ($isunknown({slc_dirty_ready, slc_flush_valid, slc_wbc_ready, sync_req_ready, sync_rsp_valid,
                      peer_tx_valid, peer_rx_credit, peer_link_en, pwr_peer_req})
          || (sync_rsp_valid === 1'b1 && $isunknown(sync_rsp_data))
          || (peer_tx_valid === 1'b1 && $isunknown(peer_tx_flit))) begin
        control_misses++;
        if (control_misses <= 5)
          $display("cycle %0d: unknown control output", cycle);
      end
    end
  end

  // Software and the fabric
  int tags [$];
  int before_off [$];
  int while_off [$];
  int after_on [$];
  int failures;

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_l2);
  endtask

  task automatic wait_answered(int group [$], string name);
    int waited;
    waited = 0;
    foreach (group[i]) begin
      while (!u_sync.answered(group[i]) && waited < WAIT_LIMIT) begin
        @(posedge clk_l2);
        waited++;
      end
      if (!u_sync.answered(group[i]))
        fail($sformatf("%s: tag %0d got no response within %0d cycles", name, group[i], WAIT_LIMIT));
    end
  endtask

  // Polls PEER_STATUS until the state field has the given value, and with state 2 until every
  // peer's link is synchronized
  task automatic wait_peer_state(logic [2:0] state, output bit reached);
    logic [31:0] status;
    int polls;
    reached = 1'b0;
    for (polls = 0; polls < 60 && !reached; polls++) begin
      u_ahb.read_register(REG_PEER_STATUS, status);
      reached = status[2:0] == state && (state != 3'd2 || status[8:6] == 3'b111);
      if (!reached)
        wait_cycles(20);
    end
  endtask

  function automatic int promote(int index);
    logic [1:0] kind;
    case (index % 3)
      0: kind = KIND_ACQUIRE;
      1: kind = KIND_RELEASE;
      default: kind = KIND_ACQ_REL;
    endcase
    return u_sync.request(kind, SCOPE_REMOTE, 8'(16 + index % 4));
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      STATUS_DONE: return "done";
      STATUS_LOCAL_ONLY: return "local_only";
      STATUS_PEER_LOST: return "peer_lost";
      default: return "disabled";
    endcase
  endfunction

  initial begin
    bit reached;
    int reqs;
    int acks;
    int inbound;
    longint start_cycle;
    failures = 0;

    // Both resets at their minimum lengths
    rst_l2_n = 1'b0;
    rst_fab_n = 1'b0;
    fork
      repeat (L2_RESET_CYCLES) @(posedge clk_l2);
      repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
    join
    @(negedge clk_l2);
    rst_l2_n = 1'b1;
    rst_fab_n = 1'b1;
    checking = 1'b1;
    wait_cycles(100);

    // Region on, with peers answering and sending requests of their own
    u_ahb.write_register(REG_CTRL, CTRL_VALUE);
    u_ahb.write_register(REG_PEER_CTRL, PEER_ON);
    wait_peer_state(3'd2, reached);
    if (!reached)
      fail("the region did not come up at the first power-up");
    $display("cycle %0d: region on, links synchronized", cycle);
    u_slices.store_rate = 20;
    u_peers.inbound_interval = 150;

    // Promotions with the peers running
    for (int i = 0; i < 8; i++) begin
      before_off.push_back(promote(i));
      wait_cycles(40);
    end
    wait_answered(before_off[0:3], "promotion before the power-down");
    foreach (before_off[i])
      if (i < 4 && u_sync.status[before_off[i]] != STATUS_DONE)
        fail($sformatf("promotion %0d with the region on ended %s", i, status_name(u_sync.status[before_off[i]])));

    // Power-down in the middle of the workload. The peers stop sending first, as their software
    // takes this chiplet out of their masks, and promotions go on during the drain.
    u_peers.inbound_interval = 0;
    $display("cycle %0d: power-down requested with %0d promotions open", cycle, u_sync.open_requests());
    if (fault != "stay_on")
      u_ahb.write_register(REG_PEER_CTRL, PEER_OFF);
    for (int i = 8; i < 12; i++) begin
      before_off.push_back(promote(i));
      wait_cycles(20);
    end
    if (fault != "stay_on") begin
      wait_peer_state(3'd0, reached);
      if (!reached || rail_on !== 1'b0)
        fail("the region did not power down");
    end
    wait_answered(before_off, "promotion around the power-down");
    $display("cycle %0d: region off, rail %b", cycle, rail_on);

    // Acquires while the rail is off complete chiplet-local
    for (int i = 0; i < 4; i++) begin
      while_off.push_back(u_sync.request(KIND_ACQUIRE, SCOPE_REMOTE, 8'(32 + i)));
      wait_cycles(30);
    end
    wait_answered(while_off, "acquire while the region was off");
    foreach (while_off[i])
      if (u_sync.status[while_off[i]] != STATUS_LOCAL_ONLY)
        fail($sformatf("acquire issued while the region was off ended %s, not local_only",
                       status_name(u_sync.status[while_off[i]])));
    wait_cycles(100);

    // Power-up, and traffic in both directions again
    if (fault == "no_rail")
      u_rail.rises_allowed = 1;
    u_peers.clear_counts();
    start_cycle = cycle;
    u_ahb.write_register(REG_PEER_CTRL, PEER_ON);
    wait_peer_state(3'd2, reached);
    if (!reached)
      fail("the region did not come up again");
    else
      $display("cycle %0d: region on again after %0d cycles", cycle, cycle - start_cycle);
    u_peers.inbound_interval = 150;
    for (int i = 0; i < 6; i++) begin
      after_on.push_back(promote(i));
      wait_cycles(40);
    end
    wait_answered(after_on, "promotion after the power-up");
    wait_cycles(300);
    reqs = 0;
    acks = 0;
    inbound = 0;
    for (int p = 0; p < PEERS; p++) begin
      reqs += u_peers.reqs_seen[p];
      acks += u_peers.acks_delivered[p];
      inbound += u_peers.inbound_acked[p];
    end
    $display("after the power-up: %0d REQs sent, %0d ACKs delivered, %0d inbound REQs answered", reqs, acks, inbound);
    for (int p = 0; p < PEERS; p++)
      if (u_peers.reqs_seen[p] == 0 || u_peers.acks_delivered[p] == 0 || u_peers.inbound_acked[p] == 0)
        fail($sformatf("peer traffic did not resume with peer %0d", p));
    foreach (after_on[i])
      if (!u_sync.answered(after_on[i]) || u_sync.status[after_on[i]] != STATUS_DONE)
        fail($sformatf("peer traffic did not resume: promotion %0d after the power-up ended %s", i,
                       u_sync.answered(after_on[i]) ? status_name(u_sync.status[after_on[i]]) : "without a response"));

    // Summary
    foreach (before_off[i])
      if (u_sync.answered(before_off[i]))
        $display("promotion %0d around the power-down: %s", i, status_name(u_sync.status[before_off[i]]));
    foreach (while_off[i])
      $display("acquire %0d while off: %s", i, status_name(u_sync.status[while_off[i]]));
    $display("cycles %0d, stores %0d, flushes %0d, region variables forced %0d, rail offs %0d", cycle,
             u_slices.stores, u_slices.flushes, REGION_FORCED, rail_offs);
    if (clamp_misses > 0)
      fail($sformatf("unknown passed a clamp in %0d samples", clamp_misses));
    if (control_misses > 0)
      fail($sformatf("unknown control output in %0d samples", control_misses));
    if (failures == 0)
      $display("XSIM REGION PASS");
    else
      $error("XSIM REGION FAIL: %0d checks", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(longint'(60000) * L2_PERIOD_PS);
    $error("XSIM REGION FAIL: watchdog");
    $finish;
  end

endmodule
