-- One slice, cycle by cycle: tracker, write buffer, flush table, walker and passes

const
  ROWS : 2;
  COLS : 2;
  LINES : 4;
  ENTRIES : 2;
  WB_ROWS : 6;
  WB_THRESHOLD : 3;
  PRECLEAN_LIMIT : 1;
  STORE_BUDGET : 2;
  CLEAN_BUDGET : 1;
  START_BUDGET : 2;
  PROGRESS_CYCLES : 40;

  -- Events for rows outside the model, used in a separate run that loads
  -- the write buffer with both ports (the event budgets are then zero)
  OTHER_ROWS : false;

  -- Deliberately broken rules, selected by the makefile
  --   1 no B5 (the pass copy ignores a store in E1)
  --   2 write buffer of four rows with ready falling at four
  --   3 background flushes while a pass is waiting for its flushes
  --   4 no stale marking at pass start
  --   5 invalidate all drops dirty lines without writing them back
  --   6 clean event sent although a store hit the line after the writeback began
  --   7 no B1 (C1 misses a redirty set by E1 in the same cycle)
  --   8 no B3 (W4 gives every picked line an entry)
  FAULT : 0;

type
  Row : 0..ROWS-1;
  Col : 0..COLS-1;
  Line : 0..LINES-1;
  EntryId : 0..ENTRIES-1;
  PassId : 0..1;
  Op : enum { FLUSH, FLUSH_INVAL, INVAL_ALL };
  Owner : enum { PASS0, PASS1, BACKGROUND };
  Stage : enum { IDLE, READ, MERGE, ISSUE };
  Bits : array [Col] of boolean;

  -- other marks an event for a row outside the model, which only loads
  -- the write buffer
  Event : record
    valid : boolean;
    other : boolean;
    line : Line;
    clean : boolean;
  end;

  Completion : record
    valid : boolean;
    other : boolean;
    inval_all : boolean;
    entry : EntryId;
  end;

  -- owner is a checker field only
  Entry : record
    valid : boolean;
    line : Line;
    op : Op;
    epoch : boolean;
    redirty : boolean;
    stale : boolean;
    owner : Owner;
  end;

  RowWrite : record
    row : Row;
    sets : Bits;
    clears : Bits;
  end;

  Walker : record
    stage : Stage;
    row : Row;
    background : boolean;
    data : Bits;
    applied_set : Bits;
    applied_clear : Bits;
    candidates : Bits;
  end;

  -- hit is the B3 compare made in W3, which W4 uses unchanged because
  -- only W4 fills entries
  Pick : record
    valid : boolean;
    line : Line;
    background : boolean;
    hit : boolean;
  end;

  FlushOut : record
    valid : boolean;
    line : Line;
    entry : EntryId;
    op : Op;
  end;

  -- must and before are checker fields only
  Pass : record
    active : boolean;
    epoch : boolean;
    inval : boolean;
    walking : boolean;
    mask : array [Row] of boolean;
    inval_sent : boolean;
    inval_done : boolean;
    must : array [Line] of boolean;
    before : array [EntryId] of boolean;
  end;

var
  sram : array [Row] of Bits;
  summary : array [Row] of boolean;
  wq : array [0..ROWS-1] of RowWrite;
  wq_count : 0..ROWS;
  wb_worst : 0..WB_ROWS + 2;
  e0 : Event;
  e1 : Event;
  c0 : Completion;
  c1 : Completion;
  table : array [EntryId] of Entry;
  walker : Walker;
  pick : Pick;
  flush_out : FlushOut;
  pass : array [PassId] of Pass;
  older : PassId;
  next_epoch : boolean;
  start_waiting : boolean;
  start_inval : boolean;
  preclean_row : Row;

  -- L2 environment
  l2_dirty : array [Line] of boolean;
  clean_ok : array [Line] of boolean;
  owed : array [Line] of boolean;
  l2_pending : array [EntryId] of boolean;
  l2_inval_pending : boolean;
  stores_left : 0..STORE_BUDGET;
  cleans_left : 0..CLEAN_BUDGET;
  starts_left : 0..START_BUDGET;


