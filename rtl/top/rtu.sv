// Ray traversal unit

module rtu (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          scan_clk0,
  input  logic          scan_clk1,
  input  logic          scan_clk2,
  input  logic          scan_clk3,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [140:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [140:0]  scan_out,

  input  logic          ray_valid,
  output logic          ray_ready,
  input  logic [255:0]  ray_data,
  output logic [9:0]    ray_id,

  output logic          ret_valid,
  input  logic          ret_ready,
  output logic [1:0]    ret_status,
  output logic [9:0]    ret_id,
  output logic [31:0]   ret_t,
  output logic [31:0]   ret_prim,

  output logic [3:0]    bnd_valid,
  output logic [31:0]   bnd_slot,
  output logic [19:0]   bnd_tag,
  output logic [3:0]    bnd_buf,
  output logic [1023:0] bnd_ray,

  output logic          bnd_node_valid,
  output logic [1:0]    bnd_node_lane,
  output logic          bnd_node_buf,
  output logic [255:0]  bnd_node_data,

  input  logic [3:0]    res_valid,
  input  logic [31:0]   res_slot,
  input  logic [19:0]   res_tag,
  input  logic [15:0]   res_mask,
  input  logic [31:0]   res_order,
  input  logic [3:0]    res_hit,
  input  logic [127:0]  res_t,
  input  logic [127:0]  res_prim,

  output logic          nf_arvalid,
  input  logic          nf_arready,
  output logic [31:0]   nf_araddr,
  output logic [1:0]    nf_arid,
  input  logic          nf_rvalid,
  output logic          nf_rready,
  input  logic [255:0]  nf_rdata,
  input  logic [1:0]    nf_rid,
  input  logic [1:0]    nf_rresp,
  input  logic          nf_rlast,

  input  logic          ring_in_valid,
  input  logic [1:0]    ring_in_op,
  input  logic          ring_in_err,
  input  logic [11:0]   ring_in_addr,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [1:0]    ring_out_op,
  output logic          ring_out_err,
  output logic [11:0]   ring_out_addr,
  output logic [31:0]   ring_out_data,
  input  logic [3:0]    ring_node_id
);

  logic          core_clk;
  logic          ring_tree_clk;
  logic          core_rst;
  logic          ring_rst;
  logic          power_rst;
  logic          core_in_reset;
  logic          slice_rst_n;
  logic [3:0]    scan_clk;

  logic [3:0]    slice_bnd_valid;
  logic [31:0]   slice_bnd_slot;
  logic [19:0]   slice_bnd_tag;
  logic [3:0]    slice_bnd_buf;
  logic [1023:0] slice_bnd_ray;
  logic [3:0]    slice_res_valid;
  logic [31:0]   slice_res_slot;
  logic [19:0]   slice_res_tag;
  logic [15:0]   slice_res_mask;
  logic [31:0]   slice_res_order;
  logic [3:0]    slice_res_hit;
  logic [127:0]  slice_res_t;
  logic [127:0]  slice_res_prim;
  logic [3:0]    hold_issue;
  logic [3:0]    arr_valid;
  logic [7:0]    arr_slot;
  logic [255:0]  arr_ray;
  logic [3:0]    slot_valid;
  logic [31:0]   slot_id;
  logic [3:0]    rel_valid;
  logic [7:0]    rel_slot;
  logic [3:0]    nreq_valid;
  logic [95:0]   nreq_node;
  logic [3:0]    nreq_buf;
  logic [3:0]    nhdr_valid;
  logic [31:0]   nhdr_data;
  logic [3:0]    rq_valid;
  logic [31:0]   rq_slot;
  logic [7:0]    rq_status;
  logic [127:0]  rq_t;
  logic [127:0]  rq_prim;
  logic [3:0]    rq_pop;
  logic [3:0]    slice_bist_done;
  logic [35:0]   slice_bist_fail;
  logic          slice_bist_start;

  logic          request;
  logic          request_write;
  logic [7:0]    request_word;
  logic [31:0]   request_data;
  logic          acknowledge;
  logic          refusal;
  logic [31:0]   core_read_data;
  logic [23:0]   root;
  logic [26:0]   node_base;
  logic [7:0]    age;
  logic [6:0]    watermark;
  logic          flush;
  logic          bist_start;
  logic          bist_mode;
  logic          bist_done;
  logic [38:0]   bist_fail;
  logic          read_error;
  logic          fill_draining;

  logic          engine_clear;
  logic          engine_ce;
  logic          engine_we;
  logic [7:0]    engine_addr;
  logic          engine_wbit;
  logic          engine_check;
  logic          engine_check_bit;
  logic          engine_finish;
  logic [2:0]    top_bist_fail;

  // select the clock trees
  rtu_clock_mux u_core_clock_mux (
    .functional_clk (clk),
    .test_clk       (scan_clk0),
    .test_select    (test_mode & scan_en),
    .clk_out        (core_clk)
  );

  // The ring tree takes the core tree in test mode, which gives scan_clk0 in shift and clk in capture.
  rtu_clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .test_clk       (core_clk),
    .test_select    (test_mode),
    .clk_out        (ring_tree_clk)
  );

  // synchronize the resets
  rtu_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .rst         (core_rst)
  );

  rtu_reset_sync u_ring_reset_sync (
    .clk         (ring_tree_clk),
    .async_rst_n (ring_rst_n),
    .rst         (ring_rst)
  );

  // The power-on reset is asserted only while both resets are.
  rtu_reset_sync u_power_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n | ring_rst_n),
    .rst         (power_rst)
  );

  // Even the shortest core reset pulse reaches the ring domain through its own synchronizer.
  rtu_reset_sync u_core_flag_sync (
    .clk         (ring_tree_clk),
    .async_rst_n (rst_n),
    .rst         (core_in_reset)
  );

  assign slice_rst_n = ~core_rst;

  // place the slices
  assign scan_clk = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  rtu_slice u_slice0 (
    .clk           (clk),
    .scan_clk      (scan_clk[0]),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:0]),
    .scan_out      (scan_out[31:0]),
    .bnd_valid     (slice_bnd_valid[0]),
    .bnd_slot      (slice_bnd_slot[7:0]),
    .bnd_tag       (slice_bnd_tag[4:0]),
    .bnd_buf       (slice_bnd_buf[0]),
    .bnd_ray       (slice_bnd_ray[255:0]),
    .res_valid     (slice_res_valid[0]),
    .res_slot      (slice_res_slot[7:0]),
    .res_tag       (slice_res_tag[4:0]),
    .res_mask      (slice_res_mask[3:0]),
    .res_order     (slice_res_order[7:0]),
    .res_hit       (slice_res_hit[0]),
    .res_t         (slice_res_t[31:0]),
    .res_prim      (slice_res_prim[31:0]),
    .arr_valid     (arr_valid[0]),
    .arr_slot      (arr_slot),
    .arr_ray       (arr_ray),
    .slot_valid    (slot_valid[0]),
    .slot_id       (slot_id[7:0]),
    .rel_valid     (rel_valid[0]),
    .rel_slot      (rel_slot),
    .nreq_valid    (nreq_valid[0]),
    .nreq_node     (nreq_node[23:0]),
    .nreq_buf      (nreq_buf[0]),
    .nhdr_valid    (nhdr_valid[0]),
    .nhdr_data     (nhdr_data),
    .rq_valid      (rq_valid[0]),
    .rq_slot       (rq_slot[7:0]),
    .rq_status     (rq_status[1:0]),
    .rq_t          (rq_t[31:0]),
    .rq_prim       (rq_prim[31:0]),
    .rq_pop        (rq_pop[0]),
    .hold_issue    (hold_issue[0]),
    .cfg_root      (root),
    .cfg_age       (age),
    .cfg_watermark (watermark),
    .bist_mode     (bist_mode),
    .bist_start    (slice_bist_start),
    .bist_done     (slice_bist_done[0]),
    .bist_fail     (slice_bist_fail[8:0])
  );

  rtu_slice u_slice1 (
    .clk           (clk),
    .scan_clk      (scan_clk[1]),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[63:32]),
    .scan_out      (scan_out[63:32]),
    .bnd_valid     (slice_bnd_valid[1]),
    .bnd_slot      (slice_bnd_slot[15:8]),
    .bnd_tag       (slice_bnd_tag[9:5]),
    .bnd_buf       (slice_bnd_buf[1]),
    .bnd_ray       (slice_bnd_ray[511:256]),
    .res_valid     (slice_res_valid[1]),
    .res_slot      (slice_res_slot[15:8]),
    .res_tag       (slice_res_tag[9:5]),
    .res_mask      (slice_res_mask[7:4]),
    .res_order     (slice_res_order[15:8]),
    .res_hit       (slice_res_hit[1]),
    .res_t         (slice_res_t[63:32]),
    .res_prim      (slice_res_prim[63:32]),
    .arr_valid     (arr_valid[1]),
    .arr_slot      (arr_slot),
    .arr_ray       (arr_ray),
    .slot_valid    (slot_valid[1]),
    .slot_id       (slot_id[15:8]),
    .rel_valid     (rel_valid[1]),
    .rel_slot      (rel_slot),
    .nreq_valid    (nreq_valid[1]),
    .nreq_node     (nreq_node[47:24]),
    .nreq_buf      (nreq_buf[1]),
    .nhdr_valid    (nhdr_valid[1]),
    .nhdr_data     (nhdr_data),
    .rq_valid      (rq_valid[1]),
    .rq_slot       (rq_slot[15:8]),
    .rq_status     (rq_status[3:2]),
    .rq_t          (rq_t[63:32]),
    .rq_prim       (rq_prim[63:32]),
    .rq_pop        (rq_pop[1]),
    .hold_issue    (hold_issue[1]),
    .cfg_root      (root),
    .cfg_age       (age),
    .cfg_watermark (watermark),
    .bist_mode     (bist_mode),
    .bist_start    (slice_bist_start),
    .bist_done     (slice_bist_done[1]),
    .bist_fail     (slice_bist_fail[17:9])
  );

  rtu_slice u_slice2 (
    .clk           (clk),
    .scan_clk      (scan_clk[2]),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[95:64]),
    .scan_out      (scan_out[95:64]),
    .bnd_valid     (slice_bnd_valid[2]),
    .bnd_slot      (slice_bnd_slot[23:16]),
    .bnd_tag       (slice_bnd_tag[14:10]),
    .bnd_buf       (slice_bnd_buf[2]),
    .bnd_ray       (slice_bnd_ray[767:512]),
    .res_valid     (slice_res_valid[2]),
    .res_slot      (slice_res_slot[23:16]),
    .res_tag       (slice_res_tag[14:10]),
    .res_mask      (slice_res_mask[11:8]),
    .res_order     (slice_res_order[23:16]),
    .res_hit       (slice_res_hit[2]),
    .res_t         (slice_res_t[95:64]),
    .res_prim      (slice_res_prim[95:64]),
    .arr_valid     (arr_valid[2]),
    .arr_slot      (arr_slot),
    .arr_ray       (arr_ray),
    .slot_valid    (slot_valid[2]),
    .slot_id       (slot_id[23:16]),
    .rel_valid     (rel_valid[2]),
    .rel_slot      (rel_slot),
    .nreq_valid    (nreq_valid[2]),
    .nreq_node     (nreq_node[71:48]),
    .nreq_buf      (nreq_buf[2]),
    .nhdr_valid    (nhdr_valid[2]),
    .nhdr_data     (nhdr_data),
    .rq_valid      (rq_valid[2]),
    .rq_slot       (rq_slot[23:16]),
    .rq_status     (rq_status[5:4]),
    .rq_t          (rq_t[95:64]),
    .rq_prim       (rq_prim[95:64]),
    .rq_pop        (rq_pop[2]),
    .hold_issue    (hold_issue[2]),
    .cfg_root      (root),
    .cfg_age       (age),
    .cfg_watermark (watermark),
    .bist_mode     (bist_mode),
    .bist_start    (slice_bist_start),
    .bist_done     (slice_bist_done[2]),
    .bist_fail     (slice_bist_fail[26:18])
  );

  rtu_slice u_slice3 (
    .clk           (clk),
    .scan_clk      (scan_clk[3]),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[127:96]),
    .scan_out      (scan_out[127:96]),
    .bnd_valid     (slice_bnd_valid[3]),
    .bnd_slot      (slice_bnd_slot[31:24]),
    .bnd_tag       (slice_bnd_tag[19:15]),
    .bnd_buf       (slice_bnd_buf[3]),
    .bnd_ray       (slice_bnd_ray[1023:768]),
    .res_valid     (slice_res_valid[3]),
    .res_slot      (slice_res_slot[31:24]),
    .res_tag       (slice_res_tag[19:15]),
    .res_mask      (slice_res_mask[15:12]),
    .res_order     (slice_res_order[31:24]),
    .res_hit       (slice_res_hit[3]),
    .res_t         (slice_res_t[127:96]),
    .res_prim      (slice_res_prim[127:96]),
    .arr_valid     (arr_valid[3]),
    .arr_slot      (arr_slot),
    .arr_ray       (arr_ray),
    .slot_valid    (slot_valid[3]),
    .slot_id       (slot_id[31:24]),
    .rel_valid     (rel_valid[3]),
    .rel_slot      (rel_slot),
    .nreq_valid    (nreq_valid[3]),
    .nreq_node     (nreq_node[95:72]),
    .nreq_buf      (nreq_buf[3]),
    .nhdr_valid    (nhdr_valid[3]),
    .nhdr_data     (nhdr_data),
    .rq_valid      (rq_valid[3]),
    .rq_slot       (rq_slot[31:24]),
    .rq_status     (rq_status[7:6]),
    .rq_t          (rq_t[127:96]),
    .rq_prim       (rq_prim[127:96]),
    .rq_pop        (rq_pop[3]),
    .hold_issue    (hold_issue[3]),
    .cfg_root      (root),
    .cfg_age       (age),
    .cfg_watermark (watermark),
    .bist_mode     (bist_mode),
    .bist_start    (slice_bist_start),
    .bist_done     (slice_bist_done[3]),
    .bist_fail     (slice_bist_fail[35:27])
  );

  // tie the top chains, which are stitched after placement
  assign scan_out[140:128] = 13'd0;

  // deal rays to the slices
  top_dealer u_dealer (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .ray_valid   (ray_valid),
    .ray_data    (ray_data),
    .ray_ready   (ray_ready),
    .ray_id      (ray_id),
    .slot_valid  (slot_valid),
    .slot_id     (slot_id),
    .arr_valid   (arr_valid),
    .arr_slot    (arr_slot),
    .arr_ray     (arr_ray)
  );

  // merge the retirements
  top_retire u_retire (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .rq_valid    (rq_valid),
    .rq_slot     (rq_slot),
    .rq_status   (rq_status),
    .rq_t        (rq_t),
    .rq_prim     (rq_prim),
    .rq_pop      (rq_pop),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_status  (ret_status),
    .ret_id      (ret_id),
    .ret_t       (ret_t),
    .ret_prim    (ret_prim),
    .rel_valid   (rel_valid),
    .rel_slot    (rel_slot)
  );

  // register bundles and results
  for (genvar l = 0; l < 4; l++) begin : g_lane
    top_lane u_lane (
      .clk             (core_clk),
      .rst             (core_rst),
      .power_rst       (power_rst),
      .test_enable     (scan_en),
      .slice_bnd_valid (slice_bnd_valid[l]),
      .slice_bnd_slot  (slice_bnd_slot[8*l +: 8]),
      .slice_bnd_tag   (slice_bnd_tag[5*l +: 5]),
      .slice_bnd_buf   (slice_bnd_buf[l]),
      .slice_bnd_ray   (slice_bnd_ray[256*l +: 256]),
      .bnd_valid       (bnd_valid[l]),
      .bnd_slot        (bnd_slot[8*l +: 8]),
      .bnd_tag         (bnd_tag[5*l +: 5]),
      .bnd_buf         (bnd_buf[l]),
      .bnd_ray         (bnd_ray[256*l +: 256]),
      .res_valid       (res_valid[l]),
      .res_slot        (res_slot[8*l +: 8]),
      .res_tag         (res_tag[5*l +: 5]),
      .res_mask        (res_mask[4*l +: 4]),
      .res_order       (res_order[8*l +: 8]),
      .res_hit         (res_hit[l]),
      .res_t           (res_t[32*l +: 32]),
      .res_prim        (res_prim[32*l +: 32]),
      .slice_res_valid (slice_res_valid[l]),
      .slice_res_slot  (slice_res_slot[8*l +: 8]),
      .slice_res_tag   (slice_res_tag[5*l +: 5]),
      .slice_res_mask  (slice_res_mask[4*l +: 4]),
      .slice_res_order (slice_res_order[8*l +: 8]),
      .slice_res_hit   (slice_res_hit[l]),
      .slice_res_t     (slice_res_t[32*l +: 32]),
      .slice_res_prim  (slice_res_prim[32*l +: 32]),
      .hold_issue      (hold_issue[l])
    );
  end

  // look up and fill nodes
  top_node_cache u_node_cache (
    .clk            (core_clk),
    .rst            (core_rst),
    .power_rst      (power_rst),
    .test_enable    (scan_en),
    .nreq_valid     (nreq_valid),
    .nreq_node      (nreq_node),
    .nreq_buf       (nreq_buf),
    .nhdr_valid     (nhdr_valid),
    .nhdr_data      (nhdr_data),
    .bnd_node_valid (bnd_node_valid),
    .bnd_node_lane  (bnd_node_lane),
    .bnd_node_buf   (bnd_node_buf),
    .bnd_node_data  (bnd_node_data),
    .nf_arvalid     (nf_arvalid),
    .nf_arready     (nf_arready),
    .nf_araddr      (nf_araddr),
    .nf_arid        (nf_arid),
    .nf_rvalid      (nf_rvalid),
    .nf_rready      (nf_rready),
    .nf_rdata       (nf_rdata),
    .nf_rid         (nf_rid),
    .nf_rresp       (nf_rresp),
    .nf_rlast       (nf_rlast),
    .node_base      (node_base),
    .flush          (flush),
    .read_error     (read_error),
    .draining       (fill_draining),
    .bist_sel       (bist_mode),
    .bist_clear     (engine_clear),
    .bist_ce        (engine_ce),
    .bist_we        (engine_we),
    .bist_addr      (engine_addr),
    .bist_wbit      (engine_wbit),
    .bist_check     (engine_check),
    .bist_check_bit (engine_check_bit),
    .bist_finish    (engine_finish),
    .bist_fail      (top_bist_fail)
  );

  // serve the register ring
  top_ring_node u_ring_node (
    .clk            (ring_tree_clk),
    .rst            (ring_rst),
    .test_enable    (scan_en),
    .node_id        (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_op     (ring_in_op),
    .ring_in_err    (ring_in_err),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_op    (ring_out_op),
    .ring_out_err   (ring_out_err),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .core_in_reset  (core_in_reset),
    .request        (request),
    .request_write  (request_write),
    .request_word   (request_word),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .refusal        (refusal),
    .core_read_data (core_read_data)
  );

  // hold the core registers
  top_registers u_registers (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_word    (request_word),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .refusal         (refusal),
    .read_data       (core_read_data),
    .root            (root),
    .node_base       (node_base),
    .age             (age),
    .watermark       (watermark),
    .flush           (flush),
    .bist_start      (bist_start),
    .bist_mode       (bist_mode),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .ray_accepted    (|arr_valid),
    .retire_accepted (|rel_valid),
    .beats           (bnd_valid),
    .read_error      (read_error),
    .draining        (fill_draining | (|hold_issue))
  );

  // test the memories
  top_bist u_bist (
    .clk              (core_clk),
    .rst              (core_rst),
    .start            (bist_start),
    .slice_start      (slice_bist_start),
    .slice_done       (slice_bist_done),
    .slice_fail       (slice_bist_fail),
    .engine_clear     (engine_clear),
    .engine_ce        (engine_ce),
    .engine_we        (engine_we),
    .engine_addr      (engine_addr),
    .engine_wbit      (engine_wbit),
    .engine_check     (engine_check),
    .engine_check_bit (engine_check_bit),
    .engine_finish    (engine_finish),
    .top_fail         (top_bist_fail),
    .done             (bist_done),
    .fail             (bist_fail)
  );

endmodule
