// Ray traversal unit testbench
module rtu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rtu_tb_pkg::*;

  localparam int MAX_LINES = 16000;
  localparam int MAX_PHASES = 64;
  localparam int GRACE = 3;
  localparam int RELEASE_EDGES = 5;
  localparam int RING_GRACE = 8;
  localparam int SCHEDULE = 64;
  localparam int STALL_LIMIT = 30000;
  localparam int SHOWN_ERRORS = 20;
  localparam int FULL_BUNDLE = 16;
  localparam real TESTS_PER_CYCLE_GOAL = 3.4;

  // Cycles for a write of AGE or WATERMARK to reach the slices
  localparam int CONFIG_SETTLE = 8;

  // The record write of a ray accepted in cycle t can hold up one beat of its slice, which leaves a gap at the
  // port in one of the cycles t+4 to t+9
  localparam int ARRIVAL_GAP_FIRST = 4;
  localparam int ARRIVAL_GAP_LAST = 9;

  // A March C- run takes fewer than 4000 cycles; DONE is polled over the ring about every 100
  localparam int BIST_LIMIT = 4200;

  // Held results of a lane return once the lane has sent no beat for this many cycles
  localparam int HOLD_QUIET = 32;
  localparam int TAGS = 32;

  // Earliest port timing of a bundle: its first beat after its broadcast, and a broadcast after the last beat of
  // the bundle before it in the same buffer
  localparam int FIRST_BEAT_EARLIEST = 4;
  localparam int REFILL_EARLIEST = 1;

  // Bins of a slice, and the bundles that its two contexts may hold, still to be broadcast, when a bin is ready
  localparam int BINS = 64;
  localparam int ORDER_CONTEXTS = 2;

  // Cycles from a result until its ray's bin can be picked: the port register, pipeline cycles 1 to 5, the ready
  // set and the pick
  localparam int ORDER_SETTLE = 8;

  // Cycles that binning may add to the spread of a bundle's rays beyond AGE rounds of one cycle: the sweep's
  // visit after the last round, the eviction and the arrival path
  localparam int SPAN_SLACK = 8;

  // Cycles between pulses of the test pins in the traffic run, fixed so that they draw no random numbers
  localparam int TEST_PULSE_SPACING = 250;

  // Groups of a slice that may traverse at once in a group phase
  localparam int GROUPS_AT_ONCE = 2;

  // Paired results: the second returns this many cycles after the first, so that its ray reads the directory in
  // pipeline cycle 3 while the first ray writes it in cycle 5. The rest follow once both rays are binned.
  localparam int PAIR_SECOND_OFFSET = 2;
  localparam int PAIR_REST_OFFSET = 12;

  // Where every bin fills, rays that see no beat, result, arrival or retirement in the unit for this long are
  // left behind in bins that cannot fill
  localparam int LEFT_BEHIND_CYCLES = 2000;

  // Clocks, resets and test pins
  real          clk_period;
  real          ring_period;
  logic         clk;
  logic         ring_clk;
  logic         scan_clk0;
  logic         scan_clk1;
  logic         scan_clk2;
  logic         scan_clk3;
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [140:0] scan_in;
  wire  [140:0] scan_out;

  // Shader core
  logic         ray_valid;
  wire          ray_ready;
  logic [255:0] ray_data;
  wire  [9:0]   ray_id;
  wire          ret_valid;
  logic         ret_ready;
  wire  [1:0]   ret_status;
  wire  [9:0]   ret_id;
  wire  [31:0]  ret_t;
  wire  [31:0]  ret_prim;

  // Intersection unit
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

  // L1
  wire          nf_arvalid;
  wire          nf_arready;
  wire  [31:0]  nf_araddr;
  wire  [1:0]   nf_arid;
  wire          nf_rvalid;
  wire          nf_rready;
  wire  [255:0] nf_rdata;
  wire  [1:0]   nf_rid;
  wire  [1:0]   nf_rresp;
  wire          nf_rlast;

  // Register ring
  wire          ring_in_valid;
  wire  [1:0]   ring_in_op;
  wire          ring_in_err;
  wire  [11:0]  ring_in_addr;
  wire  [31:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [1:0]   ring_out_op;
  wire          ring_out_err;
  wire  [11:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;
  logic [3:0]   ring_node_id;

  rtu dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .scan_clk0      (scan_clk0),
    .scan_clk1      (scan_clk1),
    .scan_clk2      (scan_clk2),
    .scan_clk3      (scan_clk3),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_data       (ray_data),
    .ray_id         (ray_id),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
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
    .nf_arready     (nf_arready),
    .nf_araddr      (nf_araddr),
    .nf_arid        (nf_arid),
    .nf_rvalid      (nf_rvalid),
    .nf_rready      (nf_rready),
    .nf_rdata       (nf_rdata),
    .nf_rid         (nf_rid),
    .nf_rresp       (nf_rresp),
    .nf_rlast       (nf_rlast),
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
    .ring_node_id   (ring_node_id)
  );

  // Run state
  string  test;
  longint cycle;
  bit     checks_on;
  bit     reset_held;
  longint release_cycle;
  logic   in_reset_window;
  int     errors;
  string  first_error;
  longint progress_cycle;
  longint max_cycles;
  int     epoch;

  logic   core_reset;
  logic   power_reset;

  // The core logic is in reset from GRACE edges after rst_n falls until RELEASE_EDGES edges after it rises,
  // through the synchronizer and the two plain flops
  assign in_reset_window = reset_held || cycle - release_cycle < RELEASE_EDGES;
  assign core_reset = !rst_n;
  assign power_reset = !rst_n && !ring_rst_n;

  rtu_tb_l1 l1 (
    .clk             (clk),
    .core_reset      (core_reset),
    .power_reset     (power_reset),
    .checks_on       (checks_on),
    .in_reset_window (in_reset_window),
    .cycle           (cycle),
    .nf_arvalid      (nf_arvalid),
    .nf_arready      (nf_arready),
    .nf_araddr       (nf_araddr),
    .nf_arid         (nf_arid),
    .nf_rvalid       (nf_rvalid),
    .nf_rready       (nf_rready),
    .nf_rdata        (nf_rdata),
    .nf_rid          (nf_rid),
    .nf_rresp        (nf_rresp),
    .nf_rlast        (nf_rlast),
    .bnd_node_valid  (bnd_node_valid),
    .bnd_node_lane   (bnd_node_lane),
    .bnd_node_data   (bnd_node_data)
  );

  rtu_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .ring_out_data  (ring_out_data)
  );

  // Case data
  string       case_name;
  logic [319:0] lines [MAX_LINES];
  logic [95:0]  expect_lines [MAX_LINES];
  int          ray_line [MAX_LINES];
  int          ray_root [MAX_LINES];
  int          ray_count;
  int          phase_count;
  int          phase_line [MAX_PHASES];
  int          phase_first [MAX_PHASES];
  int          phase_rays [MAX_PHASES];

  // Scoreboard, one entry a ray ID
  bit          id_active [IDS];
  int          id_ray [IDS];
  logic [23:0] stack [IDS][STACK_DEPTH];
  int          depth [IDS];
  bit          overflowed [IDS];
  bit          beat_open [IDS];
  bit          final_known [IDS];
  logic [1:0]  final_status [IDS];
  logic [31:0] final_t [IDS];
  logic [31:0] final_prim [IDS];
  int          tests_seen [IDS];
  longint      bin_ready [IDS];

  // Totals
  int     in_flight;
  int     max_in_flight;
  int     accepted;
  int     retired;
  int     lost;
  int     beats;
  int     accepted_since_reset;
  int     retired_since_reset;
  int     beats_since_reset;
  int     bundles;
  int     one_ray_bundles;
  int     overflow_retirements;
  int     hit_retirements;

  // Shader core driver
  bit     drive_on;
  bit     pools_mode;
  int     pool [5][MAX_LINES];
  int     pool_head [5];
  int     pool_tail [5];
  int     next_ray;
  int     phase_end;
  int     drive_limit;
  int     gap_percent;
  int     offered;
  int     offered_pool;
  int     last_slice;
  longint last_accept_cycle;

  // Retirement sink
  int          ready_mode;
  bit          ret_waiting;
  logic [75:0] ret_held;
  int          ready_count;
  int          stall_cycles;
  int          in_flight_full;

  // Intersection unit model
  int          lat_min;
  int          lat_max;
  bit          all_full_check;
  bit          buffer_valid [LANES][2];
  logic [255:0] buffer_record [LANES][2];
  bit          sched_valid [LANES][SCHEDULE];
  int          sched_epoch [LANES][SCHEDULE];
  logic [7:0]  sched_slot [LANES][SCHEDULE];
  logic [4:0]  sched_tag [LANES][SCHEDULE];
  logic [31:0] sched_header [LANES][SCHEDULE];
  result_t     sched_result [LANES][SCHEDULE];
  int          old_pending [LANES];
  longint      old_done_cycle [LANES];
  int          tag_open [LANES][32];
  logic [23:0] tag_node [LANES][32];
  logic [4:0]  bundle_tag [LANES];
  logic [23:0] bundle_node [LANES];
  int          bundle_size [LANES];

  // Results held back beyond the 24 cycles, so that a slice runs out of bundle tags
  typedef struct {
    int          epoch;
    logic [7:0]  slot;
    logic [4:0]  tag;
    logic [31:0] header;
    result_t     result;
  } held_t;
  bit          hold_results;
  bit          all_tags_check;
  held_t       held [LANES][$];
  int          release_left [LANES];
  longint      last_beat_cycle [LANES];
  int          open_tags [LANES];
  int          max_open_tags [LANES];
  int          releases;

  // Rays that one release of held results rebins, each at the end of pipeline cycle 5. With no other ray in
  // the slice, every node among them has an open bin, and none can close before AGE rounds of all of them.
  bit          rounds_check;
  bit          batch_open [LANES];
  bit          batch_armed [LANES];
  longint      batch_first [LANES];
  longint      batch_last [LANES];
  longint      batch_floor [LANES];
  logic [23:0] batch_node [LANES][$];
  int          batch_rays [LANES][$];
  int          batch_bins [LANES];
  int          rounds_batches;
  int          rounds_bundles;
  longint      rounds_margin;

  // Bundles as their broadcasts delimit them, and arrivals that may hold up a beat
  bit          broadcast_waiting [LANES][2];
  bit          stream_open [LANES][2];
  logic [4:0]  stream_tag [LANES][2];
  longint      stream_last [LANES][2];
  int          stream_beats [LANES][2];
  longint      stream_first [LANES][2];
  longint      stream_earliest [LANES][2];
  int          stream_floor [LANES][2];
  longint      stream_floor_since [LANES][2];
  logic [23:0] stream_node [LANES][2];
  longint      arrival_cycles [LANES][$];
  int          arrival_gaps;
  int          credit_gaps;
  int          aged_bundles;
  longint      aged_margin;

  // Earliest issue timing at the port, per lane and buffer
  longint      broadcast_cycle [LANES][2];
  bit          buffer_used [LANES][2];
  longint      first_beat_min [LANES][2];
  longint      refill_min [LANES][2];
  int          first_beat_fast [LANES][2];
  int          refill_fast [LANES][2];

  // Ready order. A ray that a result rebins while its lane holds no more rays than bins cannot park, so its bin
  // cycle is known.
  bit          bin_known [IDS];
  int          lane_rays [LANES];
  longint      broadcast_seen [LANES][$];
  logic [23:0] broadcast_seen_node [LANES][$];
  longint      stream_broadcast [LANES][2];
  bit          stream_known [LANES][2];
  int          order_bundles;
  int          order_most;

  // Test pins pulsed while the clocks are low
  int          test_pulses;

  // Groups of identical rays, each started only while at most one other group of its slice traverses
  int          group_size;
  int          group_from;
  int          group_to;
  int          ray_group [MAX_LINES];
  int          group_left [MAX_LINES];
  int          group_pool [MAX_LINES];
  int          active_groups [LANES];
  int          groups_done;
  int          groups_most;

  // Rays waiting at each node of a slice, and the most nodes of one directory set with rays waiting at once
  int          waiting [LANES][logic [23:0]];
  int          set_most;
  int          set_crowded;

  // Results of paired rays at their hold nodes, returned in a fixed order once the lane is quiet
  held_t       pair_first [LANES][$];
  held_t       pair_second [LANES][$];
  int          pair_step [LANES];
  int          pair_releases;
  int          paired_results;

  longint      last_activity;

  // Accesses in the first cycle after a reset
  bit          first_access_on;
  int          first_ray;
  longint      first_ray_edge;
  logic [9:0]  first_ray_id;
  bit          first_ray_retired;
  bit          first_result;
  bit          first_fill;
  longint      first_fill_edge;
  bit          broadcast_quiet;
  bit          old_address;
  int          first_ring_token;

  // Until the first result of a lane in a span phase, every ray of the slice waits at the root, whose bin is then
  // the only open one. A round visits it every cycle, so a partial bin at the root takes rays for AGE cycles.
  bit          span_check;
  longint      span_start;
  longint      age_since;
  longint      span_first_result [LANES];
  bit          stream_span [LANES][2];
  longint      stream_latest [LANES][2];
  int          span_bundles;
  longint      span_widest;

  // Register shadow
  bit          config_known;
  logic [23:0] current_root;
  logic [7:0]  current_age;
  logic [6:0]  current_watermark;

  // With WATERMARK 0 there is no pressure eviction, and a partial bin leaves only after AGE rounds of at least
  // a cycle each
  int          age_floor;
  longint      age_floor_since;

  // Workload window
  bit     window_open;
  longint window_start_cycle;
  longint window_end_cycle;
  realtime window_start_time;
  realtime window_end_time;
  int     window_beats;
  int     window_bundles;
  int     window_reads;

  // Check helpers

  task automatic fail(input string what);
    errors++;
    if (first_error == "")
      first_error = what;
    if (errors <= SHOWN_ERRORS) begin
      $display("BENCH FAIL %s: cycle %0d: %s", test, cycle, what);
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int total_errors();
    return errors + l1.errors + ring.errors;
  endfunction

  task automatic finish_run();
    string reason;
    reason = first_error;
    if (reason == "")
      reason = l1.first_error;
    if (reason == "")
      reason = ring.first_error;
    $display("run %s: %0d rays accepted, %0d retired, %0d lost to resets, %0d tests, %0d bundles (%0d of one ray)",
             test, accepted, retired, lost, beats, bundles, one_ray_bundles);
    $display("bundles: %0d beats held up by an arrival, %0d waits before a beat that can retire its ray", arrival_gaps,
             credit_gaps);
    if (aged_bundles > 0)
      $display("age limit: %0d partial bundles checked, the closest left %0d cycles after AGE", aged_bundles,
               aged_margin);
    if (span_bundles > 0)
      $display("lone bins: %0d partial bundles checked, the widest held rays binned over %0d cycles", span_bundles,
               span_widest);
    $display("ready order: %0d bundles checked, at most %0d bundles of their lane broadcast after they were ready",
             order_bundles, order_most);
    $display("issue: %0d %0d %0d %0d %0d %0d %0d %0d first beats %0d cycles after their broadcast, %0d %0d %0d %0d %0d %0d %0d %0d broadcasts in the cycle after the last beat of their buffer (lanes 0 to 3, buffers 0 and 1)",
             first_beat_fast[0][0], first_beat_fast[0][1], first_beat_fast[1][0], first_beat_fast[1][1],
             first_beat_fast[2][0], first_beat_fast[2][1], first_beat_fast[3][0], first_beat_fast[3][1],
             FIRST_BEAT_EARLIEST, refill_fast[0][0], refill_fast[0][1], refill_fast[1][0], refill_fast[1][1],
             refill_fast[2][0], refill_fast[2][1], refill_fast[3][0], refill_fast[3][1]);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0 && accepted > 0) begin
      $display("BENCH PASS");
    end else if (total_errors() == 0) begin
      $display("BENCH FAIL %s: no ray was accepted", test);
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test, total_errors(), reason);
    end
    $finish;
  endtask

  // Clocks

  initial begin
    clk = 1'b0;
    #(0.1ns);
    forever #(clk_period * 0.5 * 1ns) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(2.7ns);
    forever #(ring_period * 0.5 * 1ns) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Case files

  task automatic load_case(input string name);
    string path;
    logic [3:0] kind;
    case_name = name;
    for (int i = 0; i < MAX_LINES; i++) begin
      lines[i] = '0;
      expect_lines[i] = '0;
    end
    path = {"tests/cases/", name, ".rays.hex"};
    $readmemh(path, lines);
    path = {"tests/cases/", name, ".expect.hex"};
    $readmemh(path, expect_lines);
    ray_count = 0;
    phase_count = 0;
    for (int i = 0; i < MAX_LINES; i++) begin
      kind = lines[i][319:316];
      if (kind == KIND_PHASE) begin
        phase_line[phase_count] = i;
        phase_first[phase_count] = ray_count;
        phase_rays[phase_count] = int'(lines[i][63:48]);
        phase_count++;
      end else if (kind == KIND_RAY) begin
        ray_line[ray_count] = i;
        ray_root[ray_count] = int'(lines[phase_line[phase_count - 1]][23:0]);
        ray_count++;
      end else begin
        break;
      end
    end
    if (phase_count == 0 || ray_count == 0)
      fail($sformatf("case %s: no rays in tests/cases/%s.rays.hex", name, name));
    if (expect_lines[ray_count - 1] === '0 && expect_lines[ray_count - 1][95:80] == 16'd0)
      fail($sformatf("case %s: the expected retirements end before ray %0d", name, ray_count - 1));
    $display("case %s: %0d phases, %0d rays", name, phase_count, ray_count);
  endtask

  function automatic logic [255:0] ray_record(input int r);
    return lines[ray_line[r]][255:0];
  endfunction

  function automatic int ray_pool(input int r);
    return int'(lines[ray_line[r]][258:256]);
  endfunction

  function automatic int ray_gap(input int r);
    return int'(lines[ray_line[r]][275:264]);
  endfunction

  function automatic int ray_pair(input int r);
    return int'(lines[ray_line[r]][277:276]);
  endfunction

  function automatic logic [23:0] ray_hold_node(input int r);
    return lines[ray_line[r]][301:278];
  endfunction

  // A ray that opens a group waits until fewer than GROUPS_AT_ONCE groups of its slice traverse
  function automatic bit group_may_start(input int slice);
    if (group_size == 0 || pool_head[slice] % group_size != 0)
      return 1'b1;
    return active_groups[slice] < GROUPS_AT_ONCE;
  endfunction

  // Count the rays that wait at each node of a slice, and in a group phase the nodes of one directory set
  task automatic note_wait(input int lane, input logic [23:0] node, input int change);
    int nodes;
    if (!waiting[lane].exists(node))
      waiting[lane][node] = 0;
    waiting[lane][node] += change;
    if (waiting[lane][node] <= 0) begin
      waiting[lane].delete(node);
      return;
    end
    if (group_size == 0 || change < 0)
      return;
    nodes = 0;
    foreach (waiting[lane][other])
      if (directory_set(other) == directory_set(node))
        nodes++;
    if (nodes > set_most)
      set_most = nodes;
    if (nodes > 2) begin
      set_crowded++;
      if (set_crowded <= 3)
        $display("note: cycle %0d: lane %0d has rays waiting at %0d nodes of directory set %0d", cycle, lane, nodes,
                 directory_set(node));
    end
  endtask

  // Shader core driver

  always @(negedge clk) begin
    int candidate;
    int slice;
    candidate = -1;
    if (drive_on) begin
      if (pools_mode) begin
        slice = int'(ray_id[9:8]);
        if (slice == next_pool_slice() && pool_head[slice] < pool_tail[slice] && group_may_start(slice))
          candidate = pool[slice][pool_head[slice]];
        offered_pool = slice;
      end else if (offered >= 0) begin
        candidate = offered;
      end else if (next_ray < phase_end && next_ray < drive_limit) begin
        candidate = next_ray;
      end
    end
    if (candidate >= 0 && offered < 0) begin
      if (cycle - last_accept_cycle < longint'(ray_gap(candidate)))
        candidate = -1;
      else if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        candidate = -1;
    end
    offered = candidate;
    ray_valid = candidate >= 0;
    ray_data = candidate >= 0 ? ray_record(candidate) : '0;
  end

  task automatic accept_ray(input int r, input logic [9:0] id);
    int q;
    if (id_active[id]) begin
      fail($sformatf("ray_id %03h given to ray %0d while ray %0d still holds it", id, r, id_ray[id]));
      in_flight--;
    end
    if (pools_mode && ray_pool(r) < 4 && int'(id[9:8]) != ray_pool(r))
      fail($sformatf("ray %0d meant for slice %0d went to slice %0d", r, ray_pool(r), id[9:8]));
    id_active[id] = 1'b1;
    id_ray[id] = r;
    stack[id][0] = 24'(ray_root[r]);
    depth[id] = 1;
    overflowed[id] = 1'b0;
    beat_open[id] = 1'b0;
    final_known[id] = 1'b0;
    tests_seen[id] = 0;
    bin_ready[id] = cycle;
    bin_known[id] = 1'b0;
    lane_rays[int'(id[9:8])]++;
    note_wait(int'(id[9:8]), stack[id][0], 1);
    last_activity = cycle;
    in_flight++;
    if (in_flight > max_in_flight)
      max_in_flight = in_flight;
    accepted++;
    accepted_since_reset++;
    last_accept_cycle = cycle;
    progress_cycle = cycle;
    while (arrival_cycles[int'(id[9:8])].size() > 0 && arrival_cycles[int'(id[9:8])][0] < cycle - 64)
      void'(arrival_cycles[int'(id[9:8])].pop_front());
    arrival_cycles[int'(id[9:8])].push_back(cycle);
    offered = -1;
    last_slice = int'(id[9:8]);
    if (pools_mode) begin
      q = offered_pool;
      if (group_size > 0 && pool_head[q] % group_size == 0) begin
        active_groups[q]++;
        if (active_groups[q] > groups_most)
          groups_most = active_groups[q];
      end
      if (pool_head[q] < pool_tail[q] && pool[q][pool_head[q]] == r)
        pool_head[q]++;
    end else begin
      next_ray++;
    end
  endtask

  always @(posedge clk) begin
    if (checks_on && ray_valid && ray_ready && offered >= 0) begin
      if (checks_on && in_reset_window)
        fail("ray_ready high during the core reset");
      else
        accept_ray(offered, ray_id);
    end
  end

  // Retirement sink

  task automatic take_retirement(input logic [9:0] id, input logic [1:0] status, input logic [31:0] t,
                                 input logic [31:0] prim);
    int r;
    logic [95:0] expected;
    if (!id_active[id]) begin
      fail($sformatf("retirement for ID %03h, which holds no ray", id));
      return;
    end
    r = id_ray[id];
    expected = expect_lines[r];
    if (!final_known[id])
      fail($sformatf("ray %0d (ID %03h) retired before its last result", r, id));
    if (status !== expected[65:64] || t !== expected[63:32] || prim !== expected[31:0])
      fail($sformatf("ray %0d (ID %03h): retired status %0d t %08h prim %08h, expected status %0d t %08h prim %08h",
                     r, id, status, t, prim, expected[65:64], expected[63:32], expected[31:0]));
    else if (final_known[id] && {final_status[id], final_t[id], final_prim[id]} !== expected[65:0])
      fail($sformatf("ray %0d: the bench's own traversal disagrees with the case file", r));
    if (tests_seen[id] != int'(expected[95:80]))
      fail($sformatf("ray %0d (ID %03h) took %0d tests, expected %0d", r, id, tests_seen[id], expected[95:80]));
    if (status[1])
      overflow_retirements++;
    if (status[0])
      hit_retirements++;
    if (group_size > 0 && r >= group_from && r < group_to && group_left[ray_group[r]] > 0) begin
      group_left[ray_group[r]]--;
      if (group_left[ray_group[r]] == 0) begin
        active_groups[group_pool[ray_group[r]]]--;
        groups_done++;
      end
    end
    id_active[id] = 1'b0;
    lane_rays[int'(id[9:8])]--;
    last_activity = cycle;
    in_flight--;
    retired++;
    retired_since_reset++;
    progress_cycle = cycle;
  endtask

  function automatic bit next_ready();
    ready_count++;
    case (ready_mode)
      READY_RANDOM: return $urandom_range(99) < 75;
      READY_TOGGLE: return ready_count[0];
      // Hold ret_ready low until every ID has been in use for 100 cycles, or for 6000 cycles, then take
      // 300 cycles of retirements, so that freed IDs are dealt again at once.
      READY_STALLS: begin
        if (stall_cycles > 0) begin
          stall_cycles--;
          return 1'b1;
        end
        if (in_flight < IDS && ready_count < 6000)
          return 1'b0;
        if (ready_count >= 6000 || in_flight_full > 100) begin
          ready_count = 0;
          in_flight_full = 0;
          stall_cycles = 300;
        end else begin
          in_flight_full++;
        end
        return 1'b0;
      end
      READY_SPARSE: return $urandom_range(99) < 20;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (checks_on && !in_reset_window && ret_waiting) begin
      if (!ret_valid)
        fail($sformatf("ret_valid dropped before ret_ready for ID %03h", ret_held[75:66]));
      else if ({ret_id, ret_status, ret_t, ret_prim} !== ret_held)
        fail($sformatf("retirement for ID %03h changed while waiting for ret_ready", ret_held[75:66]));
    end
    if (checks_on && in_reset_window && ret_valid)
      fail("ret_valid high during the core reset");
    if (checks_on && ret_valid && ret_ready && !in_reset_window)
      take_retirement(ret_id, ret_status, ret_t, ret_prim);
    ret_waiting = ret_valid && !ret_ready && !in_reset_window;
    ret_held = {ret_id, ret_status, ret_t, ret_prim};
    ret_ready <= next_ready();
  end

  // Intersection unit model

  task automatic close_bundle(input int lane, input bit check_full);
    if (bundle_size[lane] == 0)
      return;
    bundles++;
    if (window_open)
      window_bundles++;
    if (bundle_size[lane] == 1)
      one_ray_bundles++;
    if (check_full && all_full_check && bundle_size[lane] != FULL_BUNDLE)
      fail($sformatf("lane %0d: bundle of %0d rays at node %0d, where every bin fills", lane, bundle_size[lane],
                     bundle_node[lane]));
    bundle_size[lane] = 0;
  endtask

  // A partial bundle left its bin by age. Its bin opened when the first of its rays was binned, so its first beat
  // cannot come sooner than AGE cycles after that ray was ready to bin.
  task automatic end_stream(input int lane, input logic buffer);
    longint waited;
    if (!stream_open[lane][buffer])
      return;
    stream_open[lane][buffer] = 1'b0;
    check_span(lane, buffer);
    check_order(lane, buffer);
    waited = stream_first[lane][buffer] - stream_earliest[lane][buffer];
    if (stream_floor[lane][buffer] == 0 || stream_beats[lane][buffer] >= FULL_BUNDLE ||
        stream_earliest[lane][buffer] < stream_floor_since[lane][buffer])
      return;
    aged_bundles++;
    if (aged_bundles == 1 || waited - longint'(stream_floor[lane][buffer]) < aged_margin)
      aged_margin = waited - longint'(stream_floor[lane][buffer]);
    if (waited < longint'(stream_floor[lane][buffer]))
      fail($sformatf("lane %0d: bundle of %0d rays at node %0d left %0d cycles after its first ray could be binned, before AGE = %0d rounds",
                     lane, stream_beats[lane][buffer], stream_node[lane][buffer], waited, stream_floor[lane][buffer]));
  endtask

  // A partial bundle at the only open bin of its slice holds the rays binned within AGE rounds of one cycle. Its
  // bin left by age before the lane's first result if its last ray came AGE + SPAN_SLACK cycles before that.
  task automatic check_span(input int lane, input logic buffer);
    longint span;
    if (!stream_span[lane][buffer] || current_age == 8'd0 || stream_beats[lane][buffer] >= FULL_BUNDLE ||
        stream_earliest[lane][buffer] < age_since || stream_earliest[lane][buffer] < span_start)
      return;
    if (span_first_result[lane] >= span_start &&
        stream_latest[lane][buffer] + longint'(current_age) + SPAN_SLACK >= span_first_result[lane])
      return;
    span = stream_latest[lane][buffer] - stream_earliest[lane][buffer];
    span_bundles++;
    if (span > span_widest)
      span_widest = span;
    if (span > longint'(current_age) + SPAN_SLACK)
      fail($sformatf("lane %0d: partial bundle of %0d rays at node %0d, the only open bin of its slice, holds rays binned over %0d cycles, more than AGE = %0d rounds of one cycle",
                     lane, stream_beats[lane][buffer], stream_node[lane][buffer], span, current_age));
  endtask

  // keep the recent broadcasts of each lane
  task automatic note_order(input int lane, input logic [23:0] node);
    broadcast_seen[lane].push_back(cycle);
    broadcast_seen_node[lane].push_back(node);
    if (broadcast_seen[lane].size() > 4 * BINS) begin
      void'(broadcast_seen[lane].pop_front());
      void'(broadcast_seen_node[lane].pop_front());
    end
  endtask

  // Once a bin is ready, at most BINS - 1 other bins of its slice are taken before it, unless it is passed over
  // for the node that the other context waits for, whose broadcast then comes while it waits. A full bin is ready
  // once its last ray is binned, a partial one at the latest AGE + 1 sweeper rounds of BINS cycles after that.
  task automatic check_order(input int lane, input logic buffer);
    longint ready;
    int ahead;
    bit passed;
    if (!stream_known[lane][buffer] || !config_known)
      return;
    if (stream_beats[lane][buffer] >= FULL_BUNDLE)
      ready = stream_latest[lane][buffer] + ORDER_SETTLE;
    else if (current_age != 8'd0 && stream_latest[lane][buffer] >= age_since)
      ready = stream_latest[lane][buffer] + longint'(int'(current_age) + 1) * BINS + ORDER_SETTLE;
    else
      return;
    ahead = 0;
    passed = 1'b0;
    for (int i = broadcast_seen[lane].size() - 1; i >= 0; i--) begin
      if (broadcast_seen[lane][i] < stream_latest[lane][buffer])
        break;
      if (broadcast_seen[lane][i] != stream_broadcast[lane][buffer] &&
          broadcast_seen_node[lane][i] == stream_node[lane][buffer])
        passed = 1'b1;
      if (broadcast_seen[lane][i] > ready && broadcast_seen[lane][i] < stream_broadcast[lane][buffer])
        ahead++;
    end
    if (passed)
      return;
    order_bundles++;
    if (ahead > order_most)
      order_most = ahead;
    if (ahead > BINS - 1 + ORDER_CONTEXTS)
      fail($sformatf("lane %0d: bundle of %0d rays at node %0d was broadcast after %0d other bundles of its lane, although it was ready at cycle %0d, so more than the %0d other bins were taken before it",
                     lane, stream_beats[lane][buffer], stream_node[lane][buffer], ahead, ready, BINS - 1));
  endtask

  // A bundle streams one beat a cycle. A beat may only wait for a retirement credit, when its result can retire
  // the ray, or for one record write of a ray that has just arrived in its slice.
  task automatic follow_stream(input int lane, input logic [7:0] slot, input logic [4:0] tag, input logic buffer,
                               input logic [23:0] node, input bit reserve, input longint ready);
    if (broadcast_waiting[lane][buffer] || !stream_open[lane][buffer]) begin
      if (!broadcast_waiting[lane][buffer])
        fail($sformatf("lane %0d slot %0d: bundle at node %0d in buffer %0d without a broadcast before it", lane,
                       slot, node, buffer));
      if (tag_open[lane][tag] > 0)
        fail($sformatf("lane %0d: bundle at node %0d takes tag %0d while %0d results under it are open", lane, node,
                       tag, tag_open[lane][tag]));
      broadcast_waiting[lane][buffer] = 1'b0;
      stream_open[lane][buffer] = 1'b1;
      stream_tag[lane][buffer] = tag;
      stream_beats[lane][buffer] = 0;
      stream_first[lane][buffer] = cycle;
      stream_earliest[lane][buffer] = ready;
      stream_floor[lane][buffer] = age_floor;
      stream_floor_since[lane][buffer] = age_floor_since;
      stream_node[lane][buffer] = node;
      stream_span[lane][buffer] = span_check;
      stream_latest[lane][buffer] = ready;
      stream_broadcast[lane][buffer] = broadcast_cycle[lane][buffer];
      stream_known[lane][buffer] = 1'b1;
      note_first_beat(lane, buffer);
      check_rounds(lane, node);
    end else begin
      if (tag != stream_tag[lane][buffer])
        fail($sformatf("lane %0d slot %0d: beat under tag %0d inside the bundle of tag %0d", lane, slot, tag,
                       stream_tag[lane][buffer]));
      if (reserve && cycle > stream_last[lane][buffer] + 1)
        credit_gaps++;
      for (longint gap = stream_last[lane][buffer] + 1; gap < cycle && !reserve; gap++) begin
        while (arrival_cycles[lane].size() > 0 && arrival_cycles[lane][0] < gap - ARRIVAL_GAP_LAST)
          void'(arrival_cycles[lane].pop_front());
        if (arrival_cycles[lane].size() > 0 && arrival_cycles[lane][0] <= gap - ARRIVAL_GAP_FIRST) begin
          void'(arrival_cycles[lane].pop_front());
          arrival_gaps++;
        end else begin
          fail($sformatf("lane %0d slot %0d: no beat in cycle %0d inside the bundle at node %0d, with no arrival to hold it up",
                         lane, slot, gap, node));
          break;
        end
      end
    end
    if (ready < stream_earliest[lane][buffer])
      stream_earliest[lane][buffer] = ready;
    if (ready > stream_latest[lane][buffer])
      stream_latest[lane][buffer] = ready;
    if (!id_active[{2'(lane), slot}] || !bin_known[{2'(lane), slot}])
      stream_known[lane][buffer] = 1'b0;
    stream_last[lane][buffer] = cycle;
    stream_beats[lane][buffer]++;
  endtask

  // The slice may ask for the next node of a buffer once the last beat that names it has started, and a hit
  // answers three cycles after the request, so a broadcast can come in the cycle after that beat. A first beat
  // that was prefetched before its header leaves the port four cycles after its broadcast.
  task automatic note_broadcast(input int lane, input logic buffer);
    longint gap;
    gap = cycle - stream_last[lane][buffer];
    if (buffer_used[lane][buffer] && gap < REFILL_EARLIEST)
      fail($sformatf("lane %0d: broadcast into buffer %0d in the cycle of a beat that names it", lane, buffer));
    if (buffer_used[lane][buffer] && gap < refill_min[lane][buffer])
      refill_min[lane][buffer] = gap;
    if (buffer_used[lane][buffer] && gap == REFILL_EARLIEST)
      refill_fast[lane][buffer]++;
    broadcast_cycle[lane][buffer] = cycle;
  endtask

  task automatic note_first_beat(input int lane, input logic buffer);
    longint delay;
    delay = cycle - broadcast_cycle[lane][buffer];
    if (delay < FIRST_BEAT_EARLIEST)
      fail($sformatf("lane %0d: first beat of a bundle in buffer %0d left %0d cycles after its broadcast, before the earliest %0d",
                     lane, buffer, delay, FIRST_BEAT_EARLIEST));
    if (delay < first_beat_min[lane][buffer])
      first_beat_min[lane][buffer] = delay;
    if (delay == FIRST_BEAT_EARLIEST)
      first_beat_fast[lane][buffer]++;
    buffer_used[lane][buffer] = 1'b1;
  endtask

  // Every lane and buffer must reach both earliest timings in a run with hits and queued bins
  task automatic check_issue_timing();
    for (int lane = 0; lane < LANES; lane++)
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (first_beat_min[lane][buffer] != FIRST_BEAT_EARLIEST)
          fail($sformatf("lane %0d buffer %0d: no first beat left %0d cycles after its broadcast, the soonest took %0d",
                         lane, buffer, FIRST_BEAT_EARLIEST, first_beat_min[lane][buffer]));
        if (refill_min[lane][buffer] != REFILL_EARLIEST)
          fail($sformatf("lane %0d buffer %0d: no broadcast came in the cycle after the last beat of the buffer, the soonest took %0d",
                         lane, buffer, refill_min[lane][buffer]));
      end
  endtask

  // A bundle at a node of the last checked release left its bin, which had to stay open AGE rounds
  task automatic check_rounds(input int lane, input logic [23:0] node);
    longint margin;
    if (!batch_armed[lane])
      return;
    for (int i = 0; i < batch_node[lane].size(); i++) begin
      if (batch_node[lane][i] != node)
        continue;
      margin = cycle - batch_floor[lane];
      if (rounds_bundles == 0 || margin < rounds_margin)
        rounds_margin = margin;
      rounds_bundles++;
      if (margin < 0)
        fail($sformatf("lane %0d: bundle at node %0d left %0d cycles after the last of %0d bins opened, before AGE = %0d rounds of them",
                       lane, node, cycle - batch_last[lane], batch_bins[lane], age_floor));
      batch_node[lane].delete(i);
      batch_rays[lane].delete(i);
      break;
    end
    if (batch_node[lane].size() == 0)
      batch_armed[lane] = 1'b0;
  endtask

  // Whether every ray of the phase meant for this slice has been accepted
  function automatic bit slice_sent(input int lane);
    if (pools_mode)
      return pool_head[lane] >= pool_tail[lane];
    return phase_sent();
  endfunction

  // A release is checked when every ray of its slice waits for a held result, so that its bins are the only ones
  task automatic start_batch(input int lane);
    batch_open[lane] = 1'b0;
    if (!rounds_check || age_floor == 0 || cycle < age_floor_since || !slice_sent(lane))
      return;
    for (int slot = 0; slot < SLOTS; slot++)
      if (id_active[{2'(lane), 8'(slot)}] && !beat_open[{2'(lane), 8'(slot)}])
        return;
    batch_open[lane] = 1'b1;
    batch_armed[lane] = 1'b0;
    batch_node[lane].delete();
    batch_rays[lane].delete();
    batch_first[lane] = -1;
    batch_last[lane] = -1;
  endtask

  // Note the node that a released result sends its ray to
  task automatic note_rebin(input int lane, input logic [9:0] id);
    logic [23:0] node;
    int index;
    if (!batch_open[lane] || !id_active[id] || final_known[id] || depth[id] == 0)
      return;
    node = stack[id][depth[id] - 1];
    index = -1;
    foreach (batch_node[lane][i])
      if (batch_node[lane][i] == node)
        index = i;
    if (index < 0) begin
      batch_node[lane].push_back(node);
      batch_rays[lane].push_back(1);
    end else begin
      batch_rays[lane][index]++;
    end
    if (batch_first[lane] < 0)
      batch_first[lane] = cycle;
    batch_last[lane] = cycle;
  endtask

  // The bins opened within the release window, so each has at most that many rounds of age when the last
  // opens. From then on a round visits all of them, one a cycle, until the first leaves by age.
  task automatic end_batch(input int lane);
    int rounds;
    if (!batch_open[lane])
      return;
    batch_open[lane] = 1'b0;
    if (batch_node[lane].size() == 0)
      return;
    foreach (batch_rays[lane][i])
      if (batch_rays[lane][i] >= FULL_BUNDLE)
        return;
    rounds = age_floor - int'(batch_last[lane] - batch_first[lane]) - 1;
    if (rounds <= 0)
      return;
    batch_bins[lane] = batch_node[lane].size();
    batch_floor[lane] = batch_last[lane] + longint'(rounds) * longint'(batch_bins[lane]);
    batch_armed[lane] = 1'b1;
    rounds_batches++;
  endtask

  task automatic take_beat(input int lane);
    logic [7:0] slot;
    logic [4:0] tag;
    logic buffer;
    logic [255:0] ray;
    logic [255:0] record;
    logic [23:0] node;
    logic [9:0] id;
    result_t result;
    int delay;
    int index;
    int tries;

    slot = bnd_slot[8 * lane +: 8];
    tag = bnd_tag[5 * lane +: 5];
    buffer = bnd_buf[lane];
    ray = bnd_ray[256 * lane +: 256];
    id = {2'(lane), slot};
    beats++;
    beats_since_reset++;
    last_beat_cycle[lane] = cycle;
    if (window_open)
      window_beats++;

    if (checks_on && in_reset_window)
      fail($sformatf("lane %0d: beat during the core reset", lane));
    if (checks_on && (old_pending[lane] > 0 || cycle <= old_done_cycle[lane]))
      fail($sformatf("lane %0d: beat while %0d results from before the core reset are open", lane, old_pending[lane]));
    if (!buffer_valid[lane][buffer]) begin
      fail($sformatf("lane %0d slot %0d: beat reads node buffer %0d, which holds no record", lane, slot, buffer));
      record = node_record(24'd0);
    end else begin
      record = buffer_record[lane][buffer];
    end
    node = record[55:32];
    follow_stream(lane, slot, tag, buffer, node, record[28] || (id_active[id] && depth[id] == 1),
                  id_active[id] ? bin_ready[id] : cycle);

    // the ray and the node it waits for
    if (!id_active[id]) begin
      fail($sformatf("lane %0d: beat for slot %0d, which holds no ray", lane, slot));
    end else begin
      if (ray !== ray_record(id_ray[id]))
        fail($sformatf("lane %0d slot %0d: beat carries another ray record than ray %0d", lane, slot, id_ray[id]));
      if (beat_open[id])
        fail($sformatf("lane %0d slot %0d: second beat while the ray's result is open", lane, slot));
      else if (final_known[id])
        fail($sformatf("lane %0d slot %0d: beat after the ray's last result", lane, slot));
      else if (depth[id] == 0 || node !== stack[id][depth[id] - 1])
        fail($sformatf("lane %0d slot %0d: ray %0d tested against node %0d, it waits for node %0d", lane, slot,
                       id_ray[id], node, depth[id] > 0 ? stack[id][depth[id] - 1] : 24'hffffff));
      beat_open[id] = 1'b1;
      tests_seen[id]++;
      note_wait(lane, node, -1);
    end
    last_activity = cycle;

    // bundle tags
    if (tag_open[lane][tag] > 0 && tag_node[lane][tag] != node)
      fail($sformatf("lane %0d: tag %0d reused for node %0d while %0d results of node %0d are open", lane, tag,
                     node, tag_open[lane][tag], tag_node[lane][tag]));
    tag_open[lane][tag]++;
    tag_node[lane][tag] = node;
    if (tag_open[lane][tag] == 1) begin
      open_tags[lane]++;
      if (open_tags[lane] > max_open_tags[lane])
        max_open_tags[lane] = open_tags[lane];
    end
    if (bundle_size[lane] > 0 && (tag != bundle_tag[lane] || node != bundle_node[lane] || tag_open[lane][tag] == 1))
      close_bundle(lane, 1'b1);
    bundle_tag[lane] = tag;
    bundle_node[lane] = node;
    bundle_size[lane]++;
    if (bundle_size[lane] == FULL_BUNDLE + 1)
      fail($sformatf("lane %0d: %0d beats in a row under tag %0d at node %0d, more than a bin holds", lane,
                     bundle_size[lane], tag, node));

    // result in 8 to 24 cycles, in a free return cycle, unless results are held
    result = node_test(ray_key(ray), record);
    if (id_active[id] && ray_pair(id_ray[id]) != PAIR_NONE && node == ray_hold_node(id_ray[id])) begin
      if (ray_pair(id_ray[id]) == PAIR_FIRST)
        pair_first[lane].push_back('{epoch: epoch, slot: slot, tag: tag, header: record[31:0], result: result});
      else
        pair_second[lane].push_back('{epoch: epoch, slot: slot, tag: tag, header: record[31:0], result: result});
      return;
    end
    if (hold_results) begin
      held[lane].push_back('{epoch: epoch, slot: slot, tag: tag, header: record[31:0], result: result});
      return;
    end
    delay = lat_min + $urandom_range(lat_max - lat_min);
    index = int'((cycle + longint'(delay)) % SCHEDULE);
    tries = 0;
    while (sched_valid[lane][index] && tries <= lat_max - lat_min) begin
      delay = delay == lat_max ? lat_min : delay + 1;
      index = int'((cycle + longint'(delay)) % SCHEDULE);
      tries++;
    end
    if (sched_valid[lane][index])
      fail($sformatf("lane %0d: no free return cycle for a result", lane));
    sched_valid[lane][index] = 1'b1;
    sched_epoch[lane][index] = epoch;
    sched_slot[lane][index] = slot;
    sched_tag[lane][index] = tag;
    sched_header[lane][index] = record[31:0];
    sched_result[lane][index] = result;
  endtask

  // One result of the first bundle, one of the second two cycles later, then the rest one a cycle
  function automatic bit next_pair(input int lane, output held_t item);
    int step;
    step = pair_step[lane];
    pair_step[lane]++;
    if (step == 0 && pair_first[lane].size() > 0) begin
      item = pair_first[lane].pop_front();
      return 1'b1;
    end
    if (step == PAIR_SECOND_OFFSET && pair_second[lane].size() > 0) begin
      item = pair_second[lane].pop_front();
      return 1'b1;
    end
    if (step < PAIR_REST_OFFSET)
      return 1'b0;
    if (pair_first[lane].size() > 0) begin
      item = pair_first[lane].pop_front();
      return 1'b1;
    end
    if (pair_second[lane].size() > 0) begin
      item = pair_second[lane].pop_front();
      return 1'b1;
    end
    pair_step[lane] = -1;
    return 1'b0;
  endfunction

  // Apply a result to the bench's own copy of the ray's stack
  task automatic apply_result(input logic [9:0] id, input logic [31:0] header, input result_t result);
    logic [1:0] child;
    if (!id_active[id] || !beat_open[id])
      return;
    beat_open[id] = 1'b0;
    last_activity = cycle;
    if (span_check && span_first_result[int'(id[9:8])] < span_start)
      span_first_result[int'(id[9:8])] = cycle;
    depth[id]--;
    if (header[28]) begin
      if (result.hit) begin
        final_known[id] = 1'b1;
        final_status[id] = {overflowed[id], 1'b1};
        final_t[id] = result.t;
        final_prim[id] = result.prim;
        return;
      end
    end else begin
      for (int i = 3; i >= 0; i--) begin
        child = result.order[2 * i +: 2];
        if (!result.mask[child])
          continue;
        if (depth[id] == STACK_DEPTH) begin
          for (int j = 0; j < STACK_DEPTH - 1; j++)
            stack[id][j] = stack[id][j + 1];
          depth[id]--;
          overflowed[id] = 1'b1;
        end
        stack[id][depth[id]] = header[23:0] + 24'(child);
        depth[id]++;
      end
    end
    bin_ready[id] = cycle;
    bin_known[id] = lane_rays[int'(id[9:8])] <= BINS;
    if (depth[id] > 0)
      note_wait(int'(id[9:8]), stack[id][depth[id] - 1], 1);
    if (depth[id] == 0) begin
      final_known[id] = 1'b1;
      final_status[id] = {overflowed[id], 1'b0};
      final_t[id] = '0;
      final_prim[id] = '0;
    end
  endtask

  always @(posedge clk) begin
    logic [3:0]   next_valid;
    logic [31:0]  next_slot;
    logic [19:0]  next_tag;
    logic [15:0]  next_mask;
    logic [31:0]  next_order;
    logic [3:0]   next_hit;
    logic [127:0] next_t;
    logic [127:0] next_prim;
    logic [255:0] loaded;
    int index;
    int pick;
    held_t item;
    bit released;

    if (power_reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < SCHEDULE; i++)
          sched_valid[lane][i] = 1'b0;
        buffer_valid[lane][0] = 1'b0;
        buffer_valid[lane][1] = 1'b0;
        old_pending[lane] = 0;
        held[lane].delete();
        release_left[lane] = 0;
      end
      res_valid <= '0;
    end else begin
      // beats read the buffers as they were before this edge; nothing counts before the reset has acted
      for (int lane = 0; lane < LANES; lane++)
        if (checks_on && bnd_valid[lane])
          take_beat(lane);

      // node broadcast
      if (checks_on && bnd_node_valid) begin
        loaded = bnd_node_data;
        if (checks_on && in_reset_window)
          fail("node broadcast during the core reset");
        if (loaded !== node_record(loaded[55:32]))
          fail($sformatf("broadcast to lane %0d buffer %0d is not a node record (header %08h, node %0d)",
                         bnd_node_lane, bnd_node_buf, loaded[31:0], loaded[55:32]));
        buffer_valid[bnd_node_lane][bnd_node_buf] = 1'b1;
        buffer_record[bnd_node_lane][bnd_node_buf] = loaded;
        note_broadcast(int'(bnd_node_lane), bnd_node_buf);
        note_order(int'(bnd_node_lane), loaded[55:32]);
        end_stream(int'(bnd_node_lane), bnd_node_buf);
        broadcast_waiting[bnd_node_lane][bnd_node_buf] = 1'b1;
      end

      // return paired results once both bundles are held and the lane has gone quiet
      for (int lane = 0; lane < LANES; lane++) begin
        if (pair_step[lane] < 0 && pair_first[lane].size() > 0 && pair_second[lane].size() > 0 &&
            cycle - last_beat_cycle[lane] >= longint'(HOLD_QUIET)) begin
          pair_step[lane] = 0;
          pair_releases++;
        end
      end

      // return the held results of a lane once it has gone quiet
      for (int lane = 0; lane < LANES; lane++) begin
        if (release_left[lane] == 0 && held[lane].size() > 0 &&
            (!hold_results || cycle - last_beat_cycle[lane] >= longint'(HOLD_QUIET))) begin
          release_left[lane] = held[lane].size();
          releases++;
          start_batch(lane);
        end
      end

      // results that the unit samples at the next edge, held ones one a cycle in any order
      next_valid = '0;
      next_slot = '0;
      next_tag = '0;
      next_mask = '0;
      next_order = '0;
      next_hit = '0;
      next_t = '0;
      next_prim = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        index = int'((cycle + 1) % SCHEDULE);
        released = 1'b0;
        if (sched_valid[lane][index]) begin
          sched_valid[lane][index] = 1'b0;
          item = '{epoch: sched_epoch[lane][index], slot: sched_slot[lane][index], tag: sched_tag[lane][index],
                   header: sched_header[lane][index], result: sched_result[lane][index]};
        end else if (pair_step[lane] >= 0 && next_pair(lane, item)) begin
          paired_results++;
        end else if (release_left[lane] > 0) begin
          pick = $urandom_range(release_left[lane] - 1);
          item = held[lane][pick];
          held[lane].delete(pick);
          release_left[lane]--;
          released = 1'b1;
        end else begin
          continue;
        end
        next_valid[lane] = 1'b1;
        next_slot[8 * lane +: 8] = item.slot;
        next_tag[5 * lane +: 5] = item.tag;
        next_mask[4 * lane +: 4] = item.result.mask;
        next_order[8 * lane +: 8] = item.result.order;
        next_hit[lane] = item.result.hit;
        next_t[32 * lane +: 32] = item.result.t;
        next_prim[32 * lane +: 32] = item.result.prim;
        if (item.epoch == epoch) begin
          if (tag_open[lane][item.tag] > 0) begin
            tag_open[lane][item.tag]--;
            if (tag_open[lane][item.tag] == 0)
              open_tags[lane]--;
          end
          apply_result({2'(lane), item.slot}, item.header, item.result);
          if (released)
            note_rebin(lane, {2'(lane), item.slot});
        end else if (old_pending[lane] > 0) begin
          old_pending[lane]--;
          old_done_cycle[lane] = cycle + 1;
        end
        if (released && release_left[lane] == 0)
          end_batch(lane);
      end
      res_valid <= next_valid;
      res_slot <= next_slot;
      res_tag <= next_tag;
      res_mask <= next_mask;
      res_order <= next_order;
      res_hit <= next_hit;
      res_t <= next_t;
      res_prim <= next_prim;
    end
  end

  // Control outputs stay known and quiet in reset

  always @(posedge clk) begin
    if (checks_on && $isunknown({ray_ready, ret_valid, bnd_valid, bnd_node_valid, nf_arvalid, nf_rready}))
      fail($sformatf("control output unknown: ray_ready %b ret_valid %b bnd_valid %b bnd_node_valid %b nf_arvalid %b nf_rready %b",
                     ray_ready, ret_valid, bnd_valid, bnd_node_valid, nf_arvalid, nf_rready));
    if (checks_on && in_reset_window && bnd_valid != 4'd0)
      fail("bnd_valid high during the core reset");
  end

  always @(posedge ring_clk) begin
    if (ring.checks_on && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
  end

  // First accesses after a reset

  always @(posedge clk) begin
    longint edge_number;
    edge_number = cycle - release_cycle + 1;

    if (checks_on && in_reset_window && ray_ready && !ray_valid)
      fail("ray_ready high during the core reset with no ray offered");

    // the ray offered at the release waits for ray_ready, then retires once
    if (checks_on && first_ray >= 0 && first_ray_edge < 0 && ray_valid && ray_ready && !in_reset_window) begin
      first_ray_edge = edge_number;
      first_ray_id = ray_id;
      if (ray_data !== ray_record(first_ray))
        fail($sformatf("ray %0d offered at the end of the reset was replaced before it was taken", first_ray));
    end
    if (checks_on && first_ray_edge > 0 && !first_ray_retired && ret_valid && ret_ready && !in_reset_window &&
        ret_id == first_ray_id)
      first_ray_retired = 1'b1;

    // fill beat that waited at the release
    if (first_fill && first_fill_edge < 0 && nf_rvalid && nf_rready)
      first_fill_edge = edge_number;

    // The node cache starts empty after a core reset and drops the fills of earlier reads, so nothing can be
    // broadcast before a read issued after the reset is accepted.
    if (checks_on && broadcast_quiet && bnd_node_valid)
      fail($sformatf("node %0d broadcast to lane %0d after the core reset, before any read issued after it",
                     bnd_node_data[55:32], bnd_node_lane));
    if (nf_arvalid && nf_arready) begin
      if (old_address)
        old_address = 1'b0;
      else
        broadcast_quiet = 1'b0;
    end
  end

  // Watchdog

  // Name the nodes where rays wait, with how many rays wait at each
  function automatic string waiting_nodes();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int lane = 0; lane < LANES; lane++)
      foreach (waiting[lane][node]) begin
        if (shown < 6)
          text = {text, $sformatf(" lane %0d node %0d (%0d rays)", lane, node, waiting[lane][node])};
        shown++;
      end
    if (shown > 6)
      text = {text, $sformatf(" and %0d more", shown - 6)};
    return text;
  endfunction

  always @(posedge clk) begin
    if (checks_on && all_full_check && in_flight > 0 && !in_reset_window &&
        cycle - last_activity > longint'(LEFT_BEHIND_CYCLES)) begin
      fail($sformatf("%0d rays left behind in bins that cannot fill, with no beat, result, arrival or retirement for %0d cycles, waiting at:%s",
                     in_flight, LEFT_BEHIND_CYCLES, waiting_nodes()));
      finish_run();
    end
  end

  always @(posedge clk) begin
    if (checks_on && cycle - progress_cycle > STALL_LIMIT && (in_flight > 0 || drive_on)) begin
      fail($sformatf("no ray accepted or retired for %0d cycles: %0d in flight, %0d of the phase not accepted%s%s",
                     STALL_LIMIT, in_flight, drive_on ? phase_end - next_ray + pool_rays() : 0, driver_state(),
                     oldest_ray()));
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run not finished after %0d cycles (%0d rays in flight, %0d accepted, driver %s)", max_cycles,
                     in_flight, accepted, drive_on ? "on" : "off"));
      finish_run();
    end
  end

  // Rays still to be sent to their own slices; spare cohorts in pool 4 need not all go
  function automatic int pool_rays();
    int count;
    count = 0;
    if (pools_mode)
      for (int i = 0; i < 4; i++)
        count += pool_tail[i] - pool_head[i];
    return count;
  endfunction

  // Rays of a slice pool go only in the dealer's round-robin order. The dealer keeps offering a slice until
  // it takes a ray, so the pools must run out together: a slice whose offer comes out of turn, because the
  // one in turn could not take a ray for a while, waits until the one in turn is offered again. As in the dealer,
  // the turn starts after the slice that took the last ray, whatever phase sent it.
  function automatic int next_pool_slice();
    for (int step = 1; step <= 4; step++)
      if (pool_head[(last_slice + step) % 4] < pool_tail[(last_slice + step) % 4])
        return (last_slice + step) % 4;
    return -1;
  endfunction

  function automatic string driver_state();
    if (!pools_mode)
      return $sformatf(" (ray_ready %0b)", ray_ready);
    return $sformatf(" (ray_ready %0b, ray_id %03h, rays left for slices 0 to 3: %0d %0d %0d %0d)", ray_ready, ray_id,
                     pool_tail[0] - pool_head[0], pool_tail[1] - pool_head[1], pool_tail[2] - pool_head[2],
                     pool_tail[3] - pool_head[3]);
  endfunction

  function automatic string oldest_ray();
    for (int id = 0; id < IDS; id++)
      if (id_active[id])
        return $sformatf(", e.g. ray %0d in ID %03h waiting for node %0d (stack depth %0d, beat open %0b)",
                         id_ray[id], id, depth[id] > 0 ? stack[id][depth[id] - 1] : 24'hffffff, depth[id],
                         beat_open[id]);
    return "";
  endfunction

  // Resets

  // Forget every ray in the unit and the results the unit now drops
  task automatic drop_rays();
    for (int id = 0; id < IDS; id++) begin
      if (id_active[id])
        lost++;
      id_active[id] = 1'b0;
      beat_open[id] = 1'b0;
    end
    in_flight = 0;
    last_slice = 3;
    epoch++;
    for (int lane = 0; lane < LANES; lane++) begin
      while (pair_first[lane].size() > 0)
        held[lane].push_back(pair_first[lane].pop_front());
      while (pair_second[lane].size() > 0)
        held[lane].push_back(pair_second[lane].pop_front());
      pair_step[lane] = -1;
      waiting[lane].delete();
      active_groups[lane] = 0;
      old_pending[lane] = 0;
      for (int i = 0; i < SCHEDULE; i++)
        if (sched_valid[lane][i])
          old_pending[lane]++;
      old_pending[lane] += held[lane].size();
      for (int tag = 0; tag < 32; tag++)
        tag_open[lane][tag] = 0;
      open_tags[lane] = 0;
      batch_open[lane] = 1'b0;
      batch_armed[lane] = 1'b0;
      close_bundle(lane, 1'b0);
      broadcast_waiting[lane] = '{1'b0, 1'b0};
      stream_open[lane] = '{1'b0, 1'b0};
      arrival_cycles[lane].delete();
      broadcast_seen[lane].delete();
      broadcast_seen_node[lane].delete();
      lane_rays[lane] = 0;
    end
    accepted_since_reset = 0;
    retired_since_reset = 0;
    beats_since_reset = 0;
    ret_waiting = 1'b0;
    config_known = 1'b0;
    age_floor = 0;
    l1.base = '0;
  endtask

  // Core reset alone. An arready_percent other than -1 sets the L1's address acceptance from the
  // arready_edge-th clock edge of the reset on. With fills_early set, the L1 offers the beats of all its open reads
  // once nf_rready is held low, so that one still waits at the release.
  task automatic core_reset_pulse(input int hold, input int arready_percent = -1, input int arready_edge = GRACE,
                                  input bit fills_early = 1'b0);
    int arready_before;
    @(posedge clk);
    #(clk_period * (0.1 + 0.8 * $urandom_range(99) / 100.0) * 1ns);
    rst_n = 1'b0;
    arready_before = l1.arready_percent;
    for (int edge_count = 1; edge_count <= GRACE; edge_count++) begin
      @(posedge clk);
      if (arready_percent >= 0 && edge_count == arready_edge)
        l1.arready_percent = arready_percent;
    end
    @(negedge clk);
    drop_rays();
    reset_held = 1'b1;
    if (fills_early)
      foreach (l1.fills[i])
        l1.fills[i].due = cycle;
    repeat (hold) @(posedge clk);
    l1.arready_percent = arready_before;
    #(clk_period * (0.1 + 0.8 * $urandom_range(99) / 100.0) * 1ns);

    // Hold the reset on until a result of an earlier beat is at the port for the first edge after the release.
    // The intersection unit returns results within 24 cycles, so a short hold is needed for this.
    while (first_access_on && res_valid == 4'd0 && results_open() > 0) begin
      @(posedge clk);
      #(clk_period * 0.5 * 1ns);
    end
    rst_n = 1'b1;
    reset_held = 1'b0;
    release_cycle = cycle;
    start_first_access();
    repeat (RELEASE_EDGES) @(posedge clk);
    progress_cycle = cycle;
  endtask

  task automatic ring_reset_pulse(input int hold);
    @(posedge ring_clk);
    #(ring_period * 0.3 * 1ns);
    ring_rst_n = 1'b0;
    ring.checks_on = 1'b0;
    ring.abandon();
    repeat (hold) @(posedge ring_clk);
    #(ring_period * 0.4 * 1ns);
    ring_rst_n = 1'b1;
    if (first_access_on)
      ring_send_now(OP_WRITE, REG_AGE, 32'd99, first_ring_token);
    fork
      begin
        repeat (RING_GRACE) @(posedge ring_clk);
        if (first_access_on)
          check_ring_dropped("ring reset");
        ring.checks_on = 1'b1;
      end
    join_none
  endtask

  // Core reset of a given length in core cycles, falling a given time after a ring edge
  task automatic core_reset_at(input real delay_ns, input int cycles);
    realtime fall;
    @(posedge ring_clk);
    #(delay_ns * 1ns);
    rst_n = 1'b0;
    fall = $realtime;
    repeat (GRACE) @(posedge clk);
    @(negedge clk);
    drop_rays();
    reset_held = 1'b1;
    #(fall + cycles * clk_period * 1ns - $realtime);
    rst_n = 1'b1;
    reset_held = 1'b0;
    release_cycle = cycle;
    start_first_access();
    repeat (RELEASE_EDGES) @(posedge clk);
    progress_cycle = cycle;
  endtask

  // Ring reset with a request that the node samples at the given ring edge after ring_rst_n falls
  task automatic ring_reset_with_request(input int hold, input int edge_index, input logic [1:0] op,
                                         input logic [7:0] register, input logic [31:0] data, output bit answered);
    int token;
    @(posedge ring_clk);
    #(ring_period * 0.3 * 1ns);
    ring_rst_n = 1'b0;
    ring.checks_on = 1'b0;
    ring.abandon();
    for (int count = 1; count <= hold + RING_GRACE; count++) begin
      @(posedge ring_clk);
      #(ring_period * 0.3 * 1ns);
      if (count == edge_index - 1)
        ring_send_now(op, register, data, token);
      if (count == hold) begin
        #(ring_period * 0.1 * 1ns);
        ring_rst_n = 1'b1;
      end
    end
    answered = ring.done[token];
    ring.done[token] = 1'b1;
    ring.checks_on = 1'b1;
  endtask

  // Both resets together, as at power-up: the neighbors start again too
  task automatic power_on(input int hold);
    checks_on = 1'b0;
    ring.checks_on = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring.abandon();
    repeat (GRACE) @(posedge clk);
    @(negedge clk);
    drop_rays();
    for (int lane = 0; lane < LANES; lane++)
      old_pending[lane] = 0;
    reset_held = 1'b1;
    repeat (hold) @(posedge clk);
    repeat (3) @(posedge ring_clk);
    checks_on = 1'b1;
    #(ring_period * 0.4 * 1ns);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    reset_held = 1'b0;
    release_cycle = cycle;
    start_first_access();
    if (first_access_on)
      ring_send_now(OP_WRITE, REG_RING_STATUS, 32'd1, first_ring_token);
    repeat (RELEASE_EDGES) @(posedge clk);
    progress_cycle = cycle;
    repeat (RING_GRACE) @(posedge ring_clk);
    if (first_access_on)
      check_ring_dropped("both resets");
    ring.checks_on = 1'b1;
    clear_core_reset_flag(first_access_on);
  endtask

  // Note what meets the release of a core reset, and offer a ray in the first cycle after it
  task automatic start_first_access();
    broadcast_quiet = 1'b1;
    old_address = nf_arvalid;
    first_ray = -1;
    first_ray_edge = -1;
    first_ray_retired = 1'b0;
    first_result = res_valid != 4'd0;
    first_fill = nf_rvalid;
    first_fill_edge = -1;
    if (!first_access_on)
      return;
    release_phase();
    if (offered < 0 && drive_on && !pools_mode && next_ray < phase_end) begin
      offered = next_ray;
      ray_valid = 1'b1;
      ray_data = ray_record(next_ray);
    end
    first_ray = offered;
  endtask

  // Check the ray offered at the release of a core reset, and report what met the release
  task automatic check_first_access(input string name, input bit port_traffic);
    if (first_ray < 0)
      fail($sformatf("%s: no ray was offered in the first cycle after the release", name));
    else if (first_ray_edge < 0)
      fail($sformatf("%s: ray %0d offered in the first cycle after the release was never taken", name, first_ray));
    else if (first_ray_edge <= RELEASE_EDGES)
      fail($sformatf("%s: ray %0d taken at edge %0d after the release, inside the reset", name, first_ray,
                     first_ray_edge));
    else if (!first_ray_retired)
      fail($sformatf("%s: ray %0d taken as ID %03h but never retired", name, first_ray, first_ray_id));
    if (port_traffic && !first_result)
      fail($sformatf("%s: no result reached the port in the first cycle after the release", name));
    if (port_traffic && !first_fill)
      fail($sformatf("%s: no fill beat waited at the port in the first cycle after the release", name));
    if (first_fill && first_fill_edge >= 0 && first_fill_edge <= RELEASE_EDGES)
      fail($sformatf("%s: fill beat taken at edge %0d after the release, inside the reset", name, first_fill_edge));
    $display("%s: ray %0d offered from the release, taken at edge %0d as ID %03h%s, result at the first edge %0b, fill beat waiting %0b taken at edge %0d",
             name, first_ray, first_ray_edge, first_ray_id, first_ray_retired ? " and retired" : "", first_result,
             first_fill, first_fill_edge);
    first_ray = -1;
  endtask

  // Put a request on ring_in between two ring clock edges, so that the node samples it at the next edge
  task automatic ring_send_now(input logic [1:0] op, input logic [7:0] register, input logic [31:0] data,
                               output int token);
    if (ring_in_valid)
      fail("ring_in is not free for a request in the first ring cycle after a reset");
    ring.send(op, register, data, token);
    void'(ring.send_queue.pop_back());
    ring.sent[token] = 1'b1;
    ring.ring_in_valid = 1'b1;
    {ring.ring_in_op, ring.ring_in_err, ring.ring_in_addr, ring.ring_in_data} = ring.request[token];
  endtask

  // A request that the node sampled while its reset was still on gets no response
  task automatic check_ring_dropped(input string name);
    if (ring.done[first_ring_token])
      fail($sformatf("%s: request in the first ring cycle after the release was answered (err %0b data %08h)", name,
                     ring.response_err[first_ring_token], ring.response_data[first_ring_token]));
    ring.done[first_ring_token] = 1'b1;
  endtask

  // Register access

  task automatic reg_write(input logic [7:0] register, input logic [31:0] value);
    bit answered;
    bit err;
    logic [31:0] data;
    if (register == REG_AGE || register == REG_WATERMARK)
      age_floor = 0;
    ring.access(OP_WRITE, register, value, answered, err, data);
    if (!answered)
      fail($sformatf("no ring response to the write of register %02h", register));
    else if (err)
      fail($sformatf("write of register %02h answered with err", register));
    else if (data !== value)
      fail($sformatf("write response of register %02h carries %08h, not %08h", register, data, value));
  endtask

  task automatic reg_read(input logic [7:0] register, output logic [31:0] value);
    bit answered;
    bit err;
    ring.access(OP_READ, register, '0, answered, err, value);
    if (!answered)
      fail($sformatf("no ring response to the read of register %02h", register));
    else if (err)
      fail($sformatf("read of register %02h answered with err", register));
  endtask

  task automatic reg_expect(input logic [7:0] register, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_read(register, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", register, value, expected, mask));
  endtask

  // Clear the sticky core reset flag. It reaches the ring a few ring cycles after the core reset.
  task automatic clear_core_reset_flag(input bit must_be_set);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < 8 && !value[0]; i++)
      reg_read(REG_RING_STATUS, value);
    if (!value[0] && must_be_set)
      fail("RING_STATUS.CORE_RESET not set by the core reset");
    for (int i = 0; i < 8 && value[0]; i++) begin
      reg_write(REG_RING_STATUS, 32'd1);
      reg_read(REG_RING_STATUS, value);
    end
    if (value[0])
      fail("RING_STATUS.CORE_RESET does not clear after the core reset");
  endtask

  task automatic set_config(input logic [23:0] root, input logic [7:0] age, input logic [6:0] watermark);
    if (!config_known || root != current_root)
      reg_write(REG_ROOT, {8'd0, root});
    if (!config_known || age != current_age) begin
      reg_write(REG_AGE, {24'd0, age});
      age_since = cycle + CONFIG_SETTLE;
    end
    if (!config_known || watermark != current_watermark)
      reg_write(REG_WATERMARK, {25'd0, watermark});
    config_known = 1'b1;
    current_root = root;
    current_age = age;
    current_watermark = watermark;
    if (watermark == 7'd0 && age != 8'd0 && age_floor == 0) begin
      age_floor = int'(age);
      age_floor_since = cycle + CONFIG_SETTLE;
    end
  endtask

  // Phases

  task automatic start_phase(input int p);
    logic [319:0] header;
    int flags;
    int groups;
    header = lines[phase_line[p]];
    flags = int'(header[47:40]);
    if (flags & FLAG_FLUSH)
      reg_write(REG_CTRL, 32'd1);
    set_config(header[23:0], header[31:24], header[38:32]);
    lat_min = int'(header[71:64]);
    lat_max = int'(header[79:72]);
    gap_percent = int'(header[87:80]);
    ready_mode = int'(header[95:88]);
    all_full_check = (flags & FLAG_ALL_FULL) != 0;
    hold_results = (flags & FLAG_HOLD) != 0;
    all_tags_check = (flags & FLAG_ALL_TAGS) != 0;
    rounds_check = (flags & FLAG_ROUNDS) != 0;
    span_check = (flags & FLAG_SPAN) != 0;
    span_start = cycle;
    for (int lane = 0; lane < LANES; lane++)
      max_open_tags[lane] = open_tags[lane];
    l1.hold_mode = int'(header[103:96]);
    l1.hold_target = header[127:104];
    l1.hold_count = int'(header[135:128]);
    l1.hold_order = int'(header[143:136]);
    l1.hold_spacing = int'(header[151:144]);
    l1.hold_delay = int'(header[159:152]);
    l1.lat_min = int'(header[167:160]);
    l1.lat_max = int'(header[175:168]);
    l1.arready_percent = int'(header[183:176]);
    l1.gather_done = 1'b0;
    pools_mode = (flags & FLAG_POOLS) != 0;
    for (int i = 0; i < 5; i++) begin
      pool_head[i] = 0;
      pool_tail[i] = 0;
    end
    next_ray = phase_first[p];
    phase_end = phase_first[p] + phase_rays[p];
    drive_limit = phase_end;
    if (pools_mode) begin
      for (int r = phase_first[p]; r < phase_end; r++) begin
        pool[ray_pool(r)][pool_tail[ray_pool(r)]] = r;
        pool_tail[ray_pool(r)]++;
      end
      next_ray = phase_end;
    end

    // number the groups of each slice
    group_size = pools_mode ? int'(header[191:184]) : 0;
    group_from = phase_first[p];
    group_to = phase_end;
    if (group_size > 0) begin
      groups = 0;
      for (int slice = 0; slice < LANES; slice++) begin
        active_groups[slice] = 0;
        for (int i = 0; i < pool_tail[slice]; i++) begin
          if (i % group_size == 0) begin
            group_left[groups] = 0;
            group_pool[groups] = slice;
            groups++;
          end
          ray_group[pool[slice][i]] = groups - 1;
          group_left[groups - 1]++;
        end
      end
    end
    $display("phase %0d of %s: %0d rays, root %0d, age %0d, watermark %0d, flags %0h", p, case_name, phase_rays[p],
             header[23:0], header[31:24], header[38:32], flags);
    progress_cycle = cycle;
    drive_on = 1'b1;
  endtask

  function automatic bit phase_sent();
    return next_ray >= phase_end && pool_rays() == 0;
  endfunction

  task automatic wait_sent();
    while (!phase_sent())
      @(posedge clk);
    drive_on = 1'b0;
  endtask

  task automatic wait_drain();
    while (in_flight > 0)
      @(posedge clk);
    repeat (40) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      close_bundle(lane, 1'b1);
      end_stream(lane, 1'b0);
      end_stream(lane, 1'b1);
    end
  endtask

  task automatic finish_phase(input int p);
    logic [319:0] header;
    header = lines[phase_line[p]];
    if (int'(header[47:40]) & FLAG_DRAIN)
      wait_drain();
    if (all_tags_check)
      for (int lane = 0; lane < LANES; lane++)
        if (max_open_tags[lane] < TAGS)
          fail($sformatf("phase %0d: lane %0d had at most %0d bundles with results open at once, not all %0d tags",
                         p, lane, max_open_tags[lane], TAGS));
    if (group_size > 0)
      $display("phase %0d: %0d groups of %0d rays retired, at most %0d of a slice at once, at most %0d nodes of one directory set with rays waiting in a slice",
               p, groups_done, group_size, groups_most, set_most);
    if (pair_releases > 0)
      $display("phase %0d: %0d paired releases, %0d paired results returned", p, pair_releases, paired_results);
    $display("phase %0d done at cycle %0d: %0d accepted, %0d retired, %0d lost, %0d in flight", p, cycle, accepted,
             retired, lost, in_flight);
    group_size = 0;
    pair_releases = 0;
    paired_results = 0;
  endtask

  task automatic run_phase(input int p);
    int gathers_before;
    int reads_before;
    logic [319:0] header;
    header = lines[phase_line[p]];
    gathers_before = l1.gathers;
    reads_before = l1.node_reads.exists(header[127:104]) ? l1.node_reads[header[127:104]] : 0;
    start_phase(p);
    wait_sent();
    finish_phase(p);
    if (int'(header[103:96]) == HOLD_SET && l1.gathers == gathers_before)
      fail($sformatf("phase %0d: the misses in set %0d never reached %0d open fills together", p,
                     header[111:104], header[135:128]));
    if (int'(header[103:96]) == HOLD_NODE &&
        (!l1.node_reads.exists(header[127:104]) || l1.node_reads[header[127:104]] == reads_before))
      fail($sformatf("phase %0d: node %0d was never read from the L1", p, header[127:104]));
  endtask

  task automatic run_case(input string name);
    load_case(name);
    for (int p = 0; p < phase_count; p++)
      run_phase(p);
  endtask

  task automatic check_counters();
    reg_expect(REG_RAYS_IN, 32'(accepted_since_reset), '1);
    reg_expect(REG_RAYS_OUT, 32'(retired_since_reset), '1);
    reg_expect(REG_TESTS, 32'(beats_since_reset), '1);
  endtask

  // Runs

  task automatic run_workload();
    real rate;
    load_case("workload");
    start_phase(0);
    // The window runs from the 1024th acceptance, once the unit is past its start, to the last one
    fork
      begin
        wait (accepted >= IDS);
        window_open = 1'b1;
        window_start_cycle = cycle;
        window_start_time = $realtime;
        window_beats = 0;
        window_bundles = 0;
        window_reads = l1.reads;
        $display("full-bins window opens at cycle %0d with %0d rays in flight", cycle, in_flight);
      end
    join_none
    wait_sent();
    if (!window_open)
      fail("the full-bins window never opened");
    window_open = 1'b0;
    window_end_cycle = cycle;
    window_end_time = $realtime;
    wait_drain();
    if (window_end_cycle - window_start_cycle < 1000) begin
      fail($sformatf("full-bins window of only %0d cycles", window_end_cycle - window_start_cycle));
    end else begin
      rate = real'(window_beats) / real'(window_end_cycle - window_start_cycle);
      $display("FIGURE tests_per_cycle %0.3f", rate);
      if (rate < TESTS_PER_CYCLE_GOAL)
        fail($sformatf("%0.3f tests a cycle in the full-bins window, below the goal of %0.1f", rate,
                       TESTS_PER_CYCLE_GOAL));
      $display("FIGURE full_bins_start_ns %0.1f", window_start_time / 1ns);
      $display("FIGURE full_bins_end_ns %0.1f", window_end_time / 1ns);
      $display("workload: %0d tests in %0d cycles overall; in the window %0.1f rays a bundle, %0d L1 reads",
               beats, cycle, real'(window_beats) / real'(window_bundles > 0 ? window_bundles : 1),
               l1.reads - window_reads);
    end
    check_issue_timing();
    check_counters();
  endtask

  task automatic run_bist(input int limit);
    logic [31:0] value;
    longint start;
    reg_write(REG_BIST_CTRL, 32'd2);
    reg_expect(REG_BIST_CTRL, 32'd2, 32'd3);
    reg_write(REG_BIST_CTRL, 32'd3);
    start = cycle;
    value = '0;
    while (!value[0] && cycle - start < limit)
      reg_read(REG_BIST_STATUS, value);
    if (!value[0])
      fail($sformatf("BIST not done %0d cycles after START", cycle - start));
    else
      $display("BIST done within %0d cycles", cycle - start);
    if (value[1])
      fail("BIST_STATUS.FAIL set");
    reg_expect(REG_BIST_FAIL_LO, 32'd0, '1);
    reg_expect(REG_BIST_FAIL_HI, 32'd0, 32'h7f);
    reg_expect(REG_BIST_CTRL, 32'd2, 32'd3);
    reg_write(REG_BIST_CTRL, 32'd0);
    reg_expect(REG_BIST_STATUS, 32'd1, 32'd3);
  endtask

  task automatic set_node_base(input logic [31:0] value);
    l1.base = value;
    reg_write(REG_NODE_BASE, value);
  endtask

  function automatic int fills_open();
    return l1.fills.size() + int'(l1.busy);
  endfunction

  function automatic int results_open();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < SCHEDULE; i++)
        count += int'(sched_valid[lane][i]);
    return count;
  endfunction

  // Start a phase that stops offering rays after a few hundred, so that traffic goes on after a reset
  task automatic start_held_phase(input int p, input int first_rays);
    reg_write(REG_CTRL, 32'd1);
    start_phase(p);
    drive_limit = phase_first[p] + first_rays;
  endtask

  task automatic release_phase();
    drive_limit = phase_end;
  endtask

  // Wait for traffic with fills and results open, and an address handshake pending if one comes soon
  task automatic wait_busy(input int p, input int first_rays);
    longint start;
    start_held_phase(p, first_rays);
    start = cycle;
    while (next_ray < phase_first[p] + first_rays / 2 && cycle - start < 20000)
      @(posedge clk);
    start = cycle;
    while ((fills_open() == 0 || results_open() == 0) && cycle - start < 5000)
      @(posedge clk);
    if (fills_open() == 0 || results_open() == 0)
      fail($sformatf("traffic never had fills and results open together (%0d accepted)", accepted));
    start = cycle;
    while (!(nf_arvalid && !nf_arready && fills_open() > 0 && results_open() > 0) && cycle - start < 400)
      @(posedge clk);
    while ((fills_open() == 0 || results_open() == 0) && cycle - start < 5000)
      @(posedge clk);
  endtask

  task automatic run_bins();
    run_case("bins");
    $display("bins: %0d bundles, %0d of one ray", bundles, one_ray_bundles);
    check_issue_timing();
    check_counters();
  endtask

  task automatic run_backpressure();
    load_case("backpressure");
    for (int p = 0; p < phase_count; p++) begin
      run_phase(p);
      if (p == 0 && max_in_flight < IDS)
        fail($sformatf("retirement stalls never filled every slot (at most %0d rays in flight)", max_in_flight));
    end
    check_counters();
  endtask

  task automatic run_overflow();
    run_case("overflow");
    $display("overflow: %0d retirements with overflow, %0d hits", overflow_retirements, hit_retirements);
    if (overflow_retirements == 0)
      fail("no retirement reported a stack overflow");
    check_counters();
  endtask

  task automatic run_cache();
    run_case("cache");
    $display("cache: %0d L1 reads, %0d gathers of misses in one set", l1.reads, l1.gathers);
    check_counters();
  endtask

  // Results held back until each slice has every bundle tag busy
  task automatic run_tags();
    run_case("tags");
    $display("tags: %0d releases of held results, at most %0d %0d %0d %0d bundles with results open on lanes 0 to 3",
             releases, max_open_tags[0], max_open_tags[1], max_open_tags[2], max_open_tags[3]);
    check_counters();
  endtask

  // Partial bins leave by age only after AGE sweeper rounds of all the bins open in their slice
  task automatic run_rounds();
    run_case("rounds");
    $display("rounds: %0d releases checked, %0d bundles, the closest left %0d cycles after its floor", rounds_batches,
             rounds_bundles, rounds_margin);
    if (rounds_bundles == 0)
      fail("no bundle was checked against the sweeper rounds");
    check_counters();
  endtask

  // Raise and drop the test pins within a low phase of both clocks. The clock multiplexers must not make an
  // edge of it, since a mode changes only while the clocks are stopped.
  task automatic pulse_test_pins();
    @(negedge ring_clk);
    @(negedge clk);
    #(clk_period * 0.1 * 1ns);
    test_mode = 1'b1;
    #(clk_period * 0.05 * 1ns);
    scan_en = 1'b1;
    #(clk_period * 0.1 * 1ns);
    scan_en = 1'b0;
    #(clk_period * 0.05 * 1ns);
    test_mode = 1'b0;
    test_pulses++;
  endtask

  task automatic run_traffic();
    ring.foreign_percent = 20;
    fork
      while (1) begin
        repeat (TEST_PULSE_SPACING) @(posedge clk);
        if (drive_on && in_flight > 0)
          pulse_test_pins();
      end
    join_none
    run_case("traffic");
    disable fork;
    $display("traffic: %0d pulses of the test pins during traffic", test_pulses);
    if (test_pulses == 0)
      fail("the test pins were never pulsed during traffic");
    check_counters();
    reg_expect(REG_RING_STATUS, 32'd0, '1);
  endtask

  // Core reset alone in mid-traffic, three times, then both resets
  task automatic run_core_reset();
    load_case("traffic");

    // misses of every slice queued behind a pending address, and long fills, across the reset
    l1.arready_percent = 30;
    wait_busy(0, 300);
    l1.arready_percent = 0;
    l1.lat_min = 200;
    l1.lat_max = 400;
    reg_write(REG_CTRL, 32'd1);
    repeat (60) @(posedge clk);
    $display("core reset with %0d fills and %0d results open, nf_arvalid %0b", fills_open(), results_open(), nf_arvalid);
    first_access_on = 1'b1;
    core_reset_pulse(40, 100, 2);
    l1.arready_percent = 30;
    l1.lat_min = 20;
    l1.lat_max = 80;
    release_phase();
    clear_core_reset_flag(1'b1);
    wait_sent();
    finish_phase(0);
    check_first_access("core reset with long fills", 1'b0);
    check_counters();
    reg_expect(REG_STATUS, 32'd0, 32'd3);

    // results and retirements open, the pending address held through the reset, then a fill that answers
    // with an error
    wait_busy(1, 300);
    ready_mode = READY_SPARSE;
    while (!(ret_valid && !ret_ready))
      @(posedge clk);
    $display("core reset with retirements waiting, %0d fills and %0d results open", fills_open(), results_open());
    core_reset_pulse(8, 0, GRACE, 1'b1);
    release_phase();
    clear_core_reset_flag(1'b1);
    ready_mode = READY_RANDOM;
    l1.inject_error = 1'b1;
    wait_sent();
    finish_phase(1);
    check_first_access("core reset with results due", 1'b1);
    first_access_on = 1'b0;
    check_counters();
    reg_expect(REG_STATUS, 32'd1, 32'd3);
    core_reset_pulse(10);
    clear_core_reset_flag(1'b1);
    reg_expect(REG_STATUS, 32'd0, 32'd3);
    check_counters();

    // both resets in mid-traffic
    wait_busy(2, 300);
    $display("both resets with %0d fills and %0d results open", fills_open(), results_open());
    first_access_on = 1'b1;
    power_on(20);
    release_phase();
    wait_sent();
    finish_phase(2);
    check_first_access("both resets", 1'b0);
    first_access_on = 1'b0;
    check_counters();
    if (lost == 0)
      fail("no ray was in flight at a reset");
  endtask

  // Ring accesses around a core reset, and a ring reset alone during traffic
  task automatic run_ring();
    logic [31:0] value;
    bit answered;
    bit err;
    int first;
    int second;
    logic [7:0] unmapped [8];

    // reset values
    reg_expect(REG_CTRL, 32'd0, '1);
    reg_expect(REG_ROOT, 32'd0, '1);
    reg_expect(REG_NODE_BASE, 32'd0, 32'hffff_ffe0);
    reg_expect(REG_AGE, 32'd64, '1);
    reg_expect(REG_WATERMARK, 32'd8, '1);
    reg_expect(REG_BIST_CTRL, 32'd0, '1);
    reg_expect(REG_BIST_STATUS, 32'd0, '1);
    reg_expect(REG_BIST_FAIL_LO, 32'd0, '1);
    reg_expect(REG_BIST_FAIL_HI, 32'd0, '1);
    reg_expect(REG_RAYS_IN, 32'd0, '1);
    reg_expect(REG_RAYS_OUT, 32'd0, '1);
    reg_expect(REG_TESTS, 32'd0, '1);
    reg_expect(REG_STATUS, 32'd0, '1);
    reg_expect(REG_RING_STATUS, 32'd0, '1);

    // fields and their widths
    reg_write(REG_ROOT, '1);
    reg_expect(REG_ROOT, 32'h00ff_ffff, '1);
    reg_write(REG_ROOT, 32'd0);
    reg_write(REG_NODE_BASE, '1);
    reg_expect(REG_NODE_BASE, 32'hffff_ffe0, 32'hffff_ffe0);
    reg_write(REG_AGE, '1);
    reg_expect(REG_AGE, 32'h0000_00ff, '1);
    reg_write(REG_AGE, 32'd16);
    reg_write(REG_WATERMARK, '1);
    reg_expect(REG_WATERMARK, 32'h0000_007f, '1);
    reg_write(REG_WATERMARK, 32'd8);
    reg_write(REG_CTRL, 32'd1);
    reg_expect(REG_CTRL, 32'd0, '1);
    reg_write(REG_BIST_CTRL, 32'd2);
    reg_expect(REG_BIST_CTRL, 32'd2, '1);
    reg_write(REG_BIST_CTRL, 32'd0);
    set_node_base(32'h4000_0013);

    // unmapped words
    unmapped = '{8'h0e, 8'h0f, 8'h10, 8'h3f, 8'h7f, 8'h81, 8'hc0, 8'hff};
    foreach (unmapped[i]) begin
      ring.access(i % 2 ? OP_WRITE : OP_READ, unmapped[i], 32'h1234_5678, answered, err, value);
      if (!answered || !err)
        fail($sformatf("access to unmapped word %02h answered %0b with err %0b", unmapped[i], answered, err));
    end

    // a second request while the first is open
    ring.send(OP_READ, REG_ID, '0, first);
    ring.send(OP_READ, REG_AGE, '0, second);
    ring.wait_response(first, 400, answered, err, value);
    if (!answered || err || value !== ID_VALUE)
      fail($sformatf("first of two requests: answered %0b err %0b data %08h", answered, err, value));
    ring.wait_response(second, 400, answered, err, value);
    if (!answered || !err)
      fail($sformatf("request to a busy node: answered %0b err %0b", answered, err));

    // traffic for other nodes and responses passing by
    ring.foreign_percent = 30;
    for (int i = 0; i < 6; i++)
      reg_expect(REG_ID, ID_VALUE, '1);
    ring.send_foreign('{op: OP_READ_RESP, err: 1'b0, addr: {ring_node_id, REG_ID}, data: 32'hdead_beef});
    ring.send_foreign('{op: OP_WRITE_RESP, err: 1'b1, addr: {ring_node_id, REG_ROOT}, data: 32'h0});
    ring.send_foreign('{op: OP_WRITE, err: 1'b0, addr: {ring_node_id + 4'd3, REG_ROOT}, data: 32'h55});
    reg_expect(REG_ROOT, 32'd0, '1);
    ring.foreign_percent = 10;
    if (ring.forwarded < 10)
      fail($sformatf("only %0d packets were forwarded", ring.forwarded));

    // accesses before, during and right after a core reset in mid-traffic
    load_case("traffic");
    wait_busy(0, 300);
    ring.send(OP_WRITE, REG_AGE, 32'd20, first);
    while (!ring.sent[first])
      @(posedge ring_clk);
    fork
      core_reset_pulse(300);
    join_none
    ring.wait_response(first, 400, answered, err, value);
    if (!answered)
      fail("no response to a write issued as the core reset started");
    while (rst_n)
      @(posedge clk);
    repeat (4) @(posedge ring_clk);
    ring.access(OP_READ, REG_ID, '0, answered, err, value);
    if (!answered || !err)
      fail($sformatf("read during the core reset: answered %0b err %0b", answered, err));
    ring.access(OP_WRITE, REG_ROOT, 32'h123, answered, err, value);
    if (!answered || !err)
      fail($sformatf("write during the core reset: answered %0b err %0b", answered, err));
    // keep ring_in free for a read in the first ring cycle after the release
    ring.foreign_percent = 0;
    reg_expect(REG_RING_STATUS, 32'd1, 32'd1);
    reg_write(REG_RING_STATUS, 32'd1);
    reg_expect(REG_RING_STATUS, 32'd1, 32'd1);
    if (rst_n)
      fail("the core reset ended before the accesses during it");
    else
      @(posedge rst_n);
    ring_send_now(OP_READ, REG_ID, '0, first);
    ring.wait_response(first, 400, answered, err, value);
    ring.foreign_percent = 10;
    if (!answered || !err)
      fail($sformatf("read in the first ring cycle after the core reset: answered %0b err %0b", answered, err));
    release_phase();
    clear_core_reset_flag(1'b1);
    reg_expect(REG_ROOT, 32'd0, '1);
    reg_expect(REG_AGE, 32'd64, '1);
    wait_sent();
    finish_phase(0);
    check_counters();

    // ring reset alone during traffic
    wait_busy(1, 300);
    reg_write(REG_AGE, 32'd24);
    current_age = 8'd24;
    ring.send(OP_READ, REG_RAYS_IN, '0, first);
    while (!ring.sent[first])
      @(posedge ring_clk);
    first_access_on = 1'b1;
    ring_reset_pulse(6);
    ring.send(OP_READ, REG_ID, '0, first);
    release_phase();
    ring.wait_response(first, 100, answered, err, value);
    if (answered && !err && value !== ID_VALUE)
      fail($sformatf("read in the first ring cycle after the ring reset returned %08h", value));
    repeat (RING_GRACE) @(posedge ring_clk);
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_AGE, 32'd24, '1);
    reg_expect(REG_RING_STATUS, 32'd0, '1);
    first_access_on = 1'b0;
    wait_sent();
    finish_phase(1);
    check_counters();

    // requests that meet the edges of a reset
    ring_status_during_ring_reset();
    write_at_short_core_reset();
    check_counters();
    ring.foreign_percent = 10;
    $display("ring: %0d packets forwarded, %0d responses", ring.forwarded, ring.responses);
  endtask

  // Read RING_STATUS until CORE_RESET shows, which takes a few ring cycles after a core reset
  task automatic wait_core_reset_flag();
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < 8 && !value[0]; i++)
      reg_read(REG_RING_STATUS, value);
    if (!value[0])
      fail("RING_STATUS.CORE_RESET not set by the core reset");
  endtask

  // A write of 1 to RING_STATUS at every ring edge from the third after ring_rst_n falls to the fourth after it
  // rises, where the ring node is in reset, must be dropped and leave CORE_RESET set
  task automatic ring_status_during_ring_reset();
    logic [31:0] value;
    bit answered;
    int writes;
    int kept;
    writes = 0;
    kept = 0;
    ring.foreign_percent = 0;
    for (int hold = 8; hold <= 10; hold++) begin
      for (int edge_index = 3; edge_index <= hold + 4; edge_index++) begin
        reg_read(REG_RING_STATUS, value);
        if (!value[0]) begin
          core_reset_pulse(8);
          wait_core_reset_flag();
        end
        ring_reset_with_request(hold, edge_index, OP_WRITE, REG_RING_STATUS, 32'd1, answered);
        writes++;
        if (answered)
          fail($sformatf("ring reset of %0d ring cycles: a write of RING_STATUS sampled at ring edge %0d after ring_rst_n fell was answered",
                         hold, edge_index));
        reg_read(REG_RING_STATUS, value);
        if (value[0])
          kept++;
        else
          fail($sformatf("ring reset of %0d ring cycles: a write of 1 to RING_STATUS sampled at ring edge %0d after ring_rst_n fell cleared CORE_RESET",
                         hold, edge_index));
      end
    end
    $display("ring reset window: %0d writes of 1 to RING_STATUS during ring resets of 8 to 10 cycles, CORE_RESET kept after %0d",
             writes, kept);
    clear_core_reset_flag(1'b1);
  endtask

  // A write sampled at the second or third ring edge after a short core reset asserts must either fail without
  // effect or succeed. The fall phase, the length and the edge are swept, over registers that read back.
  task automatic write_at_short_core_reset();
    logic [7:0] registers [3];
    logic [31:0] masks [3];
    logic [31:0] resets [3];
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] readback;
    logic [31:0] expected;
    real delay;
    int token;
    int writes;
    int refused;
    int taken;
    int wrong;
    int which;
    bit answered;
    bit err;
    registers = '{REG_AGE, REG_WATERMARK, REG_BIST_CTRL};
    masks = '{32'h0000_00ff, 32'h0000_007f, 32'h0000_0003};
    resets = '{32'd64, 32'd8, 32'd0};
    writes = 0;
    refused = 0;
    taken = 0;
    wrong = 0;
    ring.foreign_percent = 0;
    for (int edge_index = 2; edge_index <= 3; edge_index++) begin
      for (int cycles = 8; cycles <= 16; cycles++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          which = writes % 3;
          case (which)
            0: value = 32'(65 + (writes * 37) % 191);
            1: value = 32'(9 + (writes * 13) % 119);
            default: value = 32'd2;
          endcase
          delay = ring_period * (real'(quarter) + 0.5 * real'(cycles % 2)) / 4.0 + 0.3;
          fork
            core_reset_at(delay, cycles);
            begin
              @(negedge rst_n);
              repeat (edge_index - 1) @(posedge ring_clk);
              #(ring_period * 0.3 * 1ns);
              ring_send_now(OP_WRITE, registers[which], value, token);
            end
          join
          ring.wait_response(token, 100, answered, err, data);
          clear_core_reset_flag(1'b1);
          reg_read(registers[which], readback);
          writes++;
          expected = err ? resets[which] : value;
          if (answered && (readback & masks[which]) === expected) begin
            if (err)
              refused++;
            else
              taken++;
          end else begin
            wrong++;
            if (!answered)
              fail($sformatf("short core reset: no response to a write of register %02h sampled at ring edge %0d after rst_n fell",
                             registers[which], edge_index));
            else
              fail($sformatf("core reset of %0d cycles falling %0.2f ns after a ring edge: a write of %0d to register %02h sampled at ring edge %0d after rst_n fell ended with err = %0b, but the register reads %0d",
                             cycles, delay, value, registers[which], edge_index, err, readback & masks[which]));
          end
        end
      end
    end
    $display("short core resets: %0d writes sampled at the second or third ring edge, %0d failed without effect, %0d took effect, %0d neither",
             writes, refused, taken, wrong);
    reg_write(REG_BIST_CTRL, 32'd0);
  endtask

  task automatic run_bist_traffic();
    int reads_before;
    reg_expect(REG_BIST_STATUS, 32'd0, 32'd3);
    run_bist(BIST_LIMIT);

    // full bins at two roots of one directory set, in the ways that BIST left at zero
    run_case("bist");
    check_counters();

    load_case("traffic");
    run_phase(0);
    reads_before = l1.node_reads.exists(24'd0) ? l1.node_reads[24'd0] : 0;
    run_bist(BIST_LIMIT);
    run_phase(1);
    if (!l1.node_reads.exists(24'd0) || l1.node_reads[24'd0] == reads_before)
      fail("the root was not fetched again after BIST");
    reads_before = l1.node_reads[24'd0];
    reg_write(REG_CTRL, 32'd1);
    run_phase(2);
    if (l1.node_reads[24'd0] == reads_before)
      fail("the root was not fetched again after FLUSH");
    check_counters();
  endtask

  initial begin
    clk_period = 1.176;
    ring_period = 10.0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    max_cycles = 400_000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
  end

  initial begin
    int seed;
    logic [3:0] node_id;

    // settle every variable before anything runs
    scan_clk0 = 1'b0;
    scan_clk1 = 1'b0;
    scan_clk2 = 1'b0;
    scan_clk3 = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ray_valid = 1'b0;
    ray_data = '0;
    ret_ready = 1'b0;
    res_valid = '0;
    res_slot = '0;
    res_tag = '0;
    res_mask = '0;
    res_order = '0;
    res_hit = '0;
    res_t = '0;
    res_prim = '0;
    node_id = 4'h9;
    void'($value$plusargs("node_id=%d", node_id));
    ring_node_id = node_id;
    cycle = 0;
    checks_on = 1'b0;
    reset_held = 1'b0;
    release_cycle = -100;
    errors = 0;
    first_error = "";
    progress_cycle = 0;
    epoch = 0;
    in_flight = 0;
    max_in_flight = 0;
    accepted = 0;
    retired = 0;
    lost = 0;
    beats = 0;
    accepted_since_reset = 0;
    retired_since_reset = 0;
    beats_since_reset = 0;
    bundles = 0;
    one_ray_bundles = 0;
    arrival_gaps = 0;
    credit_gaps = 0;
    aged_bundles = 0;
    aged_margin = 0;
    overflow_retirements = 0;
    hit_retirements = 0;
    drive_on = 1'b0;
    pools_mode = 1'b0;
    for (int i = 0; i < 5; i++) begin
      pool_head[i] = 0;
      pool_tail[i] = 0;
    end
    next_ray = 0;
    phase_end = 0;
    drive_limit = 0;
    gap_percent = 0;
    offered = -1;
    offered_pool = 0;
    last_slice = 3;
    last_accept_cycle = 0;
    ready_mode = READY_ALWAYS;
    ret_waiting = 1'b0;
    ret_held = '0;
    ready_count = 0;
    stall_cycles = 0;
    in_flight_full = 0;
    lat_min = 8;
    lat_max = 24;
    all_full_check = 1'b0;
    hold_results = 1'b0;
    all_tags_check = 1'b0;
    rounds_check = 1'b0;
    releases = 0;
    rounds_batches = 0;
    rounds_bundles = 0;
    rounds_margin = 0;
    window_open = 1'b0;
    test_pulses = 0;
    first_access_on = 1'b0;
    first_ray = -1;
    first_ray_edge = -1;
    first_ray_id = '0;
    first_ray_retired = 1'b0;
    first_result = 1'b0;
    first_fill = 1'b0;
    first_fill_edge = -1;
    broadcast_quiet = 1'b0;
    old_address = 1'b0;
    first_ring_token = 0;
    span_check = 1'b0;
    span_start = 0;
    age_since = 0;
    span_bundles = 0;
    span_widest = 0;
    order_bundles = 0;
    order_most = 0;
    group_size = 0;
    group_from = 0;
    group_to = 0;
    groups_done = 0;
    groups_most = 0;
    set_most = 0;
    set_crowded = 0;
    pair_releases = 0;
    paired_results = 0;
    last_activity = 0;

    window_start_cycle = 0;
    window_end_cycle = 0;
    window_start_time = 0;
    window_end_time = 0;
    window_beats = 0;
    window_bundles = 0;
    window_reads = 0;
    config_known = 1'b0;
    current_root = '0;
    current_age = 8'd64;
    current_watermark = 7'd8;
    age_floor = 0;
    age_floor_since = 0;
    ray_count = 0;
    phase_count = 0;
    for (int id = 0; id < IDS; id++) begin
      id_active[id] = 1'b0;
      id_ray[id] = -1;
      depth[id] = 0;
      overflowed[id] = 1'b0;
      beat_open[id] = 1'b0;
      final_known[id] = 1'b0;
      final_status[id] = '0;
      final_t[id] = '0;
      final_prim[id] = '0;
      tests_seen[id] = 0;
      bin_ready[id] = 0;
      bin_known[id] = 1'b0;
      for (int j = 0; j < STACK_DEPTH; j++)
        stack[id][j] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      buffer_valid[lane][0] = 1'b0;
      buffer_valid[lane][1] = 1'b0;
      buffer_record[lane][0] = '0;
      buffer_record[lane][1] = '0;
      old_pending[lane] = 0;
      old_done_cycle[lane] = 0;
      release_left[lane] = 0;
      last_beat_cycle[lane] = 0;
      open_tags[lane] = 0;
      max_open_tags[lane] = 0;
      batch_open[lane] = 1'b0;
      batch_armed[lane] = 1'b0;
      batch_first[lane] = -1;
      batch_last[lane] = -1;
      batch_floor[lane] = 0;
      batch_bins[lane] = 0;
      bundle_tag[lane] = '0;
      bundle_node[lane] = '0;
      bundle_size[lane] = 0;
      broadcast_waiting[lane] = '{1'b0, 1'b0};
      stream_open[lane] = '{1'b0, 1'b0};
      stream_tag[lane] = '{5'd0, 5'd0};
      stream_last[lane] = '{0, 0};
      stream_beats[lane] = '{0, 0};
      stream_first[lane] = '{0, 0};
      stream_earliest[lane] = '{0, 0};
      stream_floor[lane] = '{0, 0};
      stream_floor_since[lane] = '{0, 0};
      stream_node[lane] = '{24'd0, 24'd0};
      broadcast_cycle[lane] = '{0, 0};
      buffer_used[lane] = '{1'b0, 1'b0};
      first_beat_min[lane] = '{1000000, 1000000};
      refill_min[lane] = '{1000000, 1000000};
      first_beat_fast[lane] = '{0, 0};
      span_first_result[lane] = 0;
      stream_span[lane] = '{1'b0, 1'b0};
      stream_latest[lane] = '{0, 0};
      refill_fast[lane] = '{0, 0};
      lane_rays[lane] = 0;
      active_groups[lane] = 0;
      pair_step[lane] = -1;
      stream_broadcast[lane] = '{0, 0};
      stream_known[lane] = '{1'b0, 1'b0};
      for (int i = 0; i < SCHEDULE; i++) begin
        sched_valid[lane][i] = 1'b0;
        sched_epoch[lane][i] = 0;
        sched_slot[lane][i] = '0;
        sched_tag[lane][i] = '0;
        sched_header[lane][i] = '0;
        sched_result[lane][i] = '0;
      end
      for (int tag = 0; tag < 32; tag++) begin
        tag_open[lane][tag] = 0;
        tag_node[lane][tag] = '0;
      end
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    $display("run %s: clk %0.3f ns, ring_clk %0.1f ns, ring node %0d", test, clk_period, ring_period, ring_node_id);
    power_on(20);
    reg_expect(REG_ID, ID_VALUE, '1);

    if (test != "ring")
      set_node_base(32'h4000_0013);
    case (test)
      "workload": run_workload();
      "bins": run_bins();
      "age": begin
        run_case("age");
        check_issue_timing();
        check_counters();
      end
      "cache": run_cache();
      "backpressure": run_backpressure();
      "overflow": run_overflow();
      "core_reset": run_core_reset();
      "ring": run_ring();
      "bist": run_bist_traffic();
      "traffic": run_traffic();
      "tags": run_tags();
      "rounds": run_rounds();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
