// Core register block

module top_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_word,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        refusal,
  output logic [31:0] read_data,
  output logic [23:0] root,
  output logic [26:0] node_base,
  output logic [7:0]  age,
  output logic [6:0]  watermark,
  output logic        flush,
  output logic        bist_start,
  output logic        bist_mode,
  input  logic        bist_done,
  input  logic [38:0] bist_fail,
  input  logic        ray_accepted,
  input  logic        retire_accepted,
  input  logic [3:0]  beats,
  input  logic        read_error,
  input  logic        draining
);

  localparam logic [31:0] ID_VALUE = 32'h5254_5501;

  // name the word addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_ROOT = 8'h02;
  localparam logic [7:0] ADDR_NODE_BASE = 8'h03;
  localparam logic [7:0] ADDR_AGE = 8'h04;
  localparam logic [7:0] ADDR_WATERMARK = 8'h05;
  localparam logic [7:0] ADDR_BIST_CTRL = 8'h06;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h07;
  localparam logic [7:0] ADDR_BIST_FAIL_LO = 8'h08;
  localparam logic [7:0] ADDR_BIST_FAIL_HI = 8'h09;
  localparam logic [7:0] ADDR_RAYS_IN = 8'h0A;
  localparam logic [7:0] ADDR_RAYS_OUT = 8'h0B;
  localparam logic [7:0] ADDR_TESTS = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h0D;

  logic        request_seen;
  logic        idle_seen;
  logic        access;
  logic        write;
  logic [31:0] read_value;
  logic        read_clk;
  logic        root_clk;
  logic        node_base_clk;
  logic        age_clk;
  logic [31:0] rays_in;
  logic [31:0] rays_out;
  logic [31:0] tests;
  logic [2:0]  beat_count;
  logic        rays_in_clk;
  logic        rays_out_clk;
  logic        tests_clk;

  // synchronize the ring request
  rtu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // A request raised before the core reset ended is ignored until it has been seen low.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_seen <= 1'b0;
    end else if (~request_seen) begin
      idle_seen <= 1'b1;
    end
  end

  // Report the ignored request, so that the ring node ends it with an error.
  always_ff @(posedge clk) begin
    refusal <= request_seen & (rst | ~idle_seen);
  end

  assign access = request_seen & idle_seen & ~acknowledge;
  assign write = access & request_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // decode the writes
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
      bist_start <= 1'b0;
      bist_mode <= 1'b0;
      watermark <= 7'd8;
    end else begin
      flush <= write & (request_word == ADDR_CTRL) & request_data[0];
      bist_start <= write & (request_word == ADDR_BIST_CTRL) & request_data[0];
      if (write & (request_word == ADDR_BIST_CTRL)) begin
        bist_mode <= request_data[1];
      end
      if (write & (request_word == ADDR_WATERMARK)) begin
        watermark <= request_data[6:0];
      end
    end
  end

  // hold the configuration
  rtu_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (rst | (write & (request_word == ADDR_ROOT))),
    .test_enable (test_enable),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (rst) begin
      root <= 24'd0;
    end else begin
      root <= request_data[23:0];
    end
  end

  rtu_clock_gate u_node_base_gate (
    .clk         (clk),
    .enable      (rst | (write & (request_word == ADDR_NODE_BASE))),
    .test_enable (test_enable),
    .gated_clk   (node_base_clk)
  );

  always_ff @(posedge node_base_clk) begin
    if (rst) begin
      node_base <= 27'd0;
    end else begin
      node_base <= request_data[31:5];
    end
  end

  rtu_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (rst | (write & (request_word == ADDR_AGE))),
    .test_enable (test_enable),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (rst) begin
      age <= 8'd64;
    end else begin
      age <= request_data[7:0];
    end
  end

  // count rays and beats
  rtu_clock_gate u_rays_in_gate (
    .clk         (clk),
    .enable      (rst | ray_accepted),
    .test_enable (test_enable),
    .gated_clk   (rays_in_clk)
  );

  always_ff @(posedge rays_in_clk) begin
    if (rst) begin
      rays_in <= 32'd0;
    end else begin
      rays_in <= rays_in + 32'd1;
    end
  end

  rtu_clock_gate u_rays_out_gate (
    .clk         (clk),
    .enable      (rst | retire_accepted),
    .test_enable (test_enable),
    .gated_clk   (rays_out_clk)
  );

  always_ff @(posedge rays_out_clk) begin
    if (rst) begin
      rays_out <= 32'd0;
    end else begin
      rays_out <= rays_out + 32'd1;
    end
  end

  // sum the lanes' beats a cycle ahead of the 32-bit add
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 3'd0;
    end else begin
      beat_count <= 3'(beats[0]) + 3'(beats[1]) + 3'(beats[2]) + 3'(beats[3]);
    end
  end

  rtu_clock_gate u_tests_gate (
    .clk         (clk),
    .enable      (rst | (beat_count != 3'd0)),
    .test_enable (test_enable),
    .gated_clk   (tests_clk)
  );

  always_ff @(posedge tests_clk) begin
    if (rst) begin
      tests <= 32'd0;
    end else begin
      tests <= tests + 32'(beat_count);
    end
  end

  // select the read word
  always_comb begin
    case (request_word)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_ROOT:         read_value = {8'd0, root};
      ADDR_NODE_BASE:    read_value = {node_base, 5'd0};
      ADDR_AGE:          read_value = {24'd0, age};
      ADDR_WATERMARK:    read_value = {25'd0, watermark};
      ADDR_BIST_CTRL:    read_value = {30'd0, bist_mode, 1'b0};
      ADDR_BIST_STATUS:  read_value = {30'd0, |bist_fail, bist_done};
      ADDR_BIST_FAIL_LO: read_value = bist_fail[31:0];
      ADDR_BIST_FAIL_HI: read_value = {25'd0, bist_fail[38:32]};
      ADDR_RAYS_IN:      read_value = rays_in;
      ADDR_RAYS_OUT:     read_value = rays_out;
      ADDR_TESTS:        read_value = tests;
      ADDR_STATUS:       read_value = {30'd0, draining, read_error};
      default:           read_value = 32'd0;
    endcase
  end

  // Read data stays put while the acknowledge is high, so the ring side may take it after synchronizing the acknowledge.
  rtu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