function row_of(l : Line) : Row;
begin
  return l / COLS;
end;

function col_of(l : Line) : Col;
begin
  return l % COLS;
end;

function line_of(r : Row; c : Col) : Line;
begin
  return r * COLS + c;
end;

function any_pass_outstanding() : boolean;
begin
  return pass[0].active | pass[1].active;
end;

function walking_pass() : PassId;
begin
  if pass[0].active & pass[0].walking then
    return 0;
  end;
  return 1;
end;

function some_pass_walking() : boolean;
begin
  return (pass[0].active & pass[0].walking) | (pass[1].active & pass[1].walking);
end;

-- Background walking: no pass walking, outstanding or waiting to start
function preclean_run() : boolean;
begin
  return !start_waiting & !some_pass_walking()
         & ((FAULT = 3) | !any_pass_outstanding());
end;

function inval_all_waiting() : boolean;
begin
  return exists k : PassId do
    pass[k].active & pass[k].inval_sent & !pass[k].inval_done
  endexists;
end;

-- The L2 writes the line back. Every store made so far is in memory.
procedure write_back(l : Line);
begin
  l2_dirty[l] := false;
  owed[l] := false;
  for p : PassId do
    if pass[p].active then
      pass[p].must[l] := false;
    end;
  end;
end;

-- Queue a tracker write. A write to a row already held merges into it,
-- and the later operation wins for each bit.
procedure queue_write(l : Line; set : boolean);
var found : boolean;
begin
  found := false;
  for k : 0..ROWS-1 do
    if k < wq_count then
      if wq[k].row = row_of(l) then
        wq[k].sets[col_of(l)] := set;
        wq[k].clears[col_of(l)] := !set;
        found := true;
      end;
    end;
  end;
  if !found then
    wq[wq_count].row := row_of(l);
    for c : Col do
      wq[wq_count].sets[c] := false;
      wq[wq_count].clears[c] := false;
    end;
    wq[wq_count].sets[col_of(l)] := set;
    wq[wq_count].clears[col_of(l)] := !set;
    wq_count := wq_count + 1;
  end;
end;

procedure clear_entry(e : EntryId);
begin
  undefine table[e];
  table[e].valid := false;
end;

procedure clear_pick();
begin
  undefine pick;
  pick.valid := false;
end;


-- One clock cycle with the given inputs
procedure step(dirty_in : 0..2 * LINES + 1; wbc_in : 0..ENTRIES + 2; start_in : 0..2;
               flush_ready : boolean);
var
  ready : boolean;
  e1_match : array [EntryId] of boolean;
  redirty_before : array [EntryId] of boolean;
  stage_at_start : Stage;
  e1_set_row : boolean;
  writes : 0..2;
  drained : boolean;
  drained_write : RowWrite;
  merged : Bits;
  all_zero : boolean;
  p : PassId;
  q : PassId;
  e : EntryId;
  out_accepted : boolean;
  found : boolean;
  done : boolean;
  table_start : array [EntryId] of Entry;
  used : 0..ENTRIES;
  abort : boolean;
  pipe_empty : boolean;
  begun : boolean;
  col : Col;
