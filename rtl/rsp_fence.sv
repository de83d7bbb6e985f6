// Fence ordering and promotion slots
//
// A remote request takes a free promotion slot and is started in the collector,
// or waits in order in the parking queue while all 16 slots are busy. A local
// fence, and any request while cfg_enable is low, is compared in one cycle with
// the requester id of every busy slot and every parked request. Without a match
// it is answered in the next cycle, and with one it moves to the fence wait
// table until every slot that it names is done.
module rsp_fence
  import rsp_pkg::*;
(
  input  logic                      clk_l2,
  input  logic                      rst_l2_n,

  input  logic                      cfg_enable,

  // Registered request from the sync port
  input  logic                      req_valid,
  input  logic [SY_REQUESTER_W-1:0] req_requester,
  input  logic [SY_TAG_W-1:0]       req_tag,
  input  logic [1:0]                req_kind,
  input  logic                      req_remote,

  // Occupancy for the sync port ready
  output logic [4:0]                park_used,
  output logic [3:0]                wait_used,

  // Answers to the sync port
  output logic                      rsp_valid,
  input  logic                      rsp_room,
  output logic [SY_REQUESTER_W-1:0] rsp_requester,
  output logic [SY_TAG_W-1:0]       rsp_tag,
  output logic [1:0]                rsp_kind,
  output logic                      rsp_remote,
  output logic [1:0]                rsp_status,

  // Completion collector
  output logic                      slot_start_valid,
  output logic [SLOT_W-1:0]         slot_start_slot,
  output logic [1:0]                slot_start_kind,
  input  logic                      slot_done_valid,
  input  logic [SLOT_W-1:0]         slot_done_slot,
  input  logic [1:0]                slot_done_status,
  output logic                      slot_done_ready,

  // Status and events for the registers
  output logic [PROMO_SLOTS-1:0]    st_active_slots,
  output logic                      ev_fence_done,
  output logic                      ev_promotion_done,
  output logic                      ev_local_only,
  output logic                      ev_peer_lost
);

  localparam int PARK_W = 4;
  localparam int WAIT_W = 3;
  localparam logic [4:0] AGE_LIMIT = 5'd16;

  // Promotion slots
  logic [PROMO_SLOTS-1:0]    slot_valid;
  logic [SY_REQUESTER_W-1:0] slot_requester [PROMO_SLOTS];
  logic [SY_TAG_W-1:0]       slot_tag [PROMO_SLOTS];
  logic [1:0]                slot_kind [PROMO_SLOTS];

  // Parking queue
  logic [PARK_DEPTH-1:0]     park_valid;
  logic [SY_REQUESTER_W-1:0] park_requester [PARK_DEPTH];
  logic [SY_TAG_W-1:0]       park_tag [PARK_DEPTH];
  logic [1:0]                park_kind [PARK_DEPTH];
  logic [PARK_W-1:0]         park_head;
  logic [PARK_W-1:0]         park_tail;
  logic [4:0]                park_count;

  // Compare stage
  logic                      check_valid;
  logic [SY_REQUESTER_W-1:0] check_requester;
  logic [SY_TAG_W-1:0]       check_tag;
  logic [1:0]                check_kind;
  logic                      check_remote;
  logic [PROMO_SLOTS-1:0]    check_slots;
  logic [PARK_DEPTH-1:0]     check_parked;
  logic                      check_clear;

  // Fence wait table
  logic [FENCE_WAIT_DEPTH-1:0] wait_valid;
  logic [SY_REQUESTER_W-1:0]   wait_requester [FENCE_WAIT_DEPTH];
  logic [SY_TAG_W-1:0]         wait_tag [FENCE_WAIT_DEPTH];
  logic [1:0]                  wait_kind [FENCE_WAIT_DEPTH];
  logic                        wait_remote [FENCE_WAIT_DEPTH];
  logic [PROMO_SLOTS-1:0]      wait_slots [FENCE_WAIT_DEPTH];
  logic [PARK_DEPTH-1:0]       wait_parked [FENCE_WAIT_DEPTH];
  logic [FENCE_WAIT_DEPTH-1:0] wait_clear;
  logic [3:0]                  wait_count;
  logic [WAIT_W-1:0]           wait_last;
  logic [4:0]                  wait_age;

  // Promotion answer
  logic                      promo_valid;
  logic [SY_REQUESTER_W-1:0] promo_requester;
  logic [SY_TAG_W-1:0]       promo_tag;
  logic [1:0]                promo_kind;
  logic [1:0]                promo_status;
  logic [4:0]                promo_age;
  logic                      promo_loading;

  // Answer grants
  logic check_ready;
  logic promo_aged;
  logic wait_aged;
  logic grant_promo;
  logic grant_wait;
  logic grant_check;

  // Request decode
  // With cfg_enable low a remote request is ordered and answered like a local
  // fence, and its scope bit alone marks the answer as disabled.
  logic req_fence;
  logic req_promote;

  assign req_fence = req_valid && !(req_remote && cfg_enable);
  assign req_promote = req_valid && req_remote && cfg_enable;

  // Lowest free slot
  logic [PROMO_SLOTS-1:0] slot_free_first;
  logic                   slot_free_any;
  logic [SLOT_W-1:0]      slot_free_index;

  assign slot_free_first = ~slot_valid & (slot_valid + PROMO_SLOTS'(1));
  assign slot_free_any = (slot_valid != '1);

  always_comb begin
    slot_free_index = '0;
    for (int i = 0; i < PROMO_SLOTS; i++) begin
      if (slot_free_first[i]) begin
        slot_free_index = slot_free_index | SLOT_W'(i);
      end
    end
  end

  // Slot starts
  // Parked requests go first, so a new remote request goes straight to a slot
  // only while the queue is empty.
  logic park_move;
  logic park_push;
  logic direct_start;
  logic start_any;

  assign park_move = (park_count != 5'd0) && slot_free_any;
  assign direct_start = req_promote && (park_count == 5'd0) && slot_free_any;
  assign park_push = req_promote && !direct_start;
  assign start_any = park_move || direct_start;

  logic [SY_REQUESTER_W-1:0] start_requester;
  logic [SY_TAG_W-1:0]       start_tag;
  logic [1:0]                start_kind;

  assign start_requester = park_move ? park_requester[park_head] : req_requester;
  assign start_tag = park_move ? park_tag[park_head] : req_tag;
  assign start_kind = park_move ? park_kind[park_head] : req_kind;

  // Slot completions
  // The done handshake only registers the slot as a one-hot. In the next
  // cycle the answer register copies the slot's fields and the slot is freed,
  // so the collector's outputs reach neither the slot table nor a mask. A
  // fence compared in that cycle still sees the slot busy and waits for it.
  logic                   done_take;
  logic [PROMO_SLOTS-1:0] freed_slot;

  assign done_take = slot_done_valid && slot_done_ready;

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      slot_done_ready <= 1'b0;
      freed_slot <= '0;
      promo_loading <= 1'b0;
    end else begin
      slot_done_ready <= !done_take && !promo_loading && !(promo_valid && !grant_promo);
      freed_slot <= done_take ? (PROMO_SLOTS'(1) << slot_done_slot) : '0;
      promo_loading <= done_take;
    end
  end

  // Mask updates for this cycle
  // A freed slot leaves every mask, and a parked request that moves to a slot
  // is replaced by that slot.
  logic [PROMO_SLOTS-1:0] moved_slot;
  logic [PARK_DEPTH-1:0]  moved_park;

  assign moved_slot = park_move ? slot_free_first : '0;
  assign moved_park = park_move ? (PARK_DEPTH'(1) << park_head) : '0;

  function automatic logic [PROMO_SLOTS-1:0] next_slots(
    input logic [PROMO_SLOTS-1:0] slots,
    input logic [PARK_DEPTH-1:0]  parked,
    input logic [PROMO_SLOTS-1:0] freed,
    input logic [PROMO_SLOTS-1:0] moved,
    input logic [PARK_DEPTH-1:0]  moved_from
  );
    next_slots = slots & ~freed;
    if ((parked & moved_from) != '0) begin
      next_slots = next_slots | moved;
    end
  endfunction

  // Fence compare
  logic [PROMO_SLOTS-1:0] slot_match;
  logic [PARK_DEPTH-1:0]  park_match;

  always_comb begin
    for (int i = 0; i < PROMO_SLOTS; i++) begin
      slot_match[i] = slot_valid[i] && (slot_requester[i] == req_requester);
    end
    for (int j = 0; j < PARK_DEPTH; j++) begin
      park_match[j] = park_valid[j] && (park_requester[j] == req_requester);
    end
  end

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= req_fence;
    end
  end

  always_ff @(posedge clk_l2) begin
    if (req_fence) begin
      check_requester <= req_requester;
      check_tag <= req_tag;
      check_kind <= req_kind;
      check_remote <= req_remote;
      check_slots <= next_slots(slot_match, park_match, freed_slot, moved_slot, moved_park);
      check_parked <= park_match & ~moved_park;
      check_clear <= ((slot_match & ~freed_slot) == '0) && (park_match == '0);
    end
  end

  // Ready wait entries, round robin after the last one answered
  // A mask is empty after this cycle's update exactly when it holds no slot
  // but the freed one and no parked request, since a parked request that
  // moves is replaced by its slot. The clear flags are kept in registers.
  logic [FENCE_WAIT_DEPTH-1:0] wait_ready;
  logic                        wait_pick_any;
  logic [WAIT_W-1:0]           wait_pick;
  logic [WAIT_W-1:0]           wait_probe;

  always_comb begin
    for (int k = 0; k < FENCE_WAIT_DEPTH; k++) begin
      wait_ready[k] = wait_valid[k] && wait_clear[k];
    end
  end

  always_comb begin
    wait_pick_any = 1'b0;
    wait_pick = '0;
    wait_probe = '0;
    for (int offset = FENCE_WAIT_DEPTH; offset >= 1; offset--) begin
      wait_probe = wait_last + WAIT_W'(offset);
      if (wait_ready[wait_probe]) begin
        wait_pick_any = 1'b1;
        wait_pick = wait_probe;
      end
    end
  end

  // Answer arbitration
  // Fence answers go first: a fresh fence, then ready wait entries, then the
  // promotion answer. A promotion answer or a ready wait entry that has waited
  // 16 cycles goes first once, so neither can be held off by a steady stream
  // of fences.
  assign check_ready = check_valid && check_clear;
  assign promo_aged = promo_valid && (promo_age == AGE_LIMIT);
  assign wait_aged = wait_pick_any && (wait_age == AGE_LIMIT);

  assign grant_promo = rsp_room && promo_valid && (promo_aged || (!check_ready && !wait_pick_any));
  assign grant_wait = rsp_room && wait_pick_any && !promo_aged && (wait_aged || !check_ready);
  assign grant_check = rsp_room && check_ready && !promo_aged && !wait_aged;

  assign rsp_valid = grant_promo || grant_wait || grant_check;

  always_comb begin
    if (grant_promo) begin
      rsp_requester = promo_requester;
      rsp_tag = promo_tag;
      rsp_kind = promo_kind;
      rsp_remote = SCOPE_REMOTE;
      rsp_status = promo_status;
    end else if (grant_wait) begin
      rsp_requester = wait_requester[wait_pick];
      rsp_tag = wait_tag[wait_pick];
      rsp_kind = wait_kind[wait_pick];
      rsp_remote = wait_remote[wait_pick];
      rsp_status = wait_remote[wait_pick] ? STATUS_DISABLED : STATUS_DONE;
    end else begin
      rsp_requester = check_requester;
      rsp_tag = check_tag;
      rsp_kind = check_kind;
      rsp_remote = check_remote;
      rsp_status = check_remote ? STATUS_DISABLED : STATUS_DONE;
    end
  end

  // Slot table
  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~freed_slot) | (start_any ? slot_free_first : '0);
    end
  end

  always_ff @(posedge clk_l2) begin
    for (int i = 0; i < PROMO_SLOTS; i++) begin
      if (start_any && slot_free_first[i]) begin
        slot_requester[i] <= start_requester;
        slot_tag[i] <= start_tag;
        slot_kind[i] <= start_kind;
      end
    end
  end

  assign st_active_slots = slot_valid;

  // Start to the collector
  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      slot_start_valid <= 1'b0;
      slot_start_slot <= '0;
      slot_start_kind <= '0;
    end else begin
      slot_start_valid <= start_any;
      if (start_any) begin
        slot_start_slot <= slot_free_index;
        slot_start_kind <= start_kind;
      end
    end
  end

  // Parking queue
  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      park_valid <= '0;
      park_head <= '0;
      park_tail <= '0;
      park_count <= '0;
    end else begin
      park_valid <= (park_valid & ~moved_park) | (park_push ? (PARK_DEPTH'(1) << park_tail) : '0);
      park_head <= park_head + PARK_W'(park_move);
      park_tail <= park_tail + PARK_W'(park_push);
      park_count <= park_count + 5'(park_push) - 5'(park_move);
    end
  end

  always_ff @(posedge clk_l2) begin
    for (int j = 0; j < PARK_DEPTH; j++) begin
      if (park_push && (park_tail == PARK_W'(j))) begin
        park_requester[j] <= req_requester;
        park_tag[j] <= req_tag;
        park_kind[j] <= req_kind;
      end
    end
  end

  assign park_used = park_count;

  // Fence wait table
  logic              wait_insert;
  logic [WAIT_W-1:0] wait_free_index;

  assign wait_insert = check_valid && !grant_check;

  always_comb begin
    wait_free_index = '0;
    for (int k = FENCE_WAIT_DEPTH - 1; k >= 0; k--) begin
      if (!wait_valid[k]) begin
        wait_free_index = WAIT_W'(k);
      end
    end
  end

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      wait_valid <= '0;
      wait_count <= '0;
      wait_last <= '0;
    end else begin
      for (int k = 0; k < FENCE_WAIT_DEPTH; k++) begin
        if (wait_insert && (wait_free_index == WAIT_W'(k))) begin
          wait_valid[k] <= 1'b1;
        end else if (grant_wait && (wait_pick == WAIT_W'(k))) begin
          wait_valid[k] <= 1'b0;
        end
      end
      wait_count <= wait_count + 4'(wait_insert) - 4'(grant_wait);
      if (grant_wait) begin
        wait_last <= wait_pick;
      end
    end
  end

  always_ff @(posedge clk_l2) begin
    for (int k = 0; k < FENCE_WAIT_DEPTH; k++) begin
      if (wait_insert && (wait_free_index == WAIT_W'(k))) begin
        wait_requester[k] <= check_requester;
        wait_tag[k] <= check_tag;
        wait_kind[k] <= check_kind;
        wait_remote[k] <= check_remote;
        wait_slots[k] <= next_slots(check_slots, check_parked, freed_slot, moved_slot, moved_park);
        wait_parked[k] <= check_parked & ~moved_park;
        wait_clear[k] <= ((check_slots & ~freed_slot) == '0) && (check_parked == '0);
      end else if (wait_valid[k]) begin
        wait_slots[k] <= next_slots(wait_slots[k], wait_parked[k], freed_slot, moved_slot, moved_park);
        wait_parked[k] <= wait_parked[k] & ~moved_park;
        wait_clear[k] <= ((wait_slots[k] & ~freed_slot) == '0) && (wait_parked[k] == '0);
      end
    end
  end

  assign wait_used = wait_count + 4'(check_valid);

  // Promotion answer register
  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      promo_valid <= 1'b0;
    end else if (promo_loading) begin
      promo_valid <= 1'b1;
    end else if (grant_promo) begin
      promo_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_l2) begin
    if (done_take) begin
      promo_status <= slot_done_status;
    end
  end

  always_ff @(posedge clk_l2) begin
    if (promo_loading) begin
      promo_requester <= '0;
      promo_tag <= '0;
      promo_kind <= '0;
      for (int i = 0; i < PROMO_SLOTS; i++) begin
        if (freed_slot[i]) begin
          promo_requester <= slot_requester[i];
          promo_tag <= slot_tag[i];
          promo_kind <= slot_kind[i];
        end
      end
    end
  end

  // Answer ages
  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      promo_age <= '0;
      wait_age <= '0;
    end else begin
      if (promo_loading) begin
        promo_age <= '0;
      end else if (promo_valid && !grant_promo && (promo_age != AGE_LIMIT)) begin
        promo_age <= promo_age + 5'd1;
      end
      if (grant_wait) begin
        wait_age <= '0;
      end else if (wait_pick_any && (wait_age != AGE_LIMIT)) begin
        wait_age <= wait_age + 5'd1;
      end
    end
  end

  // Event pulses
  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      ev_fence_done <= 1'b0;
      ev_promotion_done <= 1'b0;
      ev_local_only <= 1'b0;
      ev_peer_lost <= 1'b0;
    end else begin
      ev_fence_done <= (grant_check && !check_remote) || (grant_wait && !wait_remote[wait_pick]);
      ev_promotion_done <= grant_promo;
      ev_local_only <= grant_promo && (promo_status == STATUS_LOCAL_ONLY);
      ev_peer_lost <= grant_promo && (promo_status == STATUS_PEER_LOST);
    end
  end

`ifndef SYNTHESIS
  // Checks, from the first reset on
  // The count has an initial value, which simulation keeps from a random start state. It arms the
  // checks only after eight cycles of reset, longer than any reset pipeline that starts at random.
  // Synthesis leaves the checks out, so no check-only register reaches the netlist.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] reset_cycles = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_l2) begin
    if (rst_l2_n && !reset_cycles[3]) begin
      reset_cycles <= '0;
    end else if (!reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  // Table bounds and handshake rules
  logic checks_off;

  assign checks_off = !rst_l2_n || !reset_cycles[3];

  assert property (@(posedge clk_l2) disable iff (checks_off) !(park_push && (park_count == 5'(PARK_DEPTH))));
  assert property (@(posedge clk_l2) disable iff (checks_off) !(wait_insert && (wait_count == 4'(FENCE_WAIT_DEPTH))));
  assert property (@(posedge clk_l2) disable iff (checks_off) !(rsp_valid && !rsp_room));
  assert property (@(posedge clk_l2) disable iff (checks_off) !(done_take && !slot_valid[slot_done_slot]));
`endif

endmodule
