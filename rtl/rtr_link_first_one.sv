// Lowest set bit
module rtr_link_first_one #(
  parameter int WIDTH = 128,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  // Node n has children 2n and 2n+1; the leaves are nodes WIDTH to 2*WIDTH-1
  logic               node_found [1:2*WIDTH-1];
  logic [INDEX_W-1:0] node_index [1:2*WIDTH-1];

  // Leaves
  for (genvar leaf = 0; leaf < WIDTH; leaf++) begin : g_leaf
    assign node_found[WIDTH + leaf] = bits[leaf];
    assign node_index[WIDTH + leaf] = INDEX_W'(leaf);
  end

  // Prefer the lower half at every node
  for (genvar node = 1; node < WIDTH; node++) begin : g_node
    assign node_found[node] = node_found[2 * node] || node_found[2 * node + 1];
    assign node_index[node] = node_found[2 * node] ? node_index[2 * node] : node_index[2 * node + 1];
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