begin
  -- The table as registered at the start of the cycle, for W3 and W4
  table_start := table;
  used := 0;
  for k : EntryId do
    if table[k].valid then
      used := used + 1;
    end;
  end;
  abort := !some_pass_walking() & !preclean_run();
  pipe_empty := walker.stage = IDLE & !pick.valid;
  begun := false;

  -- Ports are ready below the write buffer threshold
  if FAULT = 2 then
    ready := wb_worst < WB_THRESHOLD + 1;
  else
    ready := wb_worst < WB_THRESHOLD;
  end;
  writes := 0;

  -- E1: compare the store with every entry, set the summary bit
  stage_at_start := walker.stage;
  for k : EntryId do
    e1_match[k] := false;
    redirty_before[k] := table[k].valid & table[k].redirty;
  end;
  e1_set_row := false;
  if e1.valid & e1.other then
    writes := writes + 1;
  elsif e1.valid then
    if e1.clean then
      queue_write(e1.line, false);
      writes := writes + 1;
    else
      for k : EntryId do
        if table[k].valid then
          if table[k].line = e1.line then
            e1_match[k] := true;
            table[k].redirty := true;
          end;
        end;
      end;
      owed[e1.line] := l2_dirty[e1.line];
      e1_set_row := true;
      queue_write(e1.line, true);
      writes := writes + 1;
    end;
  end;

  -- C1: free the entry, clear the bit unless redirty (B1)
  if c1.valid & c1.other then
    writes := writes + 1;
  elsif c1.valid then
    if c1.inval_all then
      found := false;
      for k : PassId do
        if pass[k].active & !found then
          if pass[k].inval_sent & !pass[k].inval_done then
            pass[k].inval_done := true;
            found := true;
          end;
        end;
      end;
      assert found "invalidate-all completion that no pass expects";
    else
      assert table[c1.entry].valid "completion for a free entry";
      if (FAULT = 7 & !redirty_before[c1.entry])
         | (FAULT != 7 & !table[c1.entry].redirty) then
        queue_write(table[c1.entry].line, false);
        writes := writes + 1;
      end;
      clear_entry(c1.entry);
    end;
  end;

  -- Pass start: copy the summary row, with the row of a store in E1 (B5),
  -- and mark every entry with redirty set as stale
  if start_waiting & !some_pass_walking()
     & !(pass[0].active & pass[1].active) & pipe_empty then
    begun := true;
    if pass[0].active then
      p := 1;
      older := 0;
    elsif pass[1].active then
      p := 0;
      older := 1;
    else
      p := 0;
      older := 0;
    end;
    pass[p].active := true;
    pass[p].epoch := next_epoch;
    next_epoch := !next_epoch;
    pass[p].inval := start_inval;
    pass[p].walking := true;
    pass[p].inval_sent := false;
    pass[p].inval_done := false;
    for r : Row do
      pass[p].mask[r] := summary[r];
    end;
    if e1_set_row & FAULT != 1 then
      pass[p].mask[row_of(e1.line)] := true;
    end;
    for k : EntryId do
      pass[p].before[k] := table[k].valid;
      if table[k].valid & FAULT != 4 then
        if redirty_before[k] | (e1_match[k] & FAULT != 1) then
          table[k].stale := true;
        end;
      end;
    end;
    for l : Line do
      pass[p].must[l] := owed[l];
    end;
    start_waiting := false;
    start_inval := false;
  end;

  -- Flush output register handshake
  out_accepted := flush_out.valid & flush_ready;
  if out_accepted then
    switch flush_out.op
    case FLUSH:
      write_back(flush_out.line);
      l2_pending[flush_out.entry] := true;
    case FLUSH_INVAL:
      write_back(flush_out.line);
      l2_pending[flush_out.entry] := true;
    case INVAL_ALL:
      for l : Line do
        if l2_dirty[l] then
          assert FAULT != 5 "invalidate all dropped a dirty line";
          write_back(l);
        end;
      end;
      l2_inval_pending := true;
    end;
    undefine flush_out;
    flush_out.valid := false;
  end;

  -- W4: drop a line that a non-stale entry holds (B3), else give it the
  -- lowest entry that was free at the start of the cycle and load the
  -- output register. A background line waits while the entries in use
  -- reach the pre-cleaning limit.
  if pick.valid & !abort then
    if pick.hit & FAULT != 8 then
      clear_pick();
    elsif !flush_out.valid
          & (exists k : EntryId do !table_start[k].valid endexists)
          & (!pick.background | used < PRECLEAN_LIMIT) then
      e := 0;
      while table_start[e].valid do
        e := e + 1;
      end;
      table[e].valid := true;
      table[e].line := pick.line;
      table[e].redirty := false;
      table[e].stale := false;
      if pick.background then
        table[e].op := FLUSH;
        table[e].epoch := next_epoch;
        table[e].owner := BACKGROUND;
      else
        q := walking_pass();
        table[e].op := pass[q].inval ? FLUSH_INVAL : FLUSH;
        table[e].epoch := pass[q].epoch;
        table[e].owner := q = 0 ? PASS0 : PASS1;
      end;
      flush_out.valid := true;
      flush_out.line := pick.line;
      flush_out.entry := e;
      flush_out.op := table[e].op;
      clear_pick();
    end;
  end;

  -- W3: the lowest candidate moves into a free pick register, with the B3
  -- compare against the entries as they were at the start of the cycle
  if walker.stage = ISSUE & !abort & !pick.valid then
    col := 0;
    while !walker.candidates[col] do
      col := col + 1;
    end;
    walker.candidates[col] := false;
    pick.valid := true;
    pick.line := line_of(walker.row, col);
    pick.background := walker.background;
    pick.hit := exists k : EntryId do
      table_start[k].valid & !table_start[k].stale & table_start[k].line = pick.line
    endexists;
    if forall j : Col do !walker.candidates[j] endforall then
      undefine walker;
      walker.stage := IDLE;
    end;
  end;

  -- W2: merge the pending writes of the row (B2), clear the summary bit of
  -- an empty row (B4)
  if walker.stage = MERGE then
    for c : Col do
      merged[c] := (walker.data[c] | walker.applied_set[c]) & !walker.applied_clear[c];
    end;
    for k : 0..ROWS-1 do
      if k < wq_count then
        if wq[k].row = walker.row then
          for c : Col do
            merged[c] := (merged[c] | wq[k].sets[c]) & !wq[k].clears[c];
          end;
        end;
      end;
    end;
    all_zero := forall c : Col do !merged[c] endforall;
    if all_zero & !(e1_set_row & row_of(e1.line) = walker.row) then
      summary[walker.row] := false;
    end;
    undefine walker.data;
    undefine walker.applied_set;
    undefine walker.applied_clear;
    if all_zero then
      undefine walker;
      walker.stage := IDLE;
    else
      walker.candidates := merged;
      walker.stage := ISSUE;
    end;
  end;

  -- W1: the read data was registered at the end of W0
  if walker.stage = READ then
    walker.stage := MERGE;
  end;

  -- W0: the walker takes one row at a time, from the cycle after a pass
  -- starts
  if walker.stage = IDLE & !begun & !abort then
    if some_pass_walking() then
      q := walking_pass();
      if exists r : Row do pass[q].mask[r] endexists then
        walker.row := 0;
        while !pass[q].mask[walker.row] do
          walker.row := walker.row + 1;
        end;
        pass[q].mask[walker.row] := false;
        walker.background := false;
        walker.stage := READ;
      end;
    elsif preclean_run() then
      if summary[preclean_row] then
        walker.row := preclean_row;
        walker.background := true;
        walker.stage := READ;
      end;
      preclean_row := (preclean_row + 1) % ROWS;
    end;
    if walker.stage = READ then
      walker.data := sram[walker.row];
      for c : Col do
        walker.applied_set[c] := false;
        walker.applied_clear[c] := false;
      end;
    end;
  end;

  -- Write buffer: the oldest row goes to the SRAM. A read in the same
  -- cycle returns the old row, so the walker keeps the write.
  drained := wq_count > 0;
  if drained then
    drained_write := wq[0];
    for c : Col do
      sram[drained_write.row][c] := (sram[drained_write.row][c] | drained_write.sets[c])
                                    & !drained_write.clears[c];
    end;
    for k : 0..ROWS-2 do
      if k + 1 < wq_count then
        wq[k] := wq[k + 1];
      end;
    end;
    wq_count := wq_count - 1;
    undefine wq[wq_count];
    if walker.stage = READ | stage_at_start = READ then
      if walker.row = drained_write.row then
        for c : Col do
          if drained_write.sets[c] then
            walker.applied_set[c] := true;
            walker.applied_clear[c] := false;
          end;
          if drained_write.clears[c] then
            walker.applied_clear[c] := true;
            walker.applied_set[c] := false;
          end;
        end;
      end;
    end;
  end;
  if e1_set_row then
    summary[row_of(e1.line)] := true;
  end;

  -- Worst-case occupancy, as if every write went to a new row (R1)
  if wb_worst > 0 then
    wb_worst := wb_worst - 1;
  end;
  wb_worst := wb_worst + writes;
  assert wb_worst <= (FAULT = 2 ? 4 : WB_ROWS) "write buffer overflow";

  -- Background work in the walker is dropped once a pass is outstanding or
  -- waiting to start
  if abort then
    if walker.stage != IDLE then
      undefine walker;
      walker.stage := IDLE;
    end;
    clear_pick();
  end;

  -- Passes: walking ends with an empty mask and an empty walker, after a
  -- flush-and-invalidate pass has sent its invalidate all. A pass is done
  -- when no entry of its epoch remains, its invalidate all is back and the
  -- pass before it is done.
  for k : PassId do
    if pass[k].active & pass[k].walking then
      if (forall r : Row do !pass[k].mask[r] endforall)
         & walker.stage = IDLE & !pick.valid then
        if pass[k].inval & !pass[k].inval_sent then
          if !flush_out.valid & !inval_all_waiting() then
            flush_out.valid := true;
            flush_out.op := INVAL_ALL;
            pass[k].inval_sent := true;
          end;
        else
          pass[k].walking := false;
        end;
      end;
    end;
  end;
  for n : 0..1 do
    if n = 0 then
      p := older;
    else
      p := 1 - older;
    end;
    if pass[p].active & !pass[p].walking
       & !(p != older & pass[older].active) then
      done := !(exists k : EntryId do table[k].valid & table[k].epoch = pass[p].epoch endexists)
              & (!pass[p].inval | pass[p].inval_done);
      if done then
        for l : Line do
          assert !pass[p].must[l] "pass done with a line left dirty";
        end;
        undefine pass[p];
        pass[p].active := false;
        older := 1 - p;
      end;
    end;
  end;

  -- Port registers: E1 <- E0 <- dirty port, C1 <- C0 <- completion port
  e1 := e0;
  c1 := c0;
  undefine e0;
  e0.valid := false;
  if dirty_in > 0 & ready then
    e0.valid := true;
    e0.other := dirty_in = 2 * LINES + 1;
    if e0.other then
      undefine e0.line;
      undefine e0.clean;
    elsif dirty_in <= LINES then
      e0.line := dirty_in - 1;
      e0.clean := false;
      l2_dirty[e0.line] := true;
      clean_ok[e0.line] := false;
      stores_left := stores_left - 1;
    else
      e0.line := dirty_in - LINES - 1;
      e0.clean := true;
      clean_ok[e0.line] := false;
      cleans_left := cleans_left - 1;
    end;
  end;
  undefine c0;
  c0.valid := false;
  if wbc_in > 0 & ready then
    c0.valid := true;
    c0.other := wbc_in = ENTRIES + 2;
    if c0.other then
      undefine c0.inval_all;
      undefine c0.entry;
    elsif wbc_in = ENTRIES + 1 then
      c0.inval_all := true;
      l2_inval_pending := false;
    else
      c0.inval_all := false;
      c0.entry := wbc_in - 1;
      l2_pending[c0.entry] := false;
    end;
  end;

  -- Promotion starts
  if start_in > 0 then
    start_waiting := true;
    start_inval := start_inval | start_in = 2;
    starts_left := starts_left - 1;
  end;
