// Retirement queue

module slice_retire_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // retirements from the traversal step
  input  logic        push_valid,
  input  logic [7:0]  push_slot,
  input  logic [1:0]  push_status,
  input  logic [31:0] push_t,
  input  logic [31:0] push_prim,

  // credits
  input  logic        credit_take,
  input  logic        credit_return,
  output logic        credit_ready,

  // queue head port
  output logic        rq_valid,
  output logic [7:0]  rq_slot,
  output logic [1:0]  rq_status,
  output logic [31:0] rq_t,
  output logic [31:0] rq_prim,
  input  logic        rq_pop
);

  localparam int DEPTH = 32;
  localparam int ENTRY_W = 74;

  // Each reserved beat owns a place in the queue or in the head register.
  localparam int CREDITS = DEPTH + 1;

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [ENTRY_W-1:0] push_entry;
  logic [4:0]         write_index;
  logic [4:0]         read_index;
  logic [5:0]         count;
  logic               pop;
  logic               head_load;
  logic               head_clk;
  logic [5:0]         credits;

  // capture the pop
  always_ff @(posedge clk) begin
    if (reset) begin
      pop <= 1'b0;
    end else begin
      pop <= rq_pop;
    end
  end

  // store retirements
  assign push_entry = {push_slot, push_status, push_t, push_prim};

  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic entry_clk;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid & (write_index == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entry[i] = stored;
  end

  // refill the head register after a pop
  assign head_load = (~rq_valid | pop) & (count != 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      rq_valid <= 1'b0;
    end else begin
      if (push_valid) begin
        write_index <= write_index + 5'd1;
      end
      if (head_load) begin
        read_index <= read_index + 5'd1;
      end
      count <= count + 6'(push_valid) - 6'(head_load);
      if (head_load) begin
        rq_valid <= 1'b1;
      end else if (pop) begin
        rq_valid <= 1'b0;
      end
    end
  end

  rtu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {rq_slot, rq_status, rq_t, rq_prim} <= entry[read_index];
  end

  // reserve for beats that can retire their ray
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 6'(CREDITS);
    end else begin
      credits <= credits - 6'(credit_take) + 6'(credit_return) + 6'(pop);
    end
  end

  assign credit_ready = credits != 6'd0;

endmodule
