// Register ring node

module top_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [3:0]  node_id,
  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_op,
  input  logic        ring_in_err,
  input  logic [11:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_op,
  output logic        ring_out_err,
  output logic [11:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        core_in_reset,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_word,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        refusal,
  input  logic [31:0] core_read_data
);

  localparam logic [7:0] LAST_CORE_WORD = 8'h0D;
  localparam logic [7:0] RING_STATUS_WORD = 8'h80;

  logic        acknowledge_seen;
  logic        refusal_seen;
  logic        core_reset_flag;
  logic        take;
  logic        busy;
  logic        core_word;
  logic        status_word;
  logic        refuse;
  logic        start;
  logic        done;
  logic        abort;
  logic        response_valid;
  logic        response_err;
  logic        local_answer;
  logic        local_err;
  logic [31:0] local_data;
  logic        out_load;
  logic        out_valid_next;
  logic [1:0]  out_op_next;
  logic        out_err_next;
  logic [11:0] out_addr_next;
  logic [31:0] out_data_next;
  logic        request_clk;
  logic        out_clk;

  // synchronize the core acknowledge
  rtu_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // synchronize the core's refusal of a request raised before its reset ended
  rtu_sync u_refusal_sync (
    .clk      (clk),
    .data_in  (refusal),
    .data_out (refusal_seen)
  );

  // take out requests for this node, and drop every packet during a ring reset
  assign take = ~rst & ring_in_valid & ~ring_in_op[1] & (ring_in_addr[11:8] == node_id);
  assign core_word = ring_in_addr[7:0] <= LAST_CORE_WORD;
  assign status_word = ring_in_addr[7:0] == RING_STATUS_WORD;

  // The handshake is idle only once the core has dropped its acknowledge and refusal, and a finished response still
  // occupies the node.
  assign busy = request | acknowledge_seen | refusal_seen | response_valid;

  // refuse while busy, for an unmapped word, or for a core word while the core was reset
  assign refuse = busy | ~(core_word | status_word) | (core_word & core_reset_flag);
  assign start = take & ~refuse & core_word;
  assign local_answer = take & (refuse | status_word);
  assign local_err = refuse;
  assign local_data = ring_in_op[0] ? ring_in_data : {31'd0, core_reset_flag & ~refuse};

  // End the core access on its acknowledge, or with an error on its refusal. The flag does not end it, because a
  // short core reset can be over before the flag is set, and the core then serves the request.
  assign done = request & acknowledge_seen;
  assign abort = request & refusal_seen & ~acknowledge_seen;

  // The core reset flag is set by the core reset alone, so a ring reset leaves it as it was.
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      core_reset_flag <= 1'b1;
    end else if (take & ~busy & status_word & ring_in_op[0] & ring_in_data[0]) begin
      core_reset_flag <= 1'b0;
    end
  end

  // open and close the core request
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (done | abort) begin
        request <= 1'b0;
      end
      if (done | abort) begin
        response_valid <= 1'b1;
      end else if (~ring_in_valid) begin
        response_valid <= 1'b0;
      end
    end
  end

  // Address and data stay stable while the request is open. A finished read replaces the data with the read data, and an aborted read with 0.
  rtu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start | ((done | abort) & ~request_write)),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (start) begin
      request_write <= ring_in_op[0];
      request_word <= ring_in_addr[7:0];
      request_data <= ring_in_data;
    end else if (abort) begin
      request_data <= 32'd0;
    end else begin
      request_data <= core_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (done | abort) begin
      response_err <= abort;
    end
  end

  // forward, answer at once, or send the finished response into a free slot
  always_comb begin
    out_valid_next = 1'b1;
    out_op_next = ring_in_op;
    out_err_next = ring_in_err;
    out_addr_next = ring_in_addr;
    out_data_next = ring_in_data;
    if (local_answer) begin
      out_op_next = {1'b1, ring_in_op[0]};
      out_err_next = local_err;
      out_data_next = local_data;
    end else if (take) begin
      out_valid_next = 1'b0;
    end else if (~ring_in_valid) begin
      out_valid_next = response_valid;
      out_op_next = {1'b1, request_write};
      out_err_next = response_err;
      out_addr_next = {node_id, request_word};
      out_data_next = request_data;
    end
  end

  assign out_load = out_valid_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= out_valid_next;
    end
  end

  rtu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_op <= out_op_next;
    ring_out_err <= out_err_next;
    ring_out_addr <= out_addr_next;
    ring_out_data <= out_data_next;
  end

endmodule