end;


startstate
begin
  for r : Row do
    for c : Col do
      sram[r][c] := false;
    end;
    summary[r] := false;
  end;
  undefine wq;
  wq_count := 0;
  wb_worst := 0;
  undefine e0;
  e0.valid := false;
  undefine e1;
  e1.valid := false;
  undefine c0;
  c0.valid := false;
  undefine c1;
  c1.valid := false;
  for e : EntryId do
    clear_entry(e);
    l2_pending[e] := false;
  end;
  undefine walker;
  walker.stage := IDLE;
  clear_pick();
  undefine flush_out;
  flush_out.valid := false;
  for p : PassId do
    undefine pass[p];
    pass[p].active := false;
  end;
  older := 0;
  next_epoch := false;
  start_waiting := false;
  start_inval := false;
  preclean_row := 0;
  for l : Line do
    l2_dirty[l] := false;
    clean_ok[l] := false;
    owed[l] := false;
  end;
  l2_inval_pending := false;
  stores_left := STORE_BUDGET;
  cleans_left := CLEAN_BUDGET;
  starts_left := START_BUDGET;
end;


-- The L2 writes a dirty line back by itself, and may later report it clean
ruleset l : Line do
  rule "L2 writes a line back"
    l2_dirty[l]
  ==>
  begin
    write_back(l);
    clean_ok[l] := true;
  end;
