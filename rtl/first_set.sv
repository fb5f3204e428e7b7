// Lowest set bit of a vector, with the tag bit found at the same position.
module first_set #(
  parameter int LEVELS = 9,
  parameter int WIDTH  = 1 << LEVELS
) (
  input  logic [WIDTH-1:0]  bits,
  input  logic [WIDTH-1:0]  tags,
  output logic              found,
  output logic [LEVELS-1:0] index,
  output logic              tag
);

  // Nodes in heap order, node 1 is the root and the leaves start at WIDTH.
  logic [2*WIDTH-1:1] node_found;
  logic [2*WIDTH-1:1] node_tag;
  logic [LEVELS-1:0]  node_index [1:2*WIDTH-1];

  // LEAVES
  for (genvar leaf = 0; leaf < WIDTH; leaf++) begin : g_leaf
    assign node_found[WIDTH+leaf] = bits[leaf];
    assign node_tag[WIDTH+leaf]   = tags[leaf];
    assign node_index[WIDTH+leaf] = '0;
  end

  // MERGE TREE
  for (genvar height = 1; height <= LEVELS; height++) begin : g_height
    for (genvar offset = 0; offset < (WIDTH >> height); offset++) begin : g_node
      localparam int NODE = (WIDTH >> height) + offset;
      localparam logic [LEVELS-1:0] HIGH_BIT = LEVELS'(1) << (height - 1);

      assign node_found[NODE] = node_found[2*NODE] | node_found[2*NODE+1];
      assign node_tag[NODE]   = node_found[2*NODE] ? node_tag[2*NODE] : node_tag[2*NODE+1];
      assign node_index[NODE] = node_found[2*NODE] ? node_index[2*NODE] : (node_index[2*NODE+1] | HIGH_BIT);
    end
  end

  assign found = node_found[1];
  assign index = node_index[1];
  assign tag   = node_tag[1];

endmodule
