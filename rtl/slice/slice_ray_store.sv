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
  output logic         write_force,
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

  logic       arrival_clk;
  logic       capture_clk;
  logic       write_pending;
  logic       write_now;
  logic       waiting;
  logic [1:0] wait_count;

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

  // Write the arrival in a cycle without a beat, but force it on the fourth cycle. Arrivals come at least five
  // cycles apart and a ray's first beat much later, so the record register is free and written in time.
  assign write_pending = arrival_valid | waiting;
  assign write_force = waiting & (wait_count == 2'd3);
  assign write_now = write_pending & ~beat_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      wait_count <= '0;
    end else begin
      waiting <= write_pending & ~write_now;
      if (arrival_valid) begin
        wait_count <= 2'd1;
      end else if (waiting) begin
        wait_count <= wait_count + 2'd1;
      end
    end
  end

  assign ray_ce = write_now | beat_read;
  assign ray_we = write_now;
  assign ray_addr = beat_read ? beat_slot : arrival_slot;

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