endruleset;


-- One clock cycle. The rulesets choose the inputs of the cycle:
--   dirty_in  0 none, 1..4 store to line dirty_in-1, 5..8 clean event,
--             9 event for a row outside the model
--   wbc_in    0 none, 1..2 completion of entry wbc_in-1, 3 invalidate all,
--             4 completion for a row outside the model
--   start_in  0 none, 1 flush start, 2 flush-and-invalidate start
ruleset dirty_in : 0..2 * LINES + 1 do
ruleset wbc_in : 0..ENTRIES + 2 do
ruleset start_in : 0..2 do
ruleset flush_ready : boolean do
rule "cycle"
  (dirty_in = 0 | (OTHER_ROWS & dirty_in = 2 * LINES + 1)
   | (dirty_in <= LINES & stores_left > 0)
   | (dirty_in > LINES & dirty_in <= 2 * LINES & cleans_left > 0
      & (FAULT = 6 | clean_ok[dirty_in - LINES - 1])))
  & (wbc_in = 0 | (OTHER_ROWS & wbc_in = ENTRIES + 2)
   | (wbc_in <= ENTRIES & l2_pending[wbc_in - 1])
     | (wbc_in = ENTRIES + 1 & l2_inval_pending))
  & (start_in = 0 | starts_left > 0)
