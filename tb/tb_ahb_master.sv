// AHB-Lite master for single word accesses on clk_fab
module tb_ahb_master
  import rsp_tb_pkg::*;
(
  input  logic        clk_fab,
  input  logic        fab_live,
  input  logic        shift_window,
  input  logic        rst_fab_n,
  input  logic        rst_l2_n,

  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  bit busy = 1'b0;
  bit aborted = 1'b0;
  longint fab_cycle = 0;
  int accesses = 0;
  int error_count = 0;
  bit error_first = 1'b0;

  // Wait states of another slave on the bus, seen here as HREADY low
  bit other_stall = 1'b0;

  assign ahb_hready = ahb_hreadyout && !other_stall;

  // rst_l2_n as the fabric side sees it, one bit per edge, newest in bit 0,
  // and the edges since rst_fab_n last rose
  logic [15:0] l2_low_history = '0;
  int fab_edges_up = 0;

  always @(posedge clk_fab) begin
    fab_cycle <= fab_cycle + 1;
    l2_low_history <= {l2_low_history[14:0], rst_l2_n !== 1'b1};
    fab_edges_up <= (rst_fab_n === 1'b1) ? fab_edges_up + 1 : 0;
  end

  // The master is held by the fabric reset too, so it drops its transfer and
  // issues none while the reset is low
  always @(negedge rst_fab_n)
    drive_idle();

  // Two-cycle ERROR response and the fabric reset values
  always @(posedge clk_fab) begin
    if (fab_live && rst_fab_n && !shift_window) begin
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
        fail("AHB hreadyout or hresp unknown");
      if (error_first && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
        fail("AHB ERROR response without its second cycle");
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !error_first)
        fail("AHB ERROR response without its first cycle");
      error_first <= ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    end else
      error_first <= 1'b0;
  end

  // One access: address phase, then wait states until hreadyout. cycles is the
  // length of the data phase in fabric cycles. An access that a fabric reset
  // cuts off returns with cut set. Every access is made by the one process
  // below, which keeps the code that the runs call small.
  bit call_write;
  logic [11:0] call_address;
  logic [31:0] call_wdata;
  logic [31:0] call_rdata;
  bit call_error;
  int call_cycles;
  bit call_cut;
  bit call_go;
  bit call_done;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output int cycles, output bit cut);
    wait (!busy);
    busy = 1'b1;
    call_write = write;
    call_address = address;
    call_wdata = wdata;
    call_go = 1'b1;
    wait (call_done);
    call_done = 1'b0;
    rdata = call_rdata;
    error = call_error;
    cycles = call_cycles;
    cut = call_cut;
    busy = 1'b0;
  endtask

  initial begin
    call_go = 1'b0;
    call_done = 1'b0;
    forever begin
      wait (call_go);
      call_go = 1'b0;
      transfer(call_write, call_address, call_wdata, call_rdata, call_error, call_cycles, call_cut);
      call_done = 1'b1;
    end
  end

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output int cycles, output bit cut);
    bit prior;
    int address_edge;
    int during;
    int first_fall;
    bit was_low;
    bit held;
    cut = 1'b0;
    cycles = 0;
    error = 1'b0;
    rdata = '0;
    @(negedge clk_fab);
    while (rst_fab_n !== 1'b1)
      @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    do begin
      @(posedge clk_fab);
      if (!rst_fab_n) begin
        cut = 1'b1;
        break;
      end
    end while (ahb_hreadyout !== 1'b1);
    address_edge = fab_edges_up + 1;
    prior = l2_low_history[5:0] != 6'd0 || rst_l2_n !== 1'b1;
    held = l2_low_history[5:0] == 6'h3f && rst_l2_n !== 1'b1;
    during = 0;
    first_fall = -1;
    was_low = rst_l2_n !== 1'b1;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = (write && !cut) ? wdata : 32'h0;
    while (!cut) begin
      @(posedge clk_fab);
      cycles++;
      if (rst_l2_n !== 1'b1) begin
        during++;
        if (!was_low && first_fall < 0)
          first_fall = cycles;
      end
      was_low = rst_l2_n !== 1'b1;
      if (!rst_fab_n) begin
        cut = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        error = ahb_hresp === 1'b1;
        rdata = ahb_hrdata;
        break;
      end
      if (cycles > 400) begin
        fail($sformatf("AHB access to 0x%03x never ends", address));
        break;
      end
    end
    if (!cut)
      judge(address, error, cycles, prior, held, during, first_fall, address_edge);
    @(negedge clk_fab);
    ahb_hwdata = 32'h0;
    accesses++;
    if (error)
      error_count++;
  endtask

  // The outcome that the resets allow. An access whose address phase is at
  // one of the first three edges after the fabric reset rises must end with
  // ERROR. Otherwise it must end with OKAY when the L2 domain was out of reset
  // from 6 cycles before it to its end, and with ERROR when the L2 reset was
  // held from 6 cycles before it to its end, or began 5 or more cycles before
  // it ended.
  function automatic void judge(logic [11:0] address, bit error, int cycles, bit prior, bit held, int during,
                                int first_fall, int address_edge);
    bit fab_held = address_edge <= 3;
    bit must_okay = !prior && during == 0 && !fab_held;
    bit must_error = fab_held || (held && during == cycles) || (first_fall > 0 && cycles - first_fall >= 5);
    if (must_okay && error)
      fail($sformatf("AHB access to 0x%03x ended with ERROR while the L2 domain was out of reset", address));
    if (must_okay && cycles > AHB_MAX_WAIT)
      fail($sformatf("AHB access to 0x%03x took %0d cycles", address, cycles));
    if (must_error && !error)
      fail($sformatf("AHB access to 0x%03x at edge %0d after the fabric reset ended with OKAY during a reset", address,
                     address_edge));
  endfunction

  // Transfers that this slave must ignore. A NONSEQ write with HSEL low goes
  // to another slave, and one held with HREADY low is not yet an address
  // phase. Either way hreadyout and hresp stay at OKAY, since this slave has
  // no data phase of its own.
  task automatic check_no_data_phase(string what);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("AHB slave answered a transfer %s", what));
  endtask

  task automatic unselected_write(logic [11:0] address, logic [31:0] wdata);
    wait (!busy);
    busy = 1'b1;
    @(negedge clk_fab);
    while (rst_fab_n !== 1'b1)
      @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    @(posedge clk_fab);
    check_no_data_phase("with HSEL low");
    @(negedge clk_fab);
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    repeat (6) begin
      @(posedge clk_fab);
      check_no_data_phase("with HSEL low");
    end
    @(negedge clk_fab);
    drive_idle();
    busy = 1'b0;
  endtask

  // The write is held for stall cycles behind another slave's data phase,
  // whose write data is junk here, and then completes as a normal write
  task automatic stalled_write(logic [11:0] address, logic [31:0] wdata, logic [31:0] junk, int stall,
                               output bit error);
    int cycles = 0;
    error = 1'b1;
    wait (!busy);
    busy = 1'b1;
    @(negedge clk_fab);
    while (rst_fab_n !== 1'b1)
      @(negedge clk_fab);
    other_stall = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hwdata = junk;
    repeat (stall) begin
      @(posedge clk_fab);
      check_no_data_phase("while HREADY was low");
      @(negedge clk_fab);
      ahb_hwdata = ~ahb_hwdata;
    end
    other_stall = 1'b0;
    @(posedge clk_fab);
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    do begin
      @(posedge clk_fab);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles <= 400 && rst_fab_n === 1'b1);
    if (ahb_hreadyout === 1'b1 && rst_fab_n === 1'b1)
      error = ahb_hresp === 1'b1;
    else
      fail($sformatf("AHB write to 0x%03x after a stall never ends", address));
    @(negedge clk_fab);
    drive_idle();
    accesses++;
    busy = 1'b0;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
  endtask

  initial begin
    drive_idle();
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
  end
endmodule
