// Bundle tag table

module slice_tag_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // allocation with the node request
  output logic        tag_ready,
  output logic [4:0]  tag_free,
  input  logic        tag_take,

  // node header of the bundle
  input  logic        header_write,
  input  logic [4:0]  header_tag,
  input  logic [23:0] header_base,
  input  logic        header_leaf,

  // beats leaving
  input  logic        beat_valid,
  input  logic [4:0]  beat_tag,
  input  logic        beat_last,

  // results returning
  input  logic        result_valid,
  input  logic [4:0]  result_tag,
  output logic [23:0] result_base,
  output logic        result_leaf
);

  localparam int TAGS = 32;

  logic [23:0]     base [TAGS];
  logic [TAGS-1:0] leaf;
  logic [4:0]      pending [TAGS];
  logic [TAGS-1:0] issuing;
  logic [TAGS-1:0] busy;
  logic            idle_found;
  logic [4:0]      idle_tag;
  logic            free_found;
  logic            free_fresh;

  for (genvar t = 0; t < TAGS; t++) begin : tag
    logic header_clk;
    logic beat;
    logic result;

    // hold the child base and leaf flag of the bundle
    rtu_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_write & (header_tag == 5'(t))),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    logic [23:0] base_stored;
    logic        leaf_stored;

    always_ff @(posedge header_clk) begin
      base_stored <= header_base;
      leaf_stored <= header_leaf;
    end

    assign base[t] = base_stored;
    assign leaf[t] = leaf_stored;

    // count the beats whose results are still out
    assign beat = beat_valid & (beat_tag == 5'(t));
    assign result = result_valid & (result_tag == 5'(t));

    always_ff @(posedge clk) begin
      if (reset) begin
        pending[t] <= '0;
      end else begin
        pending[t] <= pending[t] + 5'(beat) - 5'(result);
      end
    end

    // A tag stays busy until its last beat has left and every result is back.
    always_ff @(posedge clk) begin
      if (reset) begin
        issuing[t] <= 1'b0;
      end else if (tag_take & (tag_free == 5'(t))) begin
        issuing[t] <= 1'b1;
      end else if (beat & beat_last) begin
        issuing[t] <= 1'b0;
      end
    end

    assign busy[t] = issuing[t] | (pending[t] != 5'd0);
  end

  assign result_base = base[result_tag];
  assign result_leaf = leaf[result_tag];

  // find an idle tag
  slice_find_first #(.WIDTH(TAGS)) u_idle (
    .bits  (~busy),
    .found (idle_found),
    .index (idle_tag)
  );

  // A taken tag stays in the register for one more cycle, so it is marked stale.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_found <= 1'b0;
      free_fresh <= 1'b0;
    end else begin
      free_found <= idle_found;
      free_fresh <= ~tag_take;
    end
  end

  always_ff @(posedge clk) begin
    tag_free <= idle_tag;
  end

  assign tag_ready = free_found & free_fresh;

endmodule