==>
begin
  step(dirty_in, wbc_in, start_in, flush_ready);
end;
endruleset;
endruleset;
endruleset;
endruleset;


-- Progress: from every state, with no new inputs, the output always ready
-- and each completion returned at once, every pass finishes within
-- PROGRESS_CYCLES cycles. The state is put back afterwards.
rule "passes finish"
  pass[0].active | pass[1].active | start_waiting
==>
var
  saved_sram : array [Row] of Bits;
  saved_summary : array [Row] of boolean;
  saved_wq : array [0..ROWS-1] of RowWrite;
  saved_wq_count : 0..ROWS;
  saved_wb_worst : 0..WB_ROWS + 2;
  saved_e0 : Event;
  saved_e1 : Event;
  saved_c0 : Completion;
  saved_c1 : Completion;
  saved_table : array [EntryId] of Entry;
  saved_walker : Walker;
  saved_pick : Pick;
  saved_flush_out : FlushOut;
  saved_pass : array [PassId] of Pass;
  saved_older : PassId;
  saved_next_epoch : boolean;
  saved_start_waiting : boolean;
  saved_start_inval : boolean;
  saved_preclean_row : Row;
  saved_l2_dirty : array [Line] of boolean;
  saved_clean_ok : array [Line] of boolean;
  saved_owed : array [Line] of boolean;
  saved_l2_pending : array [EntryId] of boolean;
  saved_l2_inval_pending : boolean;
  saved_stores_left : 0..STORE_BUDGET;
  saved_cleans_left : 0..CLEAN_BUDGET;
  saved_starts_left : 0..START_BUDGET;
  completion : 0..ENTRIES + 1;
