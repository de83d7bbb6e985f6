// Lowest set bit of a vector, as an index and as a one-hot vector
module rsp_first_one #(
  parameter int WIDTH = 64,
  parameter int INDEX_W = 6
) (
  input  logic [WIDTH-1:0]   vector,
  output logic               any,
  output logic [INDEX_W-1:0] index,
  output logic [WIDTH-1:0]   onehot
);

  localparam int PADDED = 1 << INDEX_W;

  // Binary tree, one level per index bit; the lower half wins
  for (genvar level = 0; level <= INDEX_W; level++) begin : g_level
    localparam int NODES = PADDED >> level;

    logic [NODES-1:0]         node_any;
    logic [NODES*INDEX_W-1:0] node_index;

    if (level == 0) begin : g_leaf
      assign node_any = PADDED'(vector);
      assign node_index = '0;
    end else begin : g_merge
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic               low_any;
        logic               high_any;
        logic [INDEX_W-1:0] low_index;
        logic [INDEX_W-1:0] high_index;

        assign low_any = g_level[level-1].node_any[2*node];
        assign high_any = g_level[level-1].node_any[2*node+1];
        assign low_index = g_level[level-1].node_index[2*node*INDEX_W +: INDEX_W];
        assign high_index = g_level[level-1].node_index[(2*node+1)*INDEX_W +: INDEX_W];
        assign node_any[node] = low_any | high_any;

        always_comb begin
          node_index[node*INDEX_W +: INDEX_W] = low_index;
          if (!low_any) begin
            node_index[node*INDEX_W +: INDEX_W] = high_index;
            node_index[node*INDEX_W+level-1] = 1'b1;
          end
        end
      end
    end
  end

  assign any = g_level[INDEX_W].node_any[0];
  assign index = g_level[INDEX_W].node_index;

  // One-hot from a prefix OR of the lower bits, in parallel with the tree
  for (genvar step = 0; step <= INDEX_W; step++) begin : g_prefix
    logic [WIDTH-1:0] lower;

    if (step == 0) begin : g_first
      assign lower = {vector[WIDTH-2:0], 1'b0};
    end else begin : g_next
      localparam int SPAN = 1 << (step - 1);
      if (SPAN < WIDTH) begin : g_shift
        assign lower = g_prefix[step-1].lower | {g_prefix[step-1].lower[WIDTH-1-SPAN:0], SPAN'(0)};
      end else begin : g_done
        assign lower = g_prefix[step-1].lower;
      end
    end
  end

  assign onehot = vector & ~g_prefix[INDEX_W].lower;

endmodule
