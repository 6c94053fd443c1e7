// Bundle issue

module slice_issue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        hold_issue,

  // next ready bin and its row
  input  logic        ready_valid,
  input  logic [23:0] ready_node,
  input  logic [6:0]  ready_bin,
  input  logic [3:0]  ready_last,
  output logic        ready_take,
  output logic        ready_skip,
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
    REQUEST,
    WAIT,
    LOADED,
    STREAM,
    DRAIN
  } context_state_t;

  // Each context owns the node buffer of its number and holds one bundle from the take to its last beat.
  context_state_t state [2];
  context_state_t state_next [2];
  logic [127:0]   row [2];
  logic [3:0]     last [2];
  logic [4:0]     tag [2];
  logic           leaf [2];
  logic [23:0]    node [2];

  logic           hold;
  logic           header_valid;
  logic           header_context;
  logic [23:0]    header_data;
  logic           header_data_leaf;
  logic           header_clk;

  logic [1:0]     free;
  logic [1:0]     asked;
  logic [1:0]     arrive;
  logic [1:0]     answered;
  logic [1:0]     leaf_now;
  logic [1:0]     slow;
  logic [1:0]     same_node;
  logic [1:0]     same_slow;
  logic [6:0]     compared_bin;
  logic           fill;
  logic           older;
  logic [1:0]     can_send;
  logic           pending_send;
  logic           send;
  logic           send_context;
  logic           request_clk;
  logic           last_sent;

  logic [1:0]     header_now;
  logic [1:0]     startable;
  logic [1:0]     early;
  logic [1:0]     row_due;
  logic           early_walk;
  logic           ready_pick;
  logic           early_pick;
  logic           flush;
  logic           streaming;
  logic           stream;
  logic           walk;
  logic           walk_valid;
  logic [3:0]     index;
  logic [7:0]     slot_now;
  logic           at_last;

  logic [1:0]     buffer_busy;
  logic           prefetch_free;
  logic           prefetch_load;
  logic           prefetch_valid;
  logic [7:0]     prefetch_slot;
  logic [4:0]     prefetch_tag;
  logic           prefetch_buf;
  logic           prefetch_last;
  logic           prefetch_bottom;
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

  // Header bit 29 names the buffer, and so the context, that the answer belongs to.
  always_ff @(posedge header_clk) begin
    header_data <= nhdr_data[23:0];
    header_data_leaf <= nhdr_data[28];
    header_context <= nhdr_data[29];
  end

  // take a ready bin into a free context, an empty one first
  for (genvar c = 0; c < 2; c++) begin : free_context
    assign free[c] = (state[c] == EMPTY) | ((state[c] == DRAIN) & ~asked[c]);
  end

  assign fill = (state[0] == EMPTY) ? 1'b0 : ((state[1] == EMPTY) ? 1'b1 : ~free[0]);

  // Pass over a bin of the node that the other context has waited for too long to be a cache hit. Its bundle
  // would only wait for the same fill, so it is taken on a later round, when the node is in the cache. The
  // node compare is registered and holds while the pick stays the same.
  always_ff @(posedge clk) begin
    compared_bin <= ready_bin;
    same_node[0] <= ready_node == node[0];
    same_node[1] <= ready_node == node[1];
  end

  assign same_slow = slow & same_node & {2{compared_bin == ready_bin}};

  assign ready_skip = ready_valid & (|free) & (|same_slow);
  assign ready_take = ready_valid & (|free) & ~(|same_slow);

  // The new record must not reach the node buffer before the old bundle's last beat. That beat has left once it
  // starts, because a hit is answered three cycles after the request and the beat needs two to the port.
  for (genvar c = 0; c < 2; c++) begin : busy
    assign buffer_busy[c] = prefetch_valid & (prefetch_buf == 1'(c)) & ~beat_go;
    assign can_send[c] = (state[c] == REQUEST) & ~buffer_busy[c];
  end

  // request the node of the context taken first, or of the bin taken in this cycle
  assign pending_send = |can_send;
  assign send = tag_ready & (pending_send | (ready_take & ~buffer_busy[fill]));
  assign send_context = pending_send ? (can_send[older] ? older : ~older) : fill;
  assign tag_take = send;

  // load the bundle's header into its tag
  assign header_write = header_valid;
  assign header_tag = tag[header_context];
  assign header_base = header_data;
  assign header_leaf = header_data_leaf;

  // Stream a bundle to its end, then any context whose header is in, so that a context waiting for a miss holds up no other.
  for (genvar c = 0; c < 2; c++) begin : ready_context
    assign arrive[c] = header_valid & (header_context == 1'(c));
    assign answered[c] = ~asked[c] | arrive[c];
    assign leaf_now[c] = arrive[c] ? header_leaf : leaf[c];
    assign header_now[c] = arrive[c] & (state[c] == WAIT);
    assign startable[c] = (state[c] == LOADED) | header_now[c];
    assign early[c] = (state[c] == WAIT) & ~arrive[c] & ~slow[c] & ~row_due[c];
  end

  // With nothing to stream, load the first beat of a request that is young enough to be a hit, so that the beat
  // can start in the cycle its header arrives. It gives way if the request turns out slow and the other is ready.
  assign early_walk = ~streaming & ~(|startable) & (|early);
  assign ready_pick = ~startable[0] | ((state[1] == LOADED) & header_now[0]);
  assign early_pick = (early[1] & ~early[0]) | (&early & ~last_sent);
  assign walk = streaming ? stream : ((|startable) ? ready_pick : early_pick);
  assign walk_valid = streaming | (|startable) | early_walk;
  assign flush = prefetch_valid & ~answered[prefetch_buf] & slow[prefetch_buf] & startable[~prefetch_buf];
  assign slot_now = row[walk][8*index +: 8];
  assign at_last = index == last[walk];
  assign issue_slot = slot_now;
  assign prefetch_free = ~prefetch_valid | beat_go;
  assign prefetch_load = prefetch_free & walk_valid;

  // step the contexts
  for (genvar c = 0; c < 2; c++) begin : buffer
    logic row_clk;
    logic take_here;
    logic walk_here;

    assign take_here = ready_take & (fill == 1'(c));
    assign walk_here = prefetch_load & (walk == 1'(c));

    always_comb begin
      state_next[c] = state[c];
      case (state[c])
        EMPTY: begin
          if (take_here) begin
            state_next[c] = (send & (send_context == 1'(c))) ? WAIT : REQUEST;
          end
        end
        REQUEST: begin
          if (send & (send_context == 1'(c))) begin
            state_next[c] = WAIT;
          end
        end
        WAIT, LOADED: begin
          if (walk_here) begin
            state_next[c] = at_last ? DRAIN : STREAM;
          end else if (header_now[c]) begin
            state_next[c] = LOADED;
          end
        end
        STREAM: begin
          if (flush & (prefetch_buf == 1'(c))) begin
            state_next[c] = WAIT;
          end else if (walk_here & at_last) begin
            state_next[c] = DRAIN;
          end
        end
        default: begin
          if (flush & (prefetch_buf == 1'(c))) begin
            state_next[c] = WAIT;
          end else if (take_here) begin
            state_next[c] = (send & (send_context == 1'(c))) ? WAIT : REQUEST;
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
    always_ff @(posedge clk) begin
      if (reset) begin
        row_due[c] <= 1'b0;
      end else begin
        row_due[c] <= take_here;
      end
    end

    rtu_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_due[c]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [127:0] row_stored;

    always_ff @(posedge row_clk) begin
      row_stored <= {row_high, row_low};
    end

    assign row[c] = row_stored;

    // hold the node of the taken bin until its request
    logic        node_clk;
    logic [23:0] node_stored;

    rtu_clock_gate u_node_gate (
      .clk         (clk),
      .enable      (take_here),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    always_ff @(posedge node_clk) begin
      node_stored <= ready_node;
    end

    assign node[c] = node_stored;

    // mark a request from its send to its header, and once it has waited longer than a cache hit takes
    logic [2:0] wait_count;

    always_ff @(posedge clk) begin
      if (reset) begin
        asked[c] <= 1'b0;
      end else if (send & (send_context == 1'(c))) begin
        asked[c] <= 1'b1;
      end else if (arrive[c]) begin
        asked[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (~asked[c]) begin
        wait_count <= '0;
      end else if (wait_count != 3'd7) begin
        wait_count <= wait_count + 3'd1;
      end
    end

    assign slow[c] = asked[c] & (wait_count >= 3'd5);

    always_ff @(posedge clk) begin
      if (take_here) begin
        last[c] <= ready_last;
      end
      if (send & (send_context == 1'(c))) begin
        tag[c] <= tag_free;
      end
      if (header_valid & (header_context == 1'(c))) begin
        leaf[c] <= header_leaf;
      end
    end
  end

  // order of takes, requests and streams
  always_ff @(posedge clk) begin
    if (reset) begin
      older <= 1'b0;
      last_sent <= 1'b0;
      streaming <= 1'b0;
      stream <= 1'b0;
      index <= '0;
      nreq_valid <= 1'b0;
    end else begin
      if (ready_take) begin
        older <= (state[~fill] == REQUEST) ? ~fill : fill;
      end
      if (send) begin
        last_sent <= send_context;
      end
      if (flush) begin
        streaming <= 1'b0;
        index <= '0;
      end else if (prefetch_load) begin
        stream <= walk;
        if (at_last) begin
          streaming <= 1'b0;
          index <= '0;
        end else begin
          streaming <= 1'b1;
          index <= index + 4'd1;
        end
      end
      nreq_valid <= send;
    end
  end

  // node request registers
  rtu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    nreq_node <= pending_send ? node[send_context] : ready_node;
    nreq_buf <= send_context;
  end

  // prefetch the next beat and decide whether it needs a retirement credit
  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_valid <= 1'b0;
    end else if (prefetch_load) begin
      prefetch_valid <= 1'b1;
    end else if (beat_go | flush) begin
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
    prefetch_tag <= tag[walk];
    prefetch_buf <= walk;
    prefetch_last <= at_last;
    prefetch_bottom <= issue_below == 2'd0;
  end

  // A beat can retire its ray at a leaf or at the stack's last entry, and the leaf flag may come with the header in this cycle.
  assign prefetch_reserve = prefetch_bottom | leaf_now[prefetch_buf];

  // start the beat once its header is in, unless held, blocked by an arrival write that waited too long, or short of a credit
  assign beat_go = prefetch_valid & answered[prefetch_buf] & ~hold & ~store_busy & (~prefetch_reserve | credit_ready);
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
