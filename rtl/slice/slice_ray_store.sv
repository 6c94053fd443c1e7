// Ray store ports

module slice_ray_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // arrival port
  input  logic         arr_valid,
  input  logic [7:0]   arr_slot,
  input  logic [255:0] arr_ray,
  output logic         arrival_valid,
  output logic [7:0]   arrival_slot,

  // beat read
  input  logic         beat_read,
  input  logic [7:0]   beat_slot,
  input  logic         beat_capture,
  output logic [255:0] bnd_ray,

  // ray memories
  output logic         ray_ce,
  output logic         ray_we,
  output logic [7:0]   ray_addr,
  output logic [255:0] ray_wdata,
  input  logic [255:0] ray_rdata
);

  logic arrival_clk;
  logic capture_clk;

  // capture the arrival port
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= arr_valid;
    end
  end

  rtu_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (arr_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_slot <= arr_slot;
    ray_wdata <= arr_ray;
  end

  // An arrival writes first. The beat waits for the next cycle.
  assign ray_ce = arrival_valid | beat_read;
  assign ray_we = arrival_valid;
  assign ray_addr = arrival_valid ? arrival_slot : beat_slot;

  // register the beat's ray for the port
  rtu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (beat_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bnd_ray <= ray_rdata;
  end

endmodule
