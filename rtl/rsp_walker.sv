// Walker of one slice: promotion passes, pre-cleaning and flush requests
//
// A pass starts when a promotion start is waiting and no pass is walking. It copies the summary
// row into the row mask and reads each marked row once through the tracker (W0 to W2). W3 picks
// the row's dirty lines one per cycle, and W4 drops a picked line that is already in flight (B3)
// and gives every other one a table entry and a flush request. Entries carry the pass's one-bit
// epoch, and a pass is done when it has walked, no entry of its epoch is left, its closing
// `invalidate all` has completed and the pass before it is done.
// While no pass is open and no start waits, the same pipeline flushes dirty lines in the
// background, using at most the configured number of entries.
module rsp_walker
  import rsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Promotion starts, and the number of the last start covered
  input  logic                 start_valid,
  input  logic [START_W-1:0]   start_num,
  input  logic                 start_inval,
  output logic [START_W-1:0]   done_num,

  input  logic                 preclean_en,
  input  logic [5:0]           preclean_limit,

  // Store in E1, taken into the pass copy (B5)
  input  logic                 e1_store,
  input  logic [ROW_W-1:0]     e1_row,

  // Tracker
  input  logic [ROWS-1:0]      summary,
  output logic                 read_en,
  output logic [ROW_W-1:0]     read_row,
  output logic                 read_kill,
  output logic                 read_take,
  input  logic                 w1_valid,
  input  logic                 w2_valid,
  input  logic [ROW_W-1:0]     w2_row,
  input  logic [(1<<COL_W)-1:0] w2_data,

  // Flush table
  output logic                 mark_stale,
  input  logic                 alloc_ready,
  input  logic [ENTRY_W-1:0]   alloc_entry,
  output logic                 alloc,
  output logic [LINE_W-1:0]    alloc_line,
  output logic                 alloc_epoch,
  output logic                 pick_load,
  output logic [ROW_W-1:0]     candidate_row,
  input  logic                 alloc_in_flight,
  input  logic [1:0]           epoch_busy,
  input  logic [ENTRY_W-1:0]   used,
  input  logic                 inval_all_done,

  // Flush output register
  input  logic                 request_free,
  output logic                 request_load,
  output logic [FR_W-1:0]      request
);

  localparam int COLS = 1 << COL_W;

  // Starts received since the last pass began
  logic               start_pending;
  logic [START_W-1:0] pending_num;
  logic               pending_inval;

  // Passes: the walking one has epoch `epoch`, an older one may still wait for its flushes
  logic               walking;
  logic               epoch;
  logic               pass_inval;
  logic [1:0]         pass_open;
  logic [START_W-1:0] pass_num [2];
  logic               inval_all_todo;
  logic               inval_all_wait;
  logic               inval_all_epoch;

  // Row mask, candidate register and pick register
  logic [ROWS-1:0]    row_mask;
  logic [COLS-1:0]    candidates;
  logic               pick_valid;
  logic [LINE_W-1:0]  pick_line;

  logic preclean_run;
  logic abort;
  logic candidates_empty;
  logic pipe_empty;

  assign preclean_run = preclean_en && !start_pending && !(|pass_open) && !walking;
  assign abort = !walking && !preclean_run;
  assign candidates_empty = !(|candidates);
  assign pipe_empty = !w1_valid && !w2_valid && candidates_empty && !pick_valid;

  // W0: lowest marked row
  logic             pick_any;
  logic [ROW_W-1:0] pick_row;
  logic [ROWS-1:0]  pick_onehot;

  rsp_first_one #(
    .WIDTH   (ROWS),
    .INDEX_W (ROW_W)
  ) u_pick_row (
    .vector (row_mask),
    .any    (pick_any),
    .index  (pick_row),
    .onehot (pick_onehot)
  );

  assign read_en = (walking || preclean_run) && pick_any && !w1_valid && (!w2_valid || candidates_empty);
  assign read_row = pick_row;
  assign read_kill = abort;
  assign read_take = candidates_empty;

  // Pass start, end of walk and the closing request
  logic begin_pass;
  logic walked;
  logic inval_all_send;
  logic preclean_round;

  assign begin_pass = start_pending && !walking && !pass_open[!epoch] && pipe_empty;
  assign walked = walking && !pick_any && pipe_empty;
  assign inval_all_send = walked && inval_all_todo && !inval_all_wait && request_free;
  assign preclean_round = preclean_run && !pick_any && pipe_empty;
  assign mark_stale = begin_pass;

  logic [ROWS-1:0] store_row;

  assign store_row = e1_store ? (ROWS'(1) << e1_row) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_mask <= '0;
    end else if (begin_pass) begin
      row_mask <= summary | store_row;
    end else if (abort) begin
      row_mask <= '0;
    end else if (preclean_round) begin
      row_mask <= summary;
    end else if (read_en) begin
      row_mask <= row_mask & ~pick_onehot;
    end
  end

  // W2 loads the candidates, W3 picks the lowest one, W4 sends or drops it
  logic             pick_col_any;
  logic [COL_W-1:0] pick_col;
  logic [COLS-1:0]  pick_col_onehot;
  logic             limit_ok;
  logic             drop;

  rsp_first_one #(
    .WIDTH   (COLS),
    .INDEX_W (COL_W)
  ) u_pick_col (
    .vector (candidates),
    .any    (pick_col_any),
    .index  (pick_col),
    .onehot (pick_col_onehot)
  );

  // A line whose entry completes between the row read and W3 is no longer in flight when it is
  // picked, so it is flushed once more. That flush is redundant and never misses a store.
  assign limit_ok = used < preclean_limit;
  assign drop = pick_valid && alloc_in_flight;
  assign alloc = pick_valid && !alloc_in_flight && alloc_ready && request_free && (walking || (preclean_run && limit_ok));
  assign pick_load = pick_col_any && (!pick_valid || alloc || drop);
  assign alloc_line = pick_line;
  assign alloc_epoch = walking ? epoch : !epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidates <= '0;
    end else if (abort) begin
      candidates <= '0;
    end else if (w2_valid && candidates_empty) begin
      candidates <= w2_data;
    end else if (pick_load) begin
      candidates <= candidates & ~pick_col_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (w2_valid && candidates_empty) begin
      candidate_row <= w2_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else if (abort) begin
      pick_valid <= 1'b0;
    end else if (pick_load) begin
      pick_valid <= 1'b1;
    end else if (alloc || drop) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_line <= {candidate_row, pick_col};
    end
  end

  // Flush request word
  logic [1:0] line_op;

  assign line_op = (walking && pass_inval) ? OP_FLUSH_INVAL : OP_FLUSH;
  assign request_load = alloc || inval_all_send;

  always_comb begin
    request = '0;
    if (inval_all_send) begin
      request[FR_OP_LSB +: 2] = OP_INVAL_ALL;
      request[FR_ENTRY_LSB +: ENTRY_W] = ENTRY_INVAL_ALL;
    end else begin
      request[FR_LINE_LSB +: LINE_W] = alloc_line;
      request[FR_OP_LSB +: 2] = line_op;
      request[FR_ENTRY_LSB +: ENTRY_W] = alloc_entry;
    end
  end

  // Starts
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      pending_inval <= 1'b0;
      pending_num <= '0;
    end else begin
      start_pending <= start_valid || (start_pending && !begin_pass);
      pending_inval <= (start_valid && start_inval) || (pending_inval && !begin_pass);
      if (start_valid) begin
        pending_num <= start_num;
      end
    end
  end

  // Done when walked, no entry of the epoch left, the closing request answered and the older pass done
  logic [1:0] pass_done;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      pass_done[slot] = pass_open[slot]
                        && !(walking && (epoch == slot[0]))
                        && !epoch_busy[slot]
                        && !(inval_all_wait && (inval_all_epoch == slot[0]))
                        && !((epoch == slot[0]) && pass_open[!slot[0]]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      epoch <= 1'b1;
      pass_inval <= 1'b0;
      pass_open <= '0;
      pass_num[0] <= '0;
      pass_num[1] <= '0;
      inval_all_todo <= 1'b0;
      inval_all_wait <= 1'b0;
      inval_all_epoch <= 1'b0;
      done_num <= '0;
    end else begin
      if (begin_pass) begin
        walking <= 1'b1;
        epoch <= !epoch;
        pass_inval <= pending_inval;
        inval_all_todo <= pending_inval;
        pass_num[!epoch] <= pending_num;
      end else if (walked && !inval_all_todo) begin
        walking <= 1'b0;
      end else if (inval_all_send) begin
        inval_all_todo <= 1'b0;
      end

      if (inval_all_send) begin
        inval_all_wait <= 1'b1;
        inval_all_epoch <= epoch;
      end else if (inval_all_done) begin
        inval_all_wait <= 1'b0;
      end

      for (int slot = 0; slot < 2; slot++) begin
        if (begin_pass && (slot[0] != epoch)) begin
          pass_open[slot] <= 1'b1;
        end else if (pass_done[slot]) begin
          pass_open[slot] <= 1'b0;
        end
      end

      if (pass_done[0]) begin
        done_num <= pass_num[0];
      end else if (pass_done[1]) begin
        done_num <= pass_num[1];
      end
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
      assert (!(pass_done[0] && pass_done[1]));
      assert (!(inval_all_done && !inval_all_wait));
      assert (!(alloc && inval_all_send));
      assert (!(begin_pass && pass_open[!epoch]));
      assert (!(walking && !pass_open[epoch]));
    end
  end
`endif

endmodule
