// Bin allocator and append

module slice_bin_alloc #(
  parameter int BINS = 128,
  localparam int BIN_W = $clog2(BINS)
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [7:0]      cfg_age,
  input  logic [6:0]      cfg_watermark,
  input  logic            bist_finish,

  // ray from the lookup
  input  logic            join_valid,
  input  logic [7:0]      join_slot,
  input  logic [23:0]     join_node,
  input  logic [5:0]      join_set,
  input  logic            join_way,
  input  logic            join_known,
  input  logic [BIN_W-1:0] join_bin,

  // outcome of the append
  output logic            append_now,
  output logic [BIN_W-1:0] append_bin,
  output logic            park_valid,
  output logic [7:0]      park_slot,

  // directory write port and valid bits
  output logic            dir_wen,
  output logic [5:0]      dir_waddr,
  output logic [63:0]     dir_wdata,
  output logic [63:0]     dir_wmask,
  output logic [127:0]    dir_valid,
  output logic            last_write,
  output logic [5:0]      last_set,
  output logic            last_way,
  output logic [23:0]     last_node,
  output logic [BIN_W-1:0] last_bin,
  output logic [BINS-1:0] bin_open,
  output logic [BINS-1:0][6:0] bin_entry,

  // bin rows
  output logic            row_wen_low,
  output logic            row_wen_high,
  output logic [6:0]      row_waddr,
  output logic [63:0]     row_wdata,
  output logic [63:0]     row_wmask,
  output logic            row_ren,
  output logic [6:0]      row_raddr,

  // free bins for unparking
  output logic            free_bins,

  // next bin to issue
  output logic            ready_valid,
  output logic [23:0]     ready_node,
  output logic [6:0]      ready_bin,
  output logic [3:0]      ready_last,
  input  logic            ready_take,
  input  logic            ready_skip
);

  logic [BINS-1:0]  open;
  logic [BINS-1:0]  ready;
  logic [BINS-1:0]  free;
  logic [3:0]       last [BINS];
  logic [7:0]       birth [BINS];
  logic [23:0]      node [BINS];
  logic [7:0]       free_count;

  logic [BIN_W-1:0] candidate;
  logic             confirm;
  logic             allocate;
  logic             park;
  logic [3:0]       candidate_last;
  logic [3:0]       position;
  logic [3:0]       next_position;
  logic             closing;
  logic [BIN_W-1:0] bin;
  logic             way;
  logic             last_clk;

  logic             head_valid;
  logic [BIN_W-1:0] head;
  logic [BINS-1:0]  head_mask;
  logic             first_found;
  logic [BIN_W-1:0] first_free;
  logic             second_found;
  logic [BIN_W-1:0] second_free;

  logic             sweep_valid;
  logic [BIN_W-1:0] sweep;
  logic             sweep_found;
  logic [BIN_W-1:0] sweep_next;
  logic             visit;
  logic             wrap;
  logic [7:0]       round;
  logic [7:0]       age;
  logic [7:0]       age_seen;
  logic [7:0]       oldest;
  logic             older;
  logic             round_clk;
  logic             seen_clk;
  logic             oldest_clk;
  logic             pressure;
  logic             held;
  logic             evict;

  logic             pick_found;
  logic [BIN_W-1:0] pick_next;
  logic             pick_valid;
  logic             pick_fresh;
  logic [BIN_W-1:0] pick;
  logic [BIN_W-1:0] pick_start;

  assign bin_open = open;

  // confirm a candidate that is open and holds this node
  assign candidate = join_bin;
  assign candidate_last = last[candidate];
  assign confirm = join_valid & join_known & open[candidate] & (node[candidate] == join_node);
  assign allocate = join_valid & ~confirm & head_valid;
  assign park = join_valid & ~confirm & ~head_valid;

  assign next_position = candidate_last + 4'd1;
  assign position = confirm ? next_position : 4'd0;
  assign closing = confirm & (candidate_last == 4'd14);
  assign bin = confirm ? candidate : head;

  assign append_now = confirm | allocate;
  assign append_bin = bin;
  assign park_valid = park;
  assign park_slot = join_slot;

  // write the slot into its byte of the bin row
  assign row_waddr = 7'(bin);
  assign row_wdata = {8{join_slot}};
  assign row_wen_low = allocate | (confirm & ~next_position[3]);
  assign row_wen_high = confirm & next_position[3];
  assign row_wmask = confirm ? (64'hff << {next_position[2:0], 3'd0}) : 64'hff;

  // count the rays of each bin
  always_ff @(posedge clk) begin
    if (append_now) begin
      last[bin] <= position;
    end
  end

  // open on allocation, close when full or evicted
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= '0;
    end else begin
      if (allocate) begin
        open[head] <= 1'b1;
      end
      if (closing) begin
        open[candidate] <= 1'b0;
      end
      if (evict) begin
        open[sweep] <= 1'b0;
      end
    end
  end

  // queue closed bins for issue
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
    end else begin
      if (closing) begin
        ready[candidate] <= 1'b1;
      end
      if (evict) begin
        ready[sweep] <= 1'b1;
      end
      if (ready_take) begin
        ready[pick] <= 1'b0;
      end
    end
  end

  // free a bin when its row is read
  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
      free_count <= 8'(BINS);
    end else begin
      if (allocate) begin
        free[head] <= 1'b0;
      end
      if (ready_take) begin
        free[pick] <= 1'b1;
      end
      free_count <= free_count + 8'(ready_take) - 8'(allocate);
    end
  end

  assign free_bins = free_count != 8'd0;
  assign pressure = free_count < {1'b0, cfg_watermark};

  // The head is popped only here. After a pop the next head excludes it, because the map still shows it this cycle.
  for (genvar b = 0; b < BINS; b++) begin : exclude
    assign head_mask[b] = ~(head_valid & (head == BIN_W'(b)));
  end

  slice_find_first #(.WIDTH(BINS)) u_first_free (
    .bits  (free),
    .found (first_found),
    .index (first_free)
  );

  slice_find_first #(.WIDTH(BINS)) u_second_free (
    .bits  (free & head_mask),
    .found (second_found),
    .index (second_free)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head <= '0;
    end else if (allocate) begin
      head_valid <= second_found;
      head <= second_free;
    end else begin
      head_valid <= first_found;
      head <= first_free;
    end
  end

  // Stamp the node, round and directory place into the free head in every append cycle, to keep the late confirm off
  // the enable. The head is neither open nor ready, so an unused stamp does no harm.
  for (genvar b = 0; b < BINS; b++) begin : per_bin
    logic        stamp_clk;
    logic [23:0] node_stored;
    logic [7:0]  birth_stored;
    logic [6:0]  entry_stored;

    rtu_clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (join_valid & head_valid & (head == BIN_W'(b))),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      node_stored <= join_node;
      birth_stored <= round;
      entry_stored <= {join_set, way};
    end

    assign node[b] = node_stored;
    assign birth[b] = birth_stored;
    assign bin_entry[b] = entry_stored;
  end

  // sweep the open bins one a cycle
  slice_round_robin #(.WIDTH(BINS)) u_sweep_next (
    .bits  (open),
    .start (sweep + BIN_W'(1)),
    .found (sweep_found),
    .index (sweep_next)
  );

  assign wrap = sweep_found & (sweep_next <= sweep);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_valid <= 1'b0;
      sweep <= '0;
    end else begin
      sweep_valid <= sweep_found;
      sweep <= sweep_next;
    end
  end

  // count sweeper rounds
  rtu_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (reset | wrap),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    if (reset) begin
      round <= '0;
    end else begin
      round <= round + 8'd1;
    end
  end

  // Ages count sweeper rounds modulo 256. Eviction at the limit comes long before a wrap.
  assign visit = sweep_valid & open[sweep];
  assign age = round - birth[sweep];
  assign older = visit & (age > age_seen);

  // keep the highest age of the last round for pressure eviction
  rtu_clock_gate u_seen_gate (
    .clk         (clk),
    .enable      (reset | wrap | older),
    .test_enable (scan_en),
    .gated_clk   (seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    if (reset | wrap) begin
      age_seen <= '0;
    end else begin
      age_seen <= age;
    end
  end

  rtu_clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (reset | wrap),
    .test_enable (scan_en),
    .gated_clk   (oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    if (reset) begin
      oldest <= '0;
    end else begin
      oldest <= older ? age : age_seen;
    end
  end

  // Evict by age, or the oldest bins under pressure, but never the bin that the append stage holds.
  assign held = join_valid & join_known & (sweep == candidate);
  assign evict = visit & ~held & (((cfg_age != 8'd0) & (age >= cfg_age)) | (pressure & (age >= oldest)));

  // pick the next ready bin round-robin
  slice_round_robin #(.WIDTH(BINS)) u_pick_next (
    .bits  (ready),
    .start (pick_start),
    .found (pick_found),
    .index (pick_next)
  );

  // A taken pick stays in the register for one more cycle, so it is marked stale.
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_fresh <= 1'b0;
      pick <= '0;
      pick_start <= '0;
    end else begin
      pick_valid <= pick_found;
      pick_fresh <= ~ready_take;
      pick <= pick_next;
      if (ready_take | ready_skip) begin
        pick_start <= pick + BIN_W'(1);
      end
    end
  end

  assign ready_valid = pick_valid & pick_fresh;
  assign ready_node = node[pick];
  assign ready_bin = 7'(pick);
  assign ready_last = last[pick];
  assign row_ren = ready_take;
  assign row_raddr = 7'(pick);

  // choose the way, stepping aside from a write to the same way just before
  assign way = (last_write & (last_set == join_set) & (last_way == join_way)) ? ~join_way : join_way;

  assign dir_wen = allocate;
  assign dir_waddr = join_set;
  assign dir_wdata = {2{1'b0, 7'(head), join_node}};
  assign dir_wmask = way ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff};

  // valid bits, cleared by reset and at the end of memory test
  always_ff @(posedge clk) begin
    if (reset | bist_finish) begin
      dir_valid <= '0;
    end else if (allocate) begin
      dir_valid[{join_set, way}] <= 1'b1;
    end
  end

  // remember the last directory write for the lookup
  always_ff @(posedge clk) begin
    if (reset) begin
      last_write <= 1'b0;
    end else begin
      last_write <= allocate;
    end
  end

  rtu_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_set <= join_set;
    last_way <= way;
    last_node <= join_node;
    last_bin <= head;
  end

endmodule
