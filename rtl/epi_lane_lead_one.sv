// Position of the most significant one of a 32-bit word.
module epi_lane_lead_one (
  input  logic [31:0] value,
  output logic [4:0]  position
);

  // TREE
  // Node i has children 2i (lower half) and 2i + 1 (upper half); bit b is leaf 32 + b.
  logic       node_found    [1:63];
  logic [4:0] node_position [1:63];

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_leaf
    assign node_found[32 + bit_index] = value[bit_index];
    assign node_position[32 + bit_index] = 5'd0;
  end

  for (genvar level = 1; level <= 5; level++) begin : g_level
    localparam logic [4:0] LEVEL_BIT = 5'd1 << (level - 1);
    for (genvar node = 0; node < (32 >> level); node++) begin : g_node
      localparam int INDEX = (32 >> level) + node;
      assign node_found[INDEX] = node_found[2 * INDEX + 1] | node_found[2 * INDEX];
      assign node_position[INDEX] = node_found[2 * INDEX + 1] ? (node_position[2 * INDEX + 1] | LEVEL_BIT) : node_position[2 * INDEX];
    end
  end

  assign position = node_position[1];

endmodule
