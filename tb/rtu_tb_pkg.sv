// Testbench BVH and intersection function
package rtu_tb_pkg;

  localparam int LEAF_START = 1365;
  localparam int LANES = 4;
  localparam int SLOTS = 256;
  localparam int IDS = 1024;
  localparam int STACK_DEPTH = 4;

  // case file line kinds and phase flags
  localparam logic [3:0] KIND_PHASE = 4'd1;
  localparam logic [3:0] KIND_RAY = 4'd2;
  localparam int FLAG_FLUSH = 1;
  localparam int FLAG_POOLS = 2;
  localparam int FLAG_ALL_FULL = 4;
  localparam int FLAG_DRAIN = 8;
  localparam int FLAG_HOLD = 16;
  localparam int FLAG_ALL_TAGS = 32;
  localparam int FLAG_ROUNDS = 64;
  localparam int FLAG_SPAN = 128;

  // L1 hold modes and release orders
  localparam int HOLD_NONE = 0;
  localparam int HOLD_SET = 1;
  localparam int HOLD_NODE = 2;
  localparam int ORDER_ARRIVAL = 0;
  localparam int ORDER_REVERSE = 1;
  localparam int ORDER_ROTATE = 2;

  // retirement ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_STALLS = 3;
  localparam int READY_SPARSE = 4;

  // roles of a ray whose result at its hold node returns in a fixed order
  localparam int PAIR_NONE = 0;
  localparam int PAIR_FIRST = 1;
  localparam int PAIR_SECOND = 2;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_ROOT = 8'h02;
  localparam logic [7:0] REG_NODE_BASE = 8'h03;
  localparam logic [7:0] REG_AGE = 8'h04;
  localparam logic [7:0] REG_WATERMARK = 8'h05;
  localparam logic [7:0] REG_BIST_CTRL = 8'h06;
  localparam logic [7:0] REG_BIST_STATUS = 8'h07;
  localparam logic [7:0] REG_BIST_FAIL_LO = 8'h08;
  localparam logic [7:0] REG_BIST_FAIL_HI = 8'h09;
  localparam logic [7:0] REG_RAYS_IN = 8'h0A;
  localparam logic [7:0] REG_RAYS_OUT = 8'h0B;
  localparam logic [7:0] REG_TESTS = 8'h0C;
  localparam logic [7:0] REG_STATUS = 8'h0D;
  localparam logic [7:0] REG_RING_STATUS = 8'h80;
  localparam logic [31:0] ID_VALUE = 32'h5254_5501;

  // ring operations
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ_RESP = 2'd2;
  localparam logic [1:0] OP_WRITE_RESP = 2'd3;

  typedef struct packed {
    logic [3:0] mask;
    logic [7:0] order;
    logic hit;
    logic [31:0] t;
    logic [31:0] prim;
  } result_t;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [3:0] child_mask(input logic [23:0] node);
    logic [31:0] m;
    if (node >= 24'(LEAF_START))
      return 4'd0;
    m = mix({8'd0, node} ^ 32'h9e37_79b9);
    return m[3:0] | (4'd1 << m[5:4]);
  endfunction

  function automatic logic [31:0] node_header(input logic [23:0] node);
    logic leaf;
    logic [23:0] base;
    leaf = node >= 24'(LEAF_START);
    base = leaf ? 24'd0 : 24'(4 * node + 1);
    return {3'd0, leaf, child_mask(node), base};
  endfunction

  function automatic logic [255:0] node_record(input logic [23:0] node);
    logic [255:0] record;
    logic [31:0] node_times_8;
    record = '0;
    record[31:0] = node_header(node);
    record[55:32] = node;
    node_times_8 = {node, 3'd0};
    for (int i = 2; i < 8; i++)
      record[32 * i +: 32] = mix(node_times_8 + 32'(i));
    return record;
  endfunction

  function automatic logic [5:0] directory_set(input logic [23:0] node);
    return node[5:0] ^ node[11:6] ^ node[17:12] ^ node[23:18];
  endfunction

  function automatic logic [31:0] ray_key(input logic [255:0] ray);
    return mix(ray[31:0] ^ mix(ray[127:96]));
  endfunction

  // Result of one ray against one node record, as the intersection unit gives it
  function automatic result_t node_test(input logic [31:0] key, input logic [255:0] record);
    result_t result;
    logic [23:0] node;
    logic [31:0] h;
    logic [1:0] first;
    logic [31:0] node_times_16;
    result = '0;
    node = record[55:32];
    if (record[28]) begin
      h = mix(key ^ mix({8'd0, node}) ^ 32'h5bd1_e995);
      if (h[2:0] == 3'd0) begin
        node_times_16 = {4'd0, node, 4'd0};
        result.hit = 1'b1;
        result.t = h & 32'h3fff_ffff;
        result.prim = node_times_16 + {28'd0, h[15:12]};
      end
      return result;
    end
    h = mix(key ^ mix({8'd0, node}));
    result.mask = record[27:24] & h[3:0];
    first = h[5:4];
    for (int i = 0; i < 4; i++)
      result.order[2 * i +: 2] = h[6] ? first - 2'(i) : first + 2'(i);
    return result;
  endfunction

endpackage
