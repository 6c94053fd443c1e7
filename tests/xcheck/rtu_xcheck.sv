// Unknown control outputs after reset
module rtu_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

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
  wire           nf_arvalid;
  wire  [31:0]   nf_araddr;
  wire  [1:0]    nf_arid;
  wire           nf_rready;
  wire           ring_out_valid;
  wire  [1:0]    ring_out_op;
  wire           ring_out_err;
  wire  [11:0]   ring_out_addr;
  wire  [31:0]   ring_out_data;
  wire  [140:0]  scan_out;

  int errors;
  int cycles;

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
    .res_valid      (4'd0),
    .res_slot       (32'd0),
    .res_tag        (20'd0),
    .res_mask       (16'd0),
    .res_order      (32'd0),
    .res_hit        (4'd0),
    .res_t          (128'd0),
    .res_prim       (128'd0),
    .nf_arvalid     (nf_arvalid),
    .nf_arready     (1'b0),
    .nf_araddr      (nf_araddr),
    .nf_arid        (nf_arid),
    .nf_rvalid      (1'b0),
    .nf_rready      (nf_rready),
    .nf_rdata       (256'd0),
    .nf_rid         (2'd0),
    .nf_rresp       (2'd0),
    .nf_rlast       (1'b0),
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

  initial begin
    clk = 1'b0;
    forever #(0.588ns) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(3.1ns);
    forever #(5ns) ring_clk = ~ring_clk;
  end

  task automatic check(input string when);
    if ($isunknown({ray_ready, ret_valid, bnd_valid, bnd_node_valid, nf_arvalid, nf_rready})) begin
      errors++;
      if (errors <= 10)
        $error("%s, cycle %0d: ray_ready %b ret_valid %b bnd_valid %b bnd_node_valid %b nf_arvalid %b nf_rready %b",
             when, cycles, ray_ready, ret_valid, bnd_valid, bnd_node_valid, nf_arvalid, nf_rready);
    end
  endtask

  task automatic check_ring(input string when);
    if ($isunknown(ring_out_valid)) begin
      errors++;
      if (errors <= 10)
        $error("%s: ring_out_valid %b", when, ring_out_valid);
    end
  endtask

  initial begin
    errors = 0;
    cycles = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ray_valid = 1'b0;
    ray_data = '0;

    // hold both resets long enough for the ring synchronizers
    $display("xcheck: both resets asserted");
    repeat (8) @(posedge ring_clk);
    repeat (2) @(negedge clk);
    check("in reset");
    @(negedge ring_clk);
    check_ring("in reset");

    // release, then watch every cycle with a few rays offered
    $display("xcheck: resets released");
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (400) begin
      @(negedge clk);
      cycles++;
      ray_valid = cycles > 20 && cycles < 120;
      ray_data = {8{32'(cycles) * 32'h9e37_79b9}};
      check("after reset");
    end
    repeat (4) begin
      @(negedge ring_clk);
      check_ring("after reset");
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
