// One L2 slice: port registers, tracker, flush table and walker
module rsp_slice
  import rsp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_in,
  input  logic               scan_en,

  // Slice ports
  // The zero fields of the event and completion words are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               dirty_valid,
  output logic               dirty_ready,
  input  logic [EV_W-1:0]    dirty_event,
  output logic               flush_valid,
  input  logic               flush_ready,
  output logic [FR_W-1:0]    flush_req,
  input  logic               wbc_valid,
  output logic               wbc_ready,
  input  logic [WBC_W-1:0]   wbc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Promotion starts and configuration
  input  logic               start_valid,
  input  logic [START_W-1:0] start_num,
  input  logic               start_inval,
  output logic [START_W-1:0] done_num,
  input  logic               preclean_en,
  input  logic [5:0]         preclean_limit
);

  localparam int COLS = 1 << COL_W;

  // Local copy of the reset
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // E0 and E1
  logic              port_ready;
  logic              e0_valid;
  logic              e0_store;
  logic [LINE_W-1:0] e0_line;
  logic              e1_valid;
  logic              e1_store;
  logic [LINE_W-1:0] e1_line;
  logic [COLS-1:0]   e1_column;

  assign dirty_ready = port_ready;
  assign wbc_ready = port_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      e0_valid <= 1'b0;
      e1_valid <= 1'b0;
      e1_store <= 1'b0;
    end else begin
      e0_valid <= dirty_valid && port_ready;
      e1_valid <= e0_valid;
      e1_store <= e0_valid && e0_store;
    end
  end

  always_ff @(posedge clk) begin
    if (dirty_valid && port_ready) begin
      e0_line <= dirty_event[EV_LINE_LSB +: LINE_W];
      e0_store <= dirty_event[EV_KIND_BIT] == EV_STORE;
    end
  end

  always_ff @(posedge clk) begin
    if (e0_valid) begin
      e1_line <= e0_line;
      e1_column <= COLS'(1) << e0_line[COL_W-1:0];
    end
  end

  // C0
  logic               c0_valid;
  logic [ENTRY_W-1:0] c0_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= wbc_valid && port_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (wbc_valid && port_ready) begin
      c0_entry <= wbc_data[WBC_ENTRY_LSB +: ENTRY_W];
    end
  end

  // Flush output register
  logic            request_free;
  logic            request_load;
  logic [FR_W-1:0] request;

  assign request_free = !flush_valid || flush_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_valid <= 1'b0;
      flush_req <= '0;
    end else begin
      if (request_load) begin
        flush_valid <= 1'b1;
        flush_req <= request;
      end else if (flush_ready) begin
        flush_valid <= 1'b0;
      end
    end
  end

  // Units
  logic               c1_valid;
  logic               c1_clear;
  logic [ROW_W-1:0]   c1_row;
  logic [COLS-1:0]    c1_column;
  logic               c1_inval_all;
  logic [ROWS-1:0]    summary;
  logic               read_en;
  logic [ROW_W-1:0]   read_row;
  logic               read_kill;
  logic               read_take;
  logic               w1_valid;
  logic               w2_valid;
  logic [ROW_W-1:0]   w2_row;
  logic [COLS-1:0]    w2_data;
  logic               mark_stale;
  logic               alloc_ready;
  logic [ENTRY_W-1:0] alloc_entry;
  logic               alloc;
  logic [LINE_W-1:0]  alloc_line;
  logic               alloc_epoch;
  logic               alloc_in_flight;
  logic               pick_load;
  logic [ROW_W-1:0]   candidate_row;
  logic [1:0]         epoch_busy;
  logic [ENTRY_W-1:0] used;

  rsp_tracker u_tracker (
    .clk        (clk),
    .rst        (rst),
    .port_ready (port_ready),
    .e1_valid   (e1_valid),
    .e1_store   (e1_store),
    .e1_row     (e1_line[LINE_W-1:COL_W]),
    .e1_column  (e1_column),
    .c1_valid   (c1_valid),
    .c1_clear   (c1_clear),
    .c1_row     (c1_row),
    .c1_column  (c1_column),
    .summary    (summary),
    .read_en    (read_en),
    .read_row   (read_row),
    .read_kill  (read_kill),
    .read_take  (read_take),
    .w1_valid   (w1_valid),
    .w2_valid   (w2_valid),
    .w2_row     (w2_row),
    .w2_data    (w2_data)
  );

  rsp_flush_table u_table (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .e1_store     (e1_store),
    .e1_line      (e1_line),
    .c0_valid     (c0_valid),
    .c0_entry     (c0_entry),
    .c1_valid     (c1_valid),
    .c1_clear     (c1_clear),
    .c1_row       (c1_row),
    .c1_column    (c1_column),
    .c1_inval_all (c1_inval_all),
    .mark_stale   (mark_stale),
    .alloc_ready  (alloc_ready),
    .alloc_entry  (alloc_entry),
    .alloc        (alloc),
    .alloc_line   (alloc_line),
    .alloc_epoch  (alloc_epoch),
    .pick_load    (pick_load),
    .pick_row     (candidate_row),
    .alloc_in_flight (alloc_in_flight),
    .epoch_busy   (epoch_busy),
    .used         (used)
  );

  rsp_walker u_walker (
    .clk            (clk),
    .rst            (rst),
    .start_valid    (start_valid),
    .start_num      (start_num),
    .start_inval    (start_inval),
    .done_num       (done_num),
    .preclean_en    (preclean_en),
    .preclean_limit (preclean_limit),
    .e1_store       (e1_store),
    .e1_row         (e1_line[LINE_W-1:COL_W]),
    .summary        (summary),
    .read_en        (read_en),
    .read_row       (read_row),
    .read_kill      (read_kill),
    .read_take      (read_take),
    .w1_valid       (w1_valid),
    .w2_valid       (w2_valid),
    .w2_row         (w2_row),
    .w2_data        (w2_data),
    .mark_stale     (mark_stale),
    .alloc_ready    (alloc_ready),
    .alloc_entry    (alloc_entry),
    .alloc          (alloc),
    .alloc_line     (alloc_line),
    .alloc_epoch    (alloc_epoch),
    .pick_load      (pick_load),
    .candidate_row  (candidate_row),
    .alloc_in_flight (alloc_in_flight),
    .epoch_busy     (epoch_busy),
    .used           (used),
    .inval_all_done (c1_inval_all),
    .request_free   (request_free),
    .request_load   (request_load),
    .request        (request)
  );

endmodule
