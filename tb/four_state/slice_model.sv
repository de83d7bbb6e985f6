// L2 slices: stores at a set rate, and a completion for every flush after a fixed delay
module slice_model
  import rsp_pkg::*;
#(
  parameter int SLICES = 32
) (
  input  logic                    clk,
  input  logic                    active,
  output logic [SLICES-1:0]       dirty_valid,
  input  logic [SLICES-1:0]       dirty_ready,
  output logic [SLICES*EV_W-1:0]  dirty_event,
  input  logic [SLICES-1:0]       flush_valid,
  output logic [SLICES-1:0]       flush_ready,
  input  logic [SLICES*FR_W-1:0]  flush_req,
  output logic [SLICES-1:0]       wbc_valid,
  input  logic [SLICES-1:0]       wbc_ready,
  output logic [SLICES*WBC_W-1:0] wbc_data
);

  // Stores per 1,000 cycles of each slice, and the flush round trip in cycles
  int store_rate;
  int flush_delay;
  int stores;
  int flushes;
  int completions;
  longint cycle;

  longint due [SLICES][$];
  logic [ENTRY_W-1:0] entry [SLICES][$];

  initial begin
    store_rate = 0;
    flush_delay = 40;
    stores = 0;
    flushes = 0;
    completions = 0;
    cycle = 0;
    dirty_valid = '0;
    dirty_event = '0;
    flush_ready = '0;
    wbc_valid = '0;
    wbc_data = '0;
  end

  always @(posedge clk) begin
    cycle++;
    for (int s = 0; s < SLICES; s++) begin
      if (dirty_valid[s] && dirty_ready[s] === 1'b1) begin
        dirty_valid[s] <= 1'b0;
        stores++;
      end
      if (flush_ready[s] && flush_valid[s] === 1'b1) begin
        logic [FR_W-1:0] request;
        request = flush_req[s*FR_W +: FR_W];
        if ($isunknown(request))
          $error("slice %0d: flush request with unknown bits: %06x", s, request);
        else begin
          due[s].push_back(cycle + flush_delay);
          entry[s].push_back(request[FR_ENTRY_LSB +: ENTRY_W]);
          flushes++;
        end
      end
      if (wbc_valid[s] && wbc_ready[s] === 1'b1) begin
        wbc_valid[s] <= 1'b0;
        completions++;
      end
    end
  end

  always @(negedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      flush_ready[s] = active;
      if (active && !dirty_valid[s] && $urandom_range(999) < store_rate) begin
        dirty_valid[s] = 1'b1;
        dirty_event[s*EV_W +: EV_W] = EV_W'($urandom_range(4095));
      end
      if (active && !wbc_valid[s] && due[s].size() > 0 && due[s][0] <= cycle) begin
        void'(due[s].pop_front());
        wbc_valid[s] = 1'b1;
        wbc_data[s*WBC_W +: WBC_W] = WBC_W'(entry[s].pop_front());
      end
    end
  end

endmodule
