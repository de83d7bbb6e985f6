// Partition link pipeline in the band
// The first stage sits by the collector and the second beside each partition, so every hop
// crosses at most half the die in one period. Done numbers come back the same way.
module rsp_band_pipe
  import rsp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Collector and register side
  input  logic                       start_valid,
  input  logic [START_W-1:0]         start_num,
  input  logic                       start_inval,
  output logic [PARTS*START_W-1:0]   done_num,
  input  logic                       preclean_en,
  input  logic [5:0]                 preclean_limit,

  // Partition side
  output logic [PARTS-1:0]           part_rst_n,
  output logic [PARTS-1:0]           part_start_valid,
  output logic [PARTS*START_W-1:0]   part_start_num,
  output logic [PARTS-1:0]           part_start_inval,
  input  logic [PARTS*START_W-1:0]   part_done_num,
  output logic [PARTS-1:0]           part_preclean_en,
  output logic [PARTS*6-1:0]         part_preclean_limit
);

  // Reset pipeline, no reset of its own
  logic rst_stage;

  always_ff @(posedge clk) begin
    rst_stage <= rst_n;
    for (int p = 0; p < PARTS; p++) begin
      part_rst_n[p] <= rst_stage;
    end
  end

  // Starts and pre-cleaning settings toward the partitions
  logic               start_valid_stage;
  logic [START_W-1:0] start_num_stage;
  logic               start_inval_stage;
  logic               preclean_en_stage;
  logic [5:0]         preclean_limit_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid_stage <= 1'b0;
      start_num_stage <= '0;
      start_inval_stage <= 1'b0;
      preclean_en_stage <= 1'b0;
      preclean_limit_stage <= '0;
      part_start_valid <= '0;
      part_start_num <= '0;
      part_start_inval <= '0;
      part_preclean_en <= '0;
      part_preclean_limit <= '0;
    end else begin
      start_valid_stage <= start_valid;
      start_num_stage <= start_num;
      start_inval_stage <= start_inval;
      preclean_en_stage <= preclean_en;
      preclean_limit_stage <= preclean_limit;
      for (int p = 0; p < PARTS; p++) begin
        part_start_valid[p] <= start_valid_stage;
        part_start_num[p*START_W +: START_W] <= start_num_stage;
        part_start_inval[p] <= start_inval_stage;
        part_preclean_en[p] <= preclean_en_stage;
        part_preclean_limit[p*6 +: 6] <= preclean_limit_stage;
      end
    end
  end

  // Done numbers toward the collector
  logic [PARTS*START_W-1:0] done_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_stage <= '0;
      done_num <= '0;
    end else begin
      done_stage <= part_done_num;
      done_num <= done_stage;
    end
  end

endmodule
