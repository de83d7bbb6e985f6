// Testbench constants, traffic settings and the reference model
package rsp_tb_pkg;
  import rsp_pkg::*;

  // Register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_PEER_CTRL = 12'h008;
  localparam logic [11:0] A_PEER_STATUS = 12'h00c;
  localparam logic [11:0] A_PRECLEAN = 12'h010;
  localparam logic [11:0] A_PEER_TIMEOUT = 12'h014;
  localparam logic [11:0] A_ACTIVE_SLOTS = 12'h018;
  localparam logic [11:0] A_CNT_PROMOTIONS = 12'h020;
  localparam logic [11:0] A_CNT_LOCAL_ONLY = 12'h024;
  localparam logic [11:0] A_CNT_PEER_LOST = 12'h028;
  localparam logic [11:0] A_CNT_FENCES = 12'h02c;
  localparam logic [11:0] A_CNT_INBOUND = 12'h030;
  localparam logic [11:0] A_ERROR = 12'h03c;

  localparam logic [31:0] ID_VALUE = 32'h5253_5001;
  localparam logic [31:0] PEER_CTRL_RESET = 32'h0100_0000;
  localparam logic [31:0] PRECLEAN_RESET = 32'h0000_0800;
  localparam logic [31:0] PEER_TIMEOUT_RESET = 32'h0000_0400;

  localparam int ST_OFF = 0;
  localparam int ST_POWERING_UP = 1;
  localparam int ST_ON = 2;
  localparam int ST_DRAINING = 3;
  localparam int ST_POWERING_DOWN = 4;

  // Bench timing
  localparam int WRITEBACK_CYCLES = 320;
  localparam int L2_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int RESET_CLOSE_CYCLES = 8;
  localparam int SYNC_READY_CYCLES = 16;
  localparam int SLICE_READY_MIN = 64;
  localparam int SLICE_READY_MAX = 96;
  localparam int AHB_MAX_WAIT = 12;
  localparam int FENCE_MAX_CYCLES = 4;
  localparam int REGION_RESET_CYCLES = 16;
  localparam int LINES_PER_SLICE = 4096;
  localparam int LINES = SLICES * LINES_PER_SLICE;
  localparam int ADAPTER_DEPTH = 16;
  localparam int RX_CREDITS = QUEUE_DEPTH;
  localparam int INVAL_HISTORY = 16;

  // Store patterns of the L2 model
  localparam int PAT_WORKING_SET = 0;
  localparam int PAT_DISTINCT_ROWS = 1;
  localparam int PAT_SPARSE_ROWS = 2;

  // Peer answer modes
  localparam int PEER_NORMAL = 0;
  localparam int PEER_SILENT = 1;
  localparam int PEER_DROP = 2;

  // Random numbers (xorshift), seeded from +seed so that every simulator
  // draws the same stream for one seed
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void seed_random(int seed);
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int rnd_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // Failure reporting
  // A run ends at its first failure unless +max_errors asks for more
  longint l2_cycle = 0;
  int errors = 0;
  int max_errors = 1;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", l2_cycle, message);
    if (errors >= max_errors)
      $fatal(1, "BENCH FAIL after %0d errors", errors);
  endfunction

  // Traffic settings, written by the runs
  int store_pct = 0;
  int store_pattern = PAT_WORKING_SET;
  int working_rows = 64;
  int working_cols = 4;
  int clean_pct = 0;
  int flush_ready_pct = 100;
  int wbc_ready_pct = 100;
  int writeback_cycles = WRITEBACK_CYCLES;
  int inval_all_extra = 0;
  bit slice_on[SLICES];
  int peer_mode[PEERS];
  int peer_delay_min[PEERS];
  int peer_delay_max[PEERS];
  int peer_req_pct[PEERS];
  int mark_answers[PEERS];
  int peer_mark_pct = 0;
  int adapter_credit_pct = 100;
  int adapter_forward_pct = 100;
  int pwr_rise_cycles = 20;
  int pwr_fall_cycles = 20;
  int sync_rsp_ready_pct = 100;

  // Software view of the registers the bench wrote
  logic [1:0] own_id = 2'd1;
  logic [2:0] peer_mask = 3'b111;
  bit ctrl_enable = 1'b0;
  int peer_timeout_cycles = 0;

  function automatic logic [1:0] peer_chiplet(int index);
    return (index < own_id) ? 2'(index) : 2'(index + 1);
  endfunction

  function automatic int peer_index(logic [1:0] chiplet);
    return (chiplet < own_id) ? int'(chiplet) : int'(chiplet) - 1;
  endfunction

  function automatic void reset_settings();
    store_pct = 0;
    store_pattern = PAT_WORKING_SET;
    working_rows = 64;
    working_cols = 4;
    clean_pct = 0;
    flush_ready_pct = 100;
    wbc_ready_pct = 100;
    writeback_cycles = WRITEBACK_CYCLES;
    inval_all_extra = 0;
    for (int s = 0; s < SLICES; s++)
      slice_on[s] = 1'b1;
    for (int p = 0; p < PEERS; p++) begin
      peer_mode[p] = PEER_NORMAL;
      peer_delay_min[p] = 20;
      peer_delay_max[p] = 60;
      peer_req_pct[p] = 0;
      mark_answers[p] = -1;
    end
    peer_mark_pct = 0;
    adapter_credit_pct = 100;
    adapter_forward_pct = 100;
    pwr_rise_cycles = 20;
    pwr_fall_cycles = 20;
    sync_rsp_ready_pct = 100;
  endfunction

  // First-in first-out list of packed words. The models keep one per slice or
  // peer as class objects, because Verilator 5.046 loses pushes to an
  // unpacked array of queues indexed by a variable.
  class tb_fifo #(int W = 32);
    logic [W-1:0] items[$];

    function void push(logic [W-1:0] item);
      items.push_back(item);
    endfunction

    function logic [W-1:0] head();
      return items[0];
    endfunction

    function logic [W-1:0] at(int index);
      return items[index];
    endfunction

    function logic [W-1:0] pop();
      logic [W-1:0] item = items[0];
      items.delete(0);
      return item;
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // Lines that must have been written back before a response: the line's key
  // and the L2 cycle in which its newest store entered the L2
  typedef struct packed {
    logic [31:0] key;
    logic [63:0] stored;
  } need_t;

  // One sync request, from its first valid cycle to its response
  class sync_op;
    int tag;
    int requester;
    logic [1:0] kind;
    logic scope;
    longint first_valid;
    longint accepted;
    bit promotion;
    bit disabled;
    logic [2:0] mask;
    bit link_low_seen;
    bit link_high_seen;
    bit power_seen;
    bit slow_peer;
    bit contended;
    bit fence_waits;
    bit req_seen[PEERS];
    longint req_time[PEERS];
    int req_slot[PEERS];
    int req_gen[PEERS];
    longint ack_time[PEERS];
    bit timed_out[PEERS];
    longint fenced;
    int expect_status;
    need_t needs[$];
  endclass

  // One REQ from a peer, from its delivery to our ACK
  class inbound_op;
    int peer;
    int slot;
    int gen;
    longint delivered;
    need_t needs[$];
  endclass

  // Reference model of the dirty lines and of every ordering rule that the
  // ports can show
  class rsp_model;
    longint store_time[LINES];
    longint covered[LINES];
    int stores[LINES];
    int flushes[LINES];
    longint inval_accept[SLICES][INVAL_HISTORY];
    longint inval_done[SLICES][INVAL_HISTORY];
    int inval_next[SLICES];

    sync_op ops[int];
    inbound_op inbound[int];
    longint req_out[int];
    longint fresh_req[$];
    longint fresh_ack[$];
    int fresh_peer[$];
    bit synced[PEERS];
    longint synced_changed;
    int unanswered[PEERS];

    int cnt_promotions;
    int cnt_local_only;
    int cnt_peer_lost;
    int cnt_fences;
    int cnt_inbound;
    int responses_done;
    int fence_max;
    int fences_clean;

    function new();
      clear_lines();
      clear_state();
      fence_max = 0;
      fences_clean = 0;
      responses_done = 0;
    endfunction

    // Dirty lines
    function void clear_lines();
      for (int k = 0; k < LINES; k++) begin
        store_time[k] = -1;
        covered[k] = 0;
        stores[k] = 0;
        flushes[k] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        inval_next[s] = 0;
        for (int i = 0; i < INVAL_HISTORY; i++) begin
          inval_accept[s][i] = -1;
          inval_done[s][i] = -1;
        end
      end
    endfunction

    // L2 reset: requests, inbound REQs and dirty lines recorded before it are forgotten
    function void clear_state();
      ops.delete();
      inbound.delete();
      req_out.delete();
      fresh_req.delete();
      fresh_ack.delete();
      fresh_peer.delete();
      synced_changed = l2_cycle;
      for (int p = 0; p < PEERS; p++) begin
        synced[p] = 1'b0;
        unanswered[p] = 0;
      end
      cnt_promotions = 0;
      cnt_local_only = 0;
      cnt_peer_lost = 0;
      cnt_fences = 0;
      cnt_inbound = 0;
    endfunction

    function void store(int slice, int line, longint stored);
      int key = slice * LINES_PER_SLICE + line;
      if (stored > store_time[key])
        store_time[key] = stored;
      stores[key]++;
    endfunction

    // A line may be flushed again after its completion, or while a stale
    // entry of it is in flight, but never before its first store
    function void flush_sent(int slice, int line);
      int key = slice * LINES_PER_SLICE + line;
      flushes[key]++;
      if (stores[key] == 0)
        fail($sformatf("slice %0d line 0x%03x flushed with no store since the L2 reset", slice, line));
    endfunction

    // A writeback that began in cycle start holds every store made before it
    function void written_back(int slice, int line, longint start);
      int key = slice * LINES_PER_SLICE + line;
      if (start > covered[key])
        covered[key] = start;
    endfunction

    function void inval_all_done(int slice, longint start, longint now);
      int base = slice * LINES_PER_SLICE;
      for (int k = base; k < base + LINES_PER_SLICE; k++)
        if (start > covered[k])
          covered[k] = start;
      inval_accept[slice][inval_next[slice]] = start;
      inval_done[slice][inval_next[slice]] = now;
      inval_next[slice] = (inval_next[slice] + 1) % INVAL_HISTORY;
    endfunction

    function bit dirty(int key);
      return store_time[key] >= 0 && store_time[key] >= covered[key];
    endfunction

    function int dirty_in_slice(int slice);
      int count = 0;
      for (int k = slice * LINES_PER_SLICE; k < (slice + 1) * LINES_PER_SLICE; k++)
        if (dirty(k))
          count++;
      return count;
    endfunction

    function void snapshot(ref need_t needs[$]);
      need_t need;
      needs.delete();
      for (int k = 0; k < LINES; k++)
        if (dirty(k)) begin
          need.key = 32'(k);
          need.stored = 64'(store_time[k]);
          needs.push_back(need);
        end
    endfunction

    function int open_needs(ref need_t needs[$], input int slice);
      int count = 0;
      foreach (needs[i])
        if (int'(needs[i].key) / LINES_PER_SLICE == slice && longint'(needs[i].stored) >= covered[needs[i].key])
          count++;
      return count;
    endfunction

    function void check_needs(ref need_t needs[$], input string what);
      int missing = 0;
      foreach (needs[i])
        if (longint'(needs[i].stored) >= covered[needs[i].key]) begin
          if (missing < 3)
            fail($sformatf("%s: slice %0d line 0x%03x stored in cycle %0d not written back", what,
                           int'(needs[i].key) / LINES_PER_SLICE, int'(needs[i].key) % LINES_PER_SLICE,
                           longint'(needs[i].stored)));
          missing++;
        end
      if (missing > 3)
        fail($sformatf("%s: %0d lines in all not written back", what, missing));
    endfunction

    // Every slice must have finished an invalidate-all that it accepted after
    // cycle after and completed before cycle deadline
    function void check_inval_all(longint after, longint deadline, string what);
      for (int s = 0; s < SLICES; s++) begin
        bit found = 1'b0;
        for (int i = 0; i < INVAL_HISTORY; i++)
          if (inval_accept[s][i] > after && inval_done[s][i] >= 0 && inval_done[s][i] < deadline)
            found = 1'b1;
        if (!found) begin
          fail($sformatf("%s: slice %0d ran no invalidate-all between cycles %0d and %0d", what, s, after,
                         deadline));
          return;
        end
      end
    endfunction

    // Sync port
    function sync_op add_op(int tag, int requester, logic [1:0] kind, logic scope, longint first_valid);
      sync_op op = new;
      op.tag = tag;
      op.requester = requester;
      op.kind = kind;
      op.scope = scope;
      op.first_valid = first_valid;
      op.accepted = -1;
      op.promotion = 1'b0;
      op.disabled = 1'b0;
      op.mask = 3'b000;
      op.link_low_seen = 1'b0;
      op.link_high_seen = 1'b0;
      op.power_seen = 1'b0;
      op.slow_peer = 1'b0;
      op.contended = 1'b0;
      op.fence_waits = 1'b0;
      for (int p = 0; p < PEERS; p++) begin
        op.req_seen[p] = 1'b0;
        op.req_time[p] = -1;
        op.req_slot[p] = -1;
        op.req_gen[p] = -1;
        op.ack_time[p] = -1;
        op.timed_out[p] = 1'b0;
      end
      op.fenced = -1;
      op.expect_status = -1;
      ops[tag] = op;
      return op;
    endfunction

    // A promotion of the same requester still unanswered holds a fence up
    function bit requester_busy(int requester, int except_tag);
      foreach (ops[t])
        if (t != except_tag && ops[t].promotion && ops[t].accepted >= 0 && ops[t].requester == requester)
          return 1'b1;
      return 1'b0;
    endfunction

    function int promotions_open();
      int count = 0;
      foreach (ops[t])
        if (ops[t].promotion && ops[t].accepted >= 0)
          count++;
      return count;
    endfunction

    function int fences_open();
      int count = 0;
      foreach (ops[t])
        if (!ops[t].promotion && ops[t].accepted >= 0)
          count++;
      return count;
    endfunction

    function void accepted(sync_op op, longint now);
      op.accepted = now;
      op.promotion = op.scope == SCOPE_REMOTE && ctrl_enable;
      op.disabled = op.scope == SCOPE_REMOTE && !ctrl_enable;
      op.mask = peer_mask;
      for (int k = 0; k < PEERS; k++)
        if (op.mask[k] && (peer_mode[k] == PEER_SILENT ||
                           (peer_timeout_cycles > 0 && peer_delay_max[k] >= peer_timeout_cycles - 200)))
          op.slow_peer = 1'b1;
      if (op.promotion)
        snapshot(op.needs);
      else if (requester_busy(op.requester, op.tag))
        op.fence_waits = 1'b1;
    endfunction

    // Peer accounting, as the DUT must see it
    function int req_key(int peer, int slot, int gen);
      return peer * 32 + slot * 2 + gen;
    endfunction

    function void set_synced(int peer, bit value);
      synced[peer] = value;
      synced_changed = l2_cycle;
    endfunction

    function void count_req(int peer, int change);
      unanswered[peer] += change;
    endfunction

    function void req_sent(int key, longint now);
      req_out[key] = now;
    endfunction

    function void add_inbound(int key, inbound_op op);
      inbound[key] = op;
    endfunction

    // The MARK_ACK of the newest epoch: every REQ sent before it has been
    // given up, and the count of unanswered REQs starts again
    function void resync(int peer);
      int keys[$];
      synced[peer] = 1'b1;
      synced_changed = l2_cycle;
      unanswered[peer] = 0;
      foreach (req_out[key])
        if (key / 32 == peer)
          keys.push_back(key);
      foreach (keys[i])
        req_out.delete(keys[i]);
    endfunction

    function void link_up();
      req_out.delete();
      synced_changed = l2_cycle;
      for (int p = 0; p < PEERS; p++) begin
        synced[p] = 1'b0;
        unanswered[p] = 0;
      end
    endfunction

    function void fresh_consume(int peer, longint after, longint deadline, output bit found, output longint acked);
      int best = -1;
      found = 1'b0;
      acked = -1;
      foreach (fresh_req[i])
        if (fresh_peer[i] == peer && fresh_req[i] > after && fresh_ack[i] < deadline)
          if (best < 0 || fresh_req[i] < fresh_req[best])
            best = i;
      if (best >= 0) begin
        acked = fresh_ack[best];
        fresh_req.delete(best);
        fresh_ack.delete(best);
        fresh_peer.delete(best);
        found = 1'b1;
      end
    endfunction
  endclass

  rsp_model model;

  function automatic void new_model();
    model = new;
  endfunction
endpackage