begin
  saved_sram := sram;
  saved_summary := summary;
  saved_wq := wq;
  saved_wq_count := wq_count;
  saved_wb_worst := wb_worst;
  saved_e0 := e0;
  saved_e1 := e1;
  saved_c0 := c0;
  saved_c1 := c1;
  saved_table := table;
  saved_walker := walker;
  saved_pick := pick;
  saved_flush_out := flush_out;
  saved_pass := pass;
  saved_older := older;
  saved_next_epoch := next_epoch;
  saved_start_waiting := start_waiting;
  saved_start_inval := start_inval;
  saved_preclean_row := preclean_row;
  saved_l2_dirty := l2_dirty;
  saved_clean_ok := clean_ok;
  saved_owed := owed;
  saved_l2_pending := l2_pending;
  saved_l2_inval_pending := l2_inval_pending;
  saved_stores_left := stores_left;
  saved_cleans_left := cleans_left;
  saved_starts_left := starts_left;

  -- Cycles after the last pass is done are skipped, since with no inputs
  -- nothing can start another
  for n : 1..PROGRESS_CYCLES do
    if pass[0].active | pass[1].active | start_waiting then
      completion := 0;
      if l2_inval_pending then
        completion := ENTRIES + 1;
      else
        for k : EntryId do
          if completion = 0 & l2_pending[k] then
            completion := k + 1;
          end;
        end;
      end;
      step(0, completion, 0, true);
    end;
  end;
  assert !pass[0].active & !pass[1].active & !start_waiting "pass does not finish";

  sram := saved_sram;
  summary := saved_summary;
  wq := saved_wq;
  wq_count := saved_wq_count;
  wb_worst := saved_wb_worst;
  e0 := saved_e0;
  e1 := saved_e1;
  c0 := saved_c0;
  c1 := saved_c1;
  table := saved_table;
  walker := saved_walker;
  pick := saved_pick;
  flush_out := saved_flush_out;
  pass := saved_pass;
  older := saved_older;
  next_epoch := saved_next_epoch;
  start_waiting := saved_start_waiting;
  start_inval := saved_start_inval;
  preclean_row := saved_preclean_row;
  l2_dirty := saved_l2_dirty;
  clean_ok := saved_clean_ok;
  owed := saved_owed;
  l2_pending := saved_l2_pending;
  l2_inval_pending := saved_l2_inval_pending;
  stores_left := saved_stores_left;
  cleans_left := saved_cleans_left;
  starts_left := saved_starts_left;
end;

-- R2: an entry of an outstanding pass's epoch was issued by that pass or
-- was already in the table when the pass started
invariant "epochs do not alias"
  forall p : PassId do
    forall k : EntryId do
      (pass[p].active & table[k].valid & table[k].epoch = pass[p].epoch)
      -> ((p = 0 & table[k].owner = PASS0) | (p = 1 & table[k].owner = PASS1)
          | pass[p].before[k])
    endforall
  endforall;

-- B3 keeps a line from having two flushes in flight that both cover its
-- latest store
invariant "one non-stale entry per line"
  forall j : EntryId do
    forall k : EntryId do
      (j != k & table[j].valid & table[k].valid & !table[j].stale & !table[k].stale)
      -> table[j].line != table[k].line
    endforall
  endforall;
