// Victim way by the pseudo-LRU tree among the candidate ways.
module bank_victim (
  input  logic [14:0] plru,
  input  logic [15:0] candidate,
  output logic [15:0] victim,
  output logic        found
);

  // NODE DIRECTIONS
  // A node turns right when its tree bit says so and the right half holds a
  // candidate, or when the left half holds none. Every node decides at once,
  // so the depth is one level of subtree ORs and one AND over the path.
  logic [14:0] go_right;

  for (genvar level = 0; level < 4; level++) begin : g_level
    for (genvar index = 0; index < (1 << level); index++) begin : g_node
      localparam int NODE = (1 << level) - 1 + index;
      localparam int HALF = 8 >> level;
      localparam int BASE = index * 2 * HALF;
      logic left_any;
      logic right_any;
      assign left_any  = |candidate[BASE +: HALF];
      assign right_any = |candidate[BASE + HALF +: HALF];
      assign go_right[NODE] = right_any && (plru[NODE] || !left_any);
    end
  end

  // PATH SELECTION
  for (genvar way = 0; way < 16; way++) begin : g_way
    localparam int NODE_1 = 1 + (way >> 3);
    localparam int NODE_2 = 3 + (way >> 2);
    localparam int NODE_3 = 7 + (way >> 1);
    localparam logic RIGHT_0 = 1'((way >> 3) & 1);
    localparam logic RIGHT_1 = 1'((way >> 2) & 1);
    localparam logic RIGHT_2 = 1'((way >> 1) & 1);
    localparam logic RIGHT_3 = 1'(way & 1);
    assign victim[way] = candidate[way]
                      && (go_right[0] == RIGHT_0)
                      && (go_right[NODE_1] == RIGHT_1)
                      && (go_right[NODE_2] == RIGHT_2)
                      && (go_right[NODE_3] == RIGHT_3);
  end

  assign found = |candidate;

endmodule
