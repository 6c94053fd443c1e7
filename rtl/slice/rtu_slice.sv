// Traversal slice

module rtu_slice #(
  parameter int BINS = 64
) (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,

  // bundle beats
  output logic         bnd_valid,
  output logic [7:0]   bnd_slot,
  output logic [4:0]   bnd_tag,
  output logic         bnd_buf,
  output logic [255:0] bnd_ray,

  // results
  input  logic         res_valid,
  input  logic [7:0]   res_slot,
  input  logic [4:0]   res_tag,
  input  logic [3:0]   res_mask,
  input  logic [7:0]   res_order,
  input  logic         res_hit,
  input  logic [31:0]  res_t,
  input  logic [31:0]  res_prim,

  // arrivals and slot offer
  input  logic         arr_valid,
  input  logic [7:0]   arr_slot,
  input  logic [255:0] arr_ray,
  output logic         slot_valid,
  output logic [7:0]   slot_id,
  input  logic         rel_valid,
  input  logic [7:0]   rel_slot,

  // node requests
  output logic         nreq_valid,
  output logic [23:0]  nreq_node,
  output logic         nreq_buf,
  input  logic         nhdr_valid,
  input  logic [31:0]  nhdr_data,

  // retirement queue
  output logic         rq_valid,
  output logic [7:0]   rq_slot,
  output logic [1:0]   rq_status,
  output logic [31:0]  rq_t,
  output logic [31:0]  rq_prim,
  input  logic         rq_pop,

  // control
  input  logic         hold_issue,
  input  logic [23:0]  cfg_root,
  input  logic [7:0]   cfg_age,
  input  logic [6:0]   cfg_watermark,

  // memory test
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [8:0]   bist_fail
);

  localparam int BIN_W = $clog2(BINS);

  logic             core_clk;
  logic             reset;
  logic             bist_launch;

  // memory test bus
  logic             bist_finish;
  logic             bist_clear;
  logic             bist_ce;
  logic             bist_we;
  logic [7:0]       bist_addr;
  logic             bist_wbit;
  logic             bist_check;
  logic             bist_check_bit;

  // ray store
  logic             arrival_valid;
  logic [7:0]       arrival_slot;
  logic             store_force;
  logic             ray_ce;
  logic             ray_we;
  logic [7:0]       ray_addr;
  logic [255:0]     ray_wdata;
  logic [255:0]     ray_rdata;

  // ray state
  logic             arrival_pending;
  logic [7:0]       arrival_head;
  logic             arrival_take;
  logic [7:0]       result_slot;
  logic [1:0]       result_below;
  logic [1:0]       result_top;
  logic             result_overflow;
  logic             state_write;
  logic [7:0]       state_slot;
  logic [1:0]       state_below;
  logic [1:0]       state_top;
  logic             state_overflow;
  logic             unpark_valid;
  logic [7:0]       unpark_slot;
  logic [1:0]       unpark_top;
  logic             unpark_take;
  logic             park_valid;
  logic [7:0]       park_slot;
  logic [7:0]       issue_slot;
  logic [1:0]       issue_below;

  // stack
  logic [3:0]       stack_ce;
  logic [3:0]       stack_we;
  logic [7:0]       stack_addr;
  logic [3:0][31:0] stack_wdata;
  logic [3:0][31:0] stack_rdata;

  // tags
  logic             tag_ready;
  logic [4:0]       tag_free;
  logic             tag_take;
  logic             header_write;
  logic [4:0]       header_tag;
  logic [23:0]      header_base;
  logic             header_leaf;
  logic             beat_valid;
  logic [4:0]       beat_tag;
  logic             beat_last;
  logic             tag_result;
  logic [4:0]       tag_index;
  logic [23:0]      tag_base;
  logic             tag_leaf;

  // retirement
  logic             retire_valid;
  logic [7:0]       retire_slot;
  logic [1:0]       retire_status;
  logic [31:0]      retire_t;
  logic [31:0]      retire_prim;
  logic             credit_return;
  logic             credit_take;
  logic             credit_ready;

  // rebin pipeline
  logic             next_valid;
  logic [7:0]       next_slot;
  logic [23:0]      next_node;
  logic             next_from_stack;
  logic [1:0]       next_position;
  logic             join_valid;
  logic [7:0]       join_slot;
  logic [23:0]      join_node;
  logic [5:0]       join_set;
  logic             join_way;
  logic             join_known;
  logic [BIN_W-1:0] join_bin;
  logic             append_now;
  logic [BIN_W-1:0] append_bin;

  // directory
  logic             dir_ren;
  logic [5:0]       dir_raddr;
  logic [63:0]      dir_rdata;
  logic             dir_wen;
  logic [5:0]       dir_waddr;
  logic [63:0]      dir_wdata;
  logic [63:0]      dir_wmask;
  logic [127:0]     dir_valid;
  logic             last_write;
  logic [5:0]       last_set;
  logic             last_way;
  logic [23:0]      last_node;
  logic [BIN_W-1:0] last_bin;
  logic [BINS-1:0]  bin_open;
  logic [BINS-1:0][6:0] bin_entry;
  logic             free_bins;

  // bin rows
  logic             row_wen_low;
  logic             row_wen_high;
  logic [6:0]       row_waddr;
  logic [63:0]      row_wdata;
  logic [63:0]      row_wmask;
  logic             row_ren;
  logic [6:0]       row_raddr;
  logic [63:0]      row_low;
  logic [63:0]      row_high;

  // issue
  logic             ready_valid;
  logic [23:0]      ready_node;
  logic [6:0]       ready_bin;
  logic [3:0]       ready_last;
  logic             ready_take;
  logic             ready_skip;
  logic             beat_read;
  logic [7:0]       beat_slot;
  logic             beat_capture;

  // select the shift clock in shift mode
  rtu_clock_mux u_clock_mux (
    .functional_clk (clk),
    .test_clk       (scan_clk),
    .test_select    (test_mode & scan_en),
    .clk_out        (core_clk)
  );

  // Register the reset once here, so its tree starts inside the partition.
  always_ff @(posedge core_clk) begin
    reset <= ~rst_n;
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // memory test
  always_ff @(posedge core_clk) begin
    if (reset) begin
      bist_launch <= 1'b0;
    end else begin
      bist_launch <= bist_start;
    end
  end

  rtu_bist_engine u_bist (
    .clk       (core_clk),
    .rst       (reset),
    .start     (bist_launch),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done      (bist_done),
    .finish    (bist_finish),
    .clear     (bist_clear),
    .ce        (bist_ce),
    .we        (bist_we),
    .addr      (bist_addr),
    .wbit      (bist_wbit),
    .check     (bist_check),
    .check_bit (bist_check_bit)
  );

  // ray records
  slice_ray_store u_ray_store (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .arr_valid     (arr_valid),
    .arr_slot      (arr_slot),
    .arr_ray       (arr_ray),
    .arrival_valid (arrival_valid),
    .arrival_slot  (arrival_slot),
    .write_force   (store_force),
    .beat_read     (beat_read),
    .beat_slot     (beat_slot),
    .beat_capture  (beat_capture),
    .bnd_ray       (bnd_ray),
    .ray_ce        (ray_ce),
    .ray_we        (ray_we),
    .ray_addr      (ray_addr),
    .ray_wdata     (ray_wdata),
    .ray_rdata     (ray_rdata)
  );

  for (genvar h = 0; h < 2; h++) begin : ray
    rtu_sram_256x128 u_ram (
      .clk            (core_clk),
      .ce             (ray_ce),
      .we             (ray_we),
      .addr           (ray_addr),
      .wdata          (ray_wdata[128*h +: 128]),
      .rdata          (ray_rdata[128*h +: 128]),
      .bist_sel       (bist_mode),
      .bist_clear     (bist_clear),
      .bist_ce        (bist_ce),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_wbit      (bist_wbit),
      .bist_check     (bist_check),
      .bist_check_bit (bist_check_bit),
      .bist_fail      (bist_fail[h])
    );
  end

  // ray state, slot offer and arrival queue
  slice_ray_table u_ray_table (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .arrival_valid   (arrival_valid),
    .arrival_slot    (arrival_slot),
    .rel_valid       (rel_valid),
    .rel_slot        (rel_slot),
    .slot_valid      (slot_valid),
    .slot_id         (slot_id),
    .arrival_pending (arrival_pending),
    .arrival_head    (arrival_head),
    .arrival_take    (arrival_take),
    .result_slot     (result_slot),
    .result_below    (result_below),
    .result_top      (result_top),
    .result_overflow (result_overflow),
    .state_write     (state_write),
    .state_slot      (state_slot),
    .state_below     (state_below),
    .state_top       (state_top),
    .state_overflow  (state_overflow),
    .unpark_valid    (unpark_valid),
    .unpark_slot     (unpark_slot),
    .unpark_top      (unpark_top),
    .unpark_take     (unpark_take),
    .park_valid      (park_valid),
    .park_slot       (park_slot),
    .issue_slot      (issue_slot),
    .issue_below     (issue_below)
  );

  // results, stack update and retirement decision
  slice_traverse u_traverse (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cfg_root        (cfg_root),
    .res_valid       (res_valid),
    .res_slot        (res_slot),
    .res_tag         (res_tag),
    .res_mask        (res_mask),
    .res_order       (res_order),
    .res_hit         (res_hit),
    .res_t           (res_t),
    .res_prim        (res_prim),
    .tag_result      (tag_result),
    .tag_index       (tag_index),
    .tag_base        (tag_base),
    .tag_leaf        (tag_leaf),
    .result_slot     (result_slot),
    .result_below    (result_below),
    .result_top      (result_top),
    .result_overflow (result_overflow),
    .state_write     (state_write),
    .state_slot      (state_slot),
    .state_below     (state_below),
    .state_top       (state_top),
    .state_overflow  (state_overflow),
    .unpark_valid    (unpark_valid),
    .unpark_slot     (unpark_slot),
    .unpark_top      (unpark_top),
    .unpark_take     (unpark_take),
    .free_bins       (free_bins),
    .arrival_pending (arrival_pending),
    .arrival_head    (arrival_head),
    .arrival_take    (arrival_take),
    .stack_ce        (stack_ce),
    .stack_we        (stack_we),
    .stack_addr      (stack_addr),
    .stack_wdata     (stack_wdata),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .retire_status   (retire_status),
    .retire_t        (retire_t),
    .retire_prim     (retire_prim),
    .credit_return   (credit_return),
    .next_valid      (next_valid),
    .next_slot       (next_slot),
    .next_node       (next_node),
    .next_from_stack (next_from_stack),
    .next_position   (next_position)
  );

  // Stack entry p of every ray lives in memory p.
  for (genvar p = 0; p < 4; p++) begin : stack
    rtu_sram_256x32 u_ram (
      .clk            (core_clk),
      .ce             (stack_ce[p]),
      .we             (stack_we[p]),
      .addr           (stack_addr),
      .wdata          (stack_wdata[p]),
      .rdata          (stack_rdata[p]),
      .bist_sel       (bist_mode),
      .bist_clear     (bist_clear),
      .bist_ce        (bist_ce),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_wbit      (bist_wbit),
      .bist_check     (bist_check),
      .bist_check_bit (bist_check_bit),
      .bist_fail      (bist_fail[2+p])
    );
  end

  // directory lookup
  slice_bin_lookup #(.BINS(BINS)) u_lookup (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .next_valid      (next_valid),
    .next_slot       (next_slot),
    .next_node       (next_node),
    .next_from_stack (next_from_stack),
    .next_position   (next_position),
    .stack_rdata     (stack_rdata),
    .dir_ren         (dir_ren),
    .dir_raddr       (dir_raddr),
    .dir_rdata       (dir_rdata),
    .dir_valid       (dir_valid),
    .bin_open        (bin_open),
    .bin_entry       (bin_entry),
    .last_write      (last_write),
    .last_set        (last_set),
    .last_way        (last_way),
    .last_node       (last_node),
    .last_bin        (last_bin),
    .append_now      (append_now),
    .append_bin      (append_bin),
    .join_valid      (join_valid),
    .join_slot       (join_slot),
    .join_node       (join_node),
    .join_set        (join_set),
    .join_way        (join_way),
    .join_known      (join_known),
    .join_bin        (join_bin)
  );

  rtu_rf_64x64 u_directory (
    .clk            (core_clk),
    .wen            (dir_wen),
    .waddr          (dir_waddr),
    .wdata          (dir_wdata),
    .wmask          (dir_wmask),
    .ren            (dir_ren),
    .raddr          (dir_raddr),
    .rdata          (dir_rdata),
    .bist_sel       (bist_mode),
    .bist_clear     (bist_clear),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_check     (bist_check),
    .bist_check_bit (bist_check_bit),
    .bist_fail      (bist_fail[6])
  );

  // allocator and append
  slice_bin_alloc #(.BINS(BINS)) u_alloc (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cfg_age       (cfg_age),
    .cfg_watermark (cfg_watermark),
    .bist_finish   (bist_finish),
    .join_valid    (join_valid),
    .join_slot     (join_slot),
    .join_node     (join_node),
    .join_set      (join_set),
    .join_way      (join_way),
    .join_known    (join_known),
    .join_bin      (join_bin),
    .append_now    (append_now),
    .append_bin    (append_bin),
    .park_valid    (park_valid),
    .park_slot     (park_slot),
    .dir_wen       (dir_wen),
    .dir_waddr     (dir_waddr),
    .dir_wdata     (dir_wdata),
    .dir_wmask     (dir_wmask),
    .dir_valid     (dir_valid),
    .last_write    (last_write),
    .last_set      (last_set),
    .last_way      (last_way),
    .last_node     (last_node),
    .last_bin      (last_bin),
    .bin_open      (bin_open),
    .bin_entry     (bin_entry),
    .row_wen_low   (row_wen_low),
    .row_wen_high  (row_wen_high),
    .row_waddr     (row_waddr),
    .row_wdata     (row_wdata),
    .row_wmask     (row_wmask),
    .row_ren       (row_ren),
    .row_raddr     (row_raddr),
    .free_bins     (free_bins),
    .ready_valid   (ready_valid),
    .ready_node    (ready_node),
    .ready_bin     (ready_bin),
    .ready_last    (ready_last),
    .ready_take    (ready_take),
    .ready_skip    (ready_skip)
  );

  // Bin slots 0 to 7 live in the low memory, 8 to 15 in the high one.
  rtu_rf_128x64 u_bins_low (
    .clk            (core_clk),
    .wen            (row_wen_low),
    .waddr          (row_waddr),
    .wdata          (row_wdata),
    .wmask          (row_wmask),
    .ren            (row_ren),
    .raddr          (row_raddr),
    .rdata          (row_low),
    .bist_sel       (bist_mode),
    .bist_clear     (bist_clear),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_check     (bist_check),
    .bist_check_bit (bist_check_bit),
    .bist_fail      (bist_fail[7])
  );

  rtu_rf_128x64 u_bins_high (
    .clk            (core_clk),
    .wen            (row_wen_high),
    .waddr          (row_waddr),
    .wdata          (row_wdata),
    .wmask          (row_wmask),
    .ren            (row_ren),
    .raddr          (row_raddr),
    .rdata          (row_high),
    .bist_sel       (bist_mode),
    .bist_clear     (bist_clear),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_check     (bist_check),
    .bist_check_bit (bist_check_bit),
    .bist_fail      (bist_fail[8])
  );

  // bundle tags
  slice_tag_table u_tags (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .tag_ready    (tag_ready),
    .tag_free     (tag_free),
    .tag_take     (tag_take),
    .header_write (header_write),
    .header_tag   (header_tag),
    .header_base  (header_base),
    .header_leaf  (header_leaf),
    .beat_valid   (beat_valid),
    .beat_tag     (beat_tag),
    .beat_last    (beat_last),
    .result_valid (tag_result),
    .result_tag   (tag_index),
    .result_base  (tag_base),
    .result_leaf  (tag_leaf)
  );

  // bundle issue
  slice_issue u_issue (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .hold_issue   (hold_issue),
    .ready_valid  (ready_valid),
    .ready_node   (ready_node),
    .ready_bin    (ready_bin),
    .ready_last   (ready_last),
    .ready_take   (ready_take),
    .ready_skip   (ready_skip),
    .row_low      (row_low),
    .row_high     (row_high),
    .nreq_valid   (nreq_valid),
    .nreq_node    (nreq_node),
    .nreq_buf     (nreq_buf),
    .nhdr_valid   (nhdr_valid),
    .nhdr_data    (nhdr_data),
    .tag_ready    (tag_ready),
    .tag_free     (tag_free),
    .tag_take     (tag_take),
    .header_write (header_write),
    .header_tag   (header_tag),
    .header_base  (header_base),
    .header_leaf  (header_leaf),
    .beat_valid   (beat_valid),
    .beat_tag     (beat_tag),
    .beat_last    (beat_last),
    .issue_slot   (issue_slot),
    .issue_below  (issue_below),
    .credit_ready (credit_ready),
    .credit_take  (credit_take),
    .store_busy   (store_force),
    .beat_read    (beat_read),
    .beat_slot    (beat_slot),
    .beat_capture (beat_capture),
    .bnd_valid    (bnd_valid),
    .bnd_slot     (bnd_slot),
    .bnd_tag      (bnd_tag),
    .bnd_buf      (bnd_buf)
  );

  // retirement queue
  slice_retire_queue u_retire (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .push_valid    (retire_valid),
    .push_slot     (retire_slot),
    .push_status   (retire_status),
    .push_t        (retire_t),
    .push_prim     (retire_prim),
    .credit_take   (credit_take),
    .credit_return (credit_return),
    .credit_ready  (credit_ready),
    .rq_valid      (rq_valid),
    .rq_slot       (rq_slot),
    .rq_status     (rq_status),
    .rq_t          (rq_t),
    .rq_prim       (rq_prim),
    .rq_pop        (rq_pop)
  );

endmodule
