// SM fabric side of the sync port: sends requests in order and collects every response by its tag
module sync_port_model
  import rsp_pkg::*;
(
  input  logic              clk,
  output logic              req_valid,
  input  logic              req_ready,
  output logic [SYNC_W-1:0] req_data,
  input  logic              rsp_valid,
  output logic              rsp_ready,
  input  logic [SYNC_W-1:0] rsp_data
);

  logic [SYNC_W-1:0] waiting [$];
  bit               issued [int];
  logic [1:0]       status [int];
  longint           answered_at [int];
  longint           cycle;
  int               next_tag;
  int               sent;
  int               answers;

  initial begin
    req_valid = 1'b0;
    req_data = '0;
    rsp_ready = 1'b1;
    cycle = 0;
    next_tag = 1;
    sent = 0;
    answers = 0;
  end

  // Queues a request and returns its tag
  function automatic int request(logic [1:0] kind, logic scope, logic [7:0] requester);
    logic [SYNC_W-1:0] word;
    int tag;
    tag = next_tag;
    next_tag++;
    word = '0;
    word[SY_REQUESTER_LSB +: SY_REQUESTER_W] = requester;
    word[SY_TAG_LSB +: SY_TAG_W] = 16'(tag);
    word[SY_KIND_LSB +: 2] = kind;
    word[SY_SCOPE_BIT] = scope;
    waiting.push_back(word);
    issued[tag] = 1'b1;
    return tag;
  endfunction

  function automatic bit answered(int tag);
    return answered_at.exists(tag);
  endfunction

  function automatic int open_requests();
    return issued.size() - answered_at.size();
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Request handshake
    if (req_valid && req_ready === 1'b1) begin
      void'(waiting.pop_front());
      sent++;
    end

    // Responses
    if (rsp_valid === 1'b1) begin
      int tag;
      if ($isunknown(rsp_data)) begin
        $error("sync response with unknown bits: %016x", rsp_data);
      end else begin
        tag = int'(rsp_data[SY_TAG_LSB +: SY_TAG_W]);
        if (!issued.exists(tag) || answered_at.exists(tag))
          $error("sync response for tag %0d, which is not waiting", tag);
        else begin
          status[tag] = rsp_data[SY_STATUS_LSB +: 2];
          answered_at[tag] = cycle;
          answers++;
        end
      end
    end
  end

  always @(negedge clk) begin
    req_valid = waiting.size() > 0;
    req_data = req_valid ? waiting[0] : '0;
  end

endmodule
