// Bin directory register file wrapper

module rtu_rf_64x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_check_bit,
  output logic        bist_fail
);

  logic        in_range;
  logic        bist_read;
  logic        bist_write;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        read_pending;
  logic        mismatch;

  // drop BIST words beyond the 64 rows
  assign in_range = bist_addr[7:6] == 2'b00;
  assign bist_read = bist_ce & ~bist_we & in_range;
  assign bist_write = bist_ce & bist_we & in_range;

  // select the access, both ports on the BIST address
  assign macro_wen = bist_sel ? bist_write : wen;
  assign macro_waddr = bist_sel ? bist_addr[5:0] : waddr;
  assign macro_wdata = bist_sel ? {64{bist_wbit}} : wdata;
  assign macro_wmask = bist_sel ? {64{1'b1}} : wmask;
  assign macro_ren = bist_sel ? bist_read : ren;
  assign macro_raddr = bist_sel ? bist_addr[5:0] : raddr;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

  // remember a BIST read for the check in the next cycle
  always_ff @(posedge clk) begin
    read_pending <= bist_sel & bist_read;
  end

  // compare the word with the expected bit
  assign mismatch = rdata != {64{bist_check_bit}};

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check & read_pending & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
