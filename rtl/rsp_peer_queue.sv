// Flit queue of 128 entries on one queue RAM
// The head flit is the RAM's registered read data, which holds while no read is issued, so the
// queue needs no output register. A row is read at the earliest in the cycle after its write,
// because the RAM returns the old row for a read in the cycle of a write to it.
module rsp_peer_queue
  import rsp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Write side
  input  logic              push_valid,
  input  logic [FLIT_W-1:0] push_flit,
  output logic              push_ready,

  // Read side
  output logic              head_valid,
  output logic [FLIT_W-1:0] head_flit,
  input  logic              pop,

  output logic              empty
);

  localparam int ADDR_W = $clog2(QUEUE_DEPTH);

  logic [ADDR_W-1:0] write_ptr;
  logic [ADDR_W-1:0] read_ptr;
  logic [ADDR_W:0]   stored;
  logic [ADDR_W:0]   stored_next;
  logic              full;
  logic              push;
  logic              read;

  assign push_ready = !full;
  assign push = push_valid && push_ready;
  assign read = (stored != '0) && (!head_valid || pop);
  assign empty = (stored == '0) && !head_valid;
  assign stored_next = stored + (ADDR_W+1)'(push) - (ADDR_W+1)'(read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      full <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + ADDR_W'(1);
      end
      if (read) begin
        read_ptr <= read_ptr + ADDR_W'(1);
      end
      stored <= stored_next;
      full <= (stored_next == (ADDR_W+1)'(QUEUE_DEPTH));
      if (read) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  rsp_queue_ram u_ram (
    .clk        (clk),
    .write_en   (push),
    .write_addr (write_ptr),
    .write_data (push_flit),
    .read_en    (read),
    .read_addr  (read_ptr),
    .read_data  (head_flit)
  );

`ifndef SYNTHESIS
  // Checks, from the first reset on
  // The count has an initial value, which simulation keeps from a random start state. It arms the
  // checks only after eight cycles of reset, longer than any reset pipeline that starts at random.
  // Synthesis leaves the checks out, so no check-only register reaches the netlist.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] reset_cycles = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst_n && !reset_cycles[3]) begin
      reset_cycles <= '0;
    end else if (!reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  // Pop only a valid head
  always_ff @(posedge clk) begin
    if (reset_cycles[3] && rst_n && pop) begin
      assert (head_valid);
    end
  end
`endif

endmodule
