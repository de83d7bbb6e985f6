// Sync request and response port registers
module rsp_sync_if
  import rsp_pkg::*;
(
  input  logic                      clk_l2,
  input  logic                      rst_l2_n,

  // SM fabric
  input  logic                      sync_req_valid,
  output logic                      sync_req_ready,
  input  logic [SYNC_W-1:0]         sync_req_data,
  output logic                      sync_rsp_valid,
  input  logic                      sync_rsp_ready,
  output logic [SYNC_W-1:0]         sync_rsp_data,

  // Registered request to the fence unit
  output logic                      req_valid,
  output logic [SY_REQUESTER_W-1:0] req_requester,
  output logic [SY_TAG_W-1:0]       req_tag,
  output logic [1:0]                req_kind,
  output logic                      req_remote,

  // Fence unit occupancy
  input  logic [4:0]                park_used,
  input  logic [3:0]                wait_used,

  // Answers from the fence unit
  input  logic                      rsp_valid,
  output logic                      rsp_room,
  input  logic [SY_REQUESTER_W-1:0] rsp_requester,
  input  logic [SY_TAG_W-1:0]       rsp_tag,
  input  logic [1:0]                rsp_kind,
  input  logic                      rsp_remote,
  input  logic [1:0]                rsp_status
);

  // Held answer: the status, then bits 26:0 of the response word
  localparam int ANSWER_W = SY_SCOPE_BIT + 3;

  logic accept;
  assign accept = sync_req_valid && sync_req_ready;

  // Request register
  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= accept;
    end
  end

  // Bits 63:27 of a request are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SYNC_W-1:0] request;
  /* verilator lint_on UNUSEDSIGNAL */
  assign request = sync_req_data;

  always_ff @(posedge clk_l2) begin
    if (accept) begin
      req_requester <= request[SY_REQUESTER_LSB +: SY_REQUESTER_W];
      req_tag <= request[SY_TAG_LSB +: SY_TAG_W];
      req_kind <= request[SY_KIND_LSB +: 2];
      req_remote <= request[SY_SCOPE_BIT];
    end
  end

  // Ready
  // Every request taken at the port may still end up in the parking queue or
  // in the fence wait table, whatever its kind. Ready therefore counts the
  // request in the register and the one taken in this cycle against both, and
  // is precomputed for both values of accept to keep the port input shallow.
  logic [5:0] park_after;
  logic [4:0] wait_after;
  logic       ready_idle;
  logic       ready_busy;

  assign park_after = 6'(park_used) + 6'(req_valid);
  assign wait_after = 5'(wait_used) + 5'(req_valid);
  assign ready_idle = (park_after < 6'(PARK_DEPTH)) && (wait_after < 5'(FENCE_WAIT_DEPTH));
  assign ready_busy = (park_after < 6'(PARK_DEPTH - 1)) && (wait_after < 5'(FENCE_WAIT_DEPTH - 1));

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      sync_req_ready <= 1'b0;
    end else if (accept) begin
      sync_req_ready <= ready_busy;
    end else begin
      sync_req_ready <= ready_idle;
    end
  end

  // Answer word
  logic [ANSWER_W-1:0] answer;
  assign answer = {rsp_status, rsp_remote, rsp_kind, rsp_tag, rsp_requester};

  // Output register and skid
  // The skid takes an answer while the port is stalled, so the fence unit sees
  // a registered rsp_room and sync_rsp_ready only steers the output register.
  logic                skid_valid;
  logic [ANSWER_W-1:0] skid_answer;
  logic [ANSWER_W-1:0] out_answer;
  logic                out_free;

  assign out_free = !sync_rsp_valid || sync_rsp_ready;
  assign rsp_room = !skid_valid;

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      sync_rsp_valid <= 1'b0;
      out_answer <= '0;
    end else if (out_free) begin
      sync_rsp_valid <= skid_valid || rsp_valid;
      if (skid_valid) begin
        out_answer <= skid_answer;
      end else if (rsp_valid) begin
        out_answer <= answer;
      end
    end
  end

  always_ff @(posedge clk_l2) begin
    if (!rst_l2_n) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (rsp_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_l2) begin
    if (!out_free && rsp_valid) begin
      skid_answer <= answer;
    end
  end

  assign sync_rsp_data = {{(SYNC_W - SY_STATUS_LSB - 2){1'b0}}, out_answer[ANSWER_W-1 -: 2], 1'b0, out_answer[SY_SCOPE_BIT:0]};

endmodule
