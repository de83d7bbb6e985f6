// Model of the 32 L2 slices: stores, clean events, flushes and completions
module tb_l2_slices
  import rsp_pkg::*;
  import rsp_tb_pkg::*;
(
  input  logic                    clk_l2,
  input  logic                    l2_live,
  input  logic                    l2_in_reset,
  input  logic                    check_closed,
  input  logic                    shift_window,

  output logic [SLICES-1:0]       slc_dirty_valid,
  input  logic [SLICES-1:0]       slc_dirty_ready,
  output logic [SLICES*EV_W-1:0]  slc_dirty_event,
  input  logic [SLICES-1:0]       slc_flush_valid,
  output logic [SLICES-1:0]       slc_flush_ready,
  input  logic [SLICES*FR_W-1:0]  slc_flush_req,
  output logic [SLICES-1:0]       slc_wbc_valid,
  input  logic [SLICES-1:0]       slc_wbc_ready,
  output logic [SLICES*WBC_W-1:0] slc_wbc_data
);

  // Pending events per slice, oldest first
  typedef struct packed {
    logic        clean;
    logic [11:0] line;
    logic [63:0] made;
  } event_t;

  // Writebacks in flight: a flush answered after WRITEBACK_CYCLES, or the
  // L2's own writeback that may end in a clean event
  typedef struct packed {
    logic [63:0] due;
    logic [63:0] start;
    logic [63:0] seen;
    logic [11:0] line;
    logic [5:0]  entry;
    logic [1:0]  op;
  } writeback_t;

  tb_fifo #($bits(event_t)) events[SLICES];
  tb_fifo #($bits(writeback_t)) flushes[SLICES];
  tb_fifo #($bits(writeback_t)) own[SLICES];
  bit entry_busy[SLICES][64];
  int line_requests[SLICES];
  int inval_requests[SLICES];
  longint made_last[SLICES][LINES_PER_SLICE];
  longint taken_last[SLICES][LINES_PER_SLICE];
  int in_flight[SLICES][LINES_PER_SLICE];
  longint valid_since[SLICES];
  int row_next[SLICES];

  // Cycle of the clean event or completion after which the slice knows a
  // line is clean, or -1, and the slice's recent line requests
  localparam int RECENT = 80;
  longint clean_since[SLICES][LINES_PER_SLICE];
  longint recent_seen[SLICES][RECENT];
  int recent_line[SLICES][RECENT];
  int recent_next[SLICES];
  bit background_banned[SLICES];
  int stored_recent[SLICES][8];
  int stored_next[SLICES];

  // Counters read by the runs
  longint completions = 0;
  longint flush_count = 0;
  longint store_count = 0;
  longint clean_count = 0;
  longint last_completion[SLICES];
  int busy_max[SLICES];
  int background_max = 0;
  int background_peak[SLICES];
  longint both_valid_cycles = 0;

  // Round trips of each entry inside the drain window
  bit measuring = 1'b0;
  longint entry_first[SLICES][64];
  longint entry_last[SLICES][64];
  int entry_trips[SLICES][64];
  bit watch_background = 1'b0;

  // Completions held back by the L2, and lines that no flush may reach once
  // their clean event is taken
  bit hold_completions = 1'b0;
  bit watch_cleans = 1'b0;
  bit clean_watched[SLICES][LINES_PER_SLICE];
  longint ready_rise[SLICES];
  bit ready_seen[SLICES];
  logic [SLICES-1:0] last_flush_valid;
  logic [SLICES*FR_W-1:0] last_flush_req;

  // Completions in the order they fall due rather than the order of the
  // requests, with one entry of each slice answered late_extra cycles later
  // than the others
  bit any_order = 1'b0;
  int late_entry[SLICES];
  int late_extra = 0;
  int answer_index[SLICES];

  // Flushes still in flight of the lines below row pass_rows, which a run
  // leaves to one pass. While watch_pass is set, a flush of any other line
  // is a background flush.
  bit watch_pass = 1'b0;
  int pass_rows = 0;
  int pass_out[SLICES];

  function automatic void clear_slice(int s);
    events[s].clear();
    flushes[s].clear();
    own[s].clear();
    for (int e = 0; e < 64; e++)
      entry_busy[s][e] = 1'b0;
    line_requests[s] = 0;
    inval_requests[s] = 0;
    for (int l = 0; l < LINES_PER_SLICE; l++) begin
      made_last[s][l] = -1;
      taken_last[s][l] = -1;
      in_flight[s][l] = 0;
      clean_since[s][l] = -1;
      clean_watched[s][l] = 1'b0;
    end
    valid_since[s] = -1;
    row_next[s] = 0;
    clear_recent(s);
    background_banned[s] = 1'b0;
    for (int i = 0; i < 8; i++)
      stored_recent[s][i] = 0;
    stored_next[s] = 0;
    last_completion[s] = -1;
    busy_max[s] = 0;
    ready_rise[s] = -1;
    ready_seen[s] = 1'b0;
    late_entry[s] = -1;
    answer_index[s] = 0;
    pass_out[s] = 0;
  endfunction

  function automatic void clear_recent(int s);
    for (int i = 0; i < RECENT; i++) begin
      recent_seen[s][i] = -1;
      recent_line[s][i] = 0;
    end
    recent_next[s] = 0;
  endfunction

  function automatic void clear_all();
    for (int s = 0; s < SLICES; s++)
      clear_slice(s);
    completions = 0;
    flush_count = 0;
    store_count = 0;
    clean_count = 0;
  endfunction

  // An L2 reset drops every writeback still in flight: the L2 is reset with
  // us and sends no completion for a flush accepted before it
  function automatic void drop_in_flight();
    for (int i = 0; i < SLICES * 64; i++)
      entry_busy[i / 64][i % 64] = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      flushes[s].clear();
      own[s].clear();
      line_requests[s] = 0;
      inval_requests[s] = 0;
      pass_out[s] = 0;
      for (int l = 0; l < LINES_PER_SLICE; l++) begin
        in_flight[s][l] = 0;
        taken_last[s][l] = -1;
        clean_since[s][l] = -1;
        clean_watched[s][l] = 1'b0;
      end
      clear_recent(s);
      ready_rise[s] = -1;
      ready_seen[s] = 1'b0;
    end
  endfunction

  function automatic void arm_ready_watch();
    for (int s = 0; s < SLICES; s++) begin
      ready_rise[s] = -1;
      ready_seen[s] = 1'b0;
    end
  endfunction

  function automatic void watch_background_start();
    background_max = 0;
    for (int s = 0; s < SLICES; s++)
      background_peak[s] = 0;
    watch_background = 1'b1;
  endfunction

  function automatic void start_measure();
    for (int i = 0; i < SLICES * 64; i++) begin
      entry_first[i / 64][i % 64] = -1;
      entry_last[i / 64][i % 64] = -1;
      entry_trips[i / 64][i % 64] = 0;
    end
    measuring = 1'b1;
  endfunction

  // Completions per 1,000 cycles, each entry counted over whole round trips
  function automatic longint drain_rate();
    real rate = 0.0;
    measuring = 1'b0;
    for (int i = 0; i < SLICES * 64; i++)
      if (entry_trips[i / 64][i % 64] > 0)
        rate += 1000.0 * real'(entry_trips[i / 64][i % 64]) /
                real'(entry_last[i / 64][i % 64] - entry_first[i / 64][i % 64]);
    return longint'(rate);
  endfunction

  function automatic void push_store(int s, int line);
    event_t ev;
    ev.clean = 1'b0;
    ev.line = 12'(line);
    ev.made = 64'(l2_cycle);
    events[s].push(ev);
    made_last[s][line] = l2_cycle;
    stored_recent[s][stored_next[s]] = line;
    stored_next[s] = (stored_next[s] + 1) % 8;
  endfunction

  // The L2 writes a line back by itself; a clean event follows only if no
  // store reaches the line meanwhile
  function automatic void own_writeback(int s, int line);
    writeback_t wb;
    wb.due = 64'(l2_cycle + writeback_cycles);
    wb.start = 64'(l2_cycle);
    wb.seen = 64'(l2_cycle);
    wb.line = 12'(line);
    wb.entry = 6'd0;
    wb.op = OP_FLUSH;
    own[s].push(wb);
  endfunction

  // The L2 has just written the line back by itself, with no store since the
  // writeback began, and reports it clean behind the events already queued
  function automatic void clean_now(int s, int line);
    event_t ev;
    model.written_back(s, line, l2_cycle);
    ev.clean = 1'b1;
    ev.line = 12'(line);
    ev.made = 64'(l2_cycle);
    events[s].push(ev);
  endfunction

  function automatic void unwatch_cleans();
    for (int i = 0; i < SLICES * LINES_PER_SLICE; i++)
      clean_watched[i / LINES_PER_SLICE][i % LINES_PER_SLICE] = 1'b0;
  endfunction

  function automatic int pick_line(int s);
    int row;
    int col;
    case (store_pattern)
      PAT_DISTINCT_ROWS: begin
        row = row_next[s];
        row_next[s] = (row_next[s] + 1 + int'(rnd() % 3)) % 64;
        col = int'(rnd() % 64);
      end
      PAT_SPARSE_ROWS: begin
        row = int'(rnd() % 64);
        col = s % 64;
      end
      default: begin
        row = int'(rnd() % working_rows);
        col = int'(rnd() % working_cols) * (64 / working_cols);
      end
    endcase
    return row * 64 + col;
  endfunction

  function automatic int flushes_out(int s);
    return line_requests[s];
  endfunction

  // A second flush of a line whose flush is still in flight is allowed only
  // when the older entry can be stale, which needs a store to the line that
  // met the entry in flight. The entry is filled in the cycle before its
  // request shows, and a store reaches the compare two cycles after its
  // transfer, so the store may have been taken up to three cycles before
  // the older request first showed.
  function automatic void check_second_flush(int s, logic [11:0] line);
    for (int i = 0; i < flushes[s].size(); i++) begin
      writeback_t older;
      older = writeback_t'(flushes[s].at(i));
      if (older.op != OP_INVAL_ALL && older.line == line && taken_last[s][line] < longint'(older.seen) - 3)
        fail($sformatf("slice %0d line 0x%03x flushed again while its flush of cycle %0d is in flight, with no store since",
                       s, line, longint'(older.seen)));
    end
  endfunction

  // A flush of a line that the slice already knows to be clean is redundant
  // (specification, Slice pipeline, B2). It is allowed only when the walker
  // loaded the line's row into its candidate register before the clean event
  // or completion reached W2, two cycles after its transfer. Until the line
  // is picked, the walker then only sends the lower lines of that row, after
  // at most one request of the row before it, which may still wait in W4.
  function automatic void check_clean_flush(int s, logic [11:0] line);
    longint since = clean_since[s][line];
    longint seen = valid_since[s];
    int others = 0;
    int window = 0;
    if (since < 0 || seen <= since + 2)
      return;
    for (int i = 1; i <= RECENT; i++) begin
      int slot = (recent_next[s] - i + RECENT) % RECENT;
      logic [11:0] earlier = 12'(recent_line[s][slot]);
      if (recent_seen[s][slot] <= since + 2)
        break;
      window++;
      if (earlier[11:6] != line[11:6] || earlier[5:0] >= line[5:0])
        others++;
    end
    if (others > 1 || window == RECENT)
      fail($sformatf("slice %0d line 0x%03x flushed in cycle %0d, clean since cycle %0d, after %0d requests from elsewhere",
                     s, line, seen, since, others));
  endfunction

  function automatic void remember_request(int s, logic [11:0] line);
    recent_seen[s][recent_next[s]] = valid_since[s];
    recent_line[s][recent_next[s]] = int'(line);
    recent_next[s] = (recent_next[s] + 1) % RECENT;
  endfunction

  // Flush request from the slice
  function automatic void take_flush(int s, logic [FR_W-1:0] req);
    writeback_t wb;
    logic [11:0] line = req[FR_LINE_LSB+:LINE_W];
    logic [1:0] op = req[FR_OP_LSB+:2];
    logic [5:0] entry = req[FR_ENTRY_LSB+:ENTRY_W];
    if (req[23:20] != 4'd0)
      fail($sformatf("slice %0d flush request 0x%06x has nonzero upper bits", s, req));
    case (op)
      OP_FLUSH, OP_FLUSH_INVAL: begin
        if (int'(entry) >= FLUSH_ENTRIES)
          fail($sformatf("slice %0d flush entry %0d out of range", s, entry));
        else if (entry_busy[s][entry])
          fail($sformatf("slice %0d flush reuses entry %0d before its completion", s, entry));
        model.flush_sent(s, int'(line));
        check_second_flush(s, line);
        check_clean_flush(s, line);
        if (clean_watched[s][line])
          fail($sformatf("slice %0d line 0x%03x flushed after its clean event, with no store since", s, line));
        remember_request(s, line);
        if (op == OP_FLUSH && background_banned[s] && inval_requests[s] != 0)
          fail($sformatf("slice %0d line 0x%03x flushed in the background while its invalidate-all is outstanding",
                         s, line));
        // Specification, Slice pipeline: passes and epochs
        if (watch_pass && int'(line[11:6]) < pass_rows)
          pass_out[s]++;
        else if (watch_pass && pass_out[s] > 0)
          fail($sformatf("slice %0d line 0x%03x flushed in the background while %0d flushes of the pass are in flight",
                         s, line, pass_out[s]));
        line_requests[s]++;
        if (line_requests[s] > busy_max[s])
          busy_max[s] = line_requests[s];
      end
      OP_INVAL_ALL: begin
        if (line != 12'd0 || entry != ENTRY_INVAL_ALL)
          fail($sformatf("slice %0d invalidate-all with line 0x%03x entry %0d", s, line, entry));
        if (inval_requests[s] != 0)
          fail($sformatf("slice %0d sent a second invalidate-all while one is outstanding", s));
        inval_requests[s]++;
      end
      default:
        fail($sformatf("slice %0d flush request with op 3", s));
    endcase
    if (op != OP_INVAL_ALL) begin
      entry_busy[s][entry] = 1'b1;
      in_flight[s][line]++;
    end
    wb.due = 64'(l2_cycle + writeback_cycles + ((op == OP_INVAL_ALL) ? inval_all_extra : 0) +
                 ((op != OP_INVAL_ALL && int'(entry) == late_entry[s]) ? late_extra : 0));
    wb.start = 64'(l2_cycle);
    wb.seen = 64'(valid_since[s]);
    wb.line = line;
    wb.entry = entry;
    wb.op = op;
    flushes[s].push(wb);
    flush_count++;
  endfunction

  // Completion accepted by the slice
  function automatic void complete(int s);
    writeback_t wb = writeback_t'(flushes[s].at(answer_index[s]));
    flushes[s].remove(answer_index[s]);
    if (wb.op == OP_INVAL_ALL) begin
      model.inval_all_done(s, longint'(wb.start), l2_cycle);
      inval_requests[s]--;
    end else begin
      model.written_back(s, int'(wb.line), longint'(wb.start));
      if (taken_last[s][wb.line] < longint'(wb.seen) - 3)
        clean_since[s][wb.line] = l2_cycle;
      entry_busy[s][wb.entry] = 1'b0;
      in_flight[s][wb.line]--;
      if (watch_pass && int'(wb.line[11:6]) < pass_rows)
        pass_out[s]--;
      line_requests[s]--;
      completions++;
      if (measuring) begin
        if (entry_first[s][wb.entry] < 0)
          entry_first[s][wb.entry] = l2_cycle;
        else
          entry_trips[s][wb.entry]++;
        entry_last[s][wb.entry] = l2_cycle;
      end
    end
    last_completion[s] = l2_cycle;
  endfunction

  // The L2's own writebacks, which end in a clean event only when no store
  // reached the line after the writeback began
  function automatic void own_writebacks(int s);
    writeback_t wb;
    event_t ev;
    if (own[s].size() > 0)
      wb = writeback_t'(own[s].head());
    if (own[s].size() > 0 && longint'(wb.due) <= l2_cycle) begin
      wb = writeback_t'(own[s].pop());
      model.written_back(s, int'(wb.line), longint'(wb.start));
      if (made_last[s][wb.line] < longint'(wb.start)) begin
        ev.clean = 1'b1;
        ev.line = wb.line;
        ev.made = 64'(l2_cycle);
        events[s].push(ev);
      end
    end
    // Rows that are stored once each are written back soon after the store
    if (clean_pct > 0 && own[s].size() < 4 && chance(clean_pct)) begin
      int line = (store_pattern == PAT_DISTINCT_ROWS) ? stored_recent[s][rnd() % 8] : pick_line(s);
      if (made_last[s][line] >= 0 && in_flight[s][line] == 0)
        own_writeback(s, line);
    end
  endfunction

  always @(posedge clk_l2) begin
    int background;
    // Shift window: no checks, reset state
    if (shift_window)
      clear_all();
    else if (l2_in_reset) begin
      for (int s = 0; s < SLICES; s++)
        if (l2_live && check_closed && (slc_dirty_ready[s] !== 1'b0 || slc_wbc_ready[s] !== 1'b0 ||
                                        slc_flush_valid[s] !== 1'b0))
          fail($sformatf("slice %0d port open during L2 reset", s));
    end else if (l2_live) begin
      background = 0;
      for (int s = 0; s < SLICES; s++) begin
        logic [FR_W-1:0] req;
        req = slc_flush_req[s*FR_W+:FR_W];

        // Valid outputs hold until taken
        if (last_flush_valid[s] && (slc_flush_valid[s] !== 1'b1 || req !== last_flush_req[s*FR_W+:FR_W]))
          fail($sformatf("slice %0d withdrew or changed a flush request before it was taken", s));
        if ($isunknown(slc_flush_valid[s]) || $isunknown(slc_dirty_ready[s]) || $isunknown(slc_wbc_ready[s]))
          fail($sformatf("slice %0d has an unknown valid or ready", s));

        if (!ready_seen[s] && slc_dirty_ready[s] === 1'b1) begin
          ready_seen[s] = 1'b1;
          ready_rise[s] = l2_cycle;
        end

        if (slc_flush_valid[s] === 1'b1 && !last_flush_valid[s])
          valid_since[s] = l2_cycle;

        if (slc_dirty_valid[s] && slc_wbc_valid[s] && flushes[s].size() > 0) begin
          event_t ev;
          writeback_t wb;
          ev = event_t'(events[s].head());
          wb = writeback_t'(flushes[s].head());
          if (ev.line[11:6] != wb.line[11:6])
            both_valid_cycles++;
        end

        // Transfers of this edge
        if (slc_dirty_valid[s] && slc_dirty_ready[s] === 1'b1) begin
          event_t ev;
          ev = event_t'(events[s].pop());
          if (!ev.clean) begin
            taken_last[s][ev.line] = l2_cycle;
            clean_since[s][ev.line] = -1;
            clean_watched[s][ev.line] = 1'b0;
            model.store(s, int'(ev.line), longint'(ev.made));
            store_count++;
          end else begin
            clean_since[s][ev.line] = l2_cycle;
            clean_watched[s][ev.line] = watch_cleans;
            clean_count++;
          end
        end
        if (slc_flush_valid[s] === 1'b1 && slc_flush_ready[s])
          take_flush(s, req);
        if (slc_wbc_valid[s] && slc_wbc_ready[s] === 1'b1)
          complete(s);

        // New traffic
        if (slice_on[s] && events[s].size() < 2 && store_pct > 0 && chance(store_pct))
          push_store(s, pick_line(s));
        own_writebacks(s);
        if (watch_background) begin
          background = (line_requests[s] > background) ? line_requests[s] : background;
          if (line_requests[s] > background_peak[s])
            background_peak[s] = line_requests[s];
        end
      end
      if (background > background_max)
        background_max = background;
    end
    if (l2_live && !l2_in_reset && !shift_window)
      last_flush_valid <= slc_flush_valid & ~slc_flush_ready;
    else
      last_flush_valid <= '0;
    last_flush_req <= slc_flush_req;
  end

  // Ports for the next edge, driven from the queues once this edge's
  // transfers have been taken
  always @(negedge clk_l2) begin
    for (int s = 0; s < SLICES; s++) begin
      event_t ev;
      writeback_t wb;
      if (events[s].size() > 0) begin
        ev = event_t'(events[s].head());
        slc_dirty_valid[s] = 1'b1;
        slc_dirty_event[s*EV_W+:EV_W] = {3'b000, ev.clean, ev.line};
      end else begin
        slc_dirty_valid[s] = 1'b0;
        slc_dirty_event[s*EV_W+:EV_W] = '0;
      end
      answer_index[s] = 0;
      if (any_order)
        for (int i = flushes[s].size() - 1; i >= 0; i--) begin
          wb = writeback_t'(flushes[s].at(i));
          if (longint'(wb.due) <= l2_cycle)
            answer_index[s] = i;
        end
      wb = (flushes[s].size() > 0) ? writeback_t'(flushes[s].at(answer_index[s])) : '0;
      if (flushes[s].size() > 0 && longint'(wb.due) <= l2_cycle && !hold_completions) begin
        slc_wbc_valid[s] = 1'b1;
        slc_wbc_data[s*WBC_W+:WBC_W] = {10'd0, wb.entry};
      end else begin
        slc_wbc_valid[s] = 1'b0;
        slc_wbc_data[s*WBC_W+:WBC_W] = '0;
      end
      slc_flush_ready[s] = chance(flush_ready_pct);
    end
  end

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      events[s] = new;
      flushes[s] = new;
      own[s] = new;
    end
    slc_dirty_valid = '0;
    slc_dirty_event = '0;
    slc_flush_ready = '0;
    slc_wbc_valid = '0;
    slc_wbc_data = '0;
    last_flush_valid = '0;
    last_flush_req = '0;
    clear_all();
  end
endmodule
