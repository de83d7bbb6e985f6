// AHB-Lite master with one access at a time, for the four-state benches
module ahb_master_model (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp,
  output logic        read_done
);

  localparam int WAIT_LIMIT = 64;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    read_done = 1'b0;
  end

  // read_done marks the edge at which a read's data phase ends, where hrdata must be known
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    @(negedge clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    read_done = !write;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT)
      $error("AHB access to 0x%03x did not end within %0d cycles", address, WAIT_LIMIT);
    read_data = hrdata;
    error = hresp;
    @(negedge clk);
    read_done = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      $error("AHB write to 0x%03x ended with ERROR", address);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    access(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      $error("AHB read of 0x%03x ended with ERROR", address);
  endtask

endmodule
