// Ray state and slot offer

module slice_ray_table (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  // arrival, already registered
  input  logic       arrival_valid,
  input  logic [7:0] arrival_slot,

  // release port
  input  logic       rel_valid,
  input  logic [7:0] rel_slot,

  // slot offer port
  output logic       slot_valid,
  output logic [7:0] slot_id,

  // arrival queue head
  output logic       arrival_pending,
  output logic [7:0] arrival_head,
  input  logic       arrival_take,

  // state of the ray in result decode
  input  logic [7:0] result_slot,
  output logic [1:0] result_below,
  output logic [1:0] result_top,
  output logic       result_overflow,

  // state update from the traversal step
  input  logic       state_write,
  input  logic [7:0] state_slot,
  input  logic [1:0] state_below,
  input  logic [1:0] state_top,
  input  logic       state_overflow,

  // unparking
  output logic       unpark_valid,
  output logic [7:0] unpark_slot,
  output logic [1:0] unpark_top,
  input  logic       unpark_take,

  // parking from the append stage
  input  logic       park_valid,
  input  logic [7:0] park_slot,

  // stack depth of the next beat
  input  logic [7:0] issue_slot,
  output logic [1:0] issue_below
);

  localparam int SLOTS = 256;
  localparam int QUEUE_DEPTH = 4;

  logic [SLOTS-1:0] in_use;
  logic [SLOTS-1:0] parked;
  logic [1:0]       below [SLOTS];
  logic [1:0]       top [SLOTS];
  logic [SLOTS-1:0] overflow;

  logic             release_valid;
  logic [7:0]       release_slot;
  logic             release_clk;

  logic             free_found;
  logic [7:0]       free_slot;
  logic             offer_load;
  logic             offer_clk;

  logic [7:0]       queue [QUEUE_DEPTH];
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;
  logic             queue_room;

  logic             parked_found;
  logic [7:0]       parked_first;
  logic             unpark_found;
  logic             unpark_fresh;

  // capture the release port
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= rel_valid;
    end
  end

  rtu_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (rel_valid),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_slot <= rel_slot;
  end

  // mark slots in use from arrival until release
  always_ff @(posedge clk) begin
    if (reset) begin
      in_use <= '0;
    end else begin
      if (arrival_valid) begin
        in_use[arrival_slot] <= 1'b1;
      end
      if (release_valid) begin
        in_use[release_slot] <= 1'b0;
      end
    end
  end

  // keep the stack position, depth and overflow flag of each ray
  always_ff @(posedge clk) begin
    if (state_write) begin
      below[state_slot] <= state_below;
      top[state_slot] <= state_top;
      overflow[state_slot] <= state_overflow;
    end
  end

  assign result_below = below[result_slot];
  assign result_top = top[result_slot];
  assign result_overflow = overflow[result_slot];
  assign issue_below = below[issue_slot];

  // park and unpark
  always_ff @(posedge clk) begin
    if (reset) begin
      parked <= '0;
    end else begin
      if (park_valid) begin
        parked[park_slot] <= 1'b1;
      end
      if (unpark_take) begin
        parked[unpark_slot] <= 1'b0;
      end
    end
  end

  // find the next parked ray
  slice_find_first #(.WIDTH(SLOTS)) u_parked_first (
    .bits  (parked),
    .found (parked_found),
    .index (parked_first)
  );

  // A taken candidate stays in the register for one more cycle, so it is marked stale until the search sees its cleared bit.
  always_ff @(posedge clk) begin
    if (reset) begin
      unpark_found <= 1'b0;
      unpark_fresh <= 1'b0;
    end else begin
      unpark_found <= parked_found;
      unpark_fresh <= ~unpark_take;
    end
  end

  assign unpark_valid = unpark_found & unpark_fresh;

  always_ff @(posedge clk) begin
    unpark_slot <= parked_first;
    unpark_top <= top[parked_first];
  end

  // arrival queue
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (arrival_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (arrival_take) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(arrival_valid) - 3'(arrival_take);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entry
    logic entry_clk;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrival_valid & (queue_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= arrival_slot;
    end

    assign queue[i] = stored;
  end

  assign arrival_pending = queue_count != 3'd0;
  assign arrival_head = queue[queue_read];
  assign queue_room = queue_count != 3'(QUEUE_DEPTH);

  // find a free slot to offer
  slice_find_first #(.WIDTH(SLOTS)) u_free_first (
    .bits  (~in_use),
    .found (free_found),
    .index (free_slot)
  );

  // An offer stays until its arrival. The next offer follows one cycle later, once the arrival shows in in_use.
  assign offer_load = ~slot_valid & ~arrival_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else if (arrival_valid) begin
      slot_valid <= 1'b0;
    end else if (~slot_valid) begin
      slot_valid <= free_found & queue_room;
    end
  end

  rtu_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_load),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    slot_id <= free_slot;
  end

endmodule
