// Clock multiplexer

module rtu_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_select,
  output logic clk_out
);

  logic functional_select;

  // The library has no multiplexer cell, so an AO22 with an inverted select forms it. The select is static in every mode.
  INVxp67_ASAP7_75t_R u_select_inv (
    .A (test_select),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (test_clk),
    .B2 (test_select),
    .Y  (clk_out)
  );

endmodule
