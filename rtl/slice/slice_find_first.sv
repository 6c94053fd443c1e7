// Lowest set bit

module slice_find_first #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SIZE = 1 << LEVELS;

  // Each level halves the candidates, keeping the lower half when it has a bit set.
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    logic [(SIZE >> level)-1:0]        any;
    logic [(SIZE >> level)*LEVELS-1:0] position;

    if (level == 0) begin : leaves
      assign any = SIZE'(bits);
      assign position = '0;
    end else begin : pairs
      for (genvar node = 0; node < (SIZE >> level); node++) begin : pair
        logic              low_any;
        logic [LEVELS-1:0] low_position;
        logic [LEVELS-1:0] high_position;

        assign low_any = tree[level-1].any[2*node];
        assign low_position = tree[level-1].position[2*node*LEVELS +: LEVELS];
        assign high_position = tree[level-1].position[(2*node+1)*LEVELS +: LEVELS];
        assign any[node] = low_any | tree[level-1].any[2*node+1];
        assign position[node*LEVELS +: LEVELS] = low_any ? low_position : (high_position | LEVELS'(1 << (level - 1)));
      end
    end
  end

  assign found = tree[LEVELS].any[0];
  assign index = tree[LEVELS].position[LEVELS-1:0];

endmodule
