// Retirement merge

module top_retire (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [3:0]   rq_valid,
  input  logic [31:0]  rq_slot,
  input  logic [7:0]   rq_status,
  input  logic [127:0] rq_t,
  input  logic [127:0] rq_prim,
  output logic [3:0]   rq_pop,
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [1:0]   ret_status,
  output logic [9:0]   ret_id,
  output logic [31:0]  ret_t,
  output logic [31:0]  ret_prim,
  output logic [3:0]   rel_valid,
  output logic [7:0]   rel_slot
);

  logic [3:0]  popped_before;
  logic [3:0]  eligible;
  logic [1:0]  last_slice;
  logic [1:0]  pick;
  logic        pick_valid;
  logic        push;
  logic [75:0] incoming;
  logic        skid_valid;
  logic [75:0] skid;
  logic [75:0] head;
  logic        head_free;
  logic        head_fire;
  logic        head_load;
  logic        skid_load;
  logic        head_clk;
  logic        skid_clk;
  logic        release_clk;

  // A popped head shows its successor two cycles after rq_pop, so skip the slice until then.
  assign eligible = rq_valid & ~rq_pop & ~popped_before;

  // pick round-robin after the slice popped last
  always_comb begin
    pick = last_slice;
    pick_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[last_slice + 2'(step)]) begin
        pick = last_slice + 2'(step);
        pick_valid = 1'b1;
      end
    end
  end

  // pop only while the skid entry is free
  assign push = pick_valid & ~skid_valid;

  assign incoming = {rq_status[2*pick +: 2], pick, rq_slot[8*pick +: 8], rq_t[32*pick +: 32], rq_prim[32*pick +: 32]};

  // fill the port register and the skid entry
  assign head_fire = ret_valid & ret_ready;
  assign head_free = ~ret_valid | ret_ready;
  assign head_load = head_free & (skid_valid | push);
  assign skid_load = push & ~head_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_pop <= 4'b0000;
      popped_before <= 4'b0000;
      last_slice <= 2'd3;
      ret_valid <= 1'b0;
      skid_valid <= 1'b0;
      rel_valid <= 4'b0000;
    end else begin
      popped_before <= rq_pop;
      for (int s = 0; s < 4; s++) begin
        rq_pop[s] <= push & (pick == 2'(s));
        rel_valid[s] <= head_fire & (ret_id[9:8] == 2'(s));
      end
      if (push) begin
        last_slice <= pick;
      end
      if (head_free) begin
        ret_valid <= skid_valid | push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // load the head from the skid entry first
  rtu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : incoming;
  end

  rtu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  assign ret_status = head[75:74];
  assign ret_id = head[73:64];
  assign ret_t = head[63:32];
  assign ret_prim = head[31:0];

  // free the slot once the port took its retirement
  rtu_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (head_fire),
    .test_enable (test_enable),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    rel_slot <= ret_id[7:0];
  end

endmodule
