// Use of the directory word in the bin lookup

module lookup_use #(
  parameter bit ALIGNED = 1'b1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             next_valid,
  input  logic [7:0]       next_slot,
  input  logic [23:0]      next_node,
  input  logic             next_from_stack,
  input  logic [1:0]       next_position,
  input  logic [3:0][31:0] stack_rdata,
  input  logic [63:0]      word_first,
  input  logic [63:0]      word_second,
  input  logic [127:0]     dir_valid,
  input  logic [63:0]      bin_open,
  input  logic [63:0][6:0]  bin_entry,
  input  logic             last_write,
  input  logic [5:0]       last_set,
  input  logic             last_way,
  input  logic [23:0]      last_node,
  input  logic [5:0]       last_bin,
  input  logic             append_now,
  input  logic [5:0]       append_bin
);

  typedef struct packed {
    logic        dir_ren;
    logic [5:0]  dir_raddr;
    logic        join_valid;
    logic [7:0]  join_slot;
    logic [23:0] join_node;
    logic [5:0]  join_set;
    logic        join_way;
    logic        join_known;
    logic [5:0]  join_bin;
  } lookup_out_t;

  lookup_out_t out_first;
  lookup_out_t out_second;
  logic        after_read;

  slice_bin_lookup #(.BINS(64)) u_first (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .next_valid      (next_valid),
    .next_slot       (next_slot),
    .next_node       (next_node),
    .next_from_stack (next_from_stack),
    .next_position   (next_position),
    .stack_rdata     (stack_rdata),
    .dir_ren         (out_first.dir_ren),
    .dir_raddr       (out_first.dir_raddr),
    .dir_rdata       (word_first),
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
    .join_valid      (out_first.join_valid),
    .join_slot       (out_first.join_slot),
    .join_node       (out_first.join_node),
    .join_set        (out_first.join_set),
    .join_way        (out_first.join_way),
    .join_known      (out_first.join_known),
    .join_bin        (out_first.join_bin)
  );

  slice_bin_lookup #(.BINS(64)) u_second (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .next_valid      (next_valid),
    .next_slot       (next_slot),
    .next_node       (next_node),
    .next_from_stack (next_from_stack),
    .next_position   (next_position),
    .stack_rdata     (stack_rdata),
    .dir_ren         (out_second.dir_ren),
    .dir_raddr       (out_second.dir_raddr),
    .dir_rdata       (word_second),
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
    .join_valid      (out_second.join_valid),
    .join_slot       (out_second.join_slot),
    .join_node       (out_second.join_node),
    .join_set        (out_second.join_set),
    .join_way        (out_second.join_way),
    .join_known      (out_second.join_known),
    .join_bin        (out_second.join_bin)
  );

  // remember a read of the lookup's own
  always_ff @(posedge clk) begin
    after_read <= out_first.dir_ren;
  end

  // Hold the scan enable low, as in every mode but shift. It opens the clock gates in every cycle.
  always_comb begin
    assume (~scan_en);
  end

  // The words agree only in the cycle after a read, and are free values in any other.
  always_comb begin
    if (ALIGNED ? after_read : ~after_read) begin
      assume (word_first == word_second);
    end
  end

  // compare every output
  always_comb begin
    assert (out_first == out_second);
  end

endmodule
