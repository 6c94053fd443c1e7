// Bin directory lookup

module slice_bin_lookup #(
  parameter int BINS = 128,
  localparam int BIN_W = $clog2(BINS)
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // ray from the traversal step
  input  logic             next_valid,
  input  logic [7:0]       next_slot,
  input  logic [23:0]      next_node,
  input  logic             next_from_stack,
  input  logic [1:0]       next_position,
  input  logic [3:0][31:0] stack_rdata,

  // directory read port
  output logic             dir_ren,
  output logic [5:0]       dir_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      dir_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // allocator state
  input  logic [127:0]     dir_valid,
  input  logic [BINS-1:0]  bin_open,
  input  logic [BINS-1:0][6:0] bin_entry,
  input  logic             last_write,
  input  logic [5:0]       last_set,
  input  logic             last_way,
  input  logic [23:0]      last_node,
  input  logic [BIN_W-1:0] last_bin,
  input  logic             append_now,
  input  logic [BIN_W-1:0] append_bin,

  // ray to the append stage
  output logic             join_valid,
  output logic [7:0]       join_slot,
  output logic [23:0]      join_node,
  output logic [5:0]       join_set,
  output logic             join_way,
  output logic             join_known,
  output logic [BIN_W-1:0] join_bin
);

  logic [23:0] node;
  logic [5:0]  set;

  logic        lookup_valid;
  logic [7:0]  lookup_slot;
  logic [23:0] lookup_node;
  logic [5:0]  lookup_set;
  logic [1:0]  lookup_ways;
  logic        lookup_clk;

  logic        last_here;
  logic [1:0]  way_written;
  logic [1:0]  way_valid;
  logic [23:0] way_node [2];
  logic [BIN_W-1:0] way_bin [2];
  logic [BIN_W-1:0] read_bin [2];
  logic [BINS-1:0] place_match [2];
  logic [1:0]  read_live;
  logic [1:0]  way_hit;
  logic [1:0]  way_busy;
  logic [1:0]  live_hit;
  logic        same_node;
  logic        follow;
  logic        known;
  logic [BIN_W-1:0] candidate;
  logic        victim;
  logic        spare_way;
  logic        join_clk;

  // take the node from the stack when the step popped
  assign node = next_from_stack ? stack_rdata[next_position][23:0] : next_node;

  // Fold the node into six bits. Siblings differ in their low bits, so they spread over sets.
  assign set = node[5:0] ^ node[11:6] ^ node[17:12] ^ node[23:18];

  assign dir_ren = next_valid;
  assign dir_raddr = set;

  // register the read
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= next_valid;
    end
  end

  rtu_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_slot <= next_slot;
    lookup_node <= node;
    lookup_set <= set;
    lookup_ways <= dir_valid[2*set +: 2];
  end

  // Mark the bins whose last directory entry lies in this set, one map a way, while the set is read.
  for (genvar w = 0; w < 2; w++) begin : place
    always_ff @(posedge lookup_clk) begin
      for (int b = 0; b < BINS; b++) begin
        place_match[w][b] <= bin_entry[b] == {set, 1'(w)};
      end
    end
  end

  // The read missed the write made in the same cycle, so the way that write filled holds the written entry.
  assign last_here = last_write & (last_set == lookup_set);

  // compare both ways
  for (genvar w = 0; w < 2; w++) begin : way
    assign way_written[w] = last_here & (last_way == 1'(w));
    assign way_valid[w] = way_written[w] | lookup_ways[w];
    assign way_node[w] = way_written[w] ? last_node : dir_rdata[32*w +: 24];
    assign read_bin[w] = dir_rdata[32*w+24 +: BIN_W];
    assign way_bin[w] = way_written[w] ? last_bin : read_bin[w];
    assign way_hit[w] = way_valid[w] & (way_node[w] == lookup_node);

    // An entry is live only while its bin is open and the entry is the one that the bin was last given. The map
    // predates the last write, whose bin has just been given another place.
    assign read_live[w] = lookup_ways[w] & bin_open[read_bin[w]] & place_match[w][read_bin[w]]
                          & ~(last_write & (read_bin[w] == last_bin));
    assign way_busy[w] = way_written[w] | read_live[w];
    assign live_hit[w] = way_hit[w] & way_busy[w];
  end

  // A ray right behind one of the same node joins the bin that ray ends in.
  assign same_node = join_valid & (join_node == lookup_node);
  assign follow = same_node & append_now;

  assign known = |live_hit;
  assign candidate = live_hit[0] ? way_bin[0] : way_bin[1];

  // Reuse the way of a hit, else take an idle way.
  always_comb begin
    if (live_hit[0]) begin
      victim = 1'b0;
    end else if (live_hit[1]) begin
      victim = 1'b1;
    end else if (way_hit[0]) begin
      victim = 1'b0;
    end else if (way_hit[1]) begin
      victim = 1'b1;
    end else if (~way_busy[0]) begin
      victim = 1'b0;
    end else if (~way_busy[1]) begin
      victim = 1'b1;
    end else begin
      victim = spare_way;
    end
  end

  // alternate the way taken when both are busy
  always_ff @(posedge clk) begin
    if (reset) begin
      spare_way <= 1'b0;
    end else if (lookup_valid & ~known & (&way_busy)) begin
      spare_way <= ~spare_way;
    end
  end

  // register the candidate for the append stage
  always_ff @(posedge clk) begin
    if (reset) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= lookup_valid;
    end
  end

  rtu_clock_gate u_join_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (join_clk)
  );

  always_ff @(posedge join_clk) begin
    join_slot <= lookup_slot;
    join_node <= lookup_node;
    join_set <= lookup_set;
    join_way <= victim;
    join_known <= follow | known;
    join_bin <= follow ? append_bin : candidate;
  end

endmodule
