// Tracker SRAM, 64 rows of 64 line bits, read and written on the L2 clock
module rsp_tracker_ram (
  input  logic        clk,
  input  logic        read_en,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 u_sram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_en),
    .wen_in    (write_en),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
