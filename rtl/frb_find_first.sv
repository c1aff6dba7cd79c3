// Lowest set bit of a vector, as a balanced tree.
module frb_find_first #(
  parameter int WIDTH = 256,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // Each level halves the number of nodes. A node keeps the lower half's
  // index whenever the lower half holds a set bit.
  for (genvar level = 0; level <= INDEX_BITS; level++) begin : g_level
    localparam int NODES = WIDTH >> level;
    logic [NODES-1:0] any;
    logic [INDEX_BITS-1:0] node_index [NODES];

    if (level == 0) begin : g_leaf
      assign any = bits;
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign node_index[node] = '0;
      end
    end else begin : g_pair
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic low_any;
        logic high_any;
        assign low_any = g_level[level-1].any[2*node];
        assign high_any = g_level[level-1].any[2*node+1];
        assign any[node] = low_any | high_any;
        assign node_index[node] = low_any ? g_level[level-1].node_index[2*node]
                                          : (g_level[level-1].node_index[2*node+1] | INDEX_BITS'(1 << (level-1)));
      end
    end
  end

  assign found = g_level[INDEX_BITS].any[0];
  assign index = g_level[INDEX_BITS].node_index[0];

endmodule
