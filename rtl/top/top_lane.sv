// Bundle and result lane

module top_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         power_rst,
  input  logic         test_enable,
  input  logic         slice_bnd_valid,
  input  logic [7:0]   slice_bnd_slot,
  input  logic [4:0]   slice_bnd_tag,
  input  logic         slice_bnd_buf,
  input  logic [255:0] slice_bnd_ray,
  output logic         bnd_valid,
  output logic [7:0]   bnd_slot,
  output logic [4:0]   bnd_tag,
  output logic         bnd_buf,
  output logic [255:0] bnd_ray,
  input  logic         res_valid,
  input  logic [7:0]   res_slot,
  input  logic [4:0]   res_tag,
  input  logic [3:0]   res_mask,
  input  logic [7:0]   res_order,
  input  logic         res_hit,
  input  logic [31:0]  res_t,
  input  logic [31:0]  res_prim,
  output logic         slice_res_valid,
  output logic [7:0]   slice_res_slot,
  output logic [4:0]   slice_res_tag,
  output logic [3:0]   slice_res_mask,
  output logic [7:0]   slice_res_order,
  output logic         slice_res_hit,
  output logic [31:0]  slice_res_t,
  output logic [31:0]  slice_res_prim,
  output logic         hold_issue
);

  logic       beat_clk;
  logic       result_clk;
  logic       result_taken;
  logic [5:0] in_flight;
  logic [5:0] in_flight_next;

  // register the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      bnd_valid <= 1'b0;
    end else begin
      bnd_valid <= slice_bnd_valid;
    end
  end

  rtu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (slice_bnd_valid),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    bnd_slot <= slice_bnd_slot;
    bnd_tag <= slice_bnd_tag;
    bnd_buf <= slice_bnd_buf;
    bnd_ray <= slice_bnd_ray;
  end

  // Results keep arriving through a core reset, so their valid register and the count follow only the power-on reset.
  always_ff @(posedge clk) begin
    if (power_rst) begin
      result_taken <= 1'b0;
    end else begin
      result_taken <= res_valid;
    end
  end

  rtu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    slice_res_slot <= res_slot;
    slice_res_tag <= res_tag;
    slice_res_mask <= res_mask;
    slice_res_order <= res_order;
    slice_res_hit <= res_hit;
    slice_res_t <= res_t;
    slice_res_prim <= res_prim;
  end

  // count results in flight
  assign in_flight_next = in_flight + 6'(bnd_valid) - 6'(result_taken);

  always_ff @(posedge clk) begin
    if (power_rst) begin
      in_flight <= 6'd0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // drop results and hold issue after a core reset until the count is zero
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_issue <= 1'b1;
    end else if (in_flight_next == 6'd0) begin
      hold_issue <= 1'b0;
    end
  end

  assign slice_res_valid = result_taken & ~hold_issue;

endmodule
