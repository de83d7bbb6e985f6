// Flushes of one slice that the L2 has not completed yet
//
// Each entry holds the line, the epoch of the pass that issued it, and the redirty and stale flags.
// A store in E1 is compared with every valid entry in that cycle, and a match sets the entry's
// redirty flag, because the writeback may not hold the new data. A completion names its entry, so
// C0 reads the entry by index and C1 frees it, seeing any match made in that same cycle (B1).
// The walker takes the free entry that was chosen in the cycle before. Its picked line is compared
// with every valid entry that is not stale (B3), the row when the line is picked and the column
// in the cycle of the allocation.
module rsp_flush_table
  import rsp_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Store in E1
  input  logic               e1_store,
  input  logic [LINE_W-1:0]  e1_line,

  // Completion in C0, and its clear write in C1
  input  logic               c0_valid,
  input  logic [ENTRY_W-1:0] c0_entry,
  output logic               c1_valid,
  output logic               c1_clear,
  output logic [ROW_W-1:0]   c1_row,
  output logic [(1<<COL_W)-1:0] c1_column,
  output logic               c1_inval_all,

  // Pass start
  input  logic               mark_stale,

  // Allocation by W4, and the B3 check of its line
  output logic               alloc_ready,
  output logic [ENTRY_W-1:0] alloc_entry,
  input  logic               alloc,
  input  logic [LINE_W-1:0]  alloc_line,
  input  logic               alloc_epoch,
  input  logic               pick_load,
  input  logic [ROW_W-1:0]   pick_row,
  output logic               alloc_in_flight,

  output logic [1:0]         epoch_busy,
  output logic [ENTRY_W-1:0] used
);

  localparam int ENTRIES = FLUSH_ENTRIES;
  localparam int COLS = 1 << COL_W;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] redirty;
  logic [ENTRIES-1:0] stale;
  logic [ENTRIES-1:0] epoch;
  logic [LINE_W-1:0]  line [ENTRIES];

  // Free entry chosen one cycle ahead
  logic [ENTRIES-1:0] chosen;
  logic [ENTRIES-1:0] fill;

  assign fill = alloc ? chosen : '0;

  // E1 store match
  logic [ENTRIES-1:0] match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = valid[entry] && e1_store && (line[entry] == e1_line);
    end
  end

  // C0 read by index
  logic               c0_inval_all;
  logic [ENTRIES-1:0] c0_select;
  logic [LINE_W-1:0]  c0_line;
  logic               c0_redirty;

  assign c0_inval_all = c0_entry == ENTRY_INVAL_ALL;

  always_comb begin
    c0_line = '0;
    c0_redirty = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      c0_select[entry] = c0_entry == ENTRY_W'(entry);
      if (c0_select[entry]) begin
        c0_line = line[entry];
        c0_redirty = redirty[entry];
      end
    end
  end

  // A store in E1 in this cycle sets the flag only at the edge, so it is compared here too
  logic c0_stored;

  assign c0_stored = e1_store && (c0_line == e1_line);

  // C1: free the entry, and clear the line unless it was stored again
  logic               c1_redirty;
  logic [ENTRIES-1:0] c1_select;
  logic [ENTRIES-1:0] release_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c1_inval_all <= 1'b0;
    end else begin
      c1_valid <= c0_valid && !c0_inval_all;
      c1_inval_all <= c0_valid && c0_inval_all;
    end
  end

  always_ff @(posedge clk) begin
    if (c0_valid) begin
      c1_select <= c0_select;
      c1_row <= c0_line[LINE_W-1:COL_W];
      c1_column <= COLS'(1) << c0_line[COL_W-1:0];
      c1_redirty <= c0_redirty || c0_stored;
    end
  end

  // A store that matches in C1 itself needs no term here (B1): the tracker queues this clear
  // ahead of the store's set in the same cycle, so the set wins.
  assign c1_clear = !c1_redirty;

  assign release_entry = c1_valid ? c1_select : '0;

  // Entry flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~release_entry) | fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (fill[entry]) begin
        redirty[entry] <= 1'b0;
        stale[entry] <= 1'b0;
      end else begin
        if (match[entry]) begin
          redirty[entry] <= 1'b1;
        end
        if (mark_stale && valid[entry] && (redirty[entry] || match[entry])) begin
          stale[entry] <= 1'b1;
        end
      end
    end
  end

  // Line and epoch, written once per flush behind a clock gate per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic              entry_clk;
    logic [LINE_W-1:0] entry_line;
    logic              entry_epoch;

    rsp_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill[entry]),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_line <= alloc_line;
      entry_epoch <= alloc_epoch;
    end

    assign line[entry] = entry_line;
    assign epoch[entry] = entry_epoch;
  end

  // Next free entry, with and without this cycle's allocation
  logic [ENTRIES-1:0] free_now;
  logic               keep_any;
  logic [ENTRY_W-1:0] keep_index;
  logic [ENTRIES-1:0] keep_onehot;
  logic               next_any;
  logic [ENTRY_W-1:0] next_index;
  logic [ENTRIES-1:0] next_onehot;

  assign free_now = ~valid | release_entry;

  rsp_first_one #(
    .WIDTH   (ENTRIES),
    .INDEX_W (ENTRY_W)
  ) u_keep (
    .vector (free_now),
    .any    (keep_any),
    .index  (keep_index),
    .onehot (keep_onehot)
  );

  rsp_first_one #(
    .WIDTH   (ENTRIES),
    .INDEX_W (ENTRY_W)
  ) u_next (
    .vector (free_now & ~chosen),
    .any    (next_any),
    .index  (next_index),
    .onehot (next_onehot)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ready <= 1'b0;
      alloc_entry <= '0;
      chosen <= '0;
    end else if (alloc) begin
      alloc_ready <= next_any;
      alloc_entry <= next_index;
      chosen <= next_onehot;
    end else begin
      alloc_ready <= keep_any;
      alloc_entry <= keep_index;
      chosen <= keep_onehot;
    end
  end

  // Entries in use, and entries of each epoch
  logic [ENTRY_W-1:0] used_up;
  logic [ENTRY_W-1:0] used_down;

  assign used_up = c1_valid ? used : used + 1'b1;
  assign used_down = c1_valid ? used - 1'b1 : used;

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
    end else begin
      used <= alloc ? used_up : used_down;
    end
  end

  assign epoch_busy[0] = |(valid & ~epoch);
  assign epoch_busy[1] = |(valid & epoch);

  // B3: the row is compared in W3 and the column in W4. An entry that matches the row in W3 keeps
  // its line while the pick waits in W4, because only that pick can fill an entry. If the entry
  // completes meanwhile the line is still dropped, which is safe because an entry that was not
  // stale after the pass began holds every store of the pass in its writeback.
  logic [ENTRIES-1:0] row_hit;
  logic [ENTRIES-1:0] pick_hit;

  always_ff @(posedge clk) begin
    if (pick_load) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        row_hit[entry] <= valid[entry] && !stale[entry] && (line[entry][LINE_W-1:COL_W] == pick_row);
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick_hit[entry] = row_hit[entry] && (line[entry][COL_W-1:0] == alloc_line[COL_W-1:0]);
    end
  end

  assign alloc_in_flight = |pick_hit;

`ifndef SYNTHESIS
  // Checks, from the first reset on
  // The count has an initial value, which simulation keeps from a random start state. It arms the
  // checks only after eight cycles of reset, longer than any reset pipeline that starts at random.
  // Synthesis leaves the checks out, so no check-only register reaches the netlist.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] reset_cycles = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst && !reset_cycles[3]) begin
      reset_cycles <= '0;
    end else if (!reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles[3] && !rst) begin
      assert (!(alloc && !alloc_ready));
      assert (!(alloc && (alloc_entry >= ENTRY_W'(ENTRIES))));
      assert (!(c0_valid && !c0_inval_all && (c0_entry >= ENTRY_W'(ENTRIES))));
      assert (!(c1_valid && !(|(valid & release_entry))));
    end
  end
`endif

endmodule
