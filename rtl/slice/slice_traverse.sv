// Result decode and stack update

module slice_traverse (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [23:0]     cfg_root,

  // result port
  input  logic            res_valid,
  input  logic [7:0]      res_slot,
  input  logic [4:0]      res_tag,
  input  logic [3:0]      res_mask,
  input  logic [7:0]      res_order,
  input  logic            res_hit,
  input  logic [31:0]     res_t,
  input  logic [31:0]     res_prim,

  // bundle tag table
  output logic            tag_result,
  output logic [4:0]      tag_index,
  input  logic [23:0]     tag_base,
  input  logic            tag_leaf,

  // ray state
  output logic [7:0]      result_slot,
  input  logic [1:0]      result_below,
  input  logic [1:0]      result_top,
  input  logic            result_overflow,
  output logic            state_write,
  output logic [7:0]      state_slot,
  output logic [1:0]      state_below,
  output logic [1:0]      state_top,
  output logic            state_overflow,

  // unparking and arrivals
  input  logic            unpark_valid,
  input  logic [7:0]      unpark_slot,
  input  logic [1:0]      unpark_top,
  output logic            unpark_take,
  input  logic            free_bins,
  input  logic            arrival_pending,
  input  logic [7:0]      arrival_head,
  output logic            arrival_take,

  // stack memories
  output logic [3:0]      stack_ce,
  output logic [3:0]      stack_we,
  output logic [7:0]      stack_addr,
  output logic [3:0][31:0] stack_wdata,

  // retirement
  output logic            retire_valid,
  output logic [7:0]      retire_slot,
  output logic [1:0]      retire_status,
  output logic [31:0]     retire_t,
  output logic [31:0]     retire_prim,
  output logic            credit_return,

  // next node to the lookup
  output logic            next_valid,
  output logic [7:0]      next_slot,
  output logic [23:0]     next_node,
  output logic            next_from_stack,
  output logic [1:0]      next_position
);

  logic            result_valid;
  logic [4:0]      result_tag;
  logic [3:0]      result_mask;
  logic [7:0]      result_order;
  logic            result_hit;
  logic [31:0]     result_t;
  logic [31:0]     result_prim;
  logic            result_clk;

  logic            op_result;
  logic            op_unpark;
  logic            op_arrival;

  logic [1:0]      child_index [4];
  logic [3:0]      child_hit;
  logic [23:0]     child_node [4];
  logic [21:0]     base_high;
  logic [21:0]     base_high_next;
  logic [2:0]      low_sum [4];
  logic [1:0]      offset [4];
  logic [3:0]      lands [4];
  logic [3:0]      push_write;
  logic [23:0]     push_data [4];
  logic [23:0]     nearest_node;
  logic [1:0]      relative [4];

  logic [2:0]      hits;
  logic            inner_hit;
  logic            leaf_hit;
  logic            popping;
  logic            empty;
  logic            retire;
  logic            reserved;

  logic [2:0]      depth;
  logic            push_overflow;
  logic [1:0]      push_below;
  logic [1:0]      push_top;
  logic [1:0]      pop_below;
  logic [1:0]      pop_top;

  logic            stack_read;
  logic [1:0]      read_position;
  logic            next_load;
  logic            next_clk;

  // capture the result port
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= res_valid;
    end
  end

  rtu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_slot <= res_slot;
    result_tag <= res_tag;
    result_mask <= res_mask;
    result_order <= res_order;
    result_hit <= res_hit;
    result_t <= res_t;
    result_prim <= res_prim;
  end

  // choose the work of this cycle: results first, then unparking, then arrivals
  assign op_result = result_valid;
  assign op_unpark = ~result_valid & unpark_valid & free_bins;
  assign op_arrival = ~result_valid & ~op_unpark & arrival_pending;
  assign unpark_take = op_unpark;
  assign arrival_take = op_arrival;

  assign tag_result = op_result;
  assign tag_index = result_tag;

  // Add the child index to the base with one shared increment of the upper bits, to keep four adders off the stack data path.
  assign base_high = tag_base[23:2];
  assign base_high_next = tag_base[23:2] + 22'd1;

  // list the children nearest first
  for (genvar i = 0; i < 4; i++) begin : child
    assign child_index[i] = result_order[2*i +: 2];
    assign child_hit[i] = result_mask[child_index[i]];
    assign low_sum[i] = {1'b0, tag_base[1:0]} + {1'b0, child_index[i]};
    assign child_node[i] = {low_sum[i][2] ? base_high_next : base_high, low_sum[i][1:0]};
  end

  // classify the result
  assign hits = 3'(result_mask[0]) + 3'(result_mask[1]) + 3'(result_mask[2]) + 3'(result_mask[3]);
  assign inner_hit = ~tag_leaf & (result_mask != 4'd0);
  assign leaf_hit = tag_leaf & result_hit;
  assign popping = ~inner_hit & ~leaf_hit;
  assign empty = popping & (result_below == 2'd0);
  assign retire = leaf_hit | empty;
  assign reserved = tag_leaf | (result_below == 2'd0);

  // Hit children replace the node far first, so the nearest one ends on top. Offset o from the old top lands in memory top + o.
  assign offset[3] = 2'd0;
  assign offset[2] = 2'(child_hit[3]);
  assign offset[1] = 2'(child_hit[3]) + 2'(child_hit[2]);
  assign offset[0] = 2'(child_hit[3]) + 2'(child_hit[2]) + 2'(child_hit[1]);

  for (genvar o = 0; o < 4; o++) begin : stacked
    for (genvar i = 0; i < 4; i++) begin : candidate
      assign lands[o][i] = child_hit[i] & (offset[i] == 2'(o));
    end

    assign push_write[o] = |lands[o];
    assign push_data[o] = ({24{lands[o][0]}} & child_node[0]) | ({24{lands[o][1]}} & child_node[1]) | ({24{lands[o][2]}} & child_node[2]) | ({24{lands[o][3]}} & child_node[3]);
  end

  // The top position comes late from the state lookup, so it only turns the four offsets onto the memories.
  for (genvar p = 0; p < 4; p++) begin : turn
    assign relative[p] = 2'(p) - result_top;
  end

  // pick the nearest hit child as the next node
  always_comb begin
    if (child_hit[0]) begin
      nearest_node = child_node[0];
    end else if (child_hit[1]) begin
      nearest_node = child_node[1];
    end else if (child_hit[2]) begin
      nearest_node = child_node[2];
    end else begin
      nearest_node = child_node[3];
    end
  end

  // A push onto a full stack drops the oldest entry and marks the ray.
  assign depth = 3'(result_below) + hits;
  assign push_overflow = depth > 3'd4;
  assign push_below = push_overflow ? 2'd3 : 2'(depth - 3'd1);
  assign push_top = result_top + 2'(hits) - 2'd1;
  assign pop_below = result_below - 2'd1;
  assign pop_top = result_top - 2'd1;

  // update the ray state
  assign state_write = (op_result & ~retire) | op_arrival;
  assign state_slot = op_result ? result_slot : arrival_head;
  assign state_below = op_arrival ? 2'd0 : (inner_hit ? push_below : pop_below);
  assign state_top = op_arrival ? 2'd0 : (inner_hit ? push_top : pop_top);
  assign state_overflow = ~op_arrival & (result_overflow | (inner_hit & push_overflow));

  // write pushes, or read the new top of a pop or an unparked ray
  assign stack_addr = op_result ? result_slot : (op_unpark ? unpark_slot : arrival_head);
  assign stack_read = (op_result & popping & ~empty) | op_unpark;
  assign read_position = op_unpark ? unpark_top : pop_top;

  for (genvar p = 0; p < 4; p++) begin : port
    logic write;

    if (p == 0) begin : root
      assign write = (op_result & inner_hit & push_write[relative[p]]) | op_arrival;
      assign stack_wdata[p] = {8'd0, op_arrival ? cfg_root : push_data[relative[p]]};
    end else begin : child
      assign write = op_result & inner_hit & push_write[relative[p]];
      assign stack_wdata[p] = {8'd0, push_data[relative[p]]};
    end

    assign stack_we[p] = write;
    assign stack_ce[p] = write | (stack_read & (read_position == 2'(p)));
  end

  // retire a leaf hit or an emptied stack
  assign retire_valid = op_result & retire;
  assign retire_slot = result_slot;
  assign retire_status = {result_overflow, leaf_hit};
  assign retire_t = leaf_hit ? result_t : 32'd0;
  assign retire_prim = leaf_hit ? result_prim : 32'd0;
  assign credit_return = op_result & reserved & ~retire;

  // pass the ray on to the lookup
  assign next_load = (op_result & ~retire) | op_unpark | op_arrival;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= next_load;
    end
  end

  rtu_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_slot <= stack_addr;
    next_node <= result_valid ? nearest_node : cfg_root;
    next_from_stack <= stack_read;
    next_position <= read_position;
  end

endmodule
