// DAB diversity synchronizer

module dab_sync (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,

  // antenna branches, west edge
  input  logic [11:0] smp0_i,
  input  logic [11:0] smp0_q,
  input  logic        smp0_valid,
  input  logic [11:0] smp1_i,
  input  logic [11:0] smp1_q,
  input  logic        smp1_valid,
  input  logic [11:0] smp2_i,
  input  logic [11:0] smp2_q,
  input  logic        smp2_valid,
  input  logic [11:0] smp3_i,
  input  logic [11:0] smp3_q,
  input  logic        smp3_valid,

  // soft-bit stream, east edge
  output logic [15:0] sb_data,
  output logic        sb_valid,
  input  logic        sb_ready,
  output logic        sym_strobe,

  // AXI4-Lite slave, south edge
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // scan, south edge
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
