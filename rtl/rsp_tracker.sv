// Dirty-line tracker of one slice
//
// The SRAM holds one dirty bit per line and the summary flops one bit per row. Stores and clean
// events from E1, and clears from C1, enter a write buffer of six rows that merges a write into a
// row it already holds and writes its oldest row to the SRAM every cycle. The walker's reads see
// every write that is still in the buffer or reached the SRAM after the read (B2), and a row that
// reads as all zero clears its summary bit (B4). After reset all 64 rows are cleared before the
// ports become ready.
module rsp_tracker
  import rsp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  output logic              port_ready,

  // Store or clean event in E1, with its column decoded
  input  logic              e1_valid,
  input  logic              e1_store,
  input  logic [ROW_W-1:0]  e1_row,
  input  logic [(1<<COL_W)-1:0] e1_column,

  // Completion in C1, with its column decoded
  input  logic              c1_valid,
  input  logic              c1_clear,
  input  logic [ROW_W-1:0]  c1_row,
  input  logic [(1<<COL_W)-1:0] c1_column,

  output logic [ROWS-1:0]   summary,

  // Walker read, W0 to W2
  input  logic              read_en,
  input  logic [ROW_W-1:0]  read_row,
  input  logic              read_kill,
  input  logic              read_take,
  output logic              w1_valid,
  output logic              w2_valid,
  output logic [ROW_W-1:0]  w2_row,
  output logic [(1<<COL_W)-1:0] w2_data
);

  localparam int COLS = 1 << COL_W;
  localparam int WB_ROWS = 6;
  localparam int READY_ROWS = 3;

  // Write buffer, oldest row in slot 0
  logic [WB_ROWS-1:0] wb_valid;
  logic [ROW_W-1:0]   wb_row   [WB_ROWS];
  logic [COLS-1:0]    wb_set   [WB_ROWS];
  logic [COLS-1:0]    wb_clear [WB_ROWS];

  // Clearing after reset
  logic             init_active;
  logic [ROW_W-1:0] init_row;

  // Incoming writes: the completion's clear goes in ahead of the event, so a store to the line
  // being completed in the same cycle keeps its bit
  logic [ROW_W-1:0] clear_row;
  logic [COLS-1:0]  clear_mask;
  logic [ROW_W-1:0] event_row;
  logic [COLS-1:0]  event_mask;

  assign clear_row = c1_row;
  assign clear_mask = c1_clear ? c1_column : '0;
  assign event_row = e1_row;
  assign event_mask = e1_column;

  // Rows that stay after the oldest is written, and where the new ones go
  logic [WB_ROWS-1:0] kept;
  logic [WB_ROWS-1:0] clear_hit;
  logic [WB_ROWS-1:0] event_hit;
  logic               clear_new;
  logic               event_new;
  logic               same_row;
  logic [WB_ROWS-1:0] first_free;
  logic [WB_ROWS-1:0] second_free;
  logic [WB_ROWS-1:0] take_clear;
  logic [WB_ROWS-1:0] take_event;
  logic [WB_ROWS-1:0] wb_valid_next;

  always_comb begin
    for (int slot = 0; slot < WB_ROWS; slot++) begin
      if (slot < WB_ROWS - 1) begin
        kept[slot] = wb_valid[slot+1];
        clear_hit[slot] = wb_valid[slot+1] && (wb_row[slot+1] == clear_row);
        event_hit[slot] = wb_valid[slot+1] && (wb_row[slot+1] == event_row);
      end else begin
        kept[slot] = 1'b0;
        clear_hit[slot] = 1'b0;
        event_hit[slot] = 1'b0;
      end
    end
  end

  assign same_row = clear_row == event_row;
  assign clear_new = c1_valid && !(|clear_hit);
  assign event_new = e1_valid && !(|event_hit) && !(clear_new && same_row);

  always_comb begin
    for (int slot = 0; slot < WB_ROWS; slot++) begin
      if (slot == 0) begin
        first_free[slot] = !kept[slot];
        second_free[slot] = 1'b0;
      end else begin
        first_free[slot] = !kept[slot] && kept[slot-1];
        second_free[slot] = first_free[slot-1];
      end
      take_clear[slot] = first_free[slot] && clear_new;
      take_event[slot] = event_new && ((first_free[slot] && !clear_new) || (second_free[slot] && clear_new));
    end
  end

  assign wb_valid_next = kept | take_clear | take_event;

  // Shift, merge and append; a later write wins bit by bit
  logic [ROW_W-1:0] slot_row_next   [WB_ROWS];
  logic [COLS-1:0]  slot_set_next   [WB_ROWS];
  logic [COLS-1:0]  slot_clear_next [WB_ROWS];

  always_comb begin
    for (int slot = 0; slot < WB_ROWS; slot++) begin
      logic merge_clear;
      logic merge_event;
      if (slot < WB_ROWS - 1 && kept[slot]) begin
        slot_row_next[slot] = wb_row[slot+1];
        slot_set_next[slot] = wb_set[slot+1];
        slot_clear_next[slot] = wb_clear[slot+1];
        merge_clear = clear_hit[slot] && c1_valid;
        merge_event = event_hit[slot] && e1_valid;
      end else if (take_clear[slot]) begin
        slot_row_next[slot] = clear_row;
        slot_set_next[slot] = '0;
        slot_clear_next[slot] = '0;
        merge_clear = 1'b1;
        merge_event = e1_valid && same_row;
      end else begin
        slot_row_next[slot] = event_row;
        slot_set_next[slot] = '0;
        slot_clear_next[slot] = '0;
        merge_clear = 1'b0;
        merge_event = 1'b1;
      end
      if (merge_clear) begin
        slot_set_next[slot] = slot_set_next[slot] & ~clear_mask;
        slot_clear_next[slot] = slot_clear_next[slot] | clear_mask;
      end
      if (merge_event && e1_store) begin
        slot_set_next[slot] = slot_set_next[slot] | event_mask;
        slot_clear_next[slot] = slot_clear_next[slot] & ~event_mask;
      end
      if (merge_event && !e1_store) begin
        slot_set_next[slot] = slot_set_next[slot] & ~event_mask;
        slot_clear_next[slot] = slot_clear_next[slot] | event_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= '0;
    end else begin
      wb_valid <= wb_valid_next;
    end
  end

  for (genvar slot = 0; slot < WB_ROWS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (wb_valid_next[slot]) begin
        wb_row[slot] <= slot_row_next[slot];
        wb_set[slot] <= slot_set_next[slot];
        wb_clear[slot] <= slot_clear_next[slot];
      end
    end
  end

  // Clearing after reset, then both ports
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_row <= '0;
      port_ready <= 1'b0;
    end else begin
      if (init_active) begin
        init_row <= init_row + 1'b1;
      end
      if (init_row == ROW_W'(ROWS - 1)) begin
        init_active <= 1'b0;
      end
      port_ready <= !init_active && !wb_valid_next[READY_ROWS-1];
    end
  end

  // SRAM
  logic             ram_write_en;
  logic [ROW_W-1:0] ram_write_row;
  logic [COLS-1:0]  ram_write_data;
  logic [COLS-1:0]  ram_write_mask;
  logic [COLS-1:0]  ram_read_data;

  assign ram_write_en = init_active || wb_valid[0];
  assign ram_write_row = init_active ? init_row : wb_row[0];
  assign ram_write_data = init_active ? '0 : wb_set[0];
  assign ram_write_mask = init_active ? '1 : (wb_set[0] | wb_clear[0]);

  rsp_tracker_ram u_ram (
    .clk        (clk),
    .read_en    (read_en),
    .read_row   (read_row),
    .read_data  (ram_read_data),
    .write_en   (ram_write_en),
    .write_row  (ram_write_row),
    .write_data (ram_write_data),
    .write_mask (ram_write_mask)
  );

  // W0: keep the write that reaches the SRAM at the read's edge, which the read misses
  logic            last_valid;
  logic [COLS-1:0] last_set;
  logic [COLS-1:0] last_clear;
  logic            last_match;
  logic [ROW_W-1:0] w1_row;

  assign last_match = wb_valid[0] && !init_active && (wb_row[0] == read_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      if (read_en) begin
        last_valid <= last_match;
      end
      w1_valid <= read_en && !read_kill;
    end
  end

  always_ff @(posedge clk) begin
    if (read_en && last_match) begin
      last_set <= wb_set[0];
      last_clear <= wb_clear[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      w1_row <= read_row;
    end
  end

  // W1 applies the row written at the read's edge and the one written at the end of W1. Every
  // other write in the buffer is still there in W2, which applies the buffer's row (rows in the
  // buffer are unique) over the held data.
  logic            head_w1;
  logic [COLS-1:0] w1_last;
  logic [COLS-1:0] w1_merged;
  logic [COLS-1:0] w2_held;
  logic [COLS-1:0] w2_set;
  logic [COLS-1:0] w2_clear;
  logic            w2_empty;

  assign head_w1 = wb_valid[0] && (wb_row[0] == w1_row);
  assign w1_last = last_valid ? ((ram_read_data & ~last_clear) | last_set) : ram_read_data;
  assign w1_merged = head_w1 ? ((w1_last & ~wb_clear[0]) | wb_set[0]) : w1_last;

  always_comb begin
    w2_set = '0;
    w2_clear = '0;
    for (int slot = 0; slot < WB_ROWS; slot++) begin
      if (wb_valid[slot] && wb_row[slot] == w2_row) begin
        w2_set = w2_set | wb_set[slot];
        w2_clear = w2_clear | wb_clear[slot];
      end
    end
  end

  assign w2_data = (w2_held & ~w2_clear) | w2_set;
  assign w2_empty = !(|w2_data);

  // R1 holds the row while the candidate register is busy, and picks up new writes every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      w2_valid <= 1'b0;
    end else if (read_kill) begin
      w2_valid <= 1'b0;
    end else if (w1_valid) begin
      w2_valid <= 1'b1;
    end else if (read_take || w2_empty) begin
      w2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w1_valid) begin
      w2_row <= w1_row;
      w2_held <= w1_merged;
    end else if (w2_valid) begin
      w2_held <= w2_data;
    end
  end

  // Summary row; a set from E1 wins over the B4 clear of the same row
  logic [ROWS-1:0] summary_set;
  logic [ROWS-1:0] summary_clear;

  assign summary_set = (e1_valid && e1_store) ? (ROWS'(1) << event_row) : '0;
  assign summary_clear = (w2_valid && w2_empty) ? (ROWS'(1) << w2_row) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      summary <= '0;
    end else if (e1_valid || (w2_valid && w2_empty)) begin
      summary <= (summary & ~summary_clear) | summary_set;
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

  always_ff @(posedge clk) begin
    if (!rst && !reset_cycles[3]) begin
      reset_cycles <= '0;
    end else if (!reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles[3] && !rst) begin
      assert (!(init_active && (e1_valid || c1_valid)));
      assert (!(clear_new && event_new && kept[WB_ROWS-2]));
      assert (!(w1_valid && w2_valid && !read_take && !w2_empty && !read_kill));
    end
  end
`endif

endmodule
