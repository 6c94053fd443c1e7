// March C- BIST engine

module rtu_bist_engine (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       finish,
  output logic       clear,
  output logic       ce,
  output logic       we,
  output logic [7:0] addr,
  output logic       wbit,
  output logic       check,
  output logic       check_bit
);

  // March elements: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0 up
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] element;
  logic       second;
  logic [2:0] next_element;
  logic       next_second;
  logic [7:0] next_addr;
  logic       next_ce;
  logic       two_ops;
  logic       down;
  logic       element_end;
  logic       next_two_ops;
  logic       launch;

  // decode the current element
  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign element_end = down ? (addr == 8'd0) : (addr == 8'd255);
  assign launch = start & ~busy;

  // step through operations, addresses and elements
  always_comb begin
    next_element = element;
    next_second = 1'b0;
    next_addr = addr;
    next_ce = ce;
    if (launch) begin
      next_element = 3'd0;
      next_addr = 8'd0;
      next_ce = 1'b1;
    end else if (ce) begin
      if (two_ops & ~second) begin
        next_second = 1'b1;
      end else if (~element_end) begin
        next_addr = down ? addr - 8'd1 : addr + 8'd1;
      end else if (element == LAST_ELEMENT) begin
        next_ce = 1'b0;
      end else begin
        next_element = element + 3'd1;
        next_addr = ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
      end
    end
  end

  assign next_two_ops = (next_element != 3'd0) & (next_element != LAST_ELEMENT);

  // register the state
  always_ff @(posedge clk) begin
    if (rst) begin
      element <= 3'd0;
      second <= 1'b0;
      addr <= 8'd0;
      ce <= 1'b0;
    end else begin
      element <= next_element;
      second <= next_second;
      addr <= next_addr;
      ce <= next_ce;
    end
  end

  // register the access decode, so the bus leaves straight from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      we <= 1'b0;
      wbit <= 1'b0;
    end else begin
      we <= (next_element == 3'd0) | (next_two_ops & next_second);
      wbit <= next_two_ops & (next_second ^ ~next_element[0]);
    end
  end

  // check the read of the last cycle, wbit holds its expected bit
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
      check_bit <= 1'b0;
    end else begin
      check <= ce & ~we;
      check_bit <= wbit;
    end
  end

  // Hold clear during reset too, so the wrappers' fail bits, which have no reset, leave reset at zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= 1'b1;
    end else begin
      clear <= launch;
    end
  end

  // report the run
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= busy & ~ce & check;
      if (launch) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (busy & ~ce & check) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
