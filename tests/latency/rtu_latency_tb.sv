// Result-to-bin latency bench
module rtu_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import rtu_tb_pkg::*;

  localparam int RAYS_PER_SLICE = 2;
  localparam int FILL_DELAY = 10;
  localparam int TIMEOUT = 3000;

  logic          clk;
  logic          ring_clk;
  logic          rst_n;
  logic          ring_rst_n;
  logic          ray_valid;
  logic [255:0]  ray_data;
  wire           ray_ready;
  wire  [9:0]    ray_id;
  wire           ret_valid;
  wire  [1:0]    ret_status;
  wire  [9:0]    ret_id;
  wire  [31:0]   ret_t;
  wire  [31:0]   ret_prim;
  wire  [3:0]    bnd_valid;
  wire  [31:0]   bnd_slot;
  wire  [19:0]   bnd_tag;
  wire  [3:0]    bnd_buf;
  wire  [1023:0] bnd_ray;
  wire           bnd_node_valid;
  wire  [1:0]    bnd_node_lane;
  wire           bnd_node_buf;
  wire  [255:0]  bnd_node_data;
  logic [3:0]    res_valid;
  logic [31:0]   res_slot;
  logic [19:0]   res_tag;
  logic [15:0]   res_mask;
  logic [31:0]   res_order;
  logic [3:0]    res_hit;
  logic [127:0]  res_t;
  logic [127:0]  res_prim;
  wire           nf_arvalid;
  wire  [31:0]   nf_araddr;
  wire  [1:0]    nf_arid;
  logic          nf_rvalid;
  wire           nf_rready;
  logic [255:0]  nf_rdata;
  logic [1:0]    nf_rid;
  wire  [1:0]    ring_out_op;
  wire           ring_out_valid;
  wire           ring_out_err;
  wire  [11:0]   ring_out_addr;
  wire  [31:0]   ring_out_data;
  wire  [140:0]  scan_out;

  rtu dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .scan_clk0      (1'b0),
    .scan_clk1      (1'b0),
    .scan_clk2      (1'b0),
    .scan_clk3      (1'b0),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (141'd0),
    .scan_out       (scan_out),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_data       (ray_data),
    .ray_id         (ray_id),
    .ret_valid      (ret_valid),
    .ret_ready      (1'b1),
    .ret_status     (ret_status),
    .ret_id         (ret_id),
    .ret_t          (ret_t),
    .ret_prim       (ret_prim),
    .bnd_valid      (bnd_valid),
    .bnd_slot       (bnd_slot),
    .bnd_tag        (bnd_tag),
    .bnd_buf        (bnd_buf),
    .bnd_ray        (bnd_ray),
    .bnd_node_valid (bnd_node_valid),
    .bnd_node_lane  (bnd_node_lane),
    .bnd_node_buf   (bnd_node_buf),
    .bnd_node_data  (bnd_node_data),
    .res_valid      (res_valid),
    .res_slot       (res_slot),
    .res_tag        (res_tag),
    .res_mask       (res_mask),
    .res_order      (res_order),
    .res_hit        (res_hit),
    .res_t          (res_t),
    .res_prim       (res_prim),
    .nf_arvalid     (nf_arvalid),
    .nf_arready     (1'b1),
    .nf_araddr      (nf_araddr),
    .nf_arid        (nf_arid),
    .nf_rvalid      (nf_rvalid),
    .nf_rready      (nf_rready),
    .nf_rdata       (nf_rdata),
    .nf_rid         (nf_rid),
    .nf_rresp       (2'd0),
    .nf_rlast       (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_op     (2'd0),
    .ring_in_err    (1'b0),
    .ring_in_addr   (12'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_op    (ring_out_op),
    .ring_out_err   (ring_out_err),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (4'd3)
  );

  // Watch the bin row writes of each slice's append stage
  wire [3:0] bin_write = {
    dut.u_slice3.u_alloc.row_wen_low | dut.u_slice3.u_alloc.row_wen_high,
    dut.u_slice2.u_alloc.row_wen_low | dut.u_slice2.u_alloc.row_wen_high,
    dut.u_slice1.u_alloc.row_wen_low | dut.u_slice1.u_alloc.row_wen_high,
    dut.u_slice0.u_alloc.row_wen_low | dut.u_slice0.u_alloc.row_wen_high};
  wire [3:0] bin_confirm = {dut.u_slice3.u_alloc.confirm, dut.u_slice2.u_alloc.confirm,
                            dut.u_slice1.u_alloc.confirm, dut.u_slice0.u_alloc.confirm};
  wire [3:0] bin_allocate = {dut.u_slice3.u_alloc.allocate, dut.u_slice2.u_alloc.allocate,
                             dut.u_slice1.u_alloc.allocate, dut.u_slice0.u_alloc.allocate};
  wire [7:0] bin_slot [4] = '{dut.u_slice0.u_alloc.row_wdata[7:0], dut.u_slice1.u_alloc.row_wdata[7:0],
                              dut.u_slice2.u_alloc.row_wdata[7:0], dut.u_slice3.u_alloc.row_wdata[7:0]};
  wire [6:0] bin_row [4] = '{dut.u_slice0.u_alloc.row_waddr, dut.u_slice1.u_alloc.row_waddr,
                             dut.u_slice2.u_alloc.row_waddr, dut.u_slice3.u_alloc.row_waddr};
  wire [23:0] bin_node [4] = '{dut.u_slice0.u_alloc.join_node, dut.u_slice1.u_alloc.join_node,
                               dut.u_slice2.u_alloc.join_node, dut.u_slice3.u_alloc.join_node};

  typedef struct {
    longint      due;
    logic [7:0]  slot;
    logic [4:0]  tag;
    logic [23:0] base;
    result_t     result;
  } pending_t;

  typedef struct {
    longint      due;
    logic [23:0] node;
    logic [1:0]  id;
  } fill_t;

  longint       cycle;
  int           errors;
  int           rays_in [4];
  logic [255:0] buffer_record [4][2];
  int           beats [4];
  pending_t     pending [4][$];
  longint       port_edge [4][256];
  bit           at_port [4][256];
  logic [23:0]  next_node [4][256];
  int           measured_new [4];
  int           measured_existing [4];
  fill_t        fills [$];

  task automatic fail(input string what);
    errors++;
    $display("latency: error at cycle %0d: %s", cycle, what);
  endtask

  initial begin
    clk = 1'b0;
    forever #(0.588ns) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(3.1ns);
    forever #(5ns) ring_clk = ~ring_clk;
  end

  // Sample at each edge the values of the cycle it ends, then drive the next cycle
  always @(posedge clk) begin
    result_t     result;
    logic [23:0] node;
    int          latency;
    string       kind;

    // schedule each beat's result against the node broadcast before it
    if (bnd_node_valid === 1'b1)
      buffer_record[bnd_node_lane][bnd_node_buf] = bnd_node_data;
    for (int lane = 0; lane < 4; lane++) begin
      if (bnd_valid[lane] === 1'b1) begin
        pending_t item;
        result = node_test(ray_key(bnd_ray[256*lane +: 256]), buffer_record[lane][bnd_buf[lane]]);
        item.due = cycle + 8 + 7 * beats[lane];
        item.slot = bnd_slot[8*lane +: 8];
        item.tag = bnd_tag[5*lane +: 5];
        item.base = buffer_record[lane][bnd_buf[lane]][23:0];
        item.result = result;
        pending[lane].push_back(item);
        $display("latency: cycle %0d lane %0d beat slot %0d tag %0d node %0d, result due in cycle %0d",
                 cycle, lane, item.slot, item.tag, buffer_record[lane][bnd_buf[lane]][55:32], item.due);
        beats[lane]++;
      end
    end

    // start the count at a result valid at the port (res_ has no ready)
    for (int lane = 0; lane < 4; lane++) begin
      if (res_valid[lane] === 1'b1) begin
        port_edge[lane][res_slot[8*lane +: 8]] = cycle;
        at_port[lane][res_slot[8*lane +: 8]] = 1'b1;
      end
    end

    // stop it at the bin row write of that ray
    for (int slice = 0; slice < 4; slice++) begin
      if (bin_write[slice] === 1'b1) begin
        if (!at_port[slice][bin_slot[slice]]) begin
          $display("latency: cycle %0d slice %0d arrival of slot %0d binned in bin %0d under node %0d",
                   cycle, slice, bin_slot[slice], bin_row[slice], bin_node[slice]);
        end else begin
          latency = int'(cycle - port_edge[slice][bin_slot[slice]]) + 1;
          kind = bin_confirm[slice] ? "existing" : (bin_allocate[slice] ? "new" : "unknown");
          $display("latency: slice %0d slot %0d case %s bin %0d node %0d cycles %0d",
                   slice, bin_slot[slice], kind, bin_row[slice], bin_node[slice], latency);
          if (bin_node[slice] !== next_node[slice][bin_slot[slice]])
            fail($sformatf("slice %0d slot %0d binned under node %0d, its result named node %0d",
                           slice, bin_slot[slice], bin_node[slice], next_node[slice][bin_slot[slice]]));
          if (kind == "existing")
            measured_existing[slice]++;
          else if (kind == "new")
            measured_new[slice]++;
          else
            fail($sformatf("slice %0d slot %0d written without confirm or allocate", slice, bin_slot[slice]));
          at_port[slice][bin_slot[slice]] = 1'b0;
        end
      end
    end

    // drive the results due in the next cycle
    res_valid <= '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (pending[lane].size() > 0 && pending[lane][0].due == cycle + 1) begin
        pending_t item;
        item = pending[lane].pop_front();
        res_valid[lane] <= 1'b1;
        res_slot[8*lane +: 8] <= item.slot;
        res_tag[5*lane +: 5] <= item.tag;
        res_mask[4*lane +: 4] <= item.result.mask;
        res_order[8*lane +: 8] <= item.result.order;
        res_hit[lane] <= item.result.hit;
        res_t[32*lane +: 32] <= item.result.t;
        res_prim[32*lane +: 32] <= item.result.prim;
        node = item.base;
        for (int rank = 3; rank >= 0; rank--)
          if (item.result.mask[item.result.order[2*rank +: 2]])
            node = item.base + 24'(item.result.order[2*rank +: 2]);
        next_node[lane][item.slot] = node;
        $display("latency: cycle %0d lane %0d result slot %0d mask %b, next node %0d",
                 cycle + 1, lane, item.slot, item.result.mask, node);
      end
    end

    // answer each read from the L1 a few cycles later
    if (nf_arvalid === 1'b1) begin
      fill_t fill;
      fill.due = cycle + FILL_DELAY;
      fill.node = 24'(nf_araddr >> 5);
      fill.id = nf_arid;
      fills.push_back(fill);
      $display("latency: cycle %0d read of node %0d for slice %0d", cycle, fill.node, fill.id);
    end
    if (nf_rvalid === 1'b1 && nf_rready === 1'b1) begin
      nf_rvalid <= 1'b0;
    end else if (nf_rvalid !== 1'b1 && fills.size() > 0 && fills[0].due <= cycle) begin
      fill_t fill;
      fill = fills.pop_front();
      nf_rvalid <= 1'b1;
      nf_rdata <= node_record(fill.node);
      nf_rid <= fill.id;
    end

    cycle++;
  end

  // Pick rays whose test against the root hits a child, so that each result rebins its ray
  function automatic logic [255:0] hitting_ray(inout int seed);
    logic [255:0] ray;
    do begin
      seed++;
      ray = '0;
      ray[31:0] = mix(32'(seed));
      ray[127:96] = mix(32'(seed) ^ 32'h5555_aaaa);
    end while (node_test(ray_key(ray), node_record(24'd0)).mask == 4'd0);
    return ray;
  endfunction

  initial begin
    int seed;
    int total;

    errors = 0;
    cycle = 0;
    seed = 0;
    ray_valid = 1'b0;
    ray_data = '0;
    res_valid = '0;
    res_slot = '0;
    res_tag = '0;
    res_mask = '0;
    res_order = '0;
    res_hit = '0;
    res_t = '0;
    res_prim = '0;
    nf_rvalid = 1'b0;
    nf_rdata = '0;
    nf_rid = '0;
    foreach (rays_in[i]) begin
      rays_in[i] = 0;
      beats[i] = 0;
      measured_new[i] = 0;
      measured_existing[i] = 0;
    end
    foreach (at_port[i, j])
      at_port[i][j] = 1'b0;

    // reset both domains
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("latency: both resets asserted");
    repeat (10) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("latency: resets released");
    repeat (20) @(posedge clk);

    // deal two rays to every slice
    total = 0;
    while (total < 4 * RAYS_PER_SLICE && cycle < TIMEOUT) begin
      ray_valid <= 1'b1;
      ray_data <= hitting_ray(seed);
      @(posedge clk);
      while (ray_ready !== 1'b1 && cycle < TIMEOUT)
        @(posedge clk);
      if (ray_ready !== 1'b1) begin
        fail("no ray was accepted");
        break;
      end
      rays_in[ray_id[9:8]]++;
      total++;
      $display("latency: cycle %0d ray %0d accepted as slice %0d slot %0d", cycle, total, ray_id[9:8], ray_id[7:0]);
      ray_valid <= 1'b0;
    end
    foreach (rays_in[slice])
      if (rays_in[slice] != RAYS_PER_SLICE)
        fail($sformatf("slice %0d took %0d rays, %0d expected", slice, rays_in[slice], RAYS_PER_SLICE));

    // wait until every slice has measured one result into a new bin and one into an existing bin
    while (cycle < TIMEOUT) begin
      @(posedge clk);
      total = 0;
      foreach (measured_new[slice])
        if (measured_new[slice] > 0 && measured_existing[slice] > 0)
          total++;
      if (total == 4)
        break;
    end
    repeat (30) @(posedge clk);

    foreach (measured_new[slice]) begin
      if (measured_new[slice] == 0)
        fail($sformatf("slice %0d measured no result into a new bin", slice));
      if (measured_existing[slice] == 0)
        fail($sformatf("slice %0d measured no result into an existing bin", slice));
    end
    if (errors == 0)
      $display("latency: done");
    else
      $display("latency: done with %0d errors", errors);
    $finish;
  end

endmodule
