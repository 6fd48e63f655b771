// Transform engine

module fft_engine #(
  parameter int BFLY_COUNT = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  // start of a forward (inverse = 0) or inverse transform
  input  logic               start,
  input  logic               inverse,
  output logic               busy,
  output logic               done,

  // symbol banks, driven while busy; read data two cycles after the address
  output logic        [1:0]  bank_cs,
  output logic        [1:0]  bank_we,
  output logic        [8:0]  bank_addr  [2],
  output logic        [63:0] bank_wdata [2],
  input  logic        [63:0] bank_rdata [2],

  // peak of the inverse transform, valid with done
  output logic        [10:0] peak_pos,
  output logic        [31:0] peak_pwr
);

endmodule
