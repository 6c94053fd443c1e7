// Ray dealer

module top_dealer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         ray_valid,
  input  logic [255:0] ray_data,
  output logic         ray_ready,
  output logic [9:0]   ray_id,
  input  logic [3:0]   slot_valid,
  input  logic [31:0]  slot_id,
  output logic [3:0]   arr_valid,
  output logic [7:0]   arr_slot,
  output logic [255:0] arr_ray
);

  logic       accept;
  logic [1:0] offer_slice;
  logic [3:0] offer_mask;
  logic [3:0] taken;
  logic [3:0] taken_last;
  logic [3:0] taken_before;
  logic [3:0] eligible_kept;
  logic [3:0] eligible_taken;
  logic [1:0] last_slice;
  logic [1:0] pick_kept;
  logic [1:0] pick_taken;
  logic       pick_kept_valid;
  logic       pick_taken_valid;
  logic [9:0] id_kept;
  logic [9:0] id_taken;
  logic       arrival_clk;

  assign accept = ray_valid & ray_ready;
  assign offer_slice = ray_id[9:8];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      offer_mask[s] = offer_slice == 2'(s);
    end
  end

  assign taken = {4{accept}} & offer_mask;

  // A taken offer stays visible until the cycle after arr_valid, so its slice is left out of this pick and the next two.
  assign eligible_kept = slot_valid & ~taken_last & ~taken_before;
  assign eligible_taken = eligible_kept & ~offer_mask;

  // Pick for both outcomes of this cycle, so that ray_valid only selects between them.
  always_comb begin
    pick_kept = last_slice;
    pick_kept_valid = 1'b0;
    pick_taken = offer_slice;
    pick_taken_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (eligible_kept[last_slice + 2'(step)]) begin
        pick_kept = last_slice + 2'(step);
        pick_kept_valid = 1'b1;
      end
      if (eligible_taken[offer_slice + 2'(step)]) begin
        pick_taken = offer_slice + 2'(step);
        pick_taken_valid = 1'b1;
      end
    end
  end

  assign id_kept = {pick_kept, slot_id[8*pick_kept +: 8]};
  assign id_taken = {pick_taken, slot_id[8*pick_taken +: 8]};

  // register the offer
  always_ff @(posedge clk) begin
    if (rst) begin
      ray_ready <= 1'b0;
      taken_last <= 4'b0000;
      taken_before <= 4'b0000;
      arr_valid <= 4'b0000;
      last_slice <= 2'd3;
    end else begin
      ray_ready <= accept ? pick_taken_valid : pick_kept_valid;
      taken_last <= taken;
      taken_before <= taken_last;
      arr_valid <= taken;
      if (accept) begin
        last_slice <= offer_slice;
      end
    end
  end

  always_ff @(posedge clk) begin
    ray_id <= accept ? id_taken : id_kept;
  end

  // capture the accepted ray
  rtu_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arr_slot <= ray_id[7:0];
    arr_ray <= ray_data;
  end

endmodule
