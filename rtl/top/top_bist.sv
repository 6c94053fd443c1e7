// Memory BIST controller

module top_bist (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  output logic        slice_start,
  input  logic [3:0]  slice_done,
  input  logic [35:0] slice_fail,
  output logic        engine_clear,
  output logic        engine_ce,
  output logic        engine_we,
  output logic [7:0]  engine_addr,
  output logic        engine_wbit,
  output logic        engine_check,
  output logic        engine_check_bit,
  output logic        engine_finish,
  input  logic [2:0]  top_fail,
  output logic        done,
  output logic [38:0] fail
);

  // verilator lint_off UNUSEDSIGNAL
  logic engine_busy;
  // verilator lint_on UNUSEDSIGNAL
  logic engine_done;

  // start every engine together
  assign slice_start = start;

  rtu_bist_engine u_engine (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .busy      (engine_busy),
    .done      (engine_done),
    .finish    (engine_finish),
    .clear     (engine_clear),
    .ce        (engine_ce),
    .we        (engine_we),
    .addr      (engine_addr),
    .wbit      (engine_wbit),
    .check     (engine_check),
    .check_bit (engine_check_bit)
  );

  // collect done and fail bits in register order
  assign done = engine_done & (&slice_done);
  assign fail = {top_fail, slice_fail};

endmodule
