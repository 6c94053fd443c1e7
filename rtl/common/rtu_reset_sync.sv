// Reset synchronizer

module rtu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst
);

  logic [1:0] release_stage;
  logic [1:0] align_stage;

  // clear asynchronously, release on the clock
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Pass the reset through two plain flops, so that its assertion reaches the design on a clock edge too.
  always_ff @(posedge clk) begin
    align_stage <= {align_stage[0], ~release_stage[1]};
  end

  assign rst = align_stage[1];

endmodule
