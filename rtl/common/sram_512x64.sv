// SRAM 512x64 wrapper

module sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] dout;
  logic        enable;

  // block every access while scan shifts
  assign enable = cs & ~scan_en;

  // A_DLY high as the datasheet asks, BIST port idle
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Register read data at the macro pins. The macro's clock-to-output
  // leaves about 1.4 ns of the cycle, so no logic may stand before this flop.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
