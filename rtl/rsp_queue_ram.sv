// 128 x 128-bit flit store on two 128x64 register files side by side
module rsp_queue_ram
  import rsp_pkg::*;
(
  input  logic              clk,
  input  logic              write_en,
  input  logic [6:0]        write_addr,
  input  logic [FLIT_W-1:0] write_data,
  input  logic              read_en,
  input  logic [6:0]        read_addr,
  output logic [FLIT_W-1:0] read_data
);

  localparam int HALF = FLIT_W / 2;

  for (genvar h = 0; h < 2; h++) begin : g_half
    fakeregfile_128x64 u_mem (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_en),
      .wen_in    (write_en),
      .raddr_in  (read_addr),
      .waddr_in  (write_addr),
      .wdata_in  (write_data[h*HALF +: HALF]),
      .wmask_in  ({HALF{1'b1}}),
      .rdata_out (read_data[h*HALF +: HALF])
    );
  end

endmodule
