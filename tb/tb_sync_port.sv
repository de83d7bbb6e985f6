// SM fabric side of the sync port: requests, responses and their checks
module tb_sync_port
  import rsp_pkg::*;
  import rsp_tb_pkg::*;
(
  input  logic              clk_l2,
  input  logic              l2_live,
  input  logic              l2_in_reset,
  input  logic              check_closed,
  input  logic              shift_window,
  input  logic              ready_checked,
  input  logic              peer_link_en,
  input  logic              power_moving,

  output logic              sync_req_valid,
  input  logic              sync_req_ready,
  output logic [SYNC_W-1:0] sync_req_data,
  input  logic              sync_rsp_valid,
  output logic              sync_rsp_ready,
  input  logic [SYNC_W-1:0] sync_rsp_data
);

  typedef struct packed {
    logic [7:0] requester;
    logic [1:0] kind;
    logic       scope;
    logic [2:0] status;
  } request_t;

  request_t waiting[$];
  sync_op current;
  bit presenting;
  int tag_next;
  int last_tag;

  bit rsp_held;
  logic [SYNC_W-1:0] rsp_last;
  int port_busy_run;
  // Requests open after the previous edge, and the kind taken at each of the
  // last two edges (0 none, 1 fence, 2 promotion)
  int promotions_before;
  int fences_before;
  logic [1:0] taken_kind[2];
  bit held_reported;

  // Counters read by the runs
  int issued;
  int answered;
  int statuses[4];
  int ready_low_cycles;

  function automatic void clear_all();
    waiting.delete();
    current = null;
    presenting = 1'b0;
    rsp_held = 1'b0;
    rsp_last = '0;
    port_busy_run = 0;
    promotions_before = 0;
    fences_before = 0;
    taken_kind[0] = 2'd0;
    taken_kind[1] = 2'd0;
    held_reported = 1'b0;
    issued = 0;
    answered = 0;
    ready_low_cycles = 0;
    for (int i = 0; i < 4; i++)
      statuses[i] = 0;
  endfunction

  // A request for the port; status 4 leaves the expected status to the model
  function automatic void issue(int requester, logic [1:0] kind, logic scope, int status = 4);
    request_t request;
    request.requester = 8'(requester);
    request.kind = kind;
    request.scope = scope;
    request.status = 3'(status);
    waiting.push_back(request);
    issued++;
  endfunction

  function automatic int pending();
    return waiting.size() + (presenting ? 1 : 0);
  endfunction

  function automatic int open_count();
    return pending() + model.ops.size() - (presenting ? 1 : 0);
  endfunction

  // An L2 reset forgets every accepted request; one still on the port is
  // offered again after the reset
  function automatic void l2_reset();
    if (presenting) begin
      request_t request;
      request.requester = 8'(current.requester);
      request.kind = current.kind;
      request.scope = current.scope;
      request.status = 3'(current.expect_status < 0 ? 4 : current.expect_status);
      waiting.push_front(request);
      presenting = 1'b0;
    end
    rsp_held = 1'b0;
    taken_kind[0] = 2'd0;
    taken_kind[1] = 2'd0;
  endfunction

  function automatic int new_tag();
    do
      tag_next = (tag_next + 1) % 65536;
    while (model.ops.exists(tag_next));
    return tag_next;
  endfunction

  // Expected status of a promotion, or -1 where several are allowed
  function automatic int promotion_status(sync_op op);
    if (op.expect_status >= 0)
      return op.expect_status;
    if (!op.link_high_seen && !op.power_seen)
      return (op.mask == 3'b000) ? -1 : int'(STATUS_LOCAL_ONLY);
    if (!op.link_low_seen && !op.power_seen && !op.slow_peer)
      return int'(STATUS_DONE);
    return -1;
  endfunction

  function automatic void respond(logic [SYNC_W-1:0] data);
    int tag = int'(data[SY_TAG_LSB+:SY_TAG_W]);
    logic [1:0] status = data[SY_STATUS_LSB+:2];
    sync_op op;
    if (!model.ops.exists(tag) || model.ops[tag].accepted < 0) begin
      fail($sformatf("response with tag %0d answers no accepted request", tag));
      return;
    end
    op = model.ops[tag];
    if (data[SY_REQUESTER_LSB+:SY_REQUESTER_W] != 8'(op.requester) || data[SY_KIND_LSB+:2] != op.kind ||
        data[SY_SCOPE_BIT] != op.scope)
      fail($sformatf("response of tag %0d does not echo its request: %016x", tag, data));
    if (data[27] != 1'b0 || data[63:30] != '0)
      fail($sformatf("response of tag %0d has nonzero reserved bits: %016x", tag, data));
    statuses[status]++;
    answered++;

    if (!op.promotion) begin
      int cycles = int'(l2_cycle - op.first_valid);
      logic [1:0] expected = op.disabled ? STATUS_DISABLED : STATUS_DONE;
      if (status != expected)
        fail($sformatf("fence tag %0d answered with status %0d, expected %0d", tag, status, expected));
      if (!op.disabled) begin
        model.cnt_fences++;
        foreach (model.ops[t])
          if (model.ops[t].promotion && model.ops[t].accepted >= 0 && model.ops[t].accepted < op.accepted &&
              model.ops[t].requester == op.requester)
            fence_passes(op, model.ops[t]);
        if (!op.contended && !op.fence_waits) begin
          model.fences_clean++;
          if (cycles > model.fence_max)
            model.fence_max = cycles;
          if (cycles > FENCE_MAX_CYCLES)
            fail($sformatf("fence tag %0d without contention answered after %0d cycles", tag, cycles));
        end
      end
    end else begin
      int expected = promotion_status(op);
      if (status == STATUS_DISABLED)
        fail($sformatf("promotion tag %0d answered disabled while CTRL.enable was 1", tag));
      else if (expected >= 0 && int'(status) != expected)
        fail($sformatf("promotion tag %0d kind %0d answered with status %0d, expected %0d", tag, op.kind, status,
                       expected));
      model.check_needs(op.needs, $sformatf("response of tag %0d", tag));
      if (op.kind != KIND_RELEASE) begin
        longint after = op.accepted;
        bit all_known = op.mask != 3'b000;
        model.check_inval_all(after, l2_cycle, $sformatf("response of tag %0d", tag));
        for (int k = 0; k < PEERS; k++)
          if (op.mask[k]) begin
            if (op.ack_time[k] < 0)
              all_known = 1'b0;
            else if (op.ack_time[k] > after)
              after = op.ack_time[k];
          end
        if (all_known && status == STATUS_DONE)
          model.check_inval_all(after, l2_cycle, $sformatf("response of tag %0d after its last ACK", tag));
      end
      if (status == STATUS_DONE)
        for (int k = 0; k < PEERS; k++)
          if (op.mask[k]) begin
            bit found;
            longint acked;
            model.fresh_consume(k, op.accepted, l2_cycle, found, acked);
            if (!found)
              fail($sformatf("promotion tag %0d answered done without an ACK from peer index %0d", tag, k));
            else if (op.fenced >= 0 && acked >= op.fenced)
              fail($sformatf("promotion tag %0d got its ACK from peer index %0d after a later fence was answered",
                             tag, k));
          end
      model.cnt_promotions++;
      if (status == STATUS_LOCAL_ONLY)
        model.cnt_local_only++;
      if (status == STATUS_PEER_LOST)
        model.cnt_peer_lost++;
    end
    model.responses_done++;
    model.ops.delete(tag);
  endfunction

  // A fence may leave ahead of the answer of an earlier promotion of its
  // requester, but only once that promotion has completed, so its local
  // passes must be done by then. Its peer ACKs are checked against the fence
  // when its own answer comes.
  function automatic void fence_passes(sync_op fence, sync_op promotion);
    model.check_needs(promotion.needs, $sformatf("fence tag %0d answered before promotion tag %0d", fence.tag,
                                                  promotion.tag));
    if (promotion.kind != KIND_RELEASE)
      model.check_inval_all(promotion.accepted, l2_cycle, $sformatf("fence tag %0d answered before promotion tag %0d",
                                                                    fence.tag, promotion.tag));
    if (promotion.fenced < 0)
      promotion.fenced = l2_cycle;
  endfunction

  // Response port: a promotion answer or a fence from the wait table that
  // finds the port busy for 16 cycles may go ahead of fresh fences, which is
  // contention for every fence waiting at that time
  always @(posedge clk_l2) begin
    // Shift window: no checks, reset state
    if (shift_window)
      clear_all();
    else if (l2_in_reset) begin
      if (l2_live && check_closed && (sync_req_ready !== 1'b0 || sync_rsp_valid !== 1'b0))
        fail("sync port open during L2 reset");
      port_busy_run = 0;
    end else if (l2_live) begin
      if ($isunknown(sync_req_ready) || $isunknown(sync_rsp_valid))
        fail("sync_req_ready or sync_rsp_valid unknown");
      if (rsp_held && (sync_rsp_valid !== 1'b1 || sync_rsp_data !== rsp_last))
        fail("sync response withdrawn or changed before it was taken");

      // Flags of open requests
      foreach (model.ops[t]) begin
        sync_op op;
        op = model.ops[t];
        if (peer_link_en === 1'b1)
          op.link_high_seen = 1'b1;
        else
          op.link_low_seen = 1'b1;
        if (power_moving)
          op.power_seen = 1'b1;
        if (!op.promotion && !op.disabled && !sync_rsp_ready)
          op.contended = 1'b1;
      end
      if (sync_rsp_valid === 1'b1 && !rsp_held && port_busy_run >= 16)
        foreach (model.ops[t])
          if (!model.ops[t].promotion)
            model.ops[t].contended = 1'b1;
      if (sync_rsp_valid === 1'b1 || !sync_rsp_ready)
        port_busy_run++;
      else
        port_busy_run = 0;

      // Ready may fall only when the parking queue, or the fence wait table
      // with its compare stage, could fill up with the requests already
      // taken. Ready is registered, so it is judged against the requests open
      // after the previous edge. Every open fence may be in the wait table, a
      // parked promotion means that at least 15 slots are busy, and a request
      // taken at either of the two edges before may still go to either table.
      if (sync_req_ready !== 1'b1 && ready_checked) begin
        int recent_promotions;
        int recent_fences;
        recent_promotions = int'(taken_kind[0] == 2'd2) + int'(taken_kind[1] == 2'd2);
        recent_fences = int'(taken_kind[0] == 2'd1) + int'(taken_kind[1] == 2'd1);
        ready_low_cycles++;
        if (promotions_before + recent_fences < PROMO_SLOTS - 1 + PARK_DEPTH - 1 &&
            fences_before + recent_promotions < FENCE_WAIT_DEPTH)
          fail($sformatf("sync_req_ready low with %0d promotions and %0d fences open", promotions_before,
                         fences_before));
      end
      taken_kind[1] = taken_kind[0];
      taken_kind[0] = 2'd0;

      // Request transfer
      if (presenting) begin
        if (sync_req_ready === 1'b1) begin
          model.accepted(current, l2_cycle);
          taken_kind[0] = current.promotion ? 2'd2 : 2'd1;
          presenting = 1'b0;
        end else if (!current.promotion)
          current.contended = 1'b1;
      end

      // Response transfer
      if (sync_rsp_valid === 1'b1 && sync_rsp_ready) begin
        respond(sync_rsp_data);
        rsp_held = 1'b0;
      end else begin
        rsp_held = sync_rsp_valid === 1'b1;
        rsp_last = sync_rsp_data;
      end
    end
    promotions_before = model.promotions_open();
    fences_before = model.fences_open();
  end

  // Request and ready for the next edge
  always @(negedge clk_l2) begin
    if (!presenting && waiting.size() > 0 && l2_live && !shift_window) begin
      request_t request;
      int tag;
      request = waiting.pop_front();
      tag = new_tag();
      current = model.add_op(tag, int'(request.requester), request.kind, request.scope, l2_cycle);
      if (request.status != 3'd4)
        current.expect_status = int'(request.status);
      last_tag = tag;
      presenting = 1'b1;
    end
    if (presenting) begin
      sync_req_valid = 1'b1;
      sync_req_data = '0;
      sync_req_data[SY_REQUESTER_LSB+:SY_REQUESTER_W] = 8'(current.requester);
      sync_req_data[SY_TAG_LSB+:SY_TAG_W] = 16'(current.tag);
      sync_req_data[SY_KIND_LSB+:2] = current.kind;
      sync_req_data[SY_SCOPE_BIT] = current.scope;
    end else begin
      sync_req_valid = 1'b0;
      sync_req_data = '0;
    end
    sync_rsp_ready = chance(sync_rsp_ready_pct);
  end

  initial begin
    sync_req_valid = 1'b0;
    sync_req_data = '0;
    sync_rsp_ready = 1'b0;
    tag_next = 0;
    last_tag = 0;
    clear_all();
  end
endmodule
