// Bundle issue

module slice_issue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        hold_issue,

  // next ready bin and its row
  input  logic        ready_valid,
  input  logic [23:0] ready_node,
  input  logic [3:0]  ready_last,
  output logic        ready_take,
  input  logic [63:0] row_low,
  input  logic [63:0] row_high,

  // node request port
  output logic        nreq_valid,
  output logic [23:0] nreq_node,
  output logic        nreq_buf,
  input  logic        nhdr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] nhdr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // bundle tags
  input  logic        tag_ready,
  input  logic [4:0]  tag_free,
  output logic        tag_take,
  output logic        header_write,
  output logic [4:0]  header_tag,
  output logic [23:0] header_base,
  output logic        header_leaf,
  output logic        beat_valid,
  output logic [4:0]  beat_tag,
  output logic        beat_last,

  // stack depth of the next beat's ray
  output logic [7:0]  issue_slot,
  input  logic [1:0]  issue_below,

  // retirement credits
  input  logic        credit_ready,
  output logic        credit_take,

  // ray store
  input  logic        store_busy,
  output logic        beat_read,
  output logic [7:0]  beat_slot,
  output logic        beat_capture,

  // bundle port
  output logic        bnd_valid,
  output logic [7:0]  bnd_slot,
  output logic [4:0]  bnd_tag,
  output logic        bnd_buf
);

  typedef enum logic [2:0] {
    EMPTY,
    READ,
    REQUEST,
    WAIT,
    STREAM,
    DRAIN
  } context_state_t;

  context_state_t state [2];
  context_state_t state_next [2];
  logic [127:0]   row [2];
  logic [3:0]     last [2];
  logic [4:0]     tag [2];
  logic           leaf [2];

  logic           hold;
  logic           header_valid;
  logic [23:0]    header_data;
  logic           header_data_leaf;
  logic           header_clk;

  logic           fill;
  logic           stream;
  logic [3:0]     index;
  logic           requesting;
  logic           request_context;
  logic           send;
  logic           header;
  logic           request_clk;

  logic [1:0]     buffer_busy;
  logic           header_now;
  logic           stream_leaf;
  logic [7:0]     slot_now;
  logic           at_last;
  logic           prefetch_free;
  logic           prefetch_load;
  logic           prefetch_valid;
  logic [7:0]     prefetch_slot;
  logic [4:0]     prefetch_tag;
  logic           prefetch_buf;
  logic           prefetch_last;
  logic           prefetch_reserve;
  logic           prefetch_clk;
  logic           beat_go;

  logic           launch_valid;
  logic [7:0]     launch_slot;
  logic [4:0]     launch_tag;
  logic           launch_buf;
  logic           launch_clk;
  logic           port_clk;

  // capture the inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b1;
      header_valid <= 1'b0;
    end else begin
      hold <= hold_issue;
      header_valid <= nhdr_valid;
    end
  end

  rtu_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (nhdr_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_data <= nhdr_data[23:0];
    header_data_leaf <= nhdr_data[28];
  end

  // Take a ready bin once the context's last slot has moved on. The node register serves one request at a time, so the other context must have sent its own.
  assign ready_take = ready_valid & ((state[fill] == EMPTY) | (state[fill] == DRAIN)) & (state[~fill] != READ) & (state[~fill] != REQUEST);

  // The new record must not reach the node buffer before the old bundle's last beat, so no beat of that buffer may wait in the prefetch or launch register.
  for (genvar c = 0; c < 2; c++) begin : busy
    assign buffer_busy[c] = (prefetch_valid & (prefetch_buf == 1'(c))) | (launch_valid & (launch_buf == 1'(c)));
  end

  // request the node of the context filled last
  assign send = (state[~fill] == REQUEST) & ~requesting & tag_ready & ~buffer_busy[~fill];
  assign tag_take = send;
  assign header = header_valid & requesting;

  // load the bundle's header into its tag
  assign header_write = header;
  assign header_tag = tag[request_context];
  assign header_base = header_data;
  assign header_leaf = header_data_leaf;

  // walk the streaming context, from the cycle its header is registered
  assign header_now = header & (request_context == stream) & (state[stream] == WAIT);
  assign stream_leaf = header_now ? header_leaf : leaf[stream];
  assign slot_now = row[stream][8*index +: 8];
  assign at_last = index == last[stream];
  assign issue_slot = slot_now;
  assign prefetch_free = ~prefetch_valid | beat_go;
  assign prefetch_load = prefetch_free & ((state[stream] == STREAM) | header_now);

  // step the contexts
  for (genvar c = 0; c < 2; c++) begin : buffer
    logic row_clk;

    always_comb begin
      state_next[c] = state[c];
      case (state[c])
        EMPTY: begin
          if (ready_take & (fill == 1'(c))) begin
            state_next[c] = READ;
          end
        end
        READ: begin
          state_next[c] = REQUEST;
        end
        REQUEST: begin
          if (send & (~fill == 1'(c))) begin
            state_next[c] = WAIT;
          end
        end
        WAIT: begin
          if (prefetch_load & at_last & (stream == 1'(c))) begin
            state_next[c] = DRAIN;
          end else if (header & (request_context == 1'(c))) begin
            state_next[c] = STREAM;
          end
        end
        STREAM: begin
          if (prefetch_load & at_last & (stream == 1'(c))) begin
            state_next[c] = DRAIN;
          end
        end
        default: begin
          if (ready_take & (fill == 1'(c))) begin
            state_next[c] = READ;
          end else if (beat_go & prefetch_last & (prefetch_buf == 1'(c))) begin
            state_next[c] = EMPTY;
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        state[c] <= EMPTY;
      end else begin
        state[c] <= state_next[c];
      end
    end

    // hold the row read in the cycle after the take
    rtu_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (state[c] == READ),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [127:0] row_stored;

    always_ff @(posedge row_clk) begin
      row_stored <= {row_high, row_low};
    end

    assign row[c] = row_stored;

    always_ff @(posedge clk) begin
      if (ready_take & (fill == 1'(c))) begin
        last[c] <= ready_last;
      end
      if (send & (~fill == 1'(c))) begin
        tag[c] <= tag_free;
      end
      if (header & (request_context == 1'(c))) begin
        leaf[c] <= header_leaf;
      end
    end
  end

  // order of fills, requests and streams
  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 1'b0;
      stream <= 1'b0;
      index <= '0;
      requesting <= 1'b0;
      request_context <= 1'b0;
      nreq_valid <= 1'b0;
    end else begin
      if (ready_take) begin
        fill <= ~fill;
      end
      if (prefetch_load) begin
        if (at_last) begin
          stream <= ~stream;
          index <= '0;
        end else begin
          index <= index + 4'd1;
        end
      end
      if (send) begin
        requesting <= 1'b1;
        request_context <= ~fill;
      end else if (header) begin
        requesting <= 1'b0;
      end
      nreq_valid <= send;
    end
  end

  // node request registers
  rtu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (ready_take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    nreq_node <= ready_node;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      nreq_buf <= ~fill;
    end
  end

  // prefetch the next beat and decide whether it needs a retirement credit
  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_valid <= 1'b0;
    end else if (prefetch_load) begin
      prefetch_valid <= 1'b1;
    end else if (beat_go) begin
      prefetch_valid <= 1'b0;
    end
  end

  rtu_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (prefetch_load),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_slot <= slot_now;
    prefetch_tag <= tag[stream];
    prefetch_buf <= stream;
    prefetch_last <= at_last;
    prefetch_reserve <= stream_leaf | (issue_below == 2'd0);
  end

  // start the beat unless held, blocked by an arrival write, or short of a credit
  assign beat_go = prefetch_valid & ~hold & ~store_busy & (~prefetch_reserve | credit_ready);
  assign beat_read = beat_go;
  assign beat_slot = prefetch_slot;
  assign beat_valid = beat_go;
  assign beat_tag = prefetch_tag;
  assign beat_last = prefetch_last;
  assign credit_take = beat_go & prefetch_reserve;

  // register the beat while the ray is read
  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
      bnd_valid <= 1'b0;
    end else begin
      launch_valid <= beat_go;
      bnd_valid <= launch_valid;
    end
  end

  rtu_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (beat_go),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_slot <= prefetch_slot;
    launch_tag <= prefetch_tag;
    launch_buf <= prefetch_buf;
  end

  assign beat_capture = launch_valid;

  rtu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (launch_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    bnd_slot <= launch_slot;
    bnd_tag <= launch_tag;
    bnd_buf <= launch_buf;
  end

endmodule
