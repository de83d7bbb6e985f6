// Isolation clamp to zero for signals leaving the peer region
module rsp_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             clamp_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic pass;

  assign pass = ~clamp_en;

  // Kit AND gates, one a bit, so that synthesis keeps them and the flow can find them by cell
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (pass),
      .Y (data_out[i])
    );
  end

endmodule
