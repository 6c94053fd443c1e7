// Clock gate

module rtu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

  // The gated clock must rise only with clk. A rise on the falling edge makes half-cycle paths to the flops behind it.
  always @(posedge gated_clk) begin
    gated_clock_rises_with_clock : assert (clk === 1'b1)
      else $error("rtu_clock_gate: gated_clk rose while clk was %b", clk);
  end

endmodule
