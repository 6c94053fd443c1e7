// Register ring master and monitor
module rtu_tb_ring
  import rtu_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  node_id,

  output logic        ring_in_valid,
  output logic [1:0]  ring_in_op,
  output logic        ring_in_err,
  output logic [11:0] ring_in_addr,
  output logic [31:0] ring_in_data,

  input  logic        ring_out_valid,
  input  logic [1:0]  ring_out_op,
  input  logic        ring_out_err,
  input  logic [11:0] ring_out_addr,
  input  logic [31:0] ring_out_data
);

  typedef struct packed {
    logic [1:0]  op;
    logic        err;
    logic [11:0] addr;
    logic [31:0] data;
  } packet_t;

  typedef struct {
    packet_t packet;
    int      token;
  } send_t;

  localparam int MAX_TOKENS = 4096;

  // settings from the test
  bit     checks_on;
  int     foreign_percent;

  // results for the test
  int     errors;
  string  first_error;
  int     forwarded;
  int     responses;
  longint ring_cycle;

  send_t   send_queue [$];
  int      next_token;
  packet_t request [MAX_TOKENS];
  bit      sent [MAX_TOKENS];
  bit      done [MAX_TOKENS];
  bit      response_err [MAX_TOKENS];
  logic [31:0] response_data [MAX_TOKENS];
  bit      expect_valid;
  packet_t expect_packet;

  initial begin
    checks_on = 1'b0;
    foreign_percent = 0;
    errors = 0;
    first_error = "";
    forwarded = 0;
    responses = 0;
    ring_cycle = 0;
    next_token = 0;
    expect_valid = 1'b0;
    expect_packet = '0;
    for (int i = 0; i < MAX_TOKENS; i++) begin
      request[i] = '0;
      sent[i] = 1'b0;
      done[i] = 1'b0;
      response_err[i] = 1'b0;
      response_data[i] = '0;
    end
    ring_in_valid = 1'b0;
    ring_in_op = '0;
    ring_in_err = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
  end

  task automatic fail(input string what);
    errors++;
    if (first_error == "")
      first_error = what;
    if (errors <= 20)
      $display("BENCH FAIL %s", what);
    $error("ring cycle %0d: %s", ring_cycle, what);
  endtask

  function automatic bit for_this_node(input packet_t packet);
    return !packet.op[1] && packet.addr[11:8] == node_id;
  endfunction

  // Match a response to the oldest open request of the same address
  function automatic bit take_response(input packet_t packet);
    for (int token = 0; token < MAX_TOKENS; token++) begin
      if (!sent[token] || done[token])
        continue;
      if (request[token].addr == packet.addr && {1'b1, request[token].op[0]} == packet.op) begin
        done[token] = 1'b1;
        response_err[token] = packet.err;
        response_data[token] = packet.data;
        responses++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic packet_t foreign_packet();
    packet_t packet;
    packet.op = 2'($urandom_range(3));
    packet.err = packet.op[1] ? 1'($urandom_range(1)) : 1'b0;
    packet.addr = 12'($urandom);
    packet.data = $urandom;
    if (!packet.op[1] && packet.addr[11:8] == node_id)
      packet.addr[11:8] = node_id + 4'd1;
    return packet;
  endfunction

  always @(posedge ring_clk) begin
    packet_t seen;
    packet_t next;
    bit next_valid;

    ring_cycle++;
    seen = {ring_out_op, ring_out_err, ring_out_addr, ring_out_data};

    if (!ring_rst_n) begin
      expect_valid = 1'b0;
      ring_in_valid <= 1'b0;
    end else begin
      // check what left the node
      if (checks_on && expect_valid) begin
        if (!ring_out_valid || seen != expect_packet)
          fail($sformatf("packet op %0d addr %03h not forwarded unchanged (ring_out_valid %0b addr %03h)",
                         expect_packet.op, expect_packet.addr, ring_out_valid, ring_out_addr));
        else
          forwarded++;
      end else if (ring_out_valid) begin
        if (!seen.op[1] || !take_response(seen)) begin
          if (checks_on)
            fail($sformatf("unexpected packet on ring_out: op %0d addr %03h data %08h",
                           seen.op, seen.addr, seen.data));
        end
      end
      expect_valid = ring_in_valid && !for_this_node({ring_in_op, ring_in_err, ring_in_addr, ring_in_data});
      expect_packet = {ring_in_op, ring_in_err, ring_in_addr, ring_in_data};

      // drive the next packet
      next_valid = 1'b0;
      next = '0;
      if (send_queue.size() > 0) begin
        next = send_queue[0].packet;
        if (send_queue[0].token >= 0)
          sent[send_queue[0].token] = 1'b1;
        void'(send_queue.pop_front());
        next_valid = 1'b1;
      end else if (foreign_percent > 0 && $urandom_range(99) < foreign_percent) begin
        next = foreign_packet();
        next_valid = 1'b1;
      end
      ring_in_valid <= next_valid;
      {ring_in_op, ring_in_err, ring_in_addr, ring_in_data} <= next;
    end
  end

  // Queue a request to this node
  task automatic send(input logic [1:0] op, input logic [7:0] register, input logic [31:0] data,
                      output int token);
    send_t entry;
    token = next_token % MAX_TOKENS;
    next_token++;
    if (next_token >= MAX_TOKENS)
      next_token = 0;
    entry.packet.op = op;
    entry.packet.err = 1'b0;
    entry.packet.addr = {node_id, register};
    entry.packet.data = data;
    entry.token = token;
    request[token] = entry.packet;
    sent[token] = 1'b0;
    done[token] = 1'b0;
    send_queue.push_back(entry);
  endtask

  // Queue a packet for another node, or a response passing by
  task automatic send_foreign(input packet_t packet);
    send_t entry;
    entry.packet = packet;
    entry.token = -1;
    send_queue.push_back(entry);
  endtask

  task automatic wait_response(input int token, input int timeout, output bit answered, output bit err,
                               output logic [31:0] data);
    longint start;
    start = ring_cycle;
    while (!done[token] && ring_cycle - start < timeout)
      @(posedge ring_clk);
    answered = done[token];
    err = response_err[token];
    data = response_data[token];
    done[token] = 1'b1;
  endtask

  task automatic access(input logic [1:0] op, input logic [7:0] register, input logic [31:0] data,
                        output bit answered, output bit err, output logic [31:0] response);
    int token;
    send(op, register, data, token);
    wait_response(token, 400, answered, err, response);
  endtask

  // Forget requests that a ring reset cut off
  task automatic abandon();
    send_queue.delete();
    for (int token = 0; token < MAX_TOKENS; token++)
      if (sent[token])
        done[token] = 1'b1;
    expect_valid = 1'b0;
  endtask

endmodule
