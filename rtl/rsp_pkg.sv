// Hanley-RSP shared sizes and field layouts
package rsp_pkg;

  // Sizing
  localparam int FLUSH_ENTRIES = 20;
  localparam int ENTRY_W = 6;
  localparam int PARTS = 4;
  localparam int SLICES_PER_PART = 8;
  localparam int SLICES = PARTS * SLICES_PER_PART;
  localparam int LINE_W = 12;
  localparam int ROW_W = 6;
  localparam int COL_W = 6;
  localparam int ROWS = 64;
  localparam int START_W = 6;
  localparam int PROMO_SLOTS = 16;
  localparam int SLOT_W = 4;
  localparam int PARK_DEPTH = 16;
  localparam int FENCE_WAIT_DEPTH = 8;
  localparam int PEERS = 3;
  localparam int INBOUND_PER_PEER = 4;
  localparam int QUEUE_DEPTH = 128;
  localparam int SCAN_CHAINS_PART = 16;
  localparam int SCAN_CHAINS_TOP = 19;

  // Dirty event, 16 bits, one per slice
  localparam int EV_W = 16;
  localparam int EV_LINE_LSB = 0;
  localparam int EV_KIND_BIT = 12;
  localparam logic EV_STORE = 1'b0;
  localparam logic EV_CLEAN = 1'b1;

  // Flush request, 24 bits, one per slice
  localparam int FR_W = 24;
  localparam int FR_LINE_LSB = 0;
  localparam int FR_OP_LSB = 12;
  localparam int FR_ENTRY_LSB = 14;
  localparam logic [1:0] OP_FLUSH = 2'd0;
  localparam logic [1:0] OP_FLUSH_INVAL = 2'd1;
  localparam logic [1:0] OP_INVAL_ALL = 2'd2;

  // Writeback completion, 16 bits, one per slice
  localparam int WBC_W = 16;
  localparam int WBC_ENTRY_LSB = 0;
  localparam logic [ENTRY_W-1:0] ENTRY_INVAL_ALL = 6'h3f;

  // Sync request and response, 64 bits
  localparam int SYNC_W = 64;
  localparam int SY_REQUESTER_LSB = 0;
  localparam int SY_REQUESTER_W = 8;
  localparam int SY_TAG_LSB = 8;
  localparam int SY_TAG_W = 16;
  localparam int SY_KIND_LSB = 24;
  localparam int SY_SCOPE_BIT = 26;
  localparam int SY_STATUS_LSB = 28;
  localparam logic [1:0] KIND_FENCE = 2'd0;
  localparam logic [1:0] KIND_ACQUIRE = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;
  localparam logic [1:0] KIND_ACQ_REL = 2'd3;
  localparam logic SCOPE_LOCAL = 1'b0;
  localparam logic SCOPE_REMOTE = 1'b1;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_LOCAL_ONLY = 2'd1;
  localparam logic [1:0] STATUS_PEER_LOST = 2'd2;
  localparam logic [1:0] STATUS_DISABLED = 2'd3;

  // Peer flit, 128 bits
  localparam int FLIT_W = 128;
  localparam int FL_TYPE_LSB = 0;
  localparam int FL_SRC_LSB = 2;
  localparam int FL_DST_LSB = 4;
  localparam int FL_SLOT_LSB = 6;
  localparam int FL_GEN_BIT = 10;
  localparam int FL_EPOCH_LSB = 12;
  localparam int FL_EPOCH_W = 8;
  localparam logic [1:0] FLIT_REQ = 2'd0;
  localparam logic [1:0] FLIT_ACK = 2'd1;
  localparam logic [1:0] FLIT_MARK = 2'd2;
  localparam logic [1:0] FLIT_MARK_ACK = 2'd3;

endpackage
