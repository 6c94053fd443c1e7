// BIST access of the directory wrapper, original against mutant

module bist_access (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        bist_sel,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [5:0]  raddr
);

  logic       clear;
  logic       ce;
  logic       we;
  logic [7:0] addr;
  logic       wbit;
  logic       check;
  logic       check_bit;
  logic       fail_original;
  logic       fail_mutant;
  logic       bist_write;
  logic       after_write;

  rtu_bist_engine u_engine (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .busy      (),
    .done      (),
    .finish    (),
    .clear     (clear),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wbit      (wbit),
    .check     (check),
    .check_bit (check_bit)
  );

  rtu_rf_64x64 u_original (
    .clk            (clk),
    .wen            (wen),
    .waddr          (waddr),
    .wdata          (wdata),
    .wmask          (wmask),
    .ren            (ren),
    .raddr          (raddr),
    .rdata          (),
    .bist_sel       (bist_sel),
    .bist_clear     (clear),
    .bist_ce        (ce),
    .bist_we        (we),
    .bist_addr      (addr),
    .bist_wbit      (wbit),
    .bist_check     (check),
    .bist_check_bit (check_bit),
    .bist_fail      (fail_original)
  );

  rtu_rf_64x64_mutant u_mutant (
    .clk            (clk),
    .wen            (wen),
    .waddr          (waddr),
    .wdata          (wdata),
    .wmask          (wmask),
    .ren            (ren),
    .raddr          (raddr),
    .rdata          (),
    .bist_sel       (bist_sel),
    .bist_clear     (clear),
    .bist_ce        (ce),
    .bist_we        (we),
    .bist_addr      (addr),
    .bist_wbit      (wbit),
    .bist_check     (check),
    .bist_check_bit (check_bit),
    .bist_fail      (fail_mutant)
  );

  // mark the cycle after a BIST write
  assign bist_write = bist_sel & u_original.bist_write;

  always_ff @(posedge clk) begin
    after_write <= bist_write;
  end

  // The macros are cut out, so each read word is a free value. Proof macro_read limits the difference to the
  // cycle after a BIST write.
  always_comb begin
    if (~after_write) begin
      assume (u_original.rdata == u_mutant.rdata);
    end
  end

  // compare the fail flags and every macro pin but the read enable
  always_comb begin
    assert (fail_original == fail_mutant);
    assert (u_original.macro_wen == u_mutant.macro_wen);
    assert (u_original.macro_waddr == u_mutant.macro_waddr);
    assert (u_original.macro_wdata == u_mutant.macro_wdata);
    assert (u_original.macro_wmask == u_mutant.macro_wmask);
    assert (u_original.macro_raddr == u_mutant.macro_raddr);
    assert (bist_write | (u_original.macro_ren == u_mutant.macro_ren));
    assert (after_write | (u_original.read_pending == u_mutant.read_pending));
  end

endmodule
