// Memory BIST bench of the routed unit

// The run folder holds the probe of the top engine's done flop, whose name and output pin come from the netlist
`include "bist_probes.svh"

module rtu_bist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rtu_tb_pkg::*;

  localparam real CLK_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam logic [3:0] NODE_ID = 4'h9;
  localparam int RESET_CYCLES = 20;
  localparam int RING_GRACE = 8;
  localparam int MACROS = 39;
  localparam int SLICES = 4;
  localparam int SLICE_MACROS = 9;
  localparam int ENGINES = SLICES + 1;
  localparam int TOP_ENGINE = SLICES;

  // A run takes 2,561 cycles, and DONE is polled over the ring about every 100
  localparam int DONE_LIMIT = 4200;
  localparam real TIME_LIMIT_NS = 200_000.0;

  // Clocks, resets and test pins
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  wire  [140:0] scan_out;

  // Ring
  wire          ring_in_valid;
  wire  [1:0]   ring_in_op;
  wire          ring_in_err;
  wire  [11:0]  ring_in_addr;
  wire  [31:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [1:0]   ring_out_op;
  wire          ring_out_err;
  wire  [11:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;

  // Idle functional ports: no ray offered, no result, no fill
  rtu dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .scan_clk0      (1'b0),
    .scan_clk1      (1'b0),
    .scan_clk2      (1'b0),
    .scan_clk3      (1'b0),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (141'd0),
    .scan_out       (scan_out),
    .ray_valid      (1'b0),
    .ray_ready      (),
    .ray_data       (256'd0),
    .ray_id         (),
    .ret_valid      (),
    .ret_ready      (1'b1),
    .ret_status     (),
    .ret_id         (),
    .ret_t          (),
    .ret_prim       (),
    .bnd_valid      (),
    .bnd_slot       (),
    .bnd_tag        (),
    .bnd_buf        (),
    .bnd_ray        (),
    .bnd_node_valid (),
    .bnd_node_lane  (),
    .bnd_node_buf   (),
    .bnd_node_data  (),
    .res_valid      (4'd0),
    .res_slot       (32'd0),
    .res_tag        (20'd0),
    .res_mask       (16'd0),
    .res_order      (32'd0),
    .res_hit        (4'd0),
    .res_t          (128'd0),
    .res_prim       (128'd0),
    .nf_arvalid     (),
    .nf_arready     (1'b1),
    .nf_araddr      (),
    .nf_arid        (),
    .nf_rvalid      (1'b0),
    .nf_rready      (),
    .nf_rdata       (256'd0),
    .nf_rid         (2'd0),
    .nf_rresp       (2'd0),
    .nf_rlast       (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_op     (ring_in_op),
    .ring_in_err    (ring_in_err),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_op    (ring_out_op),
    .ring_out_err   (ring_out_err),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE_ID)
  );

  rtu_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (NODE_ID),
    .ring_in_valid  (ring_in_valid),
    .ring_in_op     (ring_in_op),
    .ring_in_err    (ring_in_err),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_op    (ring_out_op),
    .ring_out_err   (ring_out_err),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // Engine outputs: done and fail bits at each slice's ports, done of the top engine at its flop
  logic [ENGINES-1:0] engine_done;
  logic [35:0]        port_fail;
  logic               slice_start;

  assign engine_done = {`BIST_TOP_DONE, dut.u_slice3.bist_done, dut.u_slice2.bist_done,
                        dut.u_slice1.bist_done, dut.u_slice0.bist_done};
  assign port_fail = {dut.u_slice3.bist_fail, dut.u_slice2.bist_fail, dut.u_slice1.bist_fail,
                      dut.u_slice0.bist_fail};
  assign slice_start = dut.u_slice0.bist_start;

  // Run state
  longint cycle;
  longint start_cycle;
  longint done_cycle [ENGINES];
  logic   done_at_start [ENGINES];
  int     expect_fail;
  int     errors;
  string  first_error;

  task automatic fail(input string what);
    errors++;
    if (first_error == "")
      first_error = what;
    $display("bist: error at cycle %0d: %s", cycle, what);
    $error("cycle %0d: %s", cycle, what);
  endtask

  // Run the clocks
  initial begin
    clk = 1'b0;
    #(0.1ns);
    forever #(CLK_PERIOD * 0.5 * 1ns) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(2.7ns);
    forever #(RING_PERIOD * 0.5 * 1ns) ring_clk = ~ring_clk;
  end

  // Time the engines from the start pulse at the slices' ports
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (start_cycle < 0 && slice_start === 1'b1) begin
      start_cycle = cycle;
      for (int engine = 0; engine < ENGINES; engine++)
        done_at_start[engine] = engine_done[engine];
    end else if (start_cycle >= 0) begin
      for (int engine = 0; engine < ENGINES; engine++)
        if (done_cycle[engine] < 0 && engine_done[engine] === 1'b1)
          done_cycle[engine] = cycle - start_cycle;
    end
  end

  // Register access over the ring
  task automatic reg_write(input logic [7:0] register, input logic [31:0] value);
    bit answered;
    bit err;
    logic [31:0] data;
    ring.access(OP_WRITE, register, value, answered, err, data);
    if (!answered || err)
      fail($sformatf("write of register %02h %s", register, answered ? "answered with err" : "not answered"));
  endtask

  task automatic reg_read(input logic [7:0] register, output logic [31:0] value);
    bit answered;
    bit err;
    ring.access(OP_READ, register, '0, answered, err, value);
    if (!answered || err) begin
      fail($sformatf("read of register %02h %s", register, answered ? "answered with err" : "not answered"));
      value = 'x;
    end
  endtask

  // Reset both domains together, as at power-up
  task automatic power_on();
    logic [31:0] value;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring.abandon();
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (3) @(posedge ring_clk);
    #(RING_PERIOD * 0.4 * 1ns);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (RING_GRACE) @(posedge ring_clk);
    ring.checks_on = 1'b1;

    // Clear the core reset flag, which the core registers need before they answer
    value = '0;
    for (int i = 0; i < 8 && value !== 32'd1; i++)
      reg_read(REG_RING_STATUS, value);
    for (int i = 0; i < 8 && value !== 32'd0; i++) begin
      reg_write(REG_RING_STATUS, 32'd1);
      reg_read(REG_RING_STATUS, value);
    end
    if (value !== 32'd0)
      fail($sformatf("RING_STATUS reads %08h after the core reset flag was cleared", value));
  endtask

  // One BIST run as the interface describes it, with every macro's done and fail bit
  task automatic run_bist();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    logic [MACROS-1:0] fail_bits;
    logic [MACROS-1:0] expected;
    logic done;
    longint requested;
    string engine_name;

    reg_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h, not %08h", value, ID_VALUE));
    reg_read(REG_BIST_STATUS, value);
    if (value[1:0] !== 2'b00)
      fail($sformatf("BIST_STATUS reads %08h before the run", value));
    for (int engine = 0; engine < ENGINES; engine++)
      if (engine_done[engine] !== 1'b0)
        fail($sformatf("engine %0d shows done %b before the run", engine, engine_done[engine]));

    // Start every engine in MODE
    reg_write(REG_BIST_CTRL, 32'd2);
    reg_write(REG_BIST_CTRL, 32'd3);
    requested = cycle;
    $display("bist: START written at cycle %0d", requested);

    // Poll DONE
    status = '0;
    while (status[0] !== 1'b1 && cycle - requested < DONE_LIMIT)
      reg_read(REG_BIST_STATUS, status);
    $display("bist: BIST_STATUS %08h at cycle %0d, %0d cycles after the START write", status, cycle,
             cycle - requested);
    if (status[0] !== 1'b1)
      fail($sformatf("DONE not set %0d cycles after START", cycle - requested));
    if (start_cycle < 0)
      fail("no start pulse reached the slices");

    reg_read(REG_BIST_FAIL_LO, fail_low);
    reg_read(REG_BIST_FAIL_HI, fail_high);
    fail_bits = {fail_high[6:0], fail_low};
    $display("bist: BIST_FAIL_HI %08h BIST_FAIL_LO %08h", fail_high, fail_low);
    if (fail_high[31:7] !== '0)
      fail($sformatf("BIST_FAIL_HI reads %08h above bit 6", fail_high));

    // Report each engine and each macro
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_name = engine == TOP_ENGINE ? "top" : $sformatf("slice%0d", engine);
      $display("bist: engine %s done %b after %0d cycles, done %b at the start", engine_name, engine_done[engine],
               done_cycle[engine], done_at_start[engine]);
      if (done_at_start[engine] !== 1'b0)
        fail($sformatf("engine %s was not cleared by the start", engine_name));
    end

    expected = '0;
    if (expect_fail >= 0)
      expected[expect_fail] = 1'b1;
    for (int macro = 0; macro < MACROS; macro++) begin
      done = engine_done[macro < 36 ? macro / SLICE_MACROS : TOP_ENGINE];
      $display("bist: macro %0d engine %s done %b fail %b%s", macro,
               macro < 36 ? $sformatf("slice%0d", macro / SLICE_MACROS) : "top", done, fail_bits[macro],
               macro < 36 ? $sformatf(" port %b", port_fail[macro]) : "");
      if (done !== 1'b1)
        fail($sformatf("macro %0d not done", macro));
      if (fail_bits[macro] !== expected[macro])
        fail($sformatf("macro %0d fail bit %b, expected %b", macro, fail_bits[macro], expected[macro]));
      if (macro < 36 && port_fail[macro] !== fail_bits[macro])
        fail($sformatf("macro %0d fail bit %b in the register, %b at the slice port", macro, fail_bits[macro],
                       port_fail[macro]));
    end
    if (status[1] !== |expected)
      fail($sformatf("BIST_STATUS.FAIL %b, expected %b", status[1], |expected));

    // Leave MODE
    reg_read(REG_BIST_CTRL, value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("BIST_CTRL reads %08h during the run's MODE", value));
    reg_write(REG_BIST_CTRL, 32'd0);
  endtask

  initial begin
    cycle = 0;
    start_cycle = -1;
    errors = 0;
    first_error = "";
    for (int engine = 0; engine < ENGINES; engine++) begin
      done_cycle[engine] = -1;
      done_at_start[engine] = 1'bx;
    end
    expect_fail = -1;
    void'($value$plusargs("expect_fail=%d", expect_fail));
    if (expect_fail >= MACROS) begin
      $display("BIST FAIL: +expect_fail=%0d names no macro", expect_fail);
      $finish;
    end
    $display("bist: clk %0.3f ns, ring_clk %0.1f ns, ring node %0d, %s", CLK_PERIOD, RING_PERIOD, NODE_ID,
             expect_fail < 0 ? "every macro expected to pass" : $sformatf("macro %0d expected to fail", expect_fail));

    power_on();
    $display("bist: out of reset at cycle %0d", cycle);
    run_bist();
    errors += ring.errors;
    if (first_error == "")
      first_error = ring.first_error;
    $display("bist: %0d cycles in all", cycle);
    if (errors == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS * 1ns);
    $display("BIST FAIL: no verdict after %0.0f ns", TIME_LIMIT_NS);
    $finish;
  end

endmodule
