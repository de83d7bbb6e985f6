// Promotion starts and configuration for the eight slices, and the partition's done number
//
// Starts and configuration are registered once and sent to every slice. The done number is the
// slice number that lies furthest behind the newest start received, counted modulo 64. It is
// found over four register stages, which only delays it, because done numbers never move back.
module rsp_part_ctrl
  import rsp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_in,

  // Partition ports
  input  logic                               prm_start_valid,
  input  logic [START_W-1:0]                 prm_start_num,
  input  logic                               prm_start_inval,
  output logic [START_W-1:0]                 prm_done_num,
  input  logic                               cfg_preclean_en,
  input  logic [5:0]                         cfg_preclean_limit,

  // To and from the slices
  output logic                               start_valid,
  output logic [START_W-1:0]                 start_num,
  output logic                               start_inval,
  output logic                               preclean_en,
  output logic [5:0]                         preclean_limit,
  input  logic [SLICES_PER_PART*START_W-1:0] slice_done
);

  localparam int PAIRS = SLICES_PER_PART / 2;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // Starts and configuration
  logic [START_W-1:0] newest;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
      start_num <= '0;
      start_inval <= 1'b0;
      preclean_en <= 1'b0;
      preclean_limit <= '0;
      newest <= '0;
    end else begin
      start_valid <= prm_start_valid;
      if (prm_start_valid) begin
        start_num <= prm_start_num;
        start_inval <= prm_start_inval;
      end
      if (start_valid) begin
        newest <= start_num;
      end
      preclean_en <= cfg_preclean_en;
      preclean_limit <= cfg_preclean_limit;
    end
  end

  // Stage 1: how far each slice lags
  logic [START_W-1:0] lag      [SLICES_PER_PART];
  logic [START_W-1:0] lag_num  [SLICES_PER_PART];

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES_PER_PART; slice++) begin
      if (rst) begin
        lag[slice] <= '0;
        lag_num[slice] <= '0;
      end else begin
        lag[slice] <= newest - slice_done[slice*START_W +: START_W];
        lag_num[slice] <= slice_done[slice*START_W +: START_W];
      end
    end
  end

  // Stages 2 to 4: the larger lag of each pair, one tree level per stage
  logic [START_W-1:0] pair_lag [PAIRS];
  logic [START_W-1:0] pair_num [PAIRS];
  logic [START_W-1:0] half_lag [2];
  logic [START_W-1:0] half_num [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_lag[pair] <= '0;
        pair_num[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (lag[2*pair] >= lag[2*pair+1]) begin
          pair_lag[pair] <= lag[2*pair];
          pair_num[pair] <= lag_num[2*pair];
        end else begin
          pair_lag[pair] <= lag[2*pair+1];
          pair_num[pair] <= lag_num[2*pair+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int half = 0; half < 2; half++) begin
        half_lag[half] <= '0;
        half_num[half] <= '0;
      end
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (pair_lag[2*half] >= pair_lag[2*half+1]) begin
          half_lag[half] <= pair_lag[2*half];
          half_num[half] <= pair_num[2*half];
        end else begin
          half_lag[half] <= pair_lag[2*half+1];
          half_num[half] <= pair_num[2*half+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prm_done_num <= '0;
    end else if (half_lag[0] >= half_lag[1]) begin
      prm_done_num <= half_num[0];
    end else begin
      prm_done_num <= half_num[1];
    end
  end

endmodule
