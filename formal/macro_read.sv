// Read word of the directory macro, original wrapper against mutant

module macro_read #(
  parameter bit EXEMPT_AFTER_WRITE = 1'b1
) (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [5:0]  raddr,
  input  logic        bist_sel,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_check_bit
);

  logic [63:0] word_original;
  logic [63:0] word_mutant;
  logic        after_write;

  rtu_rf_64x64 u_original (
    .clk            (clk),
    .wen            (wen),
    .waddr          (waddr),
    .wdata          (wdata),
    .wmask          (wmask),
    .ren            (ren),
    .raddr          (raddr),
    .rdata          (word_original),
    .bist_sel       (bist_sel),
    .bist_clear     (bist_clear),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_check     (bist_check),
    .bist_check_bit (bist_check_bit),
    .bist_fail      ()
  );

  rtu_rf_64x64_mutant u_mutant (
    .clk            (clk),
    .wen            (wen),
    .waddr          (waddr),
    .wdata          (wdata),
    .wmask          (wmask),
    .ren            (ren),
    .raddr          (raddr),
    .rdata          (word_mutant),
    .bist_sel       (bist_sel),
    .bist_clear     (bist_clear),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_check     (bist_check),
    .bist_check_bit (bist_check_bit),
    .bist_fail      ()
  );

  // mark the cycle after a BIST write
  always_ff @(posedge clk) begin
    after_write <= bist_sel & u_original.bist_write;
  end

  // compare the read words outside that cycle
  always_comb begin
    assert ((EXEMPT_AFTER_WRITE & after_write) | (word_original == word_mutant));
  end

endmodule
